`timescale 1ns/10ps

module four_state_bench;

    localparam real CORE_PERIOD = 7.50;
    localparam real FABRIC_PERIOD = 16.0;
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 400;
    localparam int CORE_CONTROLS = 9;
    localparam int FABRIC_CONTROLS = 2;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ahb_hresetn = 1'b0;

    logic        pix_ready;
    logic        diff_valid;
    logic [35:0] diff_data;
    logic        diff_sof;
    logic        diff_eol;
    logic [3:0]  east_row_sync;
    logic        east_count_valid;
    logic [1:0]  east_count_tag;
    logic [11:0] east_count;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic [8:0]  scan_out;

    always #(CORE_PERIOD / 2) clk = ~clk;
    always #(FABRIC_PERIOD / 2) hclk = ~hclk;

    // every input but the clocks and resets is held constant
    colusa_c2c dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .hclk             (hclk),
        .ahb_hresetn      (ahb_hresetn),
        .pix_valid        (1'b0),
        .pix_ready        (pix_ready),
        .pix_data         (64'd0),
        .pix_sof          (1'b0),
        .pix_eol          (1'b0),
        .diff_valid       (diff_valid),
        .diff_data        (diff_data),
        .diff_sof         (diff_sof),
        .diff_eol         (diff_eol),
        .west_row_sync    (4'd0),
        .west_count_valid (1'b0),
        .west_count_tag   (2'd0),
        .west_count       (12'd0),
        .east_row_sync    (east_row_sync),
        .east_count_valid (east_count_valid),
        .east_count_tag   (east_count_tag),
        .east_count       (east_count),
        .ahb_hsel         (1'b0),
        .ahb_haddr        (12'd0),
        .ahb_htrans       (2'd0),
        .ahb_hwrite       (1'b0),
        .ahb_hsize        (3'd2),
        .ahb_hburst       (3'd0),
        .ahb_hprot        (4'd0),
        .ahb_hmastlock    (1'b0),
        .ahb_hwdata       (32'd0),
        .ahb_hready       (1'b1),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (9'd0),
        .scan_out         (scan_out)
    );

    // control outputs
    logic [CORE_CONTROLS-1:0] core_controls;
    logic [FABRIC_CONTROLS-1:0] fabric_controls;
    string core_names [CORE_CONTROLS] = '{"pix_ready", "diff_valid", "diff_sof", "diff_eol",
        "east_row_sync[0]", "east_row_sync[1]", "east_row_sync[2]", "east_row_sync[3]",
        "east_count_valid"};
    string fabric_names [FABRIC_CONTROLS] = '{"ahb_hreadyout", "ahb_hresp"};

    assign core_controls = {east_count_valid, east_row_sync, diff_eol, diff_sof, diff_valid, pix_ready};
    assign fabric_controls = {ahb_hresp, ahb_hreadyout};

    // sampling
    // Outputs are sampled on the falling edge, half a period after the rising edge that
    // changes them, because the netlist runs without delays.
    bit checking = 1'b0;
    int core_samples = 0;
    int fabric_samples = 0;
    int core_unknown [CORE_CONTROLS];
    int fabric_unknown [FABRIC_CONTROLS];

    initial begin
        foreach (core_unknown[i])
            core_unknown[i] = 0;
        foreach (fabric_unknown[i])
            fabric_unknown[i] = 0;
    end

    always @(negedge clk) begin
        if (checking) begin
            for (int i = 0; i < CORE_CONTROLS; i++) begin
                if ($isunknown(core_controls[i])) begin
                    if (core_unknown[i] == 0)
                        $display("four_state: %s is %b at %t", core_names[i], core_controls[i], $realtime);
                    core_unknown[i]++;
                end
            end
            core_samples++;
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            for (int i = 0; i < FABRIC_CONTROLS; i++) begin
                if ($isunknown(fabric_controls[i])) begin
                    if (fabric_unknown[i] == 0)
                        $display("four_state: %s is %b at %t", fabric_names[i], fabric_controls[i], $realtime);
                    fabric_unknown[i]++;
                end
            end
            fabric_samples++;
        end
    end

    // reset, release and run
    initial begin
        int total;

        $timeformat(-9, 2, " ns", 0);
        repeat (RESET_CYCLES) @(negedge clk);
        @(negedge hclk);
        ahb_hresetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
        $display("four_state: both resets released at %t", $realtime);

        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        checking = 1'b0;

        total = 0;
        for (int i = 0; i < CORE_CONTROLS; i++) begin
            $display("four_state: output %-18s on clk, unknown %0d of %0d samples, value %b at the end",
                core_names[i], core_unknown[i], core_samples, core_controls[i]);
            total += core_unknown[i];
        end
        for (int i = 0; i < FABRIC_CONTROLS; i++) begin
            $display("four_state: output %-18s on hclk, unknown %0d of %0d samples, value %b at the end",
                fabric_names[i], fabric_unknown[i], fabric_samples, fabric_controls[i]);
            total += fabric_unknown[i];
        end
        $display("four_state: unknown samples %0d", total);
        if (total != 0)
            $error("four_state: a control output is X or Z after reset");
        $display("four_state: done");
        $finish;
    end

endmodule
