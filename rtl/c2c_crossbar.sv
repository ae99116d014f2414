module c2c_crossbar (
    input  logic            clk,
    input  logic            core_rst_n,
    input  logic            scan_en,
    input  logic            select_load,
    input  logic            lane_window,
    input  logic [1:0]      forward_rotation,
    input  logic [1:0]      back_rotation,
    input  logic [1:0]      center_bank,
    input  logic [3:0][7:0] forward_pixels,
    input  logic [3:0][7:0] back_pixels,
    input  logic [3:0][7:0] center_pixels,
    output logic [3:0][7:0] forward_taps,
    output logic [3:0][7:0] back_taps,
    output logic [7:0]      center
);

    logic [1:0] forward_select;
    logic [1:0] back_select;
    logic [1:0] center_select;
    logic       select_clk;
    logic       taps_clk;

    // select of the next row, kept beside its muxes
    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (!core_rst_n || select_load),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            forward_select <= '0;
            back_select <= '0;
            center_select <= '0;
        end else begin
            forward_select <= forward_rotation;
            back_select <= back_rotation;
            center_select <= center_bank;
        end
    end

    // tap t of a copy comes from the bank of its base row plus t
    c2c_clock_gate u_taps_gate (
        .clk       (clk),
        .enable    (lane_window),
        .scan_en   (scan_en),
        .gated_clk (taps_clk)
    );

    always_ff @(posedge taps_clk) begin
        for (int t = 0; t < 4; t++) begin
            forward_taps[t] <= forward_pixels[2'(forward_select + 2'(t))];
            back_taps[t] <= back_pixels[2'(back_select + 2'(t))];
        end
        center <= center_pixels[center_select];
    end

endmodule
