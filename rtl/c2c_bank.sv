module c2c_bank #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   slot,
    input  logic         lane_window_next,
    input  logic         read_forward,
    input  logic         read_back,
    input  logic         read_center,
    input  logic [3:0]   group,
    input  logic         write_request,
    input  logic [1:0]   write_bank,
    input  logic [8:0]   write_address,
    input  logic [127:0] write_data,
    input  logic         rows_load,
    input  logic [6:0]   forward_base,
    input  logic [6:0]   back_base,
    input  logic [6:0]   center_row,
    output logic [31:0]  forward_pixels,
    output logic [31:0]  back_pixels,
    output logic [31:0]  center_pixels,
    input  logic         mbist_busy,
    input  logic         mbist_enable,
    input  logic         mbist_read,
    input  logic         mbist_write,
    input  logic [8:0]   mbist_address,
    input  logic         mbist_checker,
    input  logic         mbist_invert,
    input  logic [1:0]   mbist_mask,
    output logic [1:0]   mbist_failed,
    output logic [1:0][5:0] mbist_failing_bit
);

    logic [4:0]  forward_bank_row;
    logic [4:0]  back_bank_row;
    logic [4:0]  center_bank_row;
    logic        center_here;
    logic        rows_clk;

    logic        write_here;
    logic        access;
    logic [8:0]  address;

    logic [8:0]  north_address;
    logic        north_enable;
    logic        north_write;
    logic [8:0]  south_address;
    logic        south_enable;
    logic        south_write;
    logic [1:0]  access_slot;
    logic [1:0]  select_slot;
    logic        north_address_clk;
    logic        south_address_clk;

    logic [63:0] north_data;
    logic [63:0] south_data;

    logic        forward_capture;
    logic        back_capture;
    logic        center_capture;
    logic        forward_north_clk;
    logic        forward_south_clk;
    logic        back_north_clk;
    logic        back_south_clk;
    logic        center_north_clk;
    logic        center_south_clk;
    logic [63:0] forward_north;
    logic [63:0] forward_south;
    logic [63:0] back_north;
    logic [63:0] back_south;
    logic [63:0] center_north;
    logic [63:0] center_south;

    logic        north_bist_enable;
    logic        north_bist_memory_enable;
    logic        north_bist_write;
    logic        north_bist_read;
    logic [8:0]  north_bist_address;
    logic [63:0] north_bist_data;
    logic [63:0] north_bist_mask;
    logic        north_bist_capture;
    logic        south_bist_enable;
    logic        south_bist_memory_enable;
    logic        south_bist_write;
    logic        south_bist_read;
    logic [8:0]  south_bist_address;
    logic [63:0] south_bist_data;
    logic [63:0] south_bist_mask;
    logic        south_bist_capture;

    // rows of this bank for the next center row
    // of the four tap rows from base on, the one in this bank lies in the bank row of
    // base + 3 - BANK
    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_rows_gate (.clk(clk), .enable(!core_rst_n || rows_load), .scan_en(scan_en), .gated_clk(rows_clk));

    always_ff @(posedge rows_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            forward_bank_row <= '0;
            back_bank_row <= '0;
            center_bank_row <= '0;
            center_here <= 1'b0;
        end else begin
            forward_bank_row <= 5'((forward_base + 7'(2'd3 - BANK)) >> 2);
            back_bank_row <= 5'((back_base + 7'(2'd3 - BANK)) >> 2);
            center_bank_row <= center_row[6:2];
            center_here <= center_row[1:0] == BANK;
        end
    end

    // slot schedule
    always_comb begin
        write_here = write_request && write_bank == BANK;
        access = read_forward || read_back || (read_center && center_here) || write_here;
        case (slot)
            2'd0: address = {forward_bank_row, group};
            2'd1: address = {back_bank_row, group};
            2'd2: address = {center_bank_row, group};
            default: address = write_address;
        endcase
    end

    // address registers
    // each macro has its own copy, so that both can sit at the pins of macros on opposite
    // edges of the block
    // A memory test run holds the functional enables low, even though the start is taken
    // only while no access is due.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            north_enable <= 1'b0;
            north_write <= 1'b0;
            south_enable <= 1'b0;
            south_write <= 1'b0;
            access_slot <= '0;
        end else begin
            north_enable <= access && !mbist_busy;
            north_write <= write_here;
            south_enable <= access && !mbist_busy;
            south_write <= write_here;
            access_slot <= slot;
        end
    end

    // the address registers load only for an access of this bank, so the macro pins stay
    // still between accesses
    c2c_clock_gate u_north_address_gate (.clk(clk), .enable(access), .scan_en(scan_en), .gated_clk(north_address_clk));
    c2c_clock_gate u_south_address_gate (.clk(clk), .enable(access), .scan_en(scan_en), .gated_clk(south_address_clk));

    always_ff @(posedge north_address_clk) north_address <= address;
    always_ff @(posedge south_address_clk) south_address <= address;

    c2c_sram u_north (
        .clk                (clk),
        .scan_en            (scan_en),
        .enable             (north_enable),
        .write_enable       (north_write),
        .address            (north_address),
        .write_data         (write_data[63:0]),
        .read_data          (north_data),
        .bist_enable        (north_bist_enable),
        .bist_memory_enable (north_bist_memory_enable),
        .bist_write         (north_bist_write),
        .bist_read          (north_bist_read),
        .bist_address       (north_bist_address),
        .bist_data          (north_bist_data),
        .bist_mask          (north_bist_mask)
    );

    c2c_sram u_south (
        .clk                (clk),
        .scan_en            (scan_en),
        .enable             (south_enable),
        .write_enable       (south_write),
        .address            (south_address),
        .write_data         (write_data[127:64]),
        .read_data          (south_data),
        .bist_enable        (south_bist_enable),
        .bist_memory_enable (south_bist_memory_enable),
        .bist_write         (south_bist_write),
        .bist_read          (south_bist_read),
        .bist_address       (south_bist_address),
        .bist_data          (south_bist_data),
        .bist_mask          (south_bist_mask)
    );

    // memory test collars
    // each compares the word in the center capture register of its macro
    c2c_mbist_collar u_north_collar (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .run                (mbist_busy),
        .command_enable     (mbist_enable),
        .command_read       (mbist_read),
        .command_write      (mbist_write),
        .command_address    (mbist_address),
        .command_checker    (mbist_checker),
        .command_invert     (mbist_invert),
        .command_mask       (mbist_mask),
        .captured           (center_north),
        .bist_enable        (north_bist_enable),
        .bist_memory_enable (north_bist_memory_enable),
        .bist_write         (north_bist_write),
        .bist_read          (north_bist_read),
        .bist_address       (north_bist_address),
        .bist_data          (north_bist_data),
        .bist_mask          (north_bist_mask),
        .capture            (north_bist_capture),
        .failed             (mbist_failed[0]),
        .failing_bit        (mbist_failing_bit[0])
    );

    c2c_mbist_collar u_south_collar (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .run                (mbist_busy),
        .command_enable     (mbist_enable),
        .command_read       (mbist_read),
        .command_write      (mbist_write),
        .command_address    (mbist_address),
        .command_checker    (mbist_checker),
        .command_invert     (mbist_invert),
        .command_mask       (mbist_mask),
        .captured           (center_south),
        .bist_enable        (south_bist_enable),
        .bist_memory_enable (south_bist_memory_enable),
        .bist_write         (south_bist_write),
        .bist_read          (south_bist_read),
        .bist_address       (south_bist_address),
        .bist_data          (south_bist_data),
        .bist_mask          (south_bist_mask),
        .capture            (south_bist_capture),
        .failed             (mbist_failed[1]),
        .failing_bit        (mbist_failing_bit[1])
    );

    // capture enables, one cycle after the access
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            forward_capture <= 1'b0;
            back_capture <= 1'b0;
            center_capture <= 1'b0;
        end else begin
            forward_capture <= north_enable && !north_write && access_slot == 2'd0;
            back_capture <= north_enable && !north_write && access_slot == 2'd1;
            center_capture <= north_enable && !north_write && access_slot == 2'd2;
        end
    end

    // capture registers
    // the center gates also open for each read of a memory test
    c2c_clock_gate u_forward_north_gate (.clk(clk), .enable(forward_capture), .scan_en(scan_en), .gated_clk(forward_north_clk));
    c2c_clock_gate u_forward_south_gate (.clk(clk), .enable(forward_capture), .scan_en(scan_en), .gated_clk(forward_south_clk));
    c2c_clock_gate u_back_north_gate (.clk(clk), .enable(back_capture), .scan_en(scan_en), .gated_clk(back_north_clk));
    c2c_clock_gate u_back_south_gate (.clk(clk), .enable(back_capture), .scan_en(scan_en), .gated_clk(back_south_clk));
    c2c_clock_gate u_center_north_gate (.clk(clk), .enable(center_capture || north_bist_capture), .scan_en(scan_en), .gated_clk(center_north_clk));
    c2c_clock_gate u_center_south_gate (.clk(clk), .enable(center_capture || south_bist_capture), .scan_en(scan_en), .gated_clk(center_south_clk));

    always_ff @(posedge forward_north_clk) forward_north <= north_data;
    always_ff @(posedge forward_south_clk) forward_south <= south_data;
    always_ff @(posedge back_north_clk) back_north <= north_data;
    always_ff @(posedge back_south_clk) back_south <= south_data;
    always_ff @(posedge center_north_clk) center_north <= north_data;
    always_ff @(posedge center_south_clk) center_south <= south_data;

    // group select
    // the forward and back words were captured two and one cycles before the center word,
    // so their quarters run that far ahead
    // The select index follows the slot only while the lanes load, and holds outside their
    // window, so the selected quarters stay still through fills, line gaps and idle.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            select_slot <= '0;
        end else if (lane_window_next) begin
            select_slot <= slot;
        end
    end

    function automatic logic [31:0] quarter(input logic [63:0] north, input logic [63:0] south, input logic [1:0] index);
        case (index)
            2'd0: return north[31:0];
            2'd1: return north[63:32];
            2'd2: return south[31:0];
            default: return south[63:32];
        endcase
    endfunction

    assign forward_pixels = quarter(forward_north, forward_south, select_slot + 2'd2);
    assign back_pixels = quarter(back_north, back_south, select_slot + 2'd1);
    assign center_pixels = quarter(center_north, center_south, select_slot);

endmodule
