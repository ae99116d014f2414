module c2c_diff_output #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     core_rst_n,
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

    // stage D framing
    assign row_first_beat = beat_first;

    // output registers
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            diff_valid <= 1'b0;
            diff_sof <= 1'b0;
            diff_eol <= 1'b0;
            diff_data <= '0;
            output_first <= 1'b0;
        end else begin
            diff_valid <= beat_valid;
            diff_sof <= beat_first && row_swath_first;
            diff_eol <= beat_last;
            output_first <= beat_first;
            if (beat_valid) begin
                diff_data <= difference;
            end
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
            nonzero <= '0;
            rowcount <= '0;
        end else begin
            count_final <= diff_valid && diff_eol;
            if (diff_valid) begin
                local_count <= (output_first ? 9'd0 : local_count) + 9'(beat_count);
            end
            if (row_first_beat) begin
                count_tag <= row_tag;
            end
            if (count_final) begin
                nonzero <= local_count;
            end
            if (row_first_beat && row_swath_first) begin
                rowcount <= '0;
            end else if (count_final && rowcount != '1) begin
                rowcount <= rowcount + 16'd1;
            end
        end
    end

endmodule
