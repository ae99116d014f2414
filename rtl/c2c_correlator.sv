module c2c_correlator #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     core_rst_n,
    input  logic                     scan_en,
    input  logic                     lane_window,
    input  logic                     beat_valid,
    input  logic                     beat_last,
    input  logic [LANES-1:0][7:0]    forward,
    input  logic [LANES-1:0][7:0]    back,
    input  logic [LANES-1:0]         gradient_positive,
    input  logic [LANES-1:0]         gradient_negative,
    input  logic [3:0]               gain,
    output logic signed [17:0]       rowsum,
    output logic                     step_valid,
    output logic                     step_negative,
    output logic [6:0]               step_magnitude
);

    logic signed [10:0] beat_total;
    logic signed [10:0] total;
    logic signed [17:0] sum;
    logic signed [17:0] sum_next;
    logic               sum_final;
    logic [17:0]        magnitude;
    logic [17:0]        shifted;
    logic               rowsum_clk;
    logic               total_clk;
    logic               sum_clk;
    logic               step_clk;

    // terms of one beat
    always_comb begin
        beat_total = '0;
        for (int l = 0; l < LANES; l++) begin
            if (gradient_positive[l]) begin
                beat_total = beat_total + 11'(forward[l]) - 11'(back[l]);
            end else if (gradient_negative[l]) begin
                beat_total = beat_total + 11'(back[l]) - 11'(forward[l]);
            end
        end
    end

    c2c_clock_gate u_total_gate (
        .clk       (clk),
        .enable    (lane_window),
        .scan_en   (scan_en),
        .gated_clk (total_clk)
    );

    always_ff @(posedge total_clk) begin
        total <= beat_total;
    end

    // row sum, cleared after the last beat of each row
    assign sum_next = sum + 18'(total);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sum_final <= 1'b0;
        end else begin
            sum_final <= beat_last;
        end
    end

    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (!core_rst_n || beat_valid || sum_final),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sum <= '0;
        end else if (sum_final) begin
            sum <= '0;
        end else begin
            sum <= sum_next;
        end
    end

    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_rowsum_gate (
        .clk       (clk),
        .enable    (!core_rst_n || beat_last),
        .scan_en   (scan_en),
        .gated_clk (rowsum_clk)
    );

    always_ff @(posedge rowsum_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rowsum <= '0;
        end else begin
            rowsum <= sum_next;
        end
    end

    // correction step
    // q takes the sign off S before the shift and puts it back, so it rounds toward zero,
    // and any q above 127 moves the correction to its limit anyway
    assign magnitude = rowsum[17] ? 18'd0 - 18'(rowsum) : 18'(rowsum);
    assign shifted = magnitude >> gain;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= sum_final;
        end
    end

    c2c_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (!core_rst_n || sum_final),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            step_negative <= 1'b0;
            step_magnitude <= '0;
        end else begin
            step_negative <= rowsum[17];
            step_magnitude <= shifted[17:7] != '0 ? 7'd127 : shifted[6:0];
        end
    end

endmodule
