`timescale 1ns/1ps

module row_tb;

  localparam int COPIES = 8;
  localparam int WORDS = 32;
  localparam int BEATS = 64;
  localparam int MAX_ROWS = 400;
  localparam int MAX_OUTPUT_ROWS = 300;
  localparam int ROW_CYCLES = 76;
  localparam int ROW_GAP = 12;
  localparam int START_LIMIT = 40;
  localparam int HOLD_LIMIT = 16;
  localparam int WAIT_LIMIT = 40;
  localparam int ERRORS_SHOWN = 40;
  localparam real HCLK_PERIOD_NS = 16.0;
  localparam real HCLK_OFFSET_NS = 3.0;
  localparam int NO_COPY = -1;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ROWCOUNT = 12'h01C;
  localparam logic [11:0] ADDR_NONZERO = 12'h020;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_TRACKING = 32'h2;
  localparam logic [31:0] CTRL_HEAD = 32'h4;
  localparam logic [31:0] STATUS_CHAIN = 32'h2;
  localparam logic [31:0] STATUS_CLAMPED = 32'h8;

  // Core resets are released this many clk cycles after the first one. A copy's bank frame
  // follows the cycle of its release, and with the pixels starting as below these offsets make
  // the copies' rows start 0, 3, 0, 2, 1, 2, 2 and 0 cycles after the head's. All four frame
  // phases occur, every lag behind the west neighbour from -3 to +3 occurs once, and copy 1,
  // three cycles late, holds the head's count for the longest time that lockstep allows.
  localparam int RELEASE_OFFSET [COPIES] = '{3, 2, 3, 1, 0, 1, 1, 3};
  localparam int RELEASE_CYCLE = 20;

  logic clk;
  logic hclk;
  logic ahb_hresetn;
  logic [COPIES-1:0] rst_n;

  logic [COPIES-1:0] pix_valid;
  wire [COPIES-1:0] pix_ready;
  logic [COPIES-1:0][63:0] pix_data;
  logic [COPIES-1:0] pix_sof;
  logic [COPIES-1:0] pix_eol;

  wire [COPIES-1:0] diff_valid;
  wire [COPIES-1:0][35:0] diff_data;
  wire [COPIES-1:0] diff_sof;
  wire [COPIES-1:0] diff_eol;

  wire [COPIES-1:0][3:0] east_row_sync;
  wire [COPIES-1:0] east_count_valid;
  wire [COPIES-1:0][1:0] east_count_tag;
  wire [COPIES-1:0][11:0] east_count;

  logic [COPIES-1:0] ahb_hsel;
  logic [COPIES-1:0][11:0] ahb_haddr;
  logic [COPIES-1:0][1:0] ahb_htrans;
  logic [COPIES-1:0] ahb_hwrite;
  logic [COPIES-1:0][31:0] ahb_hwdata;
  wire [COPIES-1:0] ahb_hreadyout;
  wire [COPIES-1:0] ahb_hresp;
  wire [COPIES-1:0][31:0] ahb_hrdata;
  wire [COPIES-1:0][8:0] scan_out;

  // the row, copy 0 west-most
  for (genvar k = 0; k < COPIES; k++) begin : copy
    wire [3:0] west_row_sync;
    wire west_count_valid;
    wire [1:0] west_count_tag;
    wire [11:0] west_count;

    if (k == 0) begin : head
      assign west_row_sync = 4'd0;
      assign west_count_valid = 1'b0;
      assign west_count_tag = 2'd0;
      assign west_count = 12'd0;
    end else begin : chained
      assign west_row_sync = east_row_sync[k - 1];
      assign west_count_valid = east_count_valid[k - 1];
      assign west_count_tag = east_count_tag[k - 1];
      assign west_count = east_count[k - 1];
    end

    colusa_c2c dut (
      .clk(clk),
      .rst_n(rst_n[k]),
      .hclk(hclk),
      .ahb_hresetn(ahb_hresetn),
      .pix_valid(pix_valid[k]),
      .pix_ready(pix_ready[k]),
      .pix_data(pix_data[k]),
      .pix_sof(pix_sof[k]),
      .pix_eol(pix_eol[k]),
      .diff_valid(diff_valid[k]),
      .diff_data(diff_data[k]),
      .diff_sof(diff_sof[k]),
      .diff_eol(diff_eol[k]),
      .west_row_sync(west_row_sync),
      .west_count_valid(west_count_valid),
      .west_count_tag(west_count_tag),
      .west_count(west_count),
      .east_row_sync(east_row_sync[k]),
      .east_count_valid(east_count_valid[k]),
      .east_count_tag(east_count_tag[k]),
      .east_count(east_count[k]),
      .ahb_hsel(ahb_hsel[k]),
      .ahb_haddr(ahb_haddr[k]),
      .ahb_htrans(ahb_htrans[k]),
      .ahb_hwrite(ahb_hwrite[k]),
      .ahb_hsize(3'd2),
      .ahb_hburst(3'd0),
      .ahb_hprot(4'd0),
      .ahb_hmastlock(1'b0),
      .ahb_hwdata(ahb_hwdata[k]),
      .ahb_hready(ahb_hreadyout[k]),
      .ahb_hreadyout(ahb_hreadyout[k]),
      .ahb_hresp(ahb_hresp[k]),
      .ahb_hrdata(ahb_hrdata[k]),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out[k])
    );
  end

  // case
  logic [31:0] config_words [16];
  logic [63:0] pixel_words [COPIES * MAX_ROWS * WORDS];
  logic [35:0] diff_beats [COPIES * MAX_OUTPUT_ROWS * BEATS];
  logic [11:0] row_counts [MAX_OUTPUT_ROWS * (COPIES + 1)];

  string run_name;
  string view_name;
  string case_folder;
  real period_ns;
  int pitch;
  int gain;
  bit tracking;
  int swath_rows [2];
  int output_rows [2];
  int swaths;
  int total_rows;
  int total_output_rows;
  int reset_copy;
  int reset_row;
  int reset_after;
  int reset_pulse;
  logic [31:0] clamped_mask [2];
  bit resync;
  int late_copy;
  int late_input_row;
  int out_copy;
  bit chain_drops;

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  longint cycle;
  always @(posedge clk)
    cycle <= cycle + 1;

  // errors
  int error_count;

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR row: cycle %0d: %s", cycle, text);
  endfunction

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int swath_row_base(int swath);
    return swath == 0 ? 0 : output_rows[0];
  endfunction

  function automatic int stripe_count(int swath, int row, int k);
    return int'(row_counts[(swath_row_base(swath) + row) * (COPIES + 1) + k]);
  endfunction

  function automatic int row_total(int swath, int row);
    return int'(row_counts[(swath_row_base(swath) + row) * (COPIES + 1) + COPIES]);
  endfunction

  function automatic logic [35:0] expected_beat(int k, int swath, int row, int beat);
    return diff_beats[(k * total_output_rows + swath_row_base(swath) + row) * BEATS + beat];
  endfunction

  // AHB-Lite, one master for each copy, driven at the falling edge of hclk
  bit [COPIES-1:0] enable_issued;
  bit [COPIES-1:0] model_armed;
  logic [31:0] ctrl_value [COPIES];

  task automatic bus_access(int k, bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic response);
    int waits;
    @(negedge hclk);
    if (ahb_hreadyout[k] !== 1'b1)
      error($sformatf("copy %0d: address phase of %03h with ahb_hreadyout %b", k, address, ahb_hreadyout[k]));
    ahb_hsel[k] = 1'b1;
    ahb_htrans[k] = 2'b10;
    ahb_haddr[k] = address;
    ahb_hwrite[k] = write;
    @(negedge hclk);
    ahb_hsel[k] = 1'b0;
    ahb_htrans[k] = 2'b00;
    ahb_hwdata[k] = write ? data : 32'h0;
    waits = 0;
    while (ahb_hreadyout[k] !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > WAIT_LIMIT)
        $fatal(1, "row: copy %0d: access to %03h never completed", k, address);
    end
    read_data = ahb_hrdata[k];
    response = ahb_hresp[k];
    @(negedge hclk);
  endtask

  task automatic bus_write(int k, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic response;
    bus_access(k, 1'b1, address, data, read_data, response);
    if (response !== 1'b0)
      error($sformatf("copy %0d: write of %h to %03h ended with ERROR", k, data, address));
  endtask

  task automatic bus_read(int k, logic [11:0] address, output logic [31:0] data);
    logic response;
    bus_access(k, 1'b0, address, 32'h0, data, response);
    if (response !== 1'b0)
      error($sformatf("copy %0d: read of %03h ended with ERROR", k, address));
  endtask

  task automatic program_copy(int k);
    logic [31:0] control;
    control = CTRL_ENABLE | (tracking ? CTRL_TRACKING : 32'h0) | (k == 0 ? CTRL_HEAD : 32'h0);
    bus_write(k, ADDR_PITCH, 32'(pitch));
    bus_write(k, ADDR_GAIN, 32'(gain));
    enable_issued[k] = 1'b1;
    bus_write(k, ADDR_CTRL, control);
    ctrl_value[k] = control;
    model_armed[k] = 1'b1;
  endtask

  longint reset_fall_at;

  // pixel sender
  // One receiver feeds every copy in the same cycle, a word every two cycles and 14 cycles
  // after the last word of a row. A word waits until every copy that is fed has taken it.
  bit sending;
  int send_word;
  longint send_at;
  bit [COPIES-1:0] send_taken;
  bit [COPIES-1:0] muted;
  int stall_count;
  int pause_cycles;
  longint row_last_word_at [MAX_ROWS];

  function automatic void sender_cycle();
    int row;
    int word;
    bit [COPIES-1:0] waiting;
    for (int k = 0; k < COPIES; k++) begin
      pix_valid[k] = 1'b0;
      pix_sof[k] = 1'(random_next());
      pix_eol[k] = 1'(random_next());
      pix_data[k] = {random_next(), random_next()};
    end
    if (!sending || send_word >= total_rows * WORDS || cycle < send_at)
      return;

    row = send_word / WORDS;
    word = send_word % WORDS;

    // the receiver starts the new swath once a copy that was reset runs again
    if (swaths == 2 && row == swath_rows[0] && word == 0) begin
      if ((reset_copy != NO_COPY && !(reset_fall_at >= 0 && model_armed[reset_copy]))
          || (late_copy != NO_COPY && !model_armed[late_copy])) begin
        pause_cycles++;
        return;
      end
      muted = '0;
    end
    waiting = '0;
    for (int k = 0; k < COPIES; k++) begin
      if (muted[k] || send_taken[k])
        continue;
      pix_valid[k] = 1'b1;
      pix_data[k] = pixel_words[(k * total_rows + row) * WORDS + word];
      pix_sof[k] = (row == 0 || row == swath_rows[0]) && word == 0;
      pix_eol[k] = word == WORDS - 1;
      if (pix_ready[k] === 1'b1)
        send_taken[k] = 1'b1;
      else
        waiting[k] = 1'b1;
    end
    if (waiting != '0) begin
      stall_count++;
      error($sformatf("pix_ready low at the full input rate, copies %b, row %0d word %0d", waiting, row, word));
      return;
    end
    if (word == WORDS - 1)
      row_last_word_at[row] = cycle;
    send_taken = '0;
    send_word++;
    send_at = cycle + (word == WORDS - 1 ? 2 + ROW_GAP : 2);
  endfunction

  // difference output of each copy
  int out_swath [COPIES];
  int out_row [COPIES];
  int out_beat [COPIES];
  int out_nonzero [COPIES];
  longint out_end_at [COPIES];
  logic [35:0] out_held [COPIES];
  int rows_checked [COPIES];
  int beat_errors [COPIES];
  int start_latency_max;
  longint first_beat_at [COPIES][MAX_OUTPUT_ROWS];
  bit [COPIES-1:0] out_done;

  // count just final in this cycle, for the chain model
  bit final_now [COPIES];
  int final_count [COPIES];
  int final_tag [COPIES];
  bit final_next [COPIES];
  int final_next_count [COPIES];
  int final_next_tag [COPIES];
  bit first_beat_now [COPIES];
  int first_beat_tag [COPIES];
  bit first_beat_swath [COPIES];

  function automatic void advance_row(int k);
    out_row[k]++;
    if (out_row[k] >= output_rows[out_swath[k]] && out_swath[k] + 1 < swaths) begin
      out_swath[k]++;
      out_row[k] = 0;
    end
    if (out_row[k] >= output_rows[out_swath[k]])
      out_done[k] = 1'b1;
  endfunction

  function automatic void output_cycle(int k);
    int swath;
    int row;
    int beat;
    int input_row;
    longint ready_at;
    logic [35:0] expected;
    first_beat_now[k] = 1'b0;
    final_now[k] = final_next[k];
    final_count[k] = final_next_count[k];
    final_tag[k] = final_next_tag[k];
    final_next[k] = 1'b0;

    if ($isunknown({diff_valid[k], diff_sof[k], diff_eol[k]})) begin
      error($sformatf("copy %0d: diff_valid, diff_sof or diff_eol unknown", k));
      return;
    end
    if (diff_valid[k] !== 1'b1) begin
      if (out_beat[k] >= 0) begin
        error($sformatf("copy %0d: output row %0d of swath %0d broke off after %0d beats", k, out_row[k], out_swath[k], out_beat[k]));
        out_beat[k] = -1;
        advance_row(k);
      end
      if (diff_sof[k] !== 1'b0 || diff_eol[k] !== 1'b0)
        error($sformatf("copy %0d: diff_sof or diff_eol high without diff_valid", k));
      if (diff_data[k] !== out_held[k])
        error($sformatf("copy %0d: diff_data %h between beats, the last beat was %h", k, diff_data[k], out_held[k]));
      return;
    end

    if (out_done[k]) begin
      error($sformatf("copy %0d: a beat after the last output row of the run", k));
      return;
    end
    swath = out_swath[k];
    row = out_row[k];

    // row start
    if (out_beat[k] < 0) begin
      out_beat[k] = 0;
      out_nonzero[k] = 0;
      first_beat_now[k] = 1'b1;
      first_beat_tag[k] = row % 4;
      first_beat_swath[k] = row == 0;
      first_beat_at[k][swath_row_base(swath) + row] = cycle;
      if (out_end_at[k] >= 0 && cycle - out_end_at[k] - 1 < ROW_GAP)
        error($sformatf("copy %0d: output row began %0d cycles after the previous one", k, cycle - out_end_at[k] - 1));
      input_row = (swath == 0 ? 0 : swath_rows[0]) + row + 127;
      ready_at = row_last_word_at[input_row];
      if (out_end_at[k] >= 0 && out_end_at[k] + ROW_GAP > ready_at)
        ready_at = out_end_at[k] + ROW_GAP;
      if (cycle - ready_at > start_latency_max)
        start_latency_max = int'(cycle - ready_at);
      if (cycle - ready_at > START_LIMIT)
        error($sformatf("copy %0d: output row %0d of swath %0d began %0d cycles after its input, over %0d", k, row, swath,
                        cycle - ready_at, START_LIMIT));
    end

    // beat
    beat = out_beat[k];
    expected = expected_beat(k, swath, row, beat);
    if (diff_data[k] !== expected) begin
      beat_errors[k]++;
      error($sformatf("copy %0d: swath %0d row %0d beat %0d: diff_data %h, the model gives %h", k, swath, row, beat,
                      diff_data[k], expected));
    end
    if (diff_sof[k] !== (row == 0 && beat == 0))
      error($sformatf("copy %0d: swath %0d row %0d beat %0d: diff_sof %b", k, swath, row, beat, diff_sof[k]));
    if (diff_eol[k] !== (beat == BEATS - 1))
      error($sformatf("copy %0d: swath %0d row %0d beat %0d: diff_eol %b", k, swath, row, beat, diff_eol[k]));
    for (int lane = 0; lane < 4; lane++)
      if (diff_data[k][9 * lane +: 9] != 9'd0)
        out_nonzero[k]++;
    out_held[k] = diff_data[k];
    out_beat[k]++;

    // row end; the count is final in the next cycle
    if (out_beat[k] == BEATS) begin
      if (out_nonzero[k] != stripe_count(swath, row, k))
        error($sformatf("copy %0d: swath %0d row %0d: %0d nonzero differences, the model gives %0d", k, swath, row,
                        out_nonzero[k], stripe_count(swath, row, k)));
      final_next[k] = 1'b1;
      final_next_count[k] = out_nonzero[k];
      final_next_tag[k] = row % 4;
      out_end_at[k] = cycle;
      out_beat[k] = -1;
      rows_checked[k]++;
      advance_row(k);
    end
  endfunction

  // cascade rules of each copy
  // The model reads the copy's own local counts and its west neighbour's east outputs as they
  // were seen, and gives the copy's east outputs for the next cycle.
  logic [3:0] port_sync [COPIES];
  bit port_valid [COPIES];
  int port_tag [COPIES];
  int port_count [COPIES];
  int kept [COPIES];
  int kept_count [COPIES][2];
  int kept_tag [COPIES][2];
  bit held_valid [COPIES];
  int held_tag [COPIES];
  int held_count [COPIES];
  int held_age [COPIES];
  logic [3:0] predicted_sync [COPIES];
  bit predicted_valid [COPIES];
  int predicted_tag [COPIES];
  int predicted_count [COPIES];
  int chain_events [COPIES];
  int judged_at_once [COPIES];
  int judged_after_hold [COPIES];
  int judged_by_age [COPIES];
  int mismatches [COPIES];
  int overflows [COPIES];
  int output_errors [COPIES];
  int drops [COPIES];
  longint chain_first_at [COPIES];
  bit trace_on;

  function automatic void model_reset(int k);
    port_sync[k] = 4'h0;
    port_valid[k] = 1'b0;
    port_tag[k] = 0;
    port_count[k] = 0;
    kept[k] = 0;
    held_valid[k] = 1'b0;
    held_tag[k] = 0;
    held_count[k] = 0;
    held_age[k] = 0;
    predicted_sync[k] = 4'h0;
    predicted_valid[k] = 1'b0;
    predicted_tag[k] = 0;
    predicted_count[k] = 0;
    chain_events[k] = 0;
    chain_first_at[k] = -1;
  endfunction

  function automatic void trace(int k, string text);
    if (trace_on)
      $display("row: trace cycle %0d copy %0d: %s", cycle, k, text);
  endfunction

  function automatic void compare_east(int k, logic [3:0] sync_expected);
    if ($isunknown({east_row_sync[k], east_count_valid[k], east_count_tag[k], east_count[k]})) begin
      output_errors[k]++;
      error($sformatf("copy %0d: east outputs unknown (row sync %h, count valid %b, tag %h, count %h)", k,
                      east_row_sync[k], east_count_valid[k], east_count_tag[k], east_count[k]));
      return;
    end
    if (east_row_sync[k] !== sync_expected) begin
      output_errors[k]++;
      error($sformatf("copy %0d: east_row_sync %h, the cascade rules give %h", k, east_row_sync[k], sync_expected));
    end
    if (east_count_valid[k] !== predicted_valid[k] || east_count_tag[k] !== 2'(predicted_tag[k])
        || east_count[k] !== 12'(predicted_count[k])) begin
      output_errors[k]++;
      error($sformatf("copy %0d: east count valid %b tag %0d count %0d, the cascade rules give valid %b tag %0d count %0d", k,
                      east_count_valid[k], east_count_tag[k], east_count[k], predicted_valid[k], predicted_tag[k],
                      predicted_count[k]));
      // the model goes on from the values seen, so a wrong count is reported once and not again while it is held
      predicted_tag[k] = int'(east_count_tag[k]);
      predicted_count[k] = int'(east_count[k]);
    end
  endfunction

  function automatic void chain_cycle(int k);
    bit arrival;
    bit judge;
    bit hold;
    bit matched;
    bit overflow;
    int candidate_tag;
    int candidate_count;
    int remaining;

    // head
    if (k == 0) begin
      compare_east(k, first_beat_now[k] ? {2'(first_beat_tag[k]), first_beat_swath[k], 1'b1} : 4'h0);
      predicted_valid[k] = final_now[k];
      if (final_now[k]) begin
        predicted_tag[k] = final_tag[k];
        predicted_count[k] = final_count[k];
      end
      return;
    end

    compare_east(k, predicted_sync[k]);
    if (east_count_valid[k] === 1'b1)
      trace(k, $sformatf("east count tag %0d count %0d", east_count_tag[k], east_count[k]));

    // drop at a swath's start, in the cycle of the first beat at the difference ports, before
    // the cycle's own arrival, judgement and final count
    if (chain_drops && ((first_beat_now[k] && first_beat_swath[k]) || (model_armed[k] && port_sync[k][1:0] == 2'b11))) begin
      if (kept[k] != 0 || held_valid[k]) begin
        drops[k]++;
        trace(k, $sformatf("swath start: %0d kept counts and %0d held count dropped", kept[k], held_valid[k]));
      end
      kept[k] = 0;
      held_valid[k] = 1'b0;
    end

    arrival = model_armed[k] && port_valid[k];
    candidate_tag = held_valid[k] ? held_tag[k] : port_tag[k];
    candidate_count = held_valid[k] ? held_count[k] : port_count[k];
    judge = (held_valid[k] || arrival) && (kept[k] != 0 || (held_valid[k] && (arrival || held_age[k] == HOLD_LIMIT - 1)));
    hold = arrival && (held_valid[k] || kept[k] == 0);
    matched = judge && kept[k] != 0 && kept_tag[k][0] == candidate_tag;
    remaining = kept[k] - (matched ? 1 : 0);
    overflow = final_now[k] && remaining == 2;

    if (judge) begin
      if (!held_valid[k])
        judged_at_once[k]++;
      else if (kept[k] != 0)
        judged_after_hold[k]++;
      else
        judged_by_age[k]++;
      if (!matched) begin
        mismatches[k]++;
        trace(k, $sformatf("west count tag %0d count %0d judged %s, sent unchanged, STATUS.chain", candidate_tag,
                           candidate_count, kept[k] == 0 ? "with no kept count" :
                           $sformatf("against kept tag %0d", kept_tag[k][0])));
      end else begin
        trace(k, $sformatf("%s west count tag %0d count %0d judged against kept count %0d", held_valid[k] ? "held" : "arriving",
                           candidate_tag, candidate_count, kept_count[k][0]));
      end
    end
    if (hold)
      trace(k, $sformatf("west count tag %0d count %0d held (%0d kept)", port_tag[k], port_count[k], kept[k]));
    if (overflow) begin
      overflows[k]++;
      trace(k, $sformatf("third local count tag %0d count %0d, kept tag %0d count %0d dropped, STATUS.chain",
                         final_tag[k], final_count[k], kept_tag[k][0], kept_count[k][0]));
    end
    if ((judge && !matched) || overflow) begin
      chain_events[k]++;
      if (chain_first_at[k] < 0)
        chain_first_at[k] = cycle;
    end

    // east outputs of the next cycle
    predicted_sync[k] = model_armed[k] ? port_sync[k] : 4'h0;
    predicted_valid[k] = judge;
    if (judge) begin
      predicted_tag[k] = candidate_tag;
      predicted_count[k] = matched ? (candidate_count + kept_count[k][0]) % 4096 : candidate_count;
    end

    // held west count
    if (hold) begin
      held_valid[k] = 1'b1;
      held_tag[k] = port_tag[k];
      held_count[k] = port_count[k];
      held_age[k] = 0;
    end else if (judge) begin
      held_valid[k] = 1'b0;
    end
    if (!hold && held_valid[k])
      held_age[k] = (held_age[k] + 1) % 16;

    // kept local counts, oldest first
    if (matched || overflow) begin
      kept_count[k][0] = kept_count[k][1];
      kept_tag[k][0] = kept_tag[k][1];
    end
    kept[k] = remaining - (overflow ? 1 : 0);
    if (final_now[k]) begin
      kept_count[k][kept[k]] = final_count[k];
      kept_tag[k][kept[k]] = final_tag[k];
      kept[k]++;
    end
  endfunction

  // the west port registers take this cycle's west inputs
  function automatic void ports_cycle(int k);
    if (k == 0 || rst_n[k] !== 1'b1)
      return;
    port_sync[k] = east_row_sync[k - 1];
    port_valid[k] = east_count_valid[k - 1] === 1'b1;
    port_tag[k] = int'(east_count_tag[k - 1]);
    port_count[k] = int'(east_count[k - 1]);
  endfunction

  // east end of the row
  int head_rows;
  int head_swath [MAX_OUTPUT_ROWS];
  int head_row [MAX_OUTPUT_ROWS];
  longint head_count_at [MAX_OUTPUT_ROWS];
  int head_started;
  int east_pulses [MAX_OUTPUT_ROWS];
  longint east_count_at [MAX_OUTPUT_ROWS];
  int east_count_seen [MAX_OUTPUT_ROWS];
  int east_sync_seen [MAX_OUTPUT_ROWS];
  bit east_flagged [MAX_OUTPUT_ROWS];
  int latency_min;
  int latency_max;
  int sync_latency_min;
  int sync_latency_max;
  int interval_min;
  int interval_max;
  int intervals;
  longint last_east_at;
  bit trace_always;

  function automatic void east_end_cycle();
    int index;
    int swath;
    int row;
    int latency;
    logic [3:0] sync;

    // rows by the head's first beats and count pulses
    if (first_beat_now[0])
      head_started = swath_row_base(out_swath[0]) + out_row[0];
    if (east_count_valid[0] === 1'b1) begin
      head_swath[head_rows] = head_rows < output_rows[0] ? 0 : 1;
      head_row[head_rows] = head_rows < output_rows[0] ? head_rows : head_rows - output_rows[0];
      head_count_at[head_rows] = cycle;
      if (reset_copy != NO_COPY && head_swath[head_rows] == 1 && head_row[head_rows] == 3 && !trace_always)
        trace_on = 1'b0;
      if (reset_copy == NO_COPY && head_rows == 2 && !trace_always)
        trace_on = 1'b0;
      head_rows++;
    end

    // row sync at the east end, against the head's latest first beat
    sync = east_row_sync[COPIES - 1];
    if (sync[0] === 1'b1) begin
      index = head_started;
      if (index < 0) begin
        error($sformatf("east end: row sync %h with no row started at the head", sync));
      end else begin
        swath = index < output_rows[0] ? 0 : 1;
        row = index - swath_row_base(swath);
        latency = int'(cycle - first_beat_at[0][index]);
        east_sync_seen[index]++;
        if (sync[3:2] != 2'(row % 4) || sync[1] != (row == 0))
          error($sformatf("east end: row sync %h for swath %0d row %0d", sync, swath, row));
        if (latency < sync_latency_min)
          sync_latency_min = latency;
        if (latency > sync_latency_max)
          sync_latency_max = latency;
      end
    end

    // counts at the east end, against the head's latest count
    if (east_count_valid[COPIES - 1] === 1'b1) begin
      if (head_rows == 0) begin
        error("east end: a count before the head sent one");
        return;
      end
      index = head_rows - 1;
      swath = head_swath[index];
      row = head_row[index];
      latency = int'(cycle - head_count_at[index]);
      east_pulses[index]++;
      east_count_at[index] = cycle;
      east_count_seen[index] = int'(east_count[COPIES - 1]);
      east_flagged[index] = chain_set_before(cycle);
      last_east_at = cycle;
      trace(COPIES - 1, $sformatf("east end: swath %0d row %0d tag %0d count %0d, the whole row has %0d", swath, row,
                                  east_count_tag[COPIES - 1], east_count[COPIES - 1], row_total(swath, row)));
      if (east_pulses[index] > 1)
        error($sformatf("east end: a second count for swath %0d row %0d", swath, row));
      if (east_count_tag[COPIES - 1] !== 2'(row % 4))
        error($sformatf("east end: swath %0d row %0d: tag %0d", swath, row, east_count_tag[COPIES - 1]));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (index > 0 && head_swath[index - 1] == swath && east_pulses[index - 1] == 1 && !disturbed(index - 1)) begin
        intervals++;
        if (int'(cycle - east_count_at[index - 1]) < interval_min)
          interval_min = int'(cycle - east_count_at[index - 1]);
        if (int'(cycle - east_count_at[index - 1]) > interval_max)
          interval_max = int'(cycle - east_count_at[index - 1]);
      end
    end
  endfunction

  // rows of the first swath whose chain the reset cut, or in which the late copy idles
  function automatic bit disturbed(int index);
    if (late_copy != NO_COPY)
      return head_swath[index] == 0;
    return reset_fall_at >= 0 && head_swath[index] == 0 && head_count_at[index] > reset_fall_at;
  endfunction

  // STATUS.chain of some copy, by the cascade rules, set before this cycle
  function automatic bit chain_set_before(longint at);
    for (int k = 0; k < COPIES; k++)
      if (chain_first_at[k] >= 0 && chain_first_at[k] < at)
        return 1'b1;
    return 1'b0;
  endfunction

  // reset of one copy in the second run
  bit reset_scheduled;
  bit reset_released;
  longint reset_at;

  function automatic void reset_cycle();
    if (reset_copy == NO_COPY)
      return;
    if (!reset_scheduled && first_beat_now[reset_copy] && out_swath[reset_copy] == 0 && out_row[reset_copy] == reset_row) begin
      reset_scheduled = 1'b1;
      reset_at = cycle + reset_after;
    end
    if (reset_scheduled && reset_fall_at < 0 && cycle == reset_at) begin
      rst_n[reset_copy] = 1'b0;
      reset_fall_at = cycle;
      muted[reset_copy] = 1'b1;
      send_taken[reset_copy] = 1'b0;
      model_reset(reset_copy);
      model_armed[reset_copy] = 1'b0;
      enable_issued[reset_copy] = 1'b0;
      out_beat[reset_copy] = -1;
      out_swath[reset_copy] = 1;
      out_row[reset_copy] = 0;
      out_held[reset_copy] = 36'h0;
      final_next[reset_copy] = 1'b0;
      trace_on = 1'b1;
      $display("row: copy %0d core reset falls in cycle %0d, %0d cycles into output row %0d of swath A", reset_copy, cycle,
               reset_after, reset_row);
    end
    if (reset_fall_at >= 0 && !reset_released && cycle == reset_fall_at + reset_pulse) begin
      rst_n[reset_copy] = 1'b1;
      reset_released = 1'b1;
      $display("row: copy %0d core reset rises in cycle %0d", reset_copy, cycle);
    end
  endfunction

  // a copy in reset or not yet enabled keeps its ports quiet
  function automatic void quiet_cycle(int k);
    if (enable_issued[k] || cycle < RELEASE_CYCLE + 8)
      return;
    if (pix_ready[k] !== 1'b0 || diff_valid[k] !== 1'b0 || east_count_valid[k] !== 1'b0 || east_row_sync[k] !== 4'h0)
      error($sformatf("copy %0d: outputs not low before it is enabled (pix_ready %b, diff_valid %b, east %b %h)", k,
                      pix_ready[k], diff_valid[k], east_count_valid[k], east_row_sync[k]));
    if (rst_n[k] !== 1'b1 && (diff_data[k] !== 36'h0 || east_count[k] !== 12'h0 || east_count_tag[k] !== 2'h0))
      error($sformatf("copy %0d: held outputs not zero in the core reset (diff_data %h, east count %h tag %h)", k,
                      diff_data[k], east_count[k], east_count_tag[k]));
  endfunction

  always @(negedge clk) begin
    if (cycle >= RELEASE_CYCLE + 8) begin
      for (int k = 0; k < COPIES; k++)
        output_cycle(k);
      for (int k = 0; k < COPIES; k++)
        quiet_cycle(k);
      for (int k = 0; k < COPIES; k++)
        chain_cycle(k);
      for (int k = 0; k < COPIES; k++)
        ports_cycle(k);
      east_end_cycle();
      reset_cycle();
    end

    // core resets released one copy at a time
    for (int k = 0; k < COPIES; k++)
      if (cycle == RELEASE_CYCLE + RELEASE_OFFSET[k])
        rst_n[k] = 1'b1;
    sender_cycle();
  end

  // STATUS of every copy at once, each on its own bus
  bit [COPIES-1:0] status_request;
  logic [31:0] status_value [COPIES];

  for (genvar k = 0; k < COPIES; k++) begin : status_reader
    initial begin
      status_request[k] = 1'b0;
      forever begin
        wait (status_request[k] === 1'b1);
        bus_read(k, ADDR_STATUS, status_value[k]);
        status_request[k] = 1'b0;
      end
    end
  end

  task automatic read_status(string when, bit between_swaths, bit chain_allowed);
    logic [31:0] value;
    logic [31:0] expected;
    string text;
    longint issued;
    text = "";
    issued = cycle;
    status_request = '1;
    wait (status_request == '0);
    for (int k = 0; k < COPIES; k++) begin
      value = status_value[k];
      expected = (chain_events[k] != 0 ? STATUS_CHAIN : 32'h0);
      if (between_swaths) begin
        if (k != out_copy && clamped_mask[0][k])
          expected |= STATUS_CLAMPED;
      end else begin
        if (clamped_mask[swaths - 1][k])
          expected |= STATUS_CLAMPED;
      end
      if (value !== expected)
        error($sformatf("copy %0d: STATUS %h %s, the cascade rules and the model give %h", k, value, when, expected));
      text = {text, $sformatf(" %0d:%h", k, value)};
      if (!chain_allowed && value[1] !== 1'b0)
        error($sformatf("copy %0d: STATUS.chain set %s", k, when));
    end
    $display("row: STATUS %s, cycles %0d to %0d:%s", when, issued, cycle, text);
  endtask

  task automatic clear_status();
    for (int k = 0; k < COPIES; k++) begin
      bus_write(k, ADDR_STATUS, 32'hF);
      chain_events[k] = 0;
      chain_first_at[k] = -1;
    end
  endtask

  longint cycle_limit = 1 << 30;

  always @(negedge clk) begin
    if (cycle % 2000 == 0 && cycle > 0)
      $display("row: progress cycle %0d, input row %0d, %0d counts at the head", cycle, send_word / WORDS, head_rows);
    if (cycle > cycle_limit) begin
      $display("row: stopped after %0d cycles, output rows checked:%s", cycle, rows_text());
      $fatal(1, "row: the run did not finish");
    end
  end

  logic [31:0] id_expected;

  initial begin
    logic [31:0] value;
    int agree [2];
    int checked [2];
    int expected_rows;
    int lag;
    int phases;
    int lags;
    string text;

    if (!$value$plusargs("cases=%s", case_folder))
      $fatal(1, "row: no +cases=FOLDER");
    if (!$value$plusargs("run=%s", run_name))
      run_name = "lockstep";
    if (!$value$plusargs("view=%s", view_name))
      view_name = "rtl";
    resync = $test$plusargs("resync");
    $readmemh({case_folder, "/config.hex"}, config_words);
    $readmemh({case_folder, "/pixels.hex"}, pixel_words);
    $readmemh({case_folder, "/diffs.hex"}, diff_beats);
    $readmemh({case_folder, "/counts.hex"}, row_counts);
    if ($isunknown(config_words[15]) || config_words[0] != COPIES)
      $fatal(1, "row: %s/config.hex is not a case of %0d copies", case_folder, COPIES);
    pitch = int'(config_words[1]);
    gain = int'(config_words[2]);
    tracking = config_words[3][0];
    swath_rows[0] = int'(config_words[4]);
    swath_rows[1] = int'(config_words[5]);
    output_rows[0] = int'(config_words[6]);
    output_rows[1] = int'(config_words[7]);
    reset_copy = config_words[8] == 32'hFFFF_FFFF ? NO_COPY : int'(config_words[8]);
    reset_row = int'(config_words[9]);
    reset_after = int'(config_words[10]);
    reset_pulse = int'(config_words[11]);
    clamped_mask[0] = config_words[12];
    clamped_mask[1] = config_words[13];
    late_copy = config_words[14] == 32'hFFFF_FFFF ? NO_COPY : int'(config_words[14]);
    late_input_row = int'(config_words[15]);
    out_copy = reset_copy != NO_COPY ? reset_copy : late_copy;
    swaths = swath_rows[1] == 0 ? 1 : 2;
    total_rows = swath_rows[0] + swath_rows[1];
    total_output_rows = output_rows[0] + output_rows[1];
    if (total_rows > MAX_ROWS || total_output_rows > MAX_OUTPUT_ROWS || output_rows[0] < 1)
      $fatal(1, "row: %0d rows and %0d output rows do not fit the bench", total_rows, total_output_rows);
    if ($isunknown(pixel_words[(COPIES * total_rows) * WORDS - 1]) || $isunknown(row_counts[total_output_rows * (COPIES + 1) - 1])
        || $isunknown(diff_beats[COPIES * total_output_rows * BEATS - 1]))
      $fatal(1, "row: the hex files in %s are shorter than config.hex says", case_folder);

    $display("row: run %s, view %s, %0d copies, swath A %0d rows (%0d output rows), swath B %0d rows (%0d output rows), PITCH %0d, GAIN %0d, tracking %0d",
             run_name, view_name, COPIES, swath_rows[0], output_rows[0], swath_rows[1], output_rows[1], pitch, gain, tracking);
    text = "";
    for (int k = 0; k < COPIES; k++)
      text = {text, $sformatf(" %0d", RELEASE_OFFSET[k])};
    $display("row: core resets released at cycle %0d plus%s", RELEASE_CYCLE, text);

    // start
    random_state = 32'h2545_F491;
    error_count = 0;
    cycle = 0;
    rst_n = '0;
    ahb_hresetn = 1'b0;
    ahb_hsel = '0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = '0;
    ahb_hwdata = '0;
    pix_valid = '0;
    pix_sof = '0;
    pix_eol = '0;
    pix_data = '0;
    muted = '0;
    send_taken = '0;
    sending = 1'b0;
    send_word = 0;
    enable_issued = '0;
    model_armed = '0;
    out_done = '0;
    reset_fall_at = -1;
    reset_scheduled = 1'b0;
    reset_released = 1'b0;
    head_rows = 0;
    head_started = -1;
    last_east_at = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    sync_latency_min = 1 << 30;
    sync_latency_max = -1;
    interval_min = 1 << 30;
    interval_max = -1;
    intervals = 0;
    start_latency_max = -1;
    stall_count = 0;
    pause_cycles = 0;
    for (int index = 0; index < MAX_OUTPUT_ROWS; index++) begin
      for (int k = 0; k < COPIES; k++)
        first_beat_at[k][index] = -1;
      east_pulses[index] = 0;
      east_sync_seen[index] = 0;
    end
    for (int k = 0; k < COPIES; k++) begin
      model_reset(k);
      out_swath[k] = 0;
      out_row[k] = 0;
      out_beat[k] = -1;
      out_end_at[k] = -1;
      out_held[k] = 36'h0;
      rows_checked[k] = 0;
      final_next[k] = 1'b0;
      first_beat_now[k] = 1'b0;
      drops[k] = 0;
    end
    if (late_copy != NO_COPY) begin
      muted[late_copy] = 1'b1;
      out_swath[late_copy] = 1;
    end
    cycle_limit = (total_rows + 20) * ROW_CYCLES + 4000;
    trace_always = $test$plusargs("trace");
    trace_on = 1'b1;

    repeat (4)
      @(negedge hclk);
    ahb_hresetn = 1'b1;
    while (cycle < RELEASE_CYCLE + 8)
      @(negedge clk);
    repeat (12)
      @(negedge hclk);

    // configuration, the chain head on copy 0 only
    for (int k = 0; k < COPIES; k++)
      if (k != late_copy)
        program_copy(k);
    while (cycle % 4 != 0)
      @(negedge clk);
    repeat (8)
      @(negedge clk);
    send_at = cycle;
    sending = 1'b1;
    $display("row: every copy enabled, pixels from cycle %0d", cycle);

    // ID gives the release, and with it the chain's rules that the model follows. It is read
    // in the fill, so that the configuration and the pixels keep their cycles.
    bus_read(0, ADDR_ID, value);
    for (int k = 1; k < COPIES; k++) begin
      logic [31:0] other;
      bus_read(k, ADDR_ID, other);
      if (other !== value)
        error($sformatf("copy %0d: ID %h, copy 0 reads %h", k, other, value));
    end
    if ($value$plusargs("id=%h", id_expected) && value !== id_expected)
      error($sformatf("ID %h, the run is for %h", value, id_expected));
    if (value[31:16] !== 16'hC2C0 || $isunknown(value))
      $fatal(1, "row: ID %h is not this block's", value);
    chain_drops = value[15:8] >= 8'd5;
    $display("row: ID %h, the chain %s", value, chain_drops ? "with the drop at a swath's start" : "without a drop");

    // second run: the reset copy programmed again and enabled once its west neighbour has
    // sent a row sync, so that no west count can meet the cycle in which it is armed
    if (reset_copy != NO_COPY) begin
      while (!reset_released)
        @(negedge clk);
      repeat (12)
        @(negedge hclk);
      $display("row: copy %0d: reprogramming from cycle %0d", reset_copy, cycle);
      bus_write(reset_copy, ADDR_PITCH, 32'(pitch));
      bus_write(reset_copy, ADDR_GAIN, 32'(gain));
      for (int wait_cycles = 0; wait_cycles < 2 * ROW_CYCLES && east_row_sync[reset_copy - 1][0] !== 1'b1; wait_cycles++)
        @(negedge clk);
      @(negedge clk);
      enable_issued[reset_copy] = 1'b1;
      bus_write(reset_copy, ADDR_CTRL, ctrl_value[reset_copy]);
      model_armed[reset_copy] = 1'b1;
      $display("row: copy %0d: enabled again by cycle %0d", reset_copy, cycle);
    end

    // a copy enabled in the output rows of the first swath, which it idles through, armed as
    // the reset copy is
    if (late_copy != NO_COPY) begin
      while (send_word < late_input_row * WORDS)
        @(negedge clk);
      bus_write(late_copy, ADDR_PITCH, 32'(pitch));
      bus_write(late_copy, ADDR_GAIN, 32'(gain));
      for (int wait_cycles = 0; wait_cycles < 2 * ROW_CYCLES && east_row_sync[late_copy - 1][0] !== 1'b1; wait_cycles++)
        @(negedge clk);
      @(negedge clk);
      ctrl_value[late_copy] = CTRL_ENABLE | (tracking ? CTRL_TRACKING : 32'h0);
      enable_issued[late_copy] = 1'b1;
      bus_write(late_copy, ADDR_CTRL, ctrl_value[late_copy]);
      model_armed[late_copy] = 1'b1;
      $display("row: copy %0d: enabled after input row %0d of swath A, by cycle %0d", late_copy, late_input_row, cycle);
    end

    if (out_copy != NO_COPY) begin
      // between the swaths no row is out, so STATUS is read and cleared where no flag can move
      while (send_word < (swath_rows[0] + 60) * WORDS)
        @(negedge clk);
      read_status("before the second swath", 1'b1, 1'b1);
      if (resync) begin
        // chain head set and cleared again drops the kept and held counts
        for (int k = out_copy + 1; k < COPIES; k++) begin
          bus_write(k, ADDR_CTRL, ctrl_value[k] | CTRL_HEAD);
          bus_write(k, ADDR_CTRL, ctrl_value[k]);
          kept[k] = 0;
          held_valid[k] = 1'b0;
        end
        $display("row: chain head set and cleared on copies %0d to %0d by cycle %0d", out_copy + 1, COPIES - 1, cycle);
      end
      clear_status();
      $display("row: STATUS cleared on every copy by cycle %0d", cycle);

      // the next flag can be set only when the second row ends
      while (!(head_rows > output_rows[0] && east_pulses[output_rows[0]] != 0)
             && !(head_rows > output_rows[0] && cycle > head_count_at[output_rows[0]] + 40))
        @(negedge clk);
      read_status("after the new swath's first east end count", 1'b0, 1'b1);
    end
    while (out_done != '1 || cycle - last_east_at < 200 || send_word < total_rows * WORDS)
      @(negedge clk);
    trace_on = 1'b0;

    // registers at the end
    read_status("at the end", 1'b0, out_copy != NO_COPY);
    expected_rows = output_rows[swaths - 1];
    for (int k = 0; k < COPIES; k++) begin
      bus_read(k, ADDR_ROWCOUNT, value);
      if (value !== 32'(expected_rows))
        error($sformatf("copy %0d: ROWCOUNT %0d, the swath gave %0d output rows", k, value, expected_rows));
      bus_read(k, ADDR_NONZERO, value);
      if (value !== 32'(stripe_count(swaths - 1, expected_rows - 1, k)))
        error($sformatf("copy %0d: NONZERO %0d, the model gives %0d", k, value, stripe_count(swaths - 1, expected_rows - 1, k)));
    end

    // east end against the whole rows
    agree = '{0, 0};
    checked = '{0, 0};
    for (int index = 0; index < head_rows; index++) begin
      int swath;
      int row;
      swath = head_swath[index];
      row = head_row[index];
      if (disturbed(index)) begin
        $display("row: east end swath A row %0d: %s", row, east_pulses[index] == 0 ? "no count" :
                 $sformatf("count %0d, the whole row has %0d%s", east_count_seen[index], row_total(swath, row),
                           east_flagged[index] ? ", STATUS.chain set before it left" : ""));
        // a count lost to the reset is missing, and a wrong one must follow a STATUS.chain
        if (east_pulses[index] != 0 && east_count_seen[index] != row_total(swath, row) && !east_flagged[index])
          error($sformatf("east end: swath A row %0d, cycle %0d: count %0d, the whole row has %0d, and STATUS.chain is clear in every copy",
                          row, east_count_at[index], east_count_seen[index], row_total(swath, row)));
        continue;
      end
      checked[swath]++;
      if (east_pulses[index] == 0) begin
        error($sformatf("east end: no count for swath %0d row %0d", swath, row));
      end else if (east_count_seen[index] != row_total(swath, row)) begin
        error($sformatf("east end: swath %0d row %0d, cycle %0d: count %0d, the whole row has %0d, STATUS.chain %s", swath,
                        row, east_count_at[index], east_count_seen[index], row_total(swath, row),
                        east_flagged[index] ? "set before it left" : "clear in every copy"));
      end else begin
        agree[swath]++;
      end
      if (reset_copy == NO_COPY && !disturbed(index) && east_sync_seen[index] != 1)
        error($sformatf("east end: %0d row syncs for swath %0d row %0d", east_sync_seen[index], swath, row));
    end
    if (head_rows != total_output_rows)
      error($sformatf("the head sent %0d counts for %0d output rows", head_rows, total_output_rows));

    // frame phases and neighbour lags, from the first output row of the first swath
    phases = 0;
    lags = 0;
    text = "";
    for (int k = 0; k < COPIES; k++) begin
      if (first_beat_at[k][0] < 0) begin
        text = {text, " -"};
        continue;
      end
      phases |= 1 << int'(first_beat_at[k][0] % 4);
      text = {text, $sformatf(" %0d", first_beat_at[k][0] - first_beat_at[0][0])};
    end
    $display("row: first beat of swath A row 0, cycles after the head's:%s", text);
    text = "";
    for (int k = 1; k < COPIES; k++) begin
      if (first_beat_at[k][0] < 0 || first_beat_at[k - 1][0] < 0) begin
        text = {text, " -"};
        continue;
      end
      lag = int'(first_beat_at[k][0] - first_beat_at[k - 1][0]);
      lags |= 1 << (lag + 3);
      text = {text, lag > 0 ? $sformatf(" +%0d", lag) : $sformatf(" %0d", lag)};
    end
    $display("row: lag behind the west neighbour, copies 1 to %0d:%s", COPIES - 1, text);
    $display("row: frame phases %0d of 4, neighbour lags %0d of 7", $countones(phases), $countones(lags));
    if (out_copy == NO_COPY && ($countones(phases) != 4 || $countones(lags) != 7))
      error("the release offsets do not give every frame phase and every neighbour lag");
    if (out_copy != NO_COPY && swaths == 2)
      $display("row: copy %0d: first beat of swath B row 0 %0d cycles after the head's", out_copy,
               first_beat_at[out_copy][output_rows[0]] - first_beat_at[0][output_rows[0]]);

    for (int k = 0; k < COPIES; k++)
      $display("row: copy %0d: %0d output rows checked, %0d beat errors, %0d east output errors; west counts judged at once %0d, after a hold %0d, after 16 cycles %0d; mismatches %0d, overflows %0d, drops at a swath start %0d",
               k, rows_checked[k], beat_errors[k], output_errors[k], judged_at_once[k], judged_after_hold[k],
               judged_by_age[k], mismatches[k], overflows[k], drops[k]);
    $display("row: rows started at most %0d cycles after their input", start_latency_max);
    $display("row: row sync at the east end %0d to %0d cycles after the head's first beat", sync_latency_min, sync_latency_max);
    $display("row: chain latency %0d to %0d cycles from the head's count to the east end's", latency_min, latency_max);
    $display("row: east end count every %0d to %0d cycles over %0d rows", interval_min, interval_max, intervals);
    $display("FIGURE row_cycles_east %0d", interval_max);
    $display("FIGURE chain_latency_east %0d", latency_max);
    if (intervals > 0 && (interval_min != ROW_CYCLES || interval_max != ROW_CYCLES))
      error($sformatf("east end counts %0d to %0d cycles apart, not %0d", interval_min, interval_max, ROW_CYCLES));
    if (swaths == 1 && intervals == 0)
      error("no two east end counts in a row");
    $display("row: stalls %0d, receiver paused %0d cycles before the new swath", stall_count, pause_cycles);
    $display("row: east counts swath A %0d of %0d rows agree with the whole row", agree[0], checked[0]);
    if (swaths == 2)
      $display("row: east counts swath B %0d of %0d rows agree with the whole row", agree[1], checked[1]);
    $display("row: errors %0d", error_count);
    $display("row: done");
    if (error_count != 0)
      $fatal(1, "row: %0d errors", error_count);
    $finish;
  end

  function automatic string rows_text();
    string text;
    text = "";
    for (int k = 0; k < COPIES; k++)
      text = {text, $sformatf(" %0d", rows_checked[k])};
    return text;
  endfunction

endmodule
