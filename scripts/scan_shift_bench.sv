`timescale 1ns/10ps

module scan_shift_bench;

    localparam real PERIOD = 40.0;
    localparam int CHAINS = 9;
    localparam int MARGIN = 64;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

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

    // both clocks at the shift period, in phase
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) hclk = ~hclk;

    colusa_c2c dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .hclk             (hclk),
        .ahb_hresetn      (1'b1),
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
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    int length [CHAINS];
    logic [15:0] generator [CHAINS];
    bit sent [CHAINS][$];
    logic seen [CHAINS][$];

    // pattern
    // Each chain gets its own pseudo-random sequence, so that a chain of another length,
    // or bits taken from another chain, cannot match it.
    function automatic bit next_bit(int chain);
        bit out;
        out = generator[chain][0];
        generator[chain] = generator[chain] >> 1;
        if (out)
            generator[chain] ^= 16'hB400;
        return out;
    endfunction

    // shift and compare
    initial begin
        int cycles;
        int total;

        cycles = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i]) || length[i] < 1)
                $fatal(1, "scan_shift: no length for chain %0d", i);
            generator[i] = 16'hACE1 ^ (16'h1357 * (i + 1));
            if (length[i] + MARGIN > cycles)
                cycles = length[i] + MARGIN;
        end

        for (int i = 0; i < CHAINS; i++) begin
            sent[i].push_back(next_bit(i));
            scan_in[i] = sent[i][0];
        end
        for (int n = 1; n <= cycles; n++) begin
            @(negedge clk);
            for (int i = 0; i < CHAINS; i++) begin
                seen[i].push_back(scan_out[i]);
                sent[i].push_back(next_bit(i));
                scan_in[i] = sent[i][n];
            end
        end

        // After n rising edges, scan_out of a chain of length L holds the bit sent at n - L.
        total = 0;
        for (int i = 0; i < CHAINS; i++) begin
            int wrong;
            int unknown;
            int shift;

            wrong = 0;
            unknown = 0;
            for (int n = length[i]; n <= cycles; n++) begin
                if ($isunknown(seen[i][n - 1]))
                    unknown++;
                else if (seen[i][n - 1] !== sent[i][n - length[i]])
                    wrong++;
            end
            shift = -1;
            if (wrong + unknown == 0)
                shift = length[i];
            for (int delay = 1; delay < cycles && shift < 0; delay++) begin
                bit agrees;
                agrees = 1'b1;
                for (int n = delay; n <= cycles && agrees; n++)
                    agrees = seen[i][n - 1] === logic'(sent[i][n - delay]);
                if (agrees)
                    shift = delay;
            end
            $display("scan_shift: chain %0d length %0d, %0d cycles, wrong %0d, unknown %0d, pattern seen after %0d",
                i, length[i], cycles, wrong, unknown, shift);
            total += wrong + unknown;
        end
        $display("scan_shift: bad bits %0d", total);
        if (total != 0)
            $error("scan_shift: a chain does not shift its pattern in its length");
        $display("scan_shift: done");
        $finish;
    end

endmodule
