module c2c_diff_output #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     core_rst_n,
    input  logic                     scan_en,
    input  logic                     beat_valid,
    input  logic                     beat_first,
    input  logic                     beat_last,
    input  logic                     row_swath_first,
    input  logic [1:0]               row_tag,
    input  logic [LANES-1:0][8:0]    difference,
    output logic                     diff_valid,
    output logic [9*LANES-1:0]       diff_data,
    output logic                     diff_sof,
    output logic                     diff_eol,
    output logic                     row_first_beat,
    output logic                     count_final,
    output logic [8:0]               local_count,
    output logic [1:0]               count_tag,
    output logic [15:0]              rowcount,
    output logic [8:0]               nonzero
);

    logic       output_first;
    logic [3:0] beat_count;
    logic       rowcount_clear;
    logic       nonzero_clk;
    logic       rowcount_clk;
    logic       data_clk;
    logic       count_clk;

    // stage D framing
    assign row_first_beat = beat_first;

    // output registers
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            diff_valid <= 1'b0;
            diff_sof <= 1'b0;
            diff_eol <= 1'b0;
            output_first <= 1'b0;
        end else begin
            diff_valid <= beat_valid;
            diff_sof <= beat_first && row_swath_first;
            diff_eol <= beat_last;
            output_first <= beat_first;
        end
    end

    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (!core_rst_n || beat_valid),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            diff_data <= '0;
        end else begin
            diff_data <= difference;
        end
    end

    // nonzero count of the row
    always_comb begin
        beat_count = '0;
        for (int l = 0; l < LANES; l++) begin
            beat_count = beat_count + 4'(diff_data[9*l +: 9] != '0);
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            local_count <= '0;
            count_final <= 1'b0;
            count_tag <= '0;
        end else begin
            count_final <= diff_valid && diff_eol;
            if (diff_valid) begin
                local_count <= (output_first ? 9'd0 : local_count) + 9'(beat_count);
            end
            if (row_first_beat) begin
                count_tag <= row_tag;
            end
        end
    end

    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_nonzero_gate (
        .clk       (clk),
        .enable    (!core_rst_n || count_final),
        .scan_en   (scan_en),
        .gated_clk (nonzero_clk)
    );

    always_ff @(posedge nonzero_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            nonzero <= '0;
        end else begin
            nonzero <= local_count;
        end
    end

    // rows of the swath, saturating
    assign rowcount_clear = row_first_beat && row_swath_first;

    c2c_clock_gate u_rowcount_gate (
        .clk       (clk),
        .enable    (!core_rst_n || rowcount_clear || (count_final && rowcount != '1)),
        .scan_en   (scan_en),
        .gated_clk (rowcount_clk)
    );

    always_ff @(posedge rowcount_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rowcount <= '0;
        end else if (rowcount_clear) begin
            rowcount <= '0;
        end else begin
            rowcount <= rowcount + 16'd1;
        end
    end

endmodule
