`timescale 1ns/1fs

module wait_states_tb;
  import c2c_sram_model_pkg::*;

  localparam real HCLK_PERIOD_NS = 16.0;
  localparam real HCLK_OFFSET_NS = 3.0;
  localparam int WAIT_MIN = 4;
  localparam int WAIT_MAX = 6;
  localparam int WAIT_LIMIT = 40;
  localparam int ERRORS_SHOWN = 20;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CORRECTION = 12'h014;
  localparam logic [11:0] ADDR_ROWSUM = 12'h018;
  localparam logic [11:0] ADDR_ROWCOUNT = 12'h01C;
  localparam logic [11:0] ADDR_NONZERO = 12'h020;
  localparam logic [11:0] ADDR_MBIST = 12'h024;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h028;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  logic clk;
  logic rst_n;
  logic hclk;
  logic ahb_hresetn;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic pix_sof;
  logic pix_eol;
  logic diff_valid;
  logic [35:0] diff_data;
  logic diff_sof;
  logic diff_eol;
  logic [3:0] west_row_sync;
  logic west_count_valid;
  logic [1:0] west_count_tag;
  logic [11:0] west_count;
  logic [3:0] east_row_sync;
  logic east_count_valid;
  logic [1:0] east_count_tag;
  logic [11:0] east_count;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [8:0] scan_out;

  colusa_c2c dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .diff_valid(diff_valid),
    .diff_data(diff_data),
    .diff_sof(diff_sof),
    .diff_eol(diff_eol),
    .west_row_sync(west_row_sync),
    .west_count_valid(west_count_valid),
    .west_count_tag(west_count_tag),
    .west_count(west_count),
    .east_row_sync(east_row_sync),
    .east_count_valid(east_count_valid),
    .east_count_tag(east_count_tag),
    .east_count(east_count),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns;
  real crossing_ns;
  int offsets;
  int offset_accesses;
  int drift_accesses;
  int seed;
  bit configured;
  real phase_ns;

  // results
  int error_count;
  int access_count;
  int histogram [WAIT_LIMIT + 1];
  int pass_histogram [WAIT_LIMIT + 1];
  int pass_accesses;
  int fit_count;
  int pass_fit_count;
  string pass_name;
  int unsigned random_state;

  // register copies
  logic [2:0] ctrl_value;
  logic [10:0] pitch_value;
  logic [3:0] gain_value;
  logic [31:0] coef_value [32];
  bit coef_known [32];

  // clocks
  // A low phase of clk can be stretched, which moves every later clk edge against hclk.
  real clk_half_ns;
  real clk_stretch_ns;
  real clk_low_ns;
  realtime clk_rise_ns;

  initial begin
    clk = 1'b0;
    wait (configured);
    forever begin
      clk_low_ns = clk_half_ns + clk_stretch_ns;
      clk_stretch_ns = 0.0;
      clk_rise_ns = $realtime + clk_low_ns;
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_half_ns);
      clk = 1'b0;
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

  // crossing delays
  // A handshake change reaches the first stage of its synchronizer only after the delay,
  // which stands for the crossing path up to its bound and for a synchronizer that resolves
  // one edge late. Until then the stage is held at the value before the change.
  real request_delay_ns;
  real acknowledge_delay_ns;
  realtime request_change_ns;
  realtime acknowledge_change_ns;
  logic request_now;
  logic request_before;
  logic acknowledge_now;
  logic acknowledge_before;
  logic request_held;
  logic acknowledge_held;

  initial begin
    request_change_ns = -1.0e6;
    acknowledge_change_ns = -1.0e6;
    request_delay_ns = 0.0;
    acknowledge_delay_ns = 0.0;
  end

  always @(dut.u_control.request) begin
    request_before = request_now;
    request_now = dut.u_control.request;
    request_change_ns = $realtime;
  end

  always @(dut.u_control.acknowledge) begin
    acknowledge_before = acknowledge_now;
    acknowledge_now = dut.u_control.acknowledge;
    acknowledge_change_ns = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - request_change_ns < request_delay_ns) begin
      request_held = request_before;
      force dut.u_control.u_request_sync.first_stage = request_held;
    end else begin
      release dut.u_control.u_request_sync.first_stage;
    end
  end

  always @(posedge hclk) begin
    if (ahb_hresetn === 1'b1 && $realtime - acknowledge_change_ns < acknowledge_delay_ns) begin
      acknowledge_held = acknowledge_before;
      force dut.u_control.u_acknowledge_sync.first_stage = acknowledge_held;
    end else begin
      release dut.u_control.u_acknowledge_sync.first_stage;
    end
  end

  // when four wait states fit
  // The slave raises the request at the first data-phase edge. The core takes it at the first
  // clk edge after the rise at which the rise is older than the request's crossing delay, and
  // its acknowledge rises two clk edges later. Four wait states fit when the next hclk edge
  // comes at least the acknowledge's crossing delay after that, that is when two core periods
  // and both crossings fit in one hclk period. An access in which they fit must take four and
  // any other must take five or six, since the synchronizers never go metastable here.
  // The times come from the bench's own clocks and delays and not from the RTL, so a core
  // that answers a cycle late fails. An edge at the same instant as a change samples the old
  // value, as the RTL's flip-flops do.
  int transfer_edges;
  int core_edges;
  realtime request_rise_ns;
  realtime request_taken_ns;
  realtime acknowledge_rise_ns;
  real four_slack_ns;
  bit four_fit;

  task automatic follow_transfer();
    transfer_edges = 0;
    core_edges = 0;
    request_rise_ns = 1.0e12;
    request_taken_ns = -1.0;
    acknowledge_rise_ns = -1.0;
    four_slack_ns = -1.0e6;
    four_fit = 1'b0;
  endtask

  always @(posedge hclk) begin
    transfer_edges++;
    if (transfer_edges == 2)
      request_rise_ns = $realtime;
    if (transfer_edges == 3) begin
      if (acknowledge_rise_ns >= 0.0 && $realtime > acknowledge_rise_ns)
        four_slack_ns = $realtime - acknowledge_rise_ns - acknowledge_delay_ns;
      four_fit = four_slack_ns >= 0.0;
    end
  end

  always @(posedge clk) begin
    if (request_taken_ns < 0.0) begin
      if ($realtime > request_rise_ns && $realtime - request_rise_ns >= request_delay_ns)
        request_taken_ns = $realtime;
    end else if (acknowledge_rise_ns < 0.0) begin
      core_edges++;
      if (core_edges == 2)
        acknowledge_rise_ns = $realtime;
    end
  end

  // helpers
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic real random_delay(real bound);
    case (random_range(0, 3))
      0: return 0.0;
      1: return bound;
      default: return bound * real'(random_range(0, 1000)) / 1000.0;
    endcase
  endfunction

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $error("wait_states: %s", text);
  endfunction

  function automatic string histogram_text(int counts [WAIT_LIMIT + 1]);
    string text;
    text = "";
    for (int waits = 0; waits <= WAIT_LIMIT; waits++)
      if (counts[waits] != 0)
        text = {text, $sformatf(" %0d:%0d", waits, counts[waits])};
    return text;
  endfunction

  function automatic void range_of(int counts [WAIT_LIMIT + 1], output int low, output int high);
    low = -1;
    high = -1;
    for (int waits = 0; waits <= WAIT_LIMIT; waits++)
      if (counts[waits] != 0) begin
        if (low < 0)
          low = waits;
        high = waits;
      end
  endfunction

  // The request rises at the second hclk edge after the address is driven, and the stretch
  // puts the first clk edge after that rise the given phase behind it.
  function automatic void place_clock(real phase);
    real request_rise_ns;
    real distance;
    request_rise_ns = $realtime + 1.5 * HCLK_PERIOD_NS;
    distance = request_rise_ns + phase - clk_rise_ns;
    clk_stretch_ns = distance - period_ns * $floor(distance / period_ns);
  endfunction

  function automatic string access_text();
    string text;
    text = pass_name;
    if (phase_ns > 0.0)
      text = {text, $sformatf(", clk edge %.3f ns after the request", phase_ns)};
    text = {text, $sformatf(", delays %.3f and %.3f ns", request_delay_ns, acknowledge_delay_ns)};
    if (request_taken_ns >= 0.0)
      text = {text, $sformatf(", request taken %.3f ns after its rise", request_taken_ns - request_rise_ns)};
    if (four_slack_ns > -1.0e5)
      text = {text, $sformatf(", slack of four wait states %.3f ns", four_slack_ns)};
    return {text, $sformatf(", at %.3f ns", $realtime)};
  endfunction

  // one transfer
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output int waits,
                          output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    if (phase_ns > 0.0)
      place_clock(phase_ns);
    follow_transfer();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1)
      error($sformatf("address phase of %03h sampled with ahb_hreadyout %b", address, ahb_hreadyout));
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        error($sformatf("access to %03h never completed", address));
        $fatal(1, "wait_states: stopped");
      end
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  // one quiet access, after idle cycles that put its address phase at least three edges after
  // the previous completion
  task automatic quiet_access(int idle_cycles);
    bit write;
    int choice;
    int index;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] read_data;
    logic response;
    int waits;

    repeat (idle_cycles)
      @(negedge hclk);

    choice = random_range(0, 15);
    write = 1'b0;
    data = 32'h0;
    index = random_range(0, 31);
    case (choice)
      0: begin
        write = 1'b1;
        address = ADDR_CTRL;
        data = {29'd0, 2'(random_range(0, 3)), 1'b0};
      end
      1: begin
        write = 1'b1;
        address = ADDR_PITCH;
        data = 32'(random_range(128, 1920));
      end
      2: begin
        write = 1'b1;
        address = ADDR_GAIN;
        data = 32'(random_range(0, 15));
      end
      3: begin
        write = 1'b1;
        address = ADDR_STATUS;
        data = 32'hF;
      end
      4, 5: begin
        write = 1'b1;
        address = ADDR_COEF + 12'(4 * index);
        data = random_next();
      end
      6: address = ADDR_CTRL;
      7: address = ADDR_PITCH;
      8: address = ADDR_GAIN;
      9: address = ADDR_STATUS;
      10: address = ADDR_CORRECTION;
      11: address = ADDR_ROWSUM;
      12: address = ADDR_ROWCOUNT;
      13: address = random_range(0, 1) ? ADDR_NONZERO : ADDR_MBIST_FAIL;
      14: address = ADDR_MBIST;
      default: address = ADDR_COEF + 12'(4 * index);
    endcase

    case (address)
      ADDR_CTRL: expected = {29'd0, ctrl_value};
      ADDR_PITCH: expected = {21'd0, pitch_value};
      ADDR_GAIN: expected = {28'd0, gain_value};
      ADDR_MBIST: expected = 32'h0000_0008;
      default: expected = 32'h0;
    endcase
    if (address >= ADDR_COEF)
      expected = coef_value[index];

    transfer(write, address, data, waits, read_data, response);

    access_count++;
    pass_accesses++;
    histogram[waits]++;
    pass_histogram[waits]++;
    fit_count += four_fit;
    pass_fit_count += four_fit;
    if (response !== 1'b0)
      error($sformatf("%s of %03h ended with ERROR", write ? "write" : "read", address));
    if (waits < WAIT_MIN || waits > WAIT_MAX)
      error($sformatf("%s of %03h took %0d wait states, not %0d to %0d (%s)",
                      write ? "write" : "read", address, waits, WAIT_MIN, WAIT_MAX, access_text()));
    else if (four_fit && waits != WAIT_MIN)
      error($sformatf("%s of %03h took %0d wait states where %0d fit (%s)",
                      write ? "write" : "read", address, waits, WAIT_MIN, access_text()));
    else if (!four_fit && waits == WAIT_MIN)
      error($sformatf("%s of %03h took %0d wait states where they do not fit (%s)",
                      write ? "write" : "read", address, waits, access_text()));
    if (!write && (address < ADDR_COEF || coef_known[index]) && read_data !== expected)
      error($sformatf("read of %03h returned %h, expected %h", address, read_data, expected));

    if (write)
      case (address)
        ADDR_CTRL: ctrl_value = data[2:0];
        ADDR_PITCH: pitch_value = data[10:0];
        ADDR_GAIN: gain_value = data[3:0];
        default:
          if (address >= ADDR_COEF) begin
            coef_value[index] = data;
            coef_known[index] = 1'b1;
          end
      endcase
  endtask

  task automatic begin_pass(string name);
    pass_name = name;
    pass_accesses = 0;
    pass_fit_count = 0;
    foreach (pass_histogram[waits])
      pass_histogram[waits] = 0;
  endtask

  task automatic end_pass();
    int low;
    int high;
    range_of(pass_histogram, low, high);
    if (pass_accesses == 0)
      $display("wait_states: %s: no access", pass_name);
    else
      $display("wait_states: %s: %0d accesses, %0d to %0d wait states,%s, four fit in %0d", pass_name,
               pass_accesses, low, high, histogram_text(pass_histogram), pass_fit_count);
  endtask

  // offsets of clk against hclk spread over one hclk period, each taken by every access of
  // its step, without crossing delays or with drawn ones
  task automatic phase_sweep(string name, bit drawn_delays);
    real offset;
    int fit_before;
    int fit_offsets;
    real fit_low_ns;
    real fit_high_ns;
    begin_pass(name);
    fit_offsets = 0;
    fit_low_ns = HCLK_PERIOD_NS;
    fit_high_ns = 0.0;
    for (int step = 0; step < offsets; step++) begin
      offset = HCLK_PERIOD_NS * (real'(step) + 0.5) / real'(offsets);
      phase_ns = offset - period_ns * $floor(offset / period_ns);
      fit_before = fit_count;
      for (int k = 0; k < offset_accesses; k++) begin
        if (drawn_delays) begin
          request_delay_ns = random_delay(crossing_ns);
          acknowledge_delay_ns = random_delay(crossing_ns);
        end
        quiet_access(2 + (step + k) % 8);
      end
      if (fit_count > fit_before) begin
        fit_offsets++;
        fit_low_ns = phase_ns < fit_low_ns ? phase_ns : fit_low_ns;
        fit_high_ns = phase_ns > fit_high_ns ? phase_ns : fit_high_ns;
      end
    end
    phase_ns = 0.0;
    request_delay_ns = 0.0;
    acknowledge_delay_ns = 0.0;
    end_pass();
    if (fit_offsets == 0)
      $display("wait_states: %s: four fit at no offset", name);
    else
      $display("wait_states: %s: four fit at %0d of %0d offsets, clk edge %.3f to %.3f ns after the request",
               name, fit_offsets, offsets, fit_low_ns, fit_high_ns);
  endtask

  // clk off its period by a drift, so that the phase walks from access to access
  task automatic drift_run(real drift);
    begin_pass($sformatf("drift %+0.0f ppm", drift * 1.0e6));
    clk_half_ns = period_ns * (1.0 + drift) / 2.0;
    for (int k = 0; k < drift_accesses; k++) begin
      request_delay_ns = random_delay(crossing_ns);
      acknowledge_delay_ns = random_delay(crossing_ns);
      quiet_access(random_range(2, 9));
    end
    request_delay_ns = 0.0;
    acknowledge_delay_ns = 0.0;
    clk_half_ns = period_ns / 2.0;
    end_pass();
  endtask

  // run
  initial begin
    int low;
    int high;

    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    crossing_ns = period_ns;
    void'($value$plusargs("crossing_ns=%f", crossing_ns));
    offsets = 160;
    void'($value$plusargs("offsets=%d", offsets));
    offset_accesses = 8;
    void'($value$plusargs("offset_accesses=%d", offset_accesses));
    drift_accesses = 400;
    void'($value$plusargs("drift_accesses=%d", drift_accesses));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;

    fault_class = FAULT_NONE;
    fault_macros = 8'd0;
    guard_armed = 1'b0;

    clk_half_ns = period_ns / 2.0;
    clk_stretch_ns = 0.0;
    phase_ns = 0.0;
    configured = 1'b1;

    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    pix_valid = 1'b0;
    pix_data = 64'd0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    west_row_sync = 4'd0;
    west_count_valid = 1'b0;
    west_count_tag = 2'd0;
    west_count = 12'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;

    ctrl_value = 3'd0;
    pitch_value = 11'd640;
    gain_value = 4'd7;
    foreach (coef_known[k])
      coef_known[k] = 1'b0;

    $display("wait_states: clk %.3f ns, hclk %.1f ns, crossing delays up to %.3f ns, %0d phase steps of %0d accesses, drift runs of %0d accesses, seed %0d",
             period_ns, HCLK_PERIOD_NS, crossing_ns, offsets, offset_accesses, drift_accesses, seed);

    // resets, the fabric reset released at a falling hclk edge
    repeat (4)
      @(negedge hclk);
    ahb_hresetn = 1'b1;
    #(5.0 * period_ns);
    rst_n = 1'b1;
    repeat (30)
      @(negedge hclk);

    phase_sweep("phase sweep, no crossing delay", 1'b0);
    phase_sweep("phase sweep, drawn crossing delays", 1'b1);
    drift_run(100.0e-6);
    drift_run(-100.0e-6);
    drift_run(1000.0e-6);
    drift_run(-1000.0e-6);

    // verdict
    range_of(histogram, low, high);
    if (access_count == 0)
      error("made no access");
    $display("wait_states: all: %0d quiet accesses, %0d to %0d wait states,%s", access_count, low, high,
             histogram_text(histogram));
    $display("wait_states: four fit in %0d accesses", fit_count);
    $display("wait_states: errors %0d", error_count);
    $display("wait_states: done");
    if (error_count != 0)
      $fatal(1, "wait_states: %0d errors", error_count);
    $finish;
  end

endmodule
