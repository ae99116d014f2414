module c2c_mbist_collar (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        run,
    input  logic        command_enable,
    input  logic        command_read,
    input  logic        command_write,
    input  logic [8:0]  command_address,
    input  logic        command_checker,
    input  logic        command_invert,
    input  logic [1:0]  command_mask,
    input  logic [63:0] captured,
    output logic        bist_enable,
    output logic        bist_memory_enable,
    output logic        bist_write,
    output logic        bist_read,
    output logic [8:0]  bist_address,
    output logic [63:0] bist_data,
    output logic [63:0] bist_mask,
    output logic        capture,
    output logic        failed,
    output logic [5:0]  failing_bit
);

    logic        collar_clk;

    logic        enable_pin;
    logic        access_pin;
    logic        write_pin;
    logic        read_pin;
    logic [8:0]  address_pin;
    logic        checkerboard;
    logic        invert;
    logic [1:0]  mask;

    logic        alternate;
    logic        low_word;
    logic        high_word;

    logic        expected_low;
    logic        expected_high;
    logic        expected_flip;
    logic        compare_valid;
    logic        compare_low;
    logic        compare_high;
    logic        compare_flip;
    logic [63:0] expected;
    logic [63:0] difference;

    // The core reset opens the gate as well, so that a simulation that starts in reset,
    // with no falling reset edge, still clears the registers.
    c2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (!core_rst_n || run),
        .scan_en   (scan_en),
        .gated_clk (collar_clk)
    );

    // command at the macro pins
    always_ff @(posedge collar_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_pin <= 1'b0;
            access_pin <= 1'b0;
            write_pin <= 1'b0;
            read_pin <= 1'b0;
            address_pin <= '0;
            checkerboard <= 1'b0;
            invert <= 1'b0;
            mask <= '0;
        end else begin
            enable_pin <= command_enable;
            access_pin <= command_read || command_write;
            write_pin <= command_write;
            read_pin <= command_read;
            address_pin <= command_address;
            checkerboard <= command_checker;
            invert <= command_invert;
            mask <= command_mask;
        end
    end

    assign bist_enable = enable_pin & ~test_mode;
    assign bist_memory_enable = access_pin & ~scan_en;
    assign bist_write = write_pin;
    assign bist_read = read_pin;
    assign bist_address = address_pin;

    // data and mask
    // The checkerboard takes address bits 1 and 0 because the macro mirrors its two halves
    // and interleaves two words a row, so bit 0 alone would repeat down a column.
    // mask[0] writes only the even bits and makes a read expect them inverted, and mask[1]
    // writes only the odd bits.
    assign alternate = address_pin[0] ^ address_pin[1];
    assign low_word = invert ^ (checkerboard & alternate);
    assign high_word = invert ^ (checkerboard & ~alternate);
    assign bist_data = {{32{high_word}}, {32{low_word}}};
    assign bist_mask = {32{~mask[0], ~mask[1]}};

    // expected word, two cycles behind the read
    always_ff @(posedge collar_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture <= 1'b0;
            expected_low <= 1'b0;
            expected_high <= 1'b0;
            expected_flip <= 1'b0;
            compare_valid <= 1'b0;
            compare_low <= 1'b0;
            compare_high <= 1'b0;
            compare_flip <= 1'b0;
        end else begin
            capture <= read_pin;
            expected_low <= low_word;
            expected_high <= high_word;
            expected_flip <= mask[0];
            compare_valid <= capture;
            compare_low <= expected_low;
            compare_high <= expected_high;
            compare_flip <= expected_flip;
        end
    end

    // compare with the bank's capture register
    // the lowest failing bit is found in each byte and in the first failing byte at once,
    // which keeps the compare within its one cycle
    function automatic logic [2:0] lowest_in_byte(input logic [7:0] bits);
        logic [3:0] nibble;
        logic [1:0] pair;
        lowest_in_byte[2] = bits[3:0] == '0;
        nibble = lowest_in_byte[2] ? bits[7:4] : bits[3:0];
        lowest_in_byte[1] = nibble[1:0] == '0;
        pair = lowest_in_byte[1] ? nibble[3:2] : nibble[1:0];
        lowest_in_byte[0] = !pair[0];
    endfunction

    function automatic logic [5:0] lowest(input logic [63:0] bits);
        logic [7:0] failing_byte;
        logic [7:0] first_byte;
        failing_byte = '0;
        for (int b = 0; b < 8; b++) begin
            failing_byte[b] = bits[8*b +: 8] != '0;
        end
        lowest = '0;
        for (int b = 0; b < 8; b++) begin
            first_byte[b] = failing_byte[b] && (failing_byte & 8'((1 << b) - 1)) == '0;
            lowest = lowest | (first_byte[b] ? {3'(b), lowest_in_byte(bits[8*b +: 8])} : 6'd0);
        end
    endfunction

    assign expected = {{32{compare_high}}, {32{compare_low}}} ^ {32{1'b0, compare_flip}};
    assign difference = captured ^ expected;

    always_ff @(posedge collar_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            failed <= 1'b0;
            failing_bit <= '0;
        end else begin
            failed <= compare_valid && difference != '0;
            failing_bit <= lowest(difference);
        end
    end

endmodule
