module c2c_bank #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic [1:0]   slot,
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
    output logic [31:0]  center_pixels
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
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            north_enable <= 1'b0;
            north_write <= 1'b0;
            south_enable <= 1'b0;
            south_write <= 1'b0;
            access_slot <= '0;
        end else begin
            north_enable <= access;
            north_write <= write_here;
            south_enable <= access;
            south_write <= write_here;
            access_slot <= slot;
        end
    end

    always_ff @(posedge clk) begin
        north_address <= address;
        south_address <= address;
    end

    c2c_sram u_north (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (north_enable),
        .write_enable (north_write),
        .address      (north_address),
        .write_data   (write_data[63:0]),
        .read_data    (north_data)
    );

    c2c_sram u_south (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (south_enable),
        .write_enable (south_write),
        .address      (south_address),
        .write_data   (write_data[127:64]),
        .read_data    (south_data)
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
    c2c_clock_gate u_forward_north_gate (.clk(clk), .enable(forward_capture), .scan_en(scan_en), .gated_clk(forward_north_clk));
    c2c_clock_gate u_forward_south_gate (.clk(clk), .enable(forward_capture), .scan_en(scan_en), .gated_clk(forward_south_clk));
    c2c_clock_gate u_back_north_gate (.clk(clk), .enable(back_capture), .scan_en(scan_en), .gated_clk(back_north_clk));
    c2c_clock_gate u_back_south_gate (.clk(clk), .enable(back_capture), .scan_en(scan_en), .gated_clk(back_south_clk));
    c2c_clock_gate u_center_north_gate (.clk(clk), .enable(center_capture), .scan_en(scan_en), .gated_clk(center_north_clk));
    c2c_clock_gate u_center_south_gate (.clk(clk), .enable(center_capture), .scan_en(scan_en), .gated_clk(center_south_clk));

    always_ff @(posedge forward_north_clk) forward_north <= north_data;
    always_ff @(posedge forward_south_clk) forward_south <= south_data;
    always_ff @(posedge back_north_clk) back_north <= north_data;
    always_ff @(posedge back_south_clk) back_south <= south_data;
    always_ff @(posedge center_north_clk) center_north <= north_data;
    always_ff @(posedge center_south_clk) center_south <= south_data;

    // group select
    // the forward and back words were captured two and one cycles before the center word,
    // so their quarters run that far ahead
    function automatic logic [31:0] quarter(input logic [63:0] north, input logic [63:0] south, input logic [1:0] index);
        case (index)
            2'd0: return north[31:0];
            2'd1: return north[63:32];
            2'd2: return south[31:0];
            default: return south[63:32];
        endcase
    endfunction

    assign forward_pixels = quarter(forward_north, forward_south, access_slot + 2'd2);
    assign back_pixels = quarter(back_north, back_south, access_slot + 2'd1);
    assign center_pixels = quarter(center_north, center_south, access_slot);

endmodule
