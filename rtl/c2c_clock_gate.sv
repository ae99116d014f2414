module c2c_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

    // the gated clock moves only with clk (sampled values are those just before each edge)
    gated_rise_with_clock: assert property (@(posedge gated_clk) !$isunknown(clk) |-> !clk);
    gated_fall_with_clock: assert property (@(negedge gated_clk) !$isunknown(clk) |-> clk);
    gated_low_with_clock: assert property (@(posedge clk) !$isunknown(gated_clk) |-> !gated_clk);

endmodule
