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

    logic                      core_rst_n;

    logic                      cfg_enable;
    logic                      cfg_track;
    logic                      cfg_chain_head;
    logic                      cfg_chain_head_next;
    logic [10:0]               cfg_pitch;
    logic [3:0]                cfg_gain;
    logic                      coef_write;
    logic [4:0]                coef_index;
    logic [31:0]               coef_write_data;
    logic [31:0]               coef_read_data;
    logic                      set_framing;
    logic                      set_chain;
    logic                      set_overrun;
    logic                      set_clamped;
    logic signed [6:0]         correction;
    logic signed [17:0]        rowsum;
    logic [15:0]               rowcount;
    logic [8:0]                nonzero;
    logic                      row_idle;
    logic                      buffer_idle;

    logic                      mbist_busy;
    logic                      mbist_enable;
    logic                      mbist_read;
    logic                      mbist_write;
    logic [8:0]                mbist_address;
    logic                      mbist_checker;
    logic                      mbist_invert;
    logic [1:0]                mbist_mask;
    logic [7:0]                mbist_failed;
    logic [7:0][5:0]           mbist_failing_bit;

    logic [1:0]                slot;
    logic                      read_forward;
    logic                      read_back;
    logic                      read_center;
    logic [3:0]                group;
    logic                      write_request;
    logic [1:0]                write_bank;
    logic [8:0]                write_address;
    logic [3:0][127:0]         write_data;
    logic                      swath_start;
    logic [7:0]                swath_start_row;
    logic [7:0]                stored_end;
    logic                      limit_active;
    logic [7:0]                limit_row;

    logic                      rows_load;
    logic [6:0]                forward_base;
    logic [6:0]                back_base;
    logic [6:0]                center_row;
    logic [4:0]                lookup_index;
    logic [31:0]               lookup_data;
    logic                      coefficient_load_forward;
    logic                      coefficient_load_back;
    logic [3:0]                gain;
    logic                      step_valid;
    logic                      step_negative;
    logic [6:0]                step_magnitude;

    logic                      lane_window;
    logic                      lane_window_next;
    logic                      beat_valid;
    logic                      beat_first;
    logic                      beat_last;
    logic                      row_swath_first;
    logic [1:0]                row_tag;
    logic                      row_first_beat;
    logic                      count_final;
    logic [8:0]                local_count;
    logic [1:0]                count_tag;

    logic [3:0][31:0]          forward_pixels;
    logic [3:0][31:0]          back_pixels;
    logic [3:0][31:0]          center_pixels;
    logic [LANES-1:0][7:0]     forward_result;
    logic [LANES-1:0][7:0]     back_result;
    logic [LANES-1:0]          gradient_positive;
    logic [LANES-1:0]          gradient_negative;
    logic [LANES-1:0][8:0]     difference;

    // scan chains are stitched after placement
    assign scan_out = '0;

    c2c_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    c2c_control #(.LANES(LANES)) u_control (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .hclk            (hclk),
        .ahb_hresetn     (ahb_hresetn),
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
        .cfg_enable      (cfg_enable),
        .cfg_track       (cfg_track),
        .cfg_chain_head  (cfg_chain_head),
        .cfg_chain_head_next (cfg_chain_head_next),
        .cfg_pitch       (cfg_pitch),
        .cfg_gain        (cfg_gain),
        .coef_write      (coef_write),
        .coef_index      (coef_index),
        .coef_write_data (coef_write_data),
        .coef_read_data  (coef_read_data),
        .set_framing     (set_framing),
        .set_chain       (set_chain),
        .set_overrun     (set_overrun),
        .set_clamped     (set_clamped),
        .correction      (correction),
        .rowsum          (rowsum),
        .rowcount        (rowcount),
        .nonzero         (nonzero),
        .row_idle        (row_idle),
        .buffer_idle     (buffer_idle),
        .mbist_busy      (mbist_busy),
        .mbist_enable    (mbist_enable),
        .mbist_read      (mbist_read),
        .mbist_write     (mbist_write),
        .mbist_address   (mbist_address),
        .mbist_checker   (mbist_checker),
        .mbist_invert    (mbist_invert),
        .mbist_mask      (mbist_mask),
        .mbist_failed    (mbist_failed),
        .mbist_failing_bit (mbist_failing_bit)
    );

    c2c_pixel_input u_pixel_input (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .pix_valid       (pix_valid),
        .pix_ready       (pix_ready),
        .pix_data        (pix_data),
        .pix_sof         (pix_sof),
        .pix_eol         (pix_eol),
        .slot            (slot),
        .limit_active    (limit_active),
        .limit_row       (limit_row),
        .write_request   (write_request),
        .write_bank      (write_bank),
        .write_address   (write_address),
        .write_data      (write_data),
        .swath_start     (swath_start),
        .swath_start_row (swath_start_row),
        .stored_end      (stored_end),
        .set_framing     (set_framing),
        .set_overrun     (set_overrun),
        .buffer_idle     (buffer_idle)
    );

    c2c_row_sequencer u_row_sequencer (
        .clk                      (clk),
        .core_rst_n               (core_rst_n),
        .scan_en                  (scan_en),
        .cfg_enable               (cfg_enable),
        .cfg_track                (cfg_track),
        .cfg_pitch                (cfg_pitch),
        .cfg_gain                 (cfg_gain),
        .swath_start              (swath_start),
        .swath_start_row          (swath_start_row),
        .stored_end               (stored_end),
        .step_valid               (step_valid),
        .step_negative            (step_negative),
        .step_magnitude           (step_magnitude),
        .slot                     (slot),
        .read_forward             (read_forward),
        .read_back                (read_back),
        .read_center              (read_center),
        .group                    (group),
        .rows_load                (rows_load),
        .forward_base             (forward_base),
        .back_base                (back_base),
        .center_row               (center_row),
        .lookup_index             (lookup_index),
        .coefficient_load_forward (coefficient_load_forward),
        .coefficient_load_back    (coefficient_load_back),
        .gain                     (gain),
        .limit_active             (limit_active),
        .limit_row                (limit_row),
        .lane_window              (lane_window),
        .lane_window_next         (lane_window_next),
        .beat_valid               (beat_valid),
        .beat_first               (beat_first),
        .beat_last                (beat_last),
        .row_swath_first          (row_swath_first),
        .row_tag                  (row_tag),
        .correction               (correction),
        .set_clamped              (set_clamped),
        .row_idle                 (row_idle)
    );

    c2c_line_buffer u_line_buffer (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .slot           (slot),
        .lane_window_next (lane_window_next),
        .read_forward   (read_forward),
        .read_back      (read_back),
        .read_center    (read_center),
        .group          (group),
        .write_request  (write_request),
        .write_bank     (write_bank),
        .write_address  (write_address),
        .write_data     (write_data),
        .rows_load      (rows_load),
        .forward_base   (forward_base),
        .back_base      (back_base),
        .center_row     (center_row),
        .forward_pixels (forward_pixels),
        .back_pixels    (back_pixels),
        .center_pixels  (center_pixels),
        .mbist_busy     (mbist_busy),
        .mbist_enable   (mbist_enable),
        .mbist_read     (mbist_read),
        .mbist_write    (mbist_write),
        .mbist_address  (mbist_address),
        .mbist_checker  (mbist_checker),
        .mbist_invert   (mbist_invert),
        .mbist_mask     (mbist_mask),
        .mbist_failed   (mbist_failed),
        .mbist_failing_bit (mbist_failing_bit)
    );

    c2c_coef_table u_coef_table (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .coef_write      (coef_write),
        .coef_index      (coef_index),
        .coef_write_data (coef_write_data),
        .coef_read_data  (coef_read_data),
        .lookup_index    (lookup_index),
        .lookup_data     (lookup_data)
    );

    // lane l takes pixel l of every bank stream
    for (genvar l = 0; l < LANES; l++) begin : lane
        logic [3:0][7:0] forward_lane;
        logic [3:0][7:0] back_lane;
        logic [3:0][7:0] center_lane;

        for (genvar b = 0; b < 4; b++) begin : bank
            assign forward_lane[b] = forward_pixels[b][8*l +: 8];
            assign back_lane[b] = back_pixels[b][8*l +: 8];
            assign center_lane[b] = center_pixels[b][8*l +: 8];
        end

        c2c_lane u_lane (
            .clk                      (clk),
            .core_rst_n               (core_rst_n),
            .scan_en                  (scan_en),
            .select_load              (rows_load),
            .lane_window              (lane_window),
            .forward_rotation         (forward_base[1:0]),
            .back_rotation            (back_base[1:0]),
            .center_bank              (center_row[1:0]),
            .coefficient_load_forward (coefficient_load_forward),
            .coefficient_load_back    (coefficient_load_back),
            .coefficients             (lookup_data),
            .forward_pixels           (forward_lane),
            .back_pixels              (back_lane),
            .center_pixels            (center_lane),
            .forward_delayed          (forward_result[l]),
            .back                     (back_result[l]),
            .gradient_positive        (gradient_positive[l]),
            .gradient_negative        (gradient_negative[l]),
            .difference               (difference[l])
        );
    end

    c2c_correlator #(.LANES(LANES)) u_correlator (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .lane_window       (lane_window),
        .beat_valid        (beat_valid),
        .beat_last         (beat_last),
        .forward           (forward_result),
        .back              (back_result),
        .gradient_positive (gradient_positive),
        .gradient_negative (gradient_negative),
        .gain              (gain),
        .rowsum            (rowsum),
        .step_valid        (step_valid),
        .step_negative     (step_negative),
        .step_magnitude    (step_magnitude)
    );

    c2c_diff_output #(.LANES(LANES)) u_diff_output (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .row_swath_first (row_swath_first),
        .row_tag         (row_tag),
        .difference      (difference),
        .diff_valid      (diff_valid),
        .diff_data       (diff_data),
        .diff_sof        (diff_sof),
        .diff_eol        (diff_eol),
        .row_first_beat  (row_first_beat),
        .count_final     (count_final),
        .local_count     (local_count),
        .count_tag       (count_tag),
        .rowcount        (rowcount),
        .nonzero         (nonzero)
    );

    c2c_cascade u_cascade (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .cfg_enable       (cfg_enable),
        .cfg_chain_head   (cfg_chain_head),
        .cfg_chain_head_next (cfg_chain_head_next),
        .west_row_sync    (west_row_sync),
        .west_count_valid (west_count_valid),
        .west_count_tag   (west_count_tag),
        .west_count       (west_count),
        .east_row_sync    (east_row_sync),
        .east_count_valid (east_count_valid),
        .east_count_tag   (east_count_tag),
        .east_count       (east_count),
        .row_first_beat   (row_first_beat),
        .row_swath_first  (row_swath_first),
        .row_tag          (row_tag),
        .count_final      (count_final),
        .local_count      (local_count),
        .count_tag        (count_tag),
        .set_chain        (set_chain)
    );

endmodule
