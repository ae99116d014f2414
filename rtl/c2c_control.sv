module c2c_control #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        hclk,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic        ahb_hmastlock,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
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
    output logic        mbist_busy,
    output logic        mbist_enable,
    output logic        mbist_read,
    output logic        mbist_write,
    output logic [8:0]  mbist_address,
    output logic        mbist_checker,
    output logic        mbist_invert,
    output logic [1:0]  mbist_mask,
    input  logic [7:0]  mbist_failed,
    input  logic [7:0][5:0] mbist_failing_bit
);

  logic core_active;
  logic core_ready;
  logic request;
  logic request_synchronized;
  logic [5:0] request_index;
  logic request_write;
  logic [31:0] request_data;
  logic acknowledge;
  logic acknowledge_synchronized;
  logic [31:0] response_data;
  logic response_error;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic [7:0] mbist_failing_macros;
  logic [2:0] mbist_first_macro;
  logic [3:0] mbist_first_element;
  logic [8:0] mbist_first_address;
  logic [5:0] mbist_first_bit;

  // core reset as seen from the fabric clock
  c2c_reset_sync u_core_reset_view (
      .clk      (hclk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .rst_n_out(core_active)
  );

  // core_active falls with rst_n at any time, so the slave's state and responses follow
  // only this copy. It has no fabric reset because it must follow rst_n while ahb_hresetn
  // is low too.
  c2c_level_sync u_core_ready_sync (
      .clk(hclk),
      .d  (core_active),
      .q  (core_ready)
  );

  c2c_ahb_slave #(
      .LANES(LANES)
  ) u_ahb_slave (
      .hclk          (hclk),
      .ahb_hresetn   (ahb_hresetn),
      .core_active   (core_active),
      .core_ready    (core_ready),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata),
      .request_line  (request),
      .request_index (request_index),
      .request_write (request_write),
      .request_data  (request_data),
      .acknowledge   (acknowledge_synchronized),
      .response_data (response_data),
      .response_error(response_error),
      .scan_en       (scan_en)
  );

  // handshake crossings
  // The request synchronizer has no reset, so the core finds the line as it is when its
  // own reset ends and does not take an old request a second time.
  c2c_level_sync u_request_sync (
      .clk(clk),
      .d  (request),
      .q  (request_synchronized)
  );

  c2c_sync u_acknowledge_sync (
      .clk  (hclk),
      .rst_n(ahb_hresetn),
      .d    (acknowledge),
      .q    (acknowledge_synchronized)
  );

  c2c_regfile u_regfile (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .request        (request_synchronized),
      .request_index  (request_index),
      .request_write  (request_write),
      .request_data   (request_data),
      .acknowledge    (acknowledge),
      .response_data  (response_data),
      .response_error (response_error),
      .cfg_enable     (cfg_enable),
      .cfg_track      (cfg_track),
      .cfg_chain_head (cfg_chain_head),
      .cfg_chain_head_next (cfg_chain_head_next),
      .cfg_pitch      (cfg_pitch),
      .cfg_gain       (cfg_gain),
      .coef_write     (coef_write),
      .coef_index     (coef_index),
      .coef_write_data(coef_write_data),
      .coef_read_data (coef_read_data),
      .set_framing    (set_framing),
      .set_chain      (set_chain),
      .set_overrun    (set_overrun),
      .set_clamped    (set_clamped),
      .correction     (correction),
      .rowsum         (rowsum),
      .rowcount       (rowcount),
      .nonzero        (nonzero),
      .row_idle       (row_idle),
      .buffer_idle    (buffer_idle),
      .mbist_start    (mbist_start),
      .mbist_busy     (mbist_busy),
      .mbist_done     (mbist_done),
      .mbist_fail     (mbist_fail),
      .mbist_failing_macros(mbist_failing_macros),
      .mbist_first_macro(mbist_first_macro),
      .mbist_first_element(mbist_first_element),
      .mbist_first_address(mbist_first_address),
      .mbist_first_bit(mbist_first_bit)
  );

  c2c_mbist u_mbist (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .start          (mbist_start),
      .busy           (mbist_busy),
      .done           (mbist_done),
      .fail           (mbist_fail),
      .failing_macros (mbist_failing_macros),
      .first_macro    (mbist_first_macro),
      .first_element  (mbist_first_element),
      .first_address  (mbist_first_address),
      .first_bit      (mbist_first_bit),
      .command_enable (mbist_enable),
      .command_read   (mbist_read),
      .command_write  (mbist_write),
      .command_address(mbist_address),
      .command_checker(mbist_checker),
      .command_invert (mbist_invert),
      .command_mask   (mbist_mask),
      .collar_failed  (mbist_failed),
      .collar_bit     (mbist_failing_bit)
  );

endmodule
