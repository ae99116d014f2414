module c2c_lane (
    input  logic            clk,
    input  logic            core_rst_n,
    input  logic            scan_en,
    input  logic            select_load,
    input  logic            lane_window,
    input  logic [1:0]      forward_rotation,
    input  logic [1:0]      back_rotation,
    input  logic [1:0]      center_bank,
    input  logic            coefficient_load_forward,
    input  logic            coefficient_load_back,
    input  logic [31:0]     coefficients,
    input  logic [3:0][7:0] forward_pixels,
    input  logic [3:0][7:0] back_pixels,
    input  logic [3:0][7:0] center_pixels,
    output logic [7:0]      forward_delayed,
    output logic [7:0]      back,
    output logic            gradient_positive,
    output logic            gradient_negative,
    output logic [8:0]      difference
);

    logic [3:0][7:0]   forward_taps;
    logic [3:0][7:0]   back_taps;
    logic [7:0]        center;
    logic [7:0]        center_delayed;
    logic [7:0]        forward;
    logic [2:0]        positive_pipe;
    logic [2:0]        negative_pipe;
    logic signed [8:0] forward_difference;
    logic signed [8:0] back_difference;
    logic              pick_forward;
    logic              opposite;
    logic              pipeline_clk;

    c2c_crossbar u_crossbar (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .select_load      (select_load),
        .lane_window      (lane_window),
        .forward_rotation (forward_rotation),
        .back_rotation    (back_rotation),
        .center_bank      (center_bank),
        .forward_pixels   (forward_pixels),
        .back_pixels      (back_pixels),
        .center_pixels    (center_pixels),
        .forward_taps     (forward_taps),
        .back_taps        (back_taps),
        .center           (center)
    );

    c2c_interpolator u_forward (
        .clk              (clk),
        .scan_en          (scan_en),
        .coefficient_load (coefficient_load_forward),
        .lane_window      (lane_window),
        .coefficients     (coefficients),
        .taps             (forward_taps),
        .pixel            (forward)
    );

    c2c_interpolator u_back (
        .clk              (clk),
        .scan_en          (scan_en),
        .coefficient_load (coefficient_load_back),
        .lane_window      (lane_window),
        .coefficients     (coefficients),
        .taps             (back_taps),
        .pixel            (back)
    );

    // registers of the lane window
    c2c_clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (lane_window),
        .scan_en   (scan_en),
        .gated_clk (pipeline_clk)
    );

    // gradient sign from forward taps 0 and 3, carried to the back result
    // The inner taps carry most of the forward pixel's weight, so a sign taken from them
    // correlates with its noise and biases the row sum on flat areas.
    always_ff @(posedge pipeline_clk) begin
        positive_pipe <= {positive_pipe[1:0], forward_taps[3] > forward_taps[0]};
        negative_pipe <= {negative_pipe[1:0], forward_taps[3] < forward_taps[0]};
    end

    assign gradient_positive = positive_pipe[2];
    assign gradient_negative = negative_pipe[2];

    // forward result and center pixel wait for the back result
    always_ff @(posedge pipeline_clk) begin
        forward_delayed <= forward;
        center_delayed <= center;
    end

    // stage D
    always_ff @(posedge pipeline_clk) begin
        forward_difference <= $signed({1'b0, forward_delayed}) - $signed({1'b0, center_delayed});
        back_difference <= $signed({1'b0, back}) - $signed({1'b0, center_delayed});
    end

    // arbiter
    // a zero difference counts as either sign
    always_comb begin
        opposite = (forward_difference > 0 && back_difference < 0) || (forward_difference < 0 && back_difference > 0);
        if (forward_difference < 0 || back_difference < 0) begin
            pick_forward = forward_difference >= back_difference;
        end else begin
            pick_forward = forward_difference <= back_difference;
        end
        if (opposite) begin
            difference = '0;
        end else if (pick_forward) begin
            difference = forward_difference;
        end else begin
            difference = back_difference;
        end
    end

endmodule
