module c2c_regfile (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic [5:0]  request_index,
    input  logic        request_write,
    input  logic [31:0] request_data,
    output logic        acknowledge,
    output logic [31:0] response_data,
    output logic        response_error,
    output logic        cfg_enable,
    output logic        cfg_track,
    output logic        cfg_chain_head,
    output logic        cfg_chain_head_next,
    output logic [10:0] cfg_pitch,
    output logic [3:0]  cfg_gain,
    output logic        coef_write,
    output logic [4:0]  coef_index,
    output logic [31:0] coef_write_data,
    input  logic [31:0] coef_read_data,
    input  logic        set_framing,
    input  logic        set_chain,
    input  logic        set_overrun,
    input  logic        set_clamped,
    input  logic [6:0]  correction,
    input  logic [17:0] rowsum,
    input  logic [15:0] rowcount,
    input  logic [8:0]  nonzero,
    input  logic        row_idle,
    input  logic        buffer_idle,
    output logic        mbist_start,
    input  logic        mbist_busy,
    input  logic        mbist_done,
    input  logic        mbist_fail,
    input  logic [7:0]  mbist_failing_macros,
    input  logic [2:0]  mbist_first_macro,
    input  logic [3:0]  mbist_first_element,
    input  logic [8:0]  mbist_first_address,
    input  logic [5:0]  mbist_first_bit
);

  // word index of each register, with bit 5 selecting the coefficient table
  localparam logic [5:0] CTRL = 6'd1;
  localparam logic [5:0] PITCH = 6'd2;
  localparam logic [5:0] GAIN = 6'd3;
  localparam logic [5:0] STATUS = 6'd4;
  localparam logic [5:0] CORRECTION = 6'd5;
  localparam logic [5:0] ROWSUM = 6'd6;
  localparam logic [5:0] ROWCOUNT = 6'd7;
  localparam logic [5:0] NONZERO = 6'd8;
  localparam logic [5:0] MBIST = 6'd9;
  localparam logic [5:0] MBIST_FAIL = 6'd10;

  logic [3:0] status;
  logic request_seen;
  logic access;
  logic write;
  logic coef_select;
  logic pitch_valid;
  logic gain_valid;
  logic rejected;
  logic [3:0] status_clear;
  logic [31:0] register_value;
  logic mbist_ready;
  logic pitch_clk;
  logic gain_clk;
  logic response_clk;

  // A request is taken in the first cycle in which it is seen high. The previous sample is
  // set by a core reset, so a request that is still high when the reset ends is not taken
  // again. A reset can only clear access, so the response registers, which have no reset,
  // keep an answer given just before a core reset until the slave has read it.
  assign access = request & ~request_seen;
  assign write = access & request_write;
  assign coef_select = request_index[5];

  // write checks
  assign pitch_valid = request_data[31:11] == '0 && request_data[10:0] >= 11'd128 && request_data[10:0] <= 11'd1920;
  assign gain_valid = request_data[31:4] == '0;

  always_comb begin
    rejected = 1'b0;
    if (coef_select)
      rejected = cfg_enable;
    else if (request_index == CTRL)
      rejected = request_data[0] && mbist_busy;
    else if (request_index == PITCH)
      rejected = !pitch_valid;
    else if (request_index == GAIN)
      rejected = !gain_valid;
    else if (request_index == MBIST)
      rejected = request_data[0] && !mbist_ready;
  end

  // memory test start
  // The datapath is idle once the frames of the last row have ended, which is after its
  // last output beat, and the write buffer has no word left and no write in flight.
  assign mbist_ready = !mbist_busy && !cfg_enable && row_idle && buffer_idle;
  assign mbist_start = write && request_index == MBIST && request_data[0] && mbist_ready;

  // configuration
  assign cfg_chain_head_next = write && request_index == CTRL && !rejected ? request_data[2] : cfg_chain_head;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_track <= 1'b0;
      cfg_chain_head <= 1'b0;
    end else if (write && request_index == CTRL && !rejected) begin
      cfg_enable <= request_data[0];
      cfg_track <= request_data[1];
      cfg_chain_head <= request_data[2];
    end
  end

  // The core reset opens the gates of the registers it clears as well, so that a
  // simulation that starts in reset, with no falling reset edge, still clears them.
  c2c_clock_gate u_pitch_gate (
      .clk      (clk),
      .enable   (!core_rst_n || (write && request_index == PITCH && pitch_valid)),
      .scan_en  (scan_en),
      .gated_clk(pitch_clk)
  );

  always_ff @(posedge pitch_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg_pitch <= 11'd640;
    else
      cfg_pitch <= request_data[10:0];
  end

  c2c_clock_gate u_gain_gate (
      .clk      (clk),
      .enable   (!core_rst_n || (write && request_index == GAIN && gain_valid)),
      .scan_en  (scan_en),
      .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg_gain <= 4'd7;
    else
      cfg_gain <= request_data[3:0];
  end

  // sticky flags, a set in the cycle of a clearing write wins
  assign status_clear = write && request_index == STATUS ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      status <= 4'd0;
    else
      status <= (status & ~status_clear) | {set_clamped, set_overrun, set_chain, set_framing};
  end

  // coefficient port
  assign coef_write = write & coef_select & ~cfg_enable;
  assign coef_index = request_index[4:0];
  assign coef_write_data = request_data;

  // read
  always_comb begin
    case (request_index)
      CTRL:
        register_value = {29'd0, cfg_chain_head, cfg_track, cfg_enable};
      PITCH:
        register_value = {21'd0, cfg_pitch};
      GAIN:
        register_value = {28'd0, cfg_gain};
      STATUS:
        register_value = {28'd0, status};
      CORRECTION:
        register_value = {{25{correction[6]}}, correction};
      ROWSUM:
        register_value = {{14{rowsum[17]}}, rowsum};
      ROWCOUNT:
        register_value = {16'd0, rowcount};
      NONZERO:
        register_value = {23'd0, nonzero};
      MBIST:
        register_value = {16'd0, mbist_failing_macros, 4'd0, mbist_ready, mbist_fail, mbist_done, mbist_busy};
      MBIST_FAIL:
        register_value = {2'd0, mbist_first_bit, 7'd0, mbist_first_address, mbist_first_element, 1'b0, mbist_first_macro};
      default:
        register_value = coef_select ? coef_read_data : 32'd0;
    endcase
  end

  // previous request sample
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      request_seen <= 1'b1;
    else
      request_seen <= request;
  end

  // four-phase acknowledge, with the response held while it is high
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request)
      acknowledge <= 1'b0;
  end

  c2c_clock_gate u_response_gate (
      .clk      (clk),
      .enable   (access),
      .scan_en  (scan_en),
      .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= register_value;
    response_error <= request_write & rejected;
  end

endmodule
