module c2c_ahb_slave #(
    parameter int LANES = 4
) (
    input  logic        hclk,
    input  logic        ahb_hresetn,
    input  logic        core_active,
    input  logic        core_ready,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        request_line,
    output logic [5:0]  request_index,
    output logic        request_write,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] response_data,
    input  logic        response_error,
    input  logic        scan_en
);

  localparam logic [7:0] LANE_COUNT = 8'(LANES);
  localparam logic [31:0] IDENTITY = {16'hC2C0, 8'h07, LANE_COUNT};

  // bit 2 drives hreadyout and bit 1 drives hresp
  typedef enum logic [2:0] {
    WAIT         = 3'b000,
    CAPTURE      = 3'b001,
    ERROR_FIRST  = 3'b010,
    IDLE         = 3'b100,
    ERROR_SECOND = 3'b110
  } state_t;

  state_t state;
  state_t state_next;
  logic [2:0] holdoff;
  logic request;
  logic request_next;
  logic request_blocked;
  logic request_line_clear_n;
  logic [5:0] phase_index;
  logic phase_write;

  logic select;
  logic aligned_word;
  logic mapped;
  logic identity_access;
  logic identity_read;
  logic finished;
  logic finished_read;
  logic phase_load;
  logic phase_clk;
  logic request_clk;
  logic data_clk;

  // address decode
  assign select = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign aligned_word = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign mapped = ahb_haddr[11:2] <= 10'd10 || ahb_haddr[11:7] == 5'b00010;
  assign identity_access = ahb_haddr[11:2] == 10'd0;
  assign identity_read = ahb_hreadyout && select && aligned_word && identity_access && !ahb_hwrite;

  assign finished = request & acknowledge;
  assign finished_read = finished && core_ready && !response_error && !request_write;

  // transfer state
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!select)
          state_next = IDLE;
        else if (!(aligned_word && mapped))
          state_next = ERROR_FIRST;
        else if (identity_access)
          state_next = IDLE;
        else if (!core_ready)
          state_next = ERROR_FIRST;
        else
          state_next = CAPTURE;
      end
      CAPTURE: begin
        if (!core_ready)
          state_next = ERROR_FIRST;
        else
          state_next = WAIT;
      end
      WAIT: begin
        if (!core_ready)
          state_next = ERROR_FIRST;
        else if (finished && response_error)
          state_next = ERROR_FIRST;
        else if (finished)
          state_next = IDLE;
      end
      ERROR_FIRST:
        state_next = ERROR_SECOND;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      state <= IDLE;
    else
      state <= state_next;
  end

  assign ahb_hreadyout = state[2];
  assign ahb_hresp = state[1];

  // read data
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      ahb_hrdata <= '0;
    else if (identity_read)
      ahb_hrdata <= IDENTITY;
    else if (finished_read)
      ahb_hrdata <= response_data;
    else
      ahb_hrdata <= '0;
  end

  // address phase
  // The enable is decoded from the address phase alone, as the cases of state_next that
  // lead to CAPTURE are, because a decode of state_next let synthesis route the core's
  // response error, a crossing, to this gate.
  assign phase_load = (state == IDLE || state == ERROR_SECOND) && select && aligned_word && mapped && !identity_access && core_ready;

  c2c_clock_gate u_phase_gate (
      .clk      (hclk),
      .enable   (phase_load),
      .scan_en  (scan_en),
      .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_index <= {ahb_haddr[8], ahb_haddr[6:2]};
    phase_write <= ahb_hwrite;
  end

  // The request is loaded in the first data-phase cycle rather than with the address,
  // because after a short fabric reset the core may still be reading the previous one.
  c2c_clock_gate u_request_gate (
      .clk      (hclk),
      .enable   (state == CAPTURE),
      .scan_en  (scan_en),
      .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index <= phase_index;
    request_write <= phase_write;
  end

  c2c_clock_gate u_data_gate (
      .clk      (hclk),
      .enable   (state == CAPTURE && phase_write),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= ahb_hwdata;
  end

  // After a reset or an abort the core may still answer an old request, so the request
  // line stays low for six cycles before it can rise again.
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      holdoff <= 3'd5;
    else if (!core_ready)
      holdoff <= 3'd5;
    else if (holdoff != 3'd0)
      holdoff <= holdoff - 3'd1;
  end

  // four-phase request
  always_comb begin
    request_next = request;
    if (!core_ready)
      request_next = 1'b0;
    else if (finished)
      request_next = 1'b0;
    else if ((state == CAPTURE || state == WAIT) && holdoff == 3'd0 && !acknowledge)
      request_next = 1'b1;
  end

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      request <= 1'b0;
    else
      request <= request_next;
  end

  // A core reset blocks the line to the core at once, and the block lasts until the slave
  // has seen the reset and dropped the request. A request raised in the cycles before the
  // slave sees a short core reset therefore never reaches a core that has already left it.
  // core_active serves only as the set here.
  always_ff @(posedge hclk or negedge core_active) begin
    if (!core_active)
      request_blocked <= 1'b1;
    else if (!core_ready)
      request_blocked <= 1'b0;
  end

  // The line into the core's request synchronizer comes straight from one flip-flop, so it
  // changes once at an hclk edge or falls at a reset, and never glitches. It follows the
  // request while the request is not blocked: at an edge at which core_ready is low the
  // request falls, so the line is low whether the block is released then or not. Either reset
  // clears it at once, as it clears the request or sets the block.
  assign request_line_clear_n = core_active & ahb_hresetn;

  always_ff @(posedge hclk or negedge request_line_clear_n) begin
    if (!request_line_clear_n)
      request_line <= 1'b0;
    else
      request_line <= request_next && !request_blocked;
  end

endmodule
