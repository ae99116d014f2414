`timescale 1ns/1fs

module request_line_tb;

  localparam real HCLK_PERIOD_NS = 16.0;
  localparam real RUN_NS = 800.0;
  localparam real EDGE_TOLERANCE_NS = 0.001;
  localparam int WAIT_LIMIT = 40;
  localparam logic [11:0] ADDR_CTRL = 12'h004;

  // scenario times within a run, hclk rising at 8 + 16k ns
  localparam real FABRIC_RESET_END_NS = 48.0;
  localparam real CORE_RESET_END_NS = 80.5;
  localparam real ADDRESS_DRIVEN_NS = 288.0;
  localparam real ADDRESS_SAMPLED_NS = 296.0;
  localparam real REQUEST_RISE_EDGE_NS = 312.0;
  localparam real SHORT_RESET_START_NS = 312.5;
  localparam real SHORT_RESET_END_NS = 315.5;
  localparam real BLOCKED_EDGE_NS = 328.0;
  localparam real NOT_READY_EDGE_NS = 344.0;
  localparam real RELEASE_EDGE_NS = 360.0;
  localparam real ERROR_END_NS = 392.0;

  logic clk;
  logic rst_n;
  logic core_rst_n;
  logic hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic cfg_enable;
  logic cfg_track;
  logic cfg_chain_head;
  logic cfg_chain_head_next;
  logic [10:0] cfg_pitch;
  logic [3:0] cfg_gain;
  logic coef_write;
  logic [4:0] coef_index;
  logic [31:0] coef_write_data;
  logic mbist_busy;
  logic mbist_enable;
  logic mbist_read;
  logic mbist_write;
  logic [8:0] mbist_address;
  logic mbist_checker;
  logic mbist_invert;
  logic [1:0] mbist_mask;

  // core reset as the top makes it
  c2c_reset_sync u_core_reset (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(1'b0),
      .rst_n_out(core_rst_n)
  );

  c2c_control #(
      .LANES(4)
  ) dut (
      .clk                (clk),
      .core_rst_n         (core_rst_n),
      .rst_n              (rst_n),
      .test_mode          (1'b0),
      .scan_en            (1'b0),
      .hclk               (hclk),
      .ahb_hresetn        (ahb_hresetn),
      .ahb_hsel           (ahb_hsel),
      .ahb_haddr          (ahb_haddr),
      .ahb_htrans         (ahb_htrans),
      .ahb_hwrite         (ahb_hwrite),
      .ahb_hsize          (ahb_hsize),
      .ahb_hburst         (3'd0),
      .ahb_hprot          (4'd0),
      .ahb_hmastlock      (1'b0),
      .ahb_hwdata         (ahb_hwdata),
      .ahb_hready         (ahb_hreadyout),
      .ahb_hreadyout      (ahb_hreadyout),
      .ahb_hresp          (ahb_hresp),
      .ahb_hrdata         (ahb_hrdata),
      .cfg_enable         (cfg_enable),
      .cfg_track          (cfg_track),
      .cfg_chain_head     (cfg_chain_head),
      .cfg_chain_head_next(cfg_chain_head_next),
      .cfg_pitch          (cfg_pitch),
      .cfg_gain           (cfg_gain),
      .coef_write         (coef_write),
      .coef_index         (coef_index),
      .coef_write_data    (coef_write_data),
      .coef_read_data     (32'd0),
      .set_framing        (1'b0),
      .set_chain          (1'b0),
      .set_overrun        (1'b0),
      .set_clamped        (1'b0),
      .correction         (7'd0),
      .rowsum             (18'd0),
      .rowcount           (16'd0),
      .nonzero            (9'd0),
      .row_idle           (1'b1),
      .buffer_idle        (1'b1),
      .mbist_busy         (mbist_busy),
      .mbist_enable       (mbist_enable),
      .mbist_read         (mbist_read),
      .mbist_write        (mbist_write),
      .mbist_address      (mbist_address),
      .mbist_checker      (mbist_checker),
      .mbist_invert       (mbist_invert),
      .mbist_mask         (mbist_mask),
      .mbist_failed       (8'd0),
      .mbist_failing_bit  ('0)
  );

  // run settings
  real period_ns;
  real phase_step_ns;
  real phase_last_ns;
  real delay_ns;
  real phase_ns;
  realtime base_ns;

  // clocks
  // clk stops low between runs and starts again phase_ns after a run's start, so its first
  // rise is half a period later.
  bit clock_on;

  initial begin
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      wait (clock_on);
      #(phase_ns);
      while (clock_on) begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      clk = 1'b0;
    end
  end

  // findings of one run
  string findings;
  bit write_done;
  bit line_unsent;
  bit scenario_missed;

  function automatic void note(ref bit flag, input string text);
    flag = 1'b1;
    findings = {findings, findings == "" ? "" : "; ", text};
  endfunction

  function automatic real now();
    return $realtime - base_ns;
  endfunction

  // edges of the request register, whose delay the scratch copy sets
  realtime hclk_edge_ns;
  realtime request_rise_ns;
  realtime request_fall_ns;

  always @(posedge hclk)
    hclk_edge_ns = $realtime;

  always @(dut.u_ahb_slave.request) begin
    if (dut.u_ahb_slave.request === 1'b1)
      request_rise_ns = $realtime;
    else if (dut.u_ahb_slave.request === 1'b0)
      request_fall_ns = $realtime;
  end

  // rises of the request synchronizer's input
  // A rise is for a request that is sent when it comes at most the register delay after an
  // hclk edge at which the request register rises too. It is judged at the next falling hclk
  // edge, because with the line from its own flip-flop the line rises before the delayed
  // register does. A short high pulse alone is no fault here: the request raised at 312 ns is
  // sent and then cut by the core reset half a nanosecond later.
  logic line_before;
  realtime line_rise_ns[$];
  realtime line_edge_ns[$];

  always @(dut.u_request_sync.d) begin
    if (dut.u_request_sync.d === 1'b1 && line_before !== 1'b1) begin
      line_rise_ns.push_back($realtime);
      line_edge_ns.push_back(hclk_edge_ns);
    end
    line_before = dut.u_request_sync.d;
  end

  always @(negedge hclk) begin
    while (line_rise_ns.size() != 0) begin
      realtime rise_ns;
      realtime edge_ns;
      rise_ns = line_rise_ns.pop_front();
      edge_ns = line_edge_ns.pop_front();
      if (rise_ns - edge_ns > delay_ns + EDGE_TOLERANCE_NS || request_rise_ns < edge_ns
          || request_rise_ns - edge_ns > delay_ns + EDGE_TOLERANCE_NS)
        note(line_unsent, $sformatf("line rose at %.3f ns with no request sent at the edge of %.3f ns",
                                    rise_ns - base_ns, edge_ns - base_ns));
    end
  end

  // CTRL in the core, watched from the core reset's end to the run's end
  bit ctrl_watched;

  always @({cfg_chain_head, cfg_track, cfg_enable}) begin
    if (ctrl_watched && {cfg_chain_head, cfg_track, cfg_enable} !== 3'b000)
      note(write_done, $sformatf("CTRL in the core became %b at %.3f ns",
                                 {cfg_chain_head, cfg_track, cfg_enable}, now()));
  end

  // bus
  task automatic at(real time_ns);
    if (base_ns + time_ns > $realtime)
      #(base_ns + time_ns - $realtime);
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic address_phase(bit write, logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1)
      note(scenario_missed, $sformatf("address phase at %.3f ns found ahb_hreadyout %b", now(), ahb_hreadyout));
    @(negedge hclk);
    bus_idle();
  endtask

  task automatic data_phase_end(output logic response, output real end_ns);
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    response = ahb_hreadyout === 1'b1 ? ahb_hresp : 1'bx;
    end_ns = now();
  endtask

  function automatic void expect_state(string signal, logic value, logic expected);
    if (value !== expected)
      note(scenario_missed, $sformatf("%s %b at %.3f ns, not %b", signal, value, now(), expected));
  endfunction

  // one run at one clk phase
  task automatic run(int index);
    logic response;
    real end_ns;

    base_ns = RUN_NS * real'(index);
    at(0.0);
    findings = "";
    write_done = 1'b0;
    line_unsent = 1'b0;
    scenario_missed = 1'b0;
    request_rise_ns = -1.0;
    request_fall_ns = -1.0;
    ctrl_watched = 1'b0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hwdata = 32'd0;
    bus_idle();
    clock_on = 1'b1;

    at(FABRIC_RESET_END_NS);
    ahb_hresetn = 1'b1;
    at(CORE_RESET_END_NS);
    rst_n = 1'b1;
    at(CORE_RESET_END_NS + 3.0 * period_ns);
    expect_state("core_rst_n", core_rst_n, 1'b1);
    expect_state("CTRL.enable", cfg_enable, 1'b0);
    ctrl_watched = 1'b1;

    // CTRL write whose data phase meets the short core reset
    at(ADDRESS_DRIVEN_NS);
    address_phase(1'b1, ADDR_CTRL);
    if (now() != ADDRESS_SAMPLED_NS + HCLK_PERIOD_NS / 2.0)
      note(scenario_missed, $sformatf("address phase sampled at %.3f ns", now() - HCLK_PERIOD_NS / 2.0));
    ahb_hwdata = 32'h0000_0001;

    at(SHORT_RESET_START_NS);
    rst_n = 1'b0;
    at(SHORT_RESET_END_NS);
    rst_n = 1'b1;

    at(BLOCKED_EDGE_NS + 2.0);
    expect_state("request", dut.u_ahb_slave.request, 1'b1);
    expect_state("request_blocked", dut.u_ahb_slave.request_blocked, 1'b1);
    expect_state("core_ready", dut.u_ahb_slave.core_ready, 1'b1);
    at(NOT_READY_EDGE_NS + 2.0);
    expect_state("core_ready", dut.u_ahb_slave.core_ready, 1'b0);
    at(RELEASE_EDGE_NS + 2.0);
    expect_state("request", dut.u_ahb_slave.request, 1'b0);
    expect_state("request_blocked", dut.u_ahb_slave.request_blocked, 1'b0);
    expect_state("ahb_hreadyout", ahb_hreadyout, 1'b0);

    // the delay on the request register, at both of its edges
    if (request_rise_ns < 0.0 || request_rise_ns - base_ns - REQUEST_RISE_EDGE_NS - delay_ns > EDGE_TOLERANCE_NS
        || request_rise_ns - base_ns - REQUEST_RISE_EDGE_NS - delay_ns < -EDGE_TOLERANCE_NS)
      note(scenario_missed, $sformatf("request rose at %.3f ns, not %.3f ns", request_rise_ns - base_ns,
                                      REQUEST_RISE_EDGE_NS + delay_ns));
    if (request_fall_ns < 0.0 || request_fall_ns - base_ns - RELEASE_EDGE_NS - delay_ns > EDGE_TOLERANCE_NS
        || request_fall_ns - base_ns - RELEASE_EDGE_NS - delay_ns < -EDGE_TOLERANCE_NS)
      note(scenario_missed, $sformatf("request fell at %.3f ns, not %.3f ns", request_fall_ns - base_ns,
                                      RELEASE_EDGE_NS + delay_ns));

    data_phase_end(response, end_ns);
    if (response !== 1'b1 || end_ns != ERROR_END_NS)
      note(scenario_missed, $sformatf("CTRL write ended at %.3f ns with ahb_hresp %b, not with ERROR at %.3f ns",
                                      end_ns, response, ERROR_END_NS));

    // CTRL read over the bus once the core is ready again
    @(negedge hclk);
    address_phase(1'b0, ADDR_CTRL);
    data_phase_end(response, end_ns);
    if (response !== 1'b0)
      note(scenario_missed, $sformatf("CTRL read ended at %.3f ns with ahb_hresp %b", end_ns, response));
    else if (ahb_hrdata !== 32'd0)
      note(write_done, $sformatf("CTRL read %h at %.3f ns", ahb_hrdata, end_ns));

    at(RUN_NS - 3.0 * period_ns);
    if ({cfg_chain_head, cfg_track, cfg_enable} !== 3'b000)
      note(write_done, $sformatf("CTRL in the core %b at the run's end", {cfg_chain_head, cfg_track, cfg_enable}));
    ctrl_watched = 1'b0;
    clock_on = 1'b0;
  endtask

  initial begin
    int phases;
    int runs_written;
    int runs_unsent;
    int runs_missed;
    real written_low;
    real written_high;
    string kinds;

    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    phase_step_ns = 0.02;
    void'($value$plusargs("phase_step_ns=%f", phase_step_ns));
    phase_last_ns = 8.50;
    void'($value$plusargs("phase_last_ns=%f", phase_last_ns));
    delay_ns = 0.2;
    void'($value$plusargs("delay_ns=%f", delay_ns));
    phases = int'($floor(phase_last_ns / phase_step_ns + 0.5)) + 1;

    $display("request_line: clk %.3f ns, hclk %.1f ns, clk phases 0.000 to %.3f ns in steps of %.3f ns, request register delay %.3f ns",
             period_ns, HCLK_PERIOD_NS, phase_step_ns * real'(phases - 1), phase_step_ns, delay_ns);

    clock_on = 1'b0;
    phase_ns = 0.0;
    runs_written = 0;
    runs_unsent = 0;
    runs_missed = 0;
    written_low = -1.0;
    written_high = -1.0;
    for (int index = 0; index < phases; index++) begin
      phase_ns = phase_step_ns * real'(index);
      run(index);
      runs_written += write_done;
      runs_unsent += line_unsent;
      runs_missed += scenario_missed;
      if (write_done) begin
        written_low = written_low < 0.0 ? phase_ns : written_low;
        written_high = phase_ns;
      end
      kinds = "";
      if (write_done)
        kinds = "write done";
      if (line_unsent)
        kinds = {kinds, kinds == "" ? "" : ", ", "line rose"};
      if (scenario_missed)
        kinds = {kinds, kinds == "" ? "" : ", ", "scenario missed"};
      if (findings == "")
        $display("request_line: phase %.3f ns: pass", phase_ns);
      else
        $display("request_line: phase %.3f ns: %s: %s", phase_ns, kinds, findings);
    end

    $display("request_line: runs %0d, write done in %0d (phases %.3f to %.3f ns), line rose for no request sent in %0d, scenario missed in %0d",
             phases, runs_written, written_low, written_high, runs_unsent, runs_missed);
    $display("request_line: done");
    $finish;
  end

endmodule
