module c2c_mbist (
    input  logic           clk,
    input  logic           core_rst_n,
    input  logic           scan_en,
    input  logic           start,
    output logic           busy,
    output logic           done,
    output logic           fail,
    output logic [7:0]     failing_macros,
    output logic [2:0]     first_macro,
    output logic [3:0]     first_element,
    output logic [8:0]     first_address,
    output logic [5:0]     first_bit,
    output logic           command_enable,
    output logic           command_read,
    output logic           command_write,
    output logic [8:0]     command_address,
    output logic           command_checker,
    output logic           command_invert,
    output logic [1:0]     command_mask,
    input  logic [7:0]     collar_failed,
    input  logic [7:0][5:0] collar_bit
);

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        LEAD  = 2'd1,
        MARCH = 2'd2,
        TRAIL = 2'd3
    } phase_t;

    phase_t      phase;
    logic [2:0]  guard;
    logic [3:0]  element;
    logic [8:0]  address;
    logic [1:0]  step;
    logic [3:0]  command_element;
    logic [3:0][3:0] element_delay;
    logic [3:0][8:0] address_delay;

    logic        down;
    logic        read;
    logic        invert;
    logic [1:0]  mask;
    logic        last_step;
    logic        last_address;
    logic        turn;
    logic        last_operation;
    logic        finishing;
    logic        record;
    logic [2:0]  macro;

    logic        run_clk;
    logic        record_clk;

    // operations of each element
    // elements 6 to 11 repeat 0 to 5 on the checkerboard, element 12 is the mask element
    always_comb begin
        down = 1'b0;
        read = 1'b0;
        invert = 1'b0;
        mask = 2'b00;
        last_step = 1'b1;
        case (element)
            4'd0, 4'd6: begin
                // w0 alone
            end
            4'd1, 4'd7, 4'd3, 4'd9: begin
                down = element == 4'd3 || element == 4'd9;
                read = !step[0];
                invert = step[0];
                last_step = step[0];
            end
            4'd2, 4'd8, 4'd4, 4'd10: begin
                down = element == 4'd4 || element == 4'd10;
                read = !step[0];
                invert = !step[0];
                last_step = step[0];
            end
            4'd5, 4'd11: begin
                read = 1'b1;
            end
            default: begin
                read = step[0];
                invert = step == 2'd0;
                mask = step == 2'd2 ? 2'b10 : 2'b01;
                last_step = step == 2'd3;
            end
        endcase
    end

    // address order
    // an element that turns the direction starts at the address where the previous one ended
    assign last_address = down ? address == 9'd0 : address == 9'd511;
    assign turn = element == 4'd2 || element == 4'd4 || element == 4'd8 || element == 4'd10;
    assign last_operation = element == 4'd12 && last_step && last_address;
    assign finishing = phase == TRAIL && guard == 3'd6;

    // run state, command and delays
    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_run_gate (
        .clk       (clk),
        .enable    (!core_rst_n || start || busy),
        .scan_en   (scan_en),
        .gated_clk (run_clk)
    );

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            phase <= IDLE;
            guard <= '0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            phase <= LEAD;
            guard <= '0;
        end else begin
            case (phase)
                LEAD: begin
                    guard <= guard + 3'd1;
                    if (guard == 3'd2) begin
                        phase <= MARCH;
                        guard <= '0;
                    end
                end
                MARCH: begin
                    if (last_operation) begin
                        phase <= TRAIL;
                    end
                end
                TRAIL: begin
                    guard <= guard + 3'd1;
                    if (finishing) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            element <= '0;
            address <= '0;
            step <= '0;
        end else if (start) begin
            element <= '0;
            address <= '0;
            step <= '0;
        end else if (phase == MARCH) begin
            if (!last_step) begin
                step <= step + 2'd1;
            end else begin
                step <= '0;
                if (last_address) begin
                    element <= element + 4'd1;
                end
                if (!(last_address && turn)) begin
                    address <= down ? address - 9'd1 : address + 9'd1;
                end
            end
        end
    end

    // A_BIST_EN reaches the macros two edges after the command, so the enable is set two
    // cycles before the first operation and cleared two cycles after the last.
    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_enable <= 1'b0;
            command_read <= 1'b0;
            command_write <= 1'b0;
            command_address <= '0;
            command_checker <= 1'b0;
            command_invert <= 1'b0;
            command_mask <= '0;
            command_element <= '0;
        end else begin
            command_enable <= phase == MARCH || (phase == LEAD && guard != 3'd0) || (phase == TRAIL && guard < 3'd2);
            command_read <= phase == MARCH && read;
            command_write <= phase == MARCH && !read;
            command_address <= address;
            command_checker <= element >= 4'd6;
            command_invert <= invert;
            command_mask <= mask;
            command_element <= element;
        end
    end

    // element and address of a read, delayed to meet the collars' compare five edges later
    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            element_delay <= '0;
            address_delay <= '0;
        end else begin
            element_delay <= {element_delay[2:0], command_element};
            address_delay <= {address_delay[2:0], command_address};
        end
    end

    // fail flags of the macros
    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            failing_macros <= '0;
        end else if (start) begin
            failing_macros <= '0;
        end else begin
            failing_macros <= failing_macros | collar_failed;
        end
    end

    assign fail = failing_macros != '0;

    // first failure, the lowest macro of the first failing read
    always_comb begin
        macro = '0;
        for (int m = 7; m >= 0; m--) begin
            if (collar_failed[m]) begin
                macro = 3'(m);
            end
        end
    end

    assign record = busy && !fail && collar_failed != '0;

    c2c_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (!core_rst_n || start || record),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_macro <= '0;
            first_element <= '0;
            first_address <= '0;
            first_bit <= '0;
        end else if (start) begin
            first_macro <= '0;
            first_element <= '0;
            first_address <= '0;
            first_bit <= '0;
        end else begin
            first_macro <= macro;
            first_element <= element_delay[3];
            first_address <= address_delay[3];
            first_bit <= collar_bit[macro];
        end
    end

endmodule
