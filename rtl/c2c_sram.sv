module c2c_sram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_data,
    input  logic [63:0] bist_mask
);

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable & ~scan_en),
        .A_WEN       (write_enable),
        .A_REN       (enable & ~write_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_memory_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

endmodule
