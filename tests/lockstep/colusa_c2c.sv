module colusa_c2c #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 hclk,
    input  logic                 ahb_hresetn,

    input  logic                 pix_valid,
    output logic                 pix_ready,
    input  logic [63:0]          pix_data,
    input  logic                 pix_sof,
    input  logic                 pix_eol,

    output logic                 diff_valid,
    output logic [9*LANES-1:0]   diff_data,
    output logic                 diff_sof,
    output logic                 diff_eol,

    input  logic [3:0]           west_row_sync,
    input  logic                 west_count_valid,
    input  logic [1:0]           west_count_tag,
    input  logic [11:0]          west_count,
    output logic [3:0]           east_row_sync,
    output logic                 east_count_valid,
    output logic [1:0]           east_count_tag,
    output logic [11:0]          east_count,

    input  logic                 ahb_hsel,
    input  logic [11:0]          ahb_haddr,
    input  logic [1:0]           ahb_htrans,
    input  logic                 ahb_hwrite,
    input  logic [2:0]           ahb_hsize,
    input  logic [2:0]           ahb_hburst,
    input  logic [3:0]           ahb_hprot,
    input  logic                 ahb_hmastlock,
    input  logic [31:0]          ahb_hwdata,
    input  logic                 ahb_hready,
    output logic                 ahb_hreadyout,
    output logic                 ahb_hresp,
    output logic [31:0]          ahb_hrdata,

    input  logic                 test_mode,
    input  logic                 scan_en,
    input  logic [8:0]           scan_in,
    output logic [8:0]           scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic                 reference_pix_ready;
  logic                 reference_diff_valid;
  logic [9*LANES-1:0]   reference_diff_data;
  logic                 reference_diff_sof;
  logic                 reference_diff_eol;
  logic [3:0]           reference_east_row_sync;
  logic                 reference_east_count_valid;
  logic [1:0]           reference_east_count_tag;
  logic [11:0]          reference_east_count;
  logic                 reference_ahb_hreadyout;
  logic                 reference_ahb_hresp;
  logic [31:0]          reference_ahb_hrdata;
  logic [8:0]           reference_scan_out;

  longint clk_cycles;
  longint hclk_cycles;
  int differences;

  // the RTL under test drives the ports
  current_colusa_c2c #(.LANES(LANES)) u_current (
      .clk             (clk),
      .rst_n           (rst_n),
      .hclk            (hclk),
      .ahb_hresetn     (ahb_hresetn),
      .pix_valid       (pix_valid),
      .pix_ready       (pix_ready),
      .pix_data        (pix_data),
      .pix_sof         (pix_sof),
      .pix_eol         (pix_eol),
      .diff_valid      (diff_valid),
      .diff_data       (diff_data),
      .diff_sof        (diff_sof),
      .diff_eol        (diff_eol),
      .west_row_sync   (west_row_sync),
      .west_count_valid(west_count_valid),
      .west_count_tag  (west_count_tag),
      .west_count      (west_count),
      .east_row_sync   (east_row_sync),
      .east_count_valid(east_count_valid),
      .east_count_tag  (east_count_tag),
      .east_count      (east_count),
      .ahb_hsel        (ahb_hsel),
      .ahb_haddr       (ahb_haddr),
      .ahb_htrans      (ahb_htrans),
      .ahb_hwrite      (ahb_hwrite),
      .ahb_hsize       (ahb_hsize),
      .ahb_hburst      (ahb_hburst),
      .ahb_hprot       (ahb_hprot),
      .ahb_hmastlock   (ahb_hmastlock),
      .ahb_hwdata      (ahb_hwdata),
      .ahb_hready      (ahb_hready),
      .ahb_hreadyout   (ahb_hreadyout),
      .ahb_hresp       (ahb_hresp),
      .ahb_hrdata      (ahb_hrdata),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
  );

  reference_colusa_c2c #(.LANES(LANES)) u_reference (
      .clk             (clk),
      .rst_n           (rst_n),
      .hclk            (hclk),
      .ahb_hresetn     (ahb_hresetn),
      .pix_valid       (pix_valid),
      .pix_ready       (reference_pix_ready),
      .pix_data        (pix_data),
      .pix_sof         (pix_sof),
      .pix_eol         (pix_eol),
      .diff_valid      (reference_diff_valid),
      .diff_data       (reference_diff_data),
      .diff_sof        (reference_diff_sof),
      .diff_eol        (reference_diff_eol),
      .west_row_sync   (west_row_sync),
      .west_count_valid(west_count_valid),
      .west_count_tag  (west_count_tag),
      .west_count      (west_count),
      .east_row_sync   (reference_east_row_sync),
      .east_count_valid(reference_east_count_valid),
      .east_count_tag  (reference_east_count_tag),
      .east_count      (reference_east_count),
      .ahb_hsel        (ahb_hsel),
      .ahb_haddr       (ahb_haddr),
      .ahb_htrans      (ahb_htrans),
      .ahb_hwrite      (ahb_hwrite),
      .ahb_hsize       (ahb_hsize),
      .ahb_hburst      (ahb_hburst),
      .ahb_hprot       (ahb_hprot),
      .ahb_hmastlock   (ahb_hmastlock),
      .ahb_hwdata      (ahb_hwdata),
      .ahb_hready      (ahb_hready),
      .ahb_hreadyout   (reference_ahb_hreadyout),
      .ahb_hresp       (reference_ahb_hresp),
      .ahb_hrdata      (reference_ahb_hrdata),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (reference_scan_out)
  );

  // The reference copy has its own copy of the bench's SRAM model and package, so the
  // bench counts instances and memory test operations of the copy on the ports alone. The
  // fault settings that the bench writes are passed on, and a preset is taken by each copy.
  always @(c2c_sram_model_pkg::guard_armed, c2c_sram_model_pkg::core_resets, c2c_sram_model_pkg::fault_class,
           c2c_sram_model_pkg::fault_macros, c2c_sram_model_pkg::fault_address, c2c_sram_model_pkg::fault_target,
           c2c_sram_model_pkg::fault_bit, c2c_sram_model_pkg::preset_value) begin
    reference_c2c_sram_model_pkg::guard_armed = c2c_sram_model_pkg::guard_armed;
    reference_c2c_sram_model_pkg::core_resets = c2c_sram_model_pkg::core_resets;
    reference_c2c_sram_model_pkg::fault_class = c2c_sram_model_pkg::fault_class;
    reference_c2c_sram_model_pkg::fault_macros = c2c_sram_model_pkg::fault_macros;
    reference_c2c_sram_model_pkg::fault_address = c2c_sram_model_pkg::fault_address;
    reference_c2c_sram_model_pkg::fault_target = c2c_sram_model_pkg::fault_target;
    reference_c2c_sram_model_pkg::fault_bit = c2c_sram_model_pkg::fault_bit;
    reference_c2c_sram_model_pkg::preset_value = c2c_sram_model_pkg::preset_value;
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_preset
    always @(posedge c2c_sram_model_pkg::preset_pending[macro])
      reference_c2c_sram_model_pkg::preset_pending[macro] = 1'b1;
  end

  // comparison
  // ID reads differ in the revision. A swath start that finds a kept or held count in the
  // reference's cascade, which the RTL under test drops there, takes the two chains apart: the
  // east count ports are not compared until both copies keep and hold nothing and show the same
  // east count, and from then on read data may differ in bit 1, STATUS.chain.
  localparam logic [31:0] ID_UNDER_TEST = 32'hC2C00704;
  localparam logic [31:0] ID_REFERENCE = 32'hC2C00404;
  localparam logic [31:0] STATUS_CHAIN = 32'h2;

  int id_samples;
  int chain_samples;
  int east_samples;
  int swath_drops;
  int rejoins;
  realtime first_drop_ns;
  bit chain_apart;
  bit status_apart;

  // The swath start is the reference's first beat of a swath's first output row at its
  // difference ports, or, while armed, its west port register holding a row-sync with row
  // start and swath start.
  wire swath_start = !u_reference.u_cascade.cfg_chain_head
      && ((reference_diff_valid && reference_diff_sof)
          || (u_reference.u_cascade.armed && u_reference.u_cascade.west_row_sync_port[1:0] == 2'b11));
  wire counts_waiting = u_reference.u_cascade.kept != 2'd0 || u_reference.u_cascade.held_valid;
  wire chains_empty = !counts_waiting && u_current.u_cascade.kept == 2'd0 && !u_current.u_cascade.held_valid;
  wire east_counts_equal = {east_count_valid, east_count_tag, east_count}
      === {reference_east_count_valid, reference_east_count_tag, reference_east_count};

  always @(posedge clk)
    if ($sampled(swath_start) === 1'b1 && $sampled(counts_waiting) === 1'b1) begin
      if (swath_drops == 0) begin
        first_drop_ns = $realtime;
        $display("lockstep: swath start at %0.3f ns with %0d kept and %0d held counts in the reference", $realtime,
                 $sampled(u_reference.u_cascade.kept), $sampled(u_reference.u_cascade.held_valid));
      end
      chain_apart = 1'b1;
      status_apart = 1'b1;
      swath_drops++;
    end else if (chain_apart && $sampled(chains_empty) === 1'b1 && $sampled(east_counts_equal) === 1'b1) begin
      chain_apart = 1'b0;
      rejoins++;
    end

  function automatic int port_differs(string port, logic [63:0] current, logic [63:0] reference, string edge_name);
    if (current === reference)
      return 0;
    $error("lockstep: %s differs before the %s at %0.3f ns: %0h under test, %0h in the reference", port, edge_name,
           $realtime, current, reference);
    return 1;
  endfunction

  // Each output is taken as it stood before the edge's time step ($sampled), so the settled
  // value of every half cycle of either clock is compared and nothing races the edge itself.
  // Registers load at rising edges and the benches drive inputs at falling edges, so a
  // registered output is seen after each load and a combinational one for each state of its
  // inputs. An output that a reset edge changes between clock edges holds until the next sample.
  function automatic void compare(string edge_name);
    int count;
    logic [31:0] read_under_test;
    logic [31:0] read_reference;
    count = 0;
    count += port_differs("pix_ready", $sampled(pix_ready), $sampled(reference_pix_ready), edge_name);
    count += port_differs("diff_valid", $sampled(diff_valid), $sampled(reference_diff_valid), edge_name);
    count += port_differs("diff_data", $sampled(diff_data), $sampled(reference_diff_data), edge_name);
    count += port_differs("diff_sof", $sampled(diff_sof), $sampled(reference_diff_sof), edge_name);
    count += port_differs("diff_eol", $sampled(diff_eol), $sampled(reference_diff_eol), edge_name);
    count += port_differs("east_row_sync", $sampled(east_row_sync), $sampled(reference_east_row_sync), edge_name);
    if (!chain_apart) begin
      count += port_differs("east_count_valid", $sampled(east_count_valid), $sampled(reference_east_count_valid), edge_name);
      count += port_differs("east_count_tag", $sampled(east_count_tag), $sampled(reference_east_count_tag), edge_name);
      count += port_differs("east_count", $sampled(east_count), $sampled(reference_east_count), edge_name);
    end else if ($sampled(east_counts_equal) !== 1'b1) begin
      east_samples++;
    end
    count += port_differs("ahb_hreadyout", $sampled(ahb_hreadyout), $sampled(reference_ahb_hreadyout), edge_name);
    count += port_differs("ahb_hresp", $sampled(ahb_hresp), $sampled(reference_ahb_hresp), edge_name);
    read_under_test = $sampled(ahb_hrdata);
    read_reference = $sampled(reference_ahb_hrdata);
    if (read_under_test === ID_UNDER_TEST && read_reference === ID_REFERENCE)
      id_samples++;
    else if (status_apart && (read_under_test ^ read_reference) === STATUS_CHAIN)
      chain_samples++;
    else
      count += port_differs("ahb_hrdata", read_under_test, read_reference, edge_name);
    count += port_differs("scan_out", $sampled(scan_out), $sampled(reference_scan_out), edge_name);
    if (count != 0) begin
      differences += count;
      $fatal(1, "lockstep: %0d ports differ from the reference after %0d clk and %0d hclk cycles", count, clk_cycles,
             hclk_cycles);
    end
  endfunction

  initial begin
    clk_cycles = 0;
    hclk_cycles = 0;
    differences = 0;
    id_samples = 0;
    chain_samples = 0;
    east_samples = 0;
    swath_drops = 0;
    rejoins = 0;
    chain_apart = 1'b0;
    status_apart = 1'b0;
  end

  always @(posedge clk) begin
    compare("rising edge of clk");
    clk_cycles++;
  end

  always @(negedge clk)
    compare("falling edge of clk");

  always @(posedge hclk) begin
    compare("rising edge of hclk");
    hclk_cycles++;
  end

  always @(negedge hclk)
    compare("falling edge of hclk");

  final begin
    $display("lockstep: %0d clk cycles and %0d hclk cycles compared, %0d differences", clk_cycles, hclk_cycles,
             differences);
    $display("lockstep: ID %0d samples, swath starts with counts %0d, the first at %0.3f ns, chains rejoined %0d times, east counts %0d samples, STATUS.chain %0d samples",
             id_samples, swath_drops, swath_drops != 0 ? first_drop_ns : 0.0, rejoins, east_samples, chain_samples);
  end

endmodule
