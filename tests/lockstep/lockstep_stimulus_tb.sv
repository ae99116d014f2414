`timescale 1ns/1ps

module lockstep_stimulus_tb;
  import c2c_sram_model_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_TRACKING = 32'h2;
  localparam logic [31:0] CTRL_HEAD = 32'h4;
  localparam real HCLK_PERIOD_NS = 16.0;
  localparam int SWATH_ROWS = 132;
  localparam int SWATHS = 9;
  localparam real WATCHDOG_NS = 2.0e7;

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
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  // run state
  int seed;
  real clock_period_ns;
  real hclk_offset_ns;
  logic [31:0] control;
  bit west_noise;
  bit sending;
  int beat;
  int output_rows;
  int ctrl_writes;
  int head_clears;
  int head_sets;
  int enable_clears_in_row;
  int enable_clears_in_fill;
  int core_resets_run;
  int fabric_resets_run;
  int error_responses;

  clocking pixel_edge @(posedge clk);
    input pix_ready, diff_valid;
  endclocking

  clocking bus_edge @(posedge hclk);
    input ahb_hreadyout, ahb_hresp, ahb_hrdata;
  endclocking

  // clocks
  initial begin
    clock_period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    clk = 1'b0;
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk_offset_ns = 2.9;
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset_ns));
    hclk = 1'b0;
    #(hclk_offset_ns);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // west neighbour
  // Every west input changes in every cycle, so the east outputs of a block that is not the
  // chain head show the first cycle in which the west port registers load.
  always @(negedge clk)
    if (west_noise)
      {west_row_sync, west_count_valid, west_count_tag, west_count} = 19'($urandom);

  // output rows
  always @(pixel_edge) begin
    if (pixel_edge.diff_valid === 1'b1) begin
      if (beat == 0)
        output_rows++;
      beat++;
    end else begin
      beat = 0;
    end
  end

  // AHB-Lite master, one transfer at a time, its address phase driven at once
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do
      @(bus_edge);
    while (bus_edge.ahb_hreadyout !== 1'b1);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    do
      @(bus_edge);
    while (bus_edge.ahb_hreadyout !== 1'b1);
    read_data = bus_edge.ahb_hrdata;
    if (bus_edge.ahb_hresp === 1'b1)
      error_responses++;
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_transfer(write, address, data, read_data);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1'b1, address, data, ignored);
  endtask

  task automatic write_control(logic [31:0] value, bit at_once = 1'b0);
    logic [31:0] ignored;
    if (control[2] && !value[2])
      head_clears++;
    if (!control[2] && value[2])
      head_sets++;
    control = value;
    ctrl_writes++;
    if (!at_once)
      @(negedge hclk);
    ahb_transfer(1'b1, ADDR_CTRL, value, ignored);
  endtask

  function automatic logic [31:0] tracking();
    return ($urandom_range(0, 3) != 0) ? CTRL_TRACKING : 32'h0;
  endfunction

  // pixel receiver: random words, at most one every two cycles, twelve idle cycles after each row
  task automatic send_swath(int rows);
    sending = 1'b1;
    for (int row = 0; row < rows; row++) begin
      for (int word = 0; word < 32; word++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_data = {$urandom, $urandom};
        pix_sof = row == 0 && word == 0;
        pix_eol = word == 31;
        do
          @(pixel_edge);
        while (pixel_edge.pix_ready !== 1'b1);
        @(negedge clk);
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
      end
      repeat (12)
        @(negedge clk);
    end
    sending = 1'b0;
  endtask

  task automatic wait_sender_idle();
    while (sending)
      @(negedge clk);
    repeat (300)
      @(negedge clk);
  endtask

  task automatic start_swath();
    ahb_write(ADDR_PITCH, $urandom_range(400, 1200));
    ahb_write(ADDR_GAIN, $urandom_range(0, 15));
    ahb_write(ADDR_STATUS, 32'hF);
    fork
      send_swath(SWATH_ROWS);
    join_none
    @(negedge clk);
  endtask

  // chain head set and cleared at random points of a whole swath, with CTRL.enable set
  task automatic swath_head_changes();
    start_swath();
    while (sending) begin
      repeat ($urandom_range(8, 400))
        @(negedge clk);
      write_control(CTRL_ENABLE | tracking() | (control[2] ? 32'h0 : CTRL_HEAD));
    end
    wait_sender_idle();
  endtask

  // CTRL.enable cleared at a random beat of an output row, chain head changed while disabled
  task automatic swath_enable_cleared_in_row();
    int row;
    int rows_before;
    int offset;
    start_swath();
    rows_before = output_rows;
    row = $urandom_range(1, SWATH_ROWS - 128);
    offset = $urandom_range(0, 40);
    while (!(output_rows - rows_before == row && beat == offset + 1) && sending)
      @(negedge clk);
    write_control(tracking() | control[2] * CTRL_HEAD);
    if (beat != 0 && output_rows - rows_before == row)
      enable_clears_in_row++;
    repeat ($urandom_range(20, 300))
      @(negedge clk);
    if ($urandom_range(0, 1) == 1) begin
      write_control(tracking() | (control[2] ? 32'h0 : CTRL_HEAD));
      repeat ($urandom_range(20, 100))
        @(negedge clk);
    end
    write_control(CTRL_ENABLE | tracking() | control[2] * CTRL_HEAD);
    wait_sender_idle();
  endtask

  // CTRL.enable cleared while the line buffer fills, before the first output row
  task automatic swath_enable_cleared_in_fill();
    start_swath();
    repeat ($urandom_range(200, 120 * 76))
      @(negedge clk);
    write_control(tracking() | control[2] * CTRL_HEAD);
    enable_clears_in_fill++;
    repeat ($urandom_range(20, 300))
      @(negedge clk);
    write_control(CTRL_ENABLE | tracking() | ($urandom_range(0, 1) * CTRL_HEAD));
    wait_sender_idle();
  endtask

  // core reset alone in mid-traffic, with a read whose address phase is taken at the first
  // hclk edge after it, and the block then enabled as a chain member
  task automatic swath_core_reset();
    logic [31:0] ignored;
    start_swath();
    repeat ($urandom_range(2000, 9000))
      @(negedge clk);
    #(0.9);
    rst_n = 1'b0;
    core_resets_run++;
    repeat ($urandom_range(3, 20))
      @(negedge clk);
    @(negedge hclk);
    #(1.3);
    rst_n = 1'b1;
    control = 32'h0;
    ahb_transfer(1'b0, ADDR_CTRL, 32'h0, ignored);
    repeat (8)
      @(negedge hclk);
    write_control(CTRL_ENABLE | tracking());
    wait_sender_idle();
  endtask

  // fabric reset alone in mid-traffic, with a CTRL write whose address phase is taken at the
  // first hclk edge after it
  task automatic swath_fabric_reset();
    start_swath();
    repeat ($urandom_range(2000, 9000))
      @(negedge clk);
    @(negedge hclk);
    #(3.1);
    ahb_hresetn = 1'b0;
    fabric_resets_run++;
    repeat ($urandom_range(2, 6))
      @(negedge hclk);
    ahb_hresetn = 1'b1;
    write_control(control ^ CTRL_HEAD, 1'b1);
    wait_sender_idle();
  endtask

  initial begin : main
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // the bench's SRAM model reads these
    guard_armed = 1'b0;
    core_resets = 0;
    fault_class = FAULT_NONE;
    fault_macros = 8'h0;
    fault_address = 0;
    fault_target = 0;
    fault_bit = 0;
    preset_value = 1'b0;
    for (int macro = 0; macro < 8; macro++)
      preset_pending[macro] = 1'b0;

    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    pix_valid = 1'b0;
    pix_data = 64'h0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    {west_row_sync, west_count_valid, west_count_tag, west_count} = 19'h0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    control = 32'h0;
    west_noise = 1'b0;
    sending = 1'b0;
    beat = 0;
    output_rows = 0;
    ctrl_writes = 0;
    head_clears = 0;
    head_sets = 0;
    enable_clears_in_row = 0;
    enable_clears_in_fill = 0;
    core_resets_run = 0;
    fabric_resets_run = 0;
    error_responses = 0;

    // both resets, the fabric reset released at a falling hclk edge
    repeat (4)
      @(negedge hclk);
    ahb_hresetn = 1'b1;
    #(1.7);
    rst_n = 1'b1;
    repeat (8)
      @(negedge hclk);
    west_noise = 1'b1;
    write_control(CTRL_ENABLE | CTRL_TRACKING | CTRL_HEAD);

    for (int swath = 0; swath < SWATHS; swath++) begin
      case (swath % 3)
        0: swath_head_changes();
        1: swath_enable_cleared_in_row();
        default: swath_enable_cleared_in_fill();
      endcase
    end
    swath_core_reset();
    swath_fabric_reset();
    swath_head_changes();

    $display("lockstep_stimulus: seed %0d, %0d output rows, %0d CTRL writes, chain head cleared %0d and set %0d times",
             seed, output_rows, ctrl_writes, head_clears, head_sets);
    $display("lockstep_stimulus: CTRL.enable cleared %0d times in an output row and %0d times in the fill, %0d core and %0d fabric resets, %0d ERROR responses",
             enable_clears_in_row, enable_clears_in_fill, core_resets_run, fabric_resets_run, error_responses);
    if (head_clears < 20 || enable_clears_in_row < 3 || enable_clears_in_fill < 3 || core_resets_run < 1
        || fabric_resets_run < 1 || error_responses < 1)
      $fatal(1, "lockstep_stimulus: stimulus fault, a case was not reached");
    $display("lockstep_stimulus: done");
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $fatal(1, "lockstep_stimulus: watchdog, the run did not finish within %0.0f ns", WATCHDOG_NS);
  end

endmodule
