module c2c_coef_table (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        coef_write,
    input  logic [4:0]  coef_index,
    input  logic [31:0] coef_write_data,
    output logic [31:0] coef_read_data,
    input  logic [4:0]  lookup_index,
    output logic [31:0] lookup_data
);

    logic [31:0] coefficient [32];

    // cubic convolution kernel, a = -0.5, six fraction bits
    function automatic logic [31:0] cubic(input logic [4:0] phase);
        case (phase)
            5'd0: return 32'h00004000;
            5'd1: return 32'h000140FF;
            5'd2: return 32'h000240FE;
            5'd3: return 32'h00043EFE;
            5'd4: return 32'h00063DFD;
            5'd5: return 32'hFF083DFC;
            5'd6: return 32'hFF0A3BFC;
            5'd7: return 32'hFF0C39FC;
            5'd8: return 32'hFE0F38FB;
            5'd9: return 32'hFE1136FB;
            5'd10: return 32'hFE1433FB;
            5'd11: return 32'hFE1631FB;
            5'd12: return 32'hFD192FFB;
            5'd13: return 32'hFD1C2CFB;
            5'd14: return 32'hFD1E29FC;
            5'd15: return 32'hFC2127FC;
            5'd16: return 32'hFC2424FC;
            5'd17: return 32'hFC2721FC;
            5'd18: return 32'hFC291EFD;
            5'd19: return 32'hFB2C1CFD;
            5'd20: return 32'hFB2F19FD;
            5'd21: return 32'hFB3116FE;
            5'd22: return 32'hFB3314FE;
            5'd23: return 32'hFB3611FE;
            5'd24: return 32'hFB380FFE;
            5'd25: return 32'hFC390CFF;
            5'd26: return 32'hFC3B0AFF;
            5'd27: return 32'hFC3D08FF;
            5'd28: return 32'hFD3D0600;
            5'd29: return 32'hFE3E0400;
            5'd30: return 32'hFE400200;
            default: return 32'hFF400100;
        endcase
    endfunction

    // one clock gate a word
    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    for (genvar k = 0; k < 32; k++) begin : word
        logic        word_clk;
        logic [31:0] value;

        c2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (!core_rst_n || (coef_write && coef_index == 5'(k))),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                value <= cubic(5'(k));
            end else begin
                value <= coef_write_data;
            end
        end

        assign coefficient[k] = value;
    end

    assign coef_read_data = coefficient[coef_index];
    assign lookup_data = coefficient[lookup_index];

endmodule
