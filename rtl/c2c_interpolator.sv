module c2c_interpolator (
    input  logic           clk,
    input  logic           scan_en,
    input  logic           coefficient_load,
    input  logic           lane_window,
    input  logic [31:0]    coefficients,
    input  logic [3:0][7:0] taps,
    output logic [7:0]     pixel
);

    logic signed [3:0][7:0]  coefficient;
    logic signed [15:0]      product [4];
    logic signed [17:0]      sum;
    logic signed [11:0]      scaled;
    logic                    coefficient_clk;
    logic                    pipeline_clk;

    // coefficients of this row
    c2c_clock_gate u_coefficient_gate (
        .clk       (clk),
        .enable    (coefficient_load),
        .scan_en   (scan_en),
        .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
        coefficient <= coefficients;
    end

    c2c_clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (lane_window),
        .scan_en   (scan_en),
        .gated_clk (pipeline_clk)
    );

    // stage M
    always_ff @(posedge pipeline_clk) begin
        for (int t = 0; t < 4; t++) begin
            product[t] <= $signed({1'b0, taps[t]}) * $signed(coefficient[t]);
        end
    end

    // stage S
    always_comb begin
        sum = 18'(product[0]) + 18'(product[1]) + 18'(product[2]) + 18'(product[3]) + 18'sd32;
        scaled = sum[17:6];
    end

    always_ff @(posedge pipeline_clk) begin
        if (scaled < 12'sd0) begin
            pixel <= 8'd0;
        end else if (scaled > 12'sd255) begin
            pixel <= 8'd255;
        end else begin
            pixel <= scaled[7:0];
        end
    end

endmodule
