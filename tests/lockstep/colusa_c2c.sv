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

  logic                 release40_pix_ready;
  logic                 release40_diff_valid;
  logic [9*LANES-1:0]   release40_diff_data;
  logic                 release40_diff_sof;
  logic                 release40_diff_eol;
  logic [3:0]           release40_east_row_sync;
  logic                 release40_east_count_valid;
  logic [1:0]           release40_east_count_tag;
  logic [11:0]          release40_east_count;
  logic                 release40_ahb_hreadyout;
  logic                 release40_ahb_hresp;
  logic [31:0]          release40_ahb_hrdata;
  logic [8:0]           release40_scan_out;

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

  release40_colusa_c2c #(.LANES(LANES)) u_release40 (
      .clk             (clk),
      .rst_n           (rst_n),
      .hclk            (hclk),
      .ahb_hresetn     (ahb_hresetn),
      .pix_valid       (pix_valid),
      .pix_ready       (release40_pix_ready),
      .pix_data        (pix_data),
      .pix_sof         (pix_sof),
      .pix_eol         (pix_eol),
      .diff_valid      (release40_diff_valid),
      .diff_data       (release40_diff_data),
      .diff_sof        (release40_diff_sof),
      .diff_eol        (release40_diff_eol),
      .west_row_sync   (west_row_sync),
      .west_count_valid(west_count_valid),
      .west_count_tag  (west_count_tag),
      .west_count      (west_count),
      .east_row_sync   (release40_east_row_sync),
      .east_count_valid(release40_east_count_valid),
      .east_count_tag  (release40_east_count_tag),
      .east_count      (release40_east_count),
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
      .ahb_hreadyout   (release40_ahb_hreadyout),
      .ahb_hresp       (release40_ahb_hresp),
      .ahb_hrdata      (release40_ahb_hrdata),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (release40_scan_out)
  );

  // The release 4.0 copy has its own copy of the bench's SRAM model and package, so the
  // bench counts instances and memory test operations of the copy on the ports alone. The
  // fault settings that the bench writes are passed on, and a preset is taken by each copy.
  always @(c2c_sram_model_pkg::guard_armed, c2c_sram_model_pkg::core_resets, c2c_sram_model_pkg::fault_class,
           c2c_sram_model_pkg::fault_macros, c2c_sram_model_pkg::fault_address, c2c_sram_model_pkg::fault_target,
           c2c_sram_model_pkg::fault_bit, c2c_sram_model_pkg::preset_value) begin
    release40_c2c_sram_model_pkg::guard_armed = c2c_sram_model_pkg::guard_armed;
    release40_c2c_sram_model_pkg::core_resets = c2c_sram_model_pkg::core_resets;
    release40_c2c_sram_model_pkg::fault_class = c2c_sram_model_pkg::fault_class;
    release40_c2c_sram_model_pkg::fault_macros = c2c_sram_model_pkg::fault_macros;
    release40_c2c_sram_model_pkg::fault_address = c2c_sram_model_pkg::fault_address;
    release40_c2c_sram_model_pkg::fault_target = c2c_sram_model_pkg::fault_target;
    release40_c2c_sram_model_pkg::fault_bit = c2c_sram_model_pkg::fault_bit;
    release40_c2c_sram_model_pkg::preset_value = c2c_sram_model_pkg::preset_value;
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_preset
    always @(posedge c2c_sram_model_pkg::preset_pending[macro])
      release40_c2c_sram_model_pkg::preset_pending[macro] = 1'b1;
  end

  // comparison
  function automatic int port_differs(string port, logic [63:0] current, logic [63:0] reference, string edge_name);
    if (current === reference)
      return 0;
    $error("lockstep: %s differs before the %s at %0.3f ns: %0h under test, %0h in release 4.0", port, edge_name,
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
    count = 0;
    count += port_differs("pix_ready", $sampled(pix_ready), $sampled(release40_pix_ready), edge_name);
    count += port_differs("diff_valid", $sampled(diff_valid), $sampled(release40_diff_valid), edge_name);
    count += port_differs("diff_data", $sampled(diff_data), $sampled(release40_diff_data), edge_name);
    count += port_differs("diff_sof", $sampled(diff_sof), $sampled(release40_diff_sof), edge_name);
    count += port_differs("diff_eol", $sampled(diff_eol), $sampled(release40_diff_eol), edge_name);
    count += port_differs("east_row_sync", $sampled(east_row_sync), $sampled(release40_east_row_sync), edge_name);
    count += port_differs("east_count_valid", $sampled(east_count_valid), $sampled(release40_east_count_valid), edge_name);
    count += port_differs("east_count_tag", $sampled(east_count_tag), $sampled(release40_east_count_tag), edge_name);
    count += port_differs("east_count", $sampled(east_count), $sampled(release40_east_count), edge_name);
    count += port_differs("ahb_hreadyout", $sampled(ahb_hreadyout), $sampled(release40_ahb_hreadyout), edge_name);
    count += port_differs("ahb_hresp", $sampled(ahb_hresp), $sampled(release40_ahb_hresp), edge_name);
    count += port_differs("ahb_hrdata", $sampled(ahb_hrdata), $sampled(release40_ahb_hrdata), edge_name);
    count += port_differs("scan_out", $sampled(scan_out), $sampled(release40_scan_out), edge_name);
    if (count != 0) begin
      differences += count;
      $fatal(1, "lockstep: %0d ports differ from release 4.0 after %0d clk and %0d hclk cycles", count, clk_cycles,
             hclk_cycles);
    end
  endfunction

  initial begin
    clk_cycles = 0;
    hclk_cycles = 0;
    differences = 0;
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

  final
    $display("lockstep: %0d clk cycles and %0d hclk cycles compared, %0d differences", clk_cycles, hclk_cycles,
             differences);

endmodule
