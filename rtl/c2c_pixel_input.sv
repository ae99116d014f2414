module c2c_pixel_input (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         cfg_enable,
    input  logic         pix_valid,
    output logic         pix_ready,
    input  logic [63:0]  pix_data,
    input  logic         pix_sof,
    input  logic         pix_eol,
    input  logic [1:0]   slot,
    input  logic         limit_active,
    input  logic [7:0]   limit_row,
    output logic         write_request,
    output logic [1:0]   write_bank,
    output logic [8:0]   write_address,
    output logic [3:0][127:0] write_data,
    output logic         swath_start,
    output logic [7:0]   swath_start_row,
    output logic [7:0]   stored_end,
    output logic         set_framing,
    output logic         set_overrun,
    output logic         buffer_idle
);

    logic        port_valid;
    logic        port_sof;
    logic        port_eol;
    logic [63:0] port_data;

    logic        waiting;
    logic [4:0]  word;
    logic [7:0]  input_row;
    logic [4:0]  position;
    logic        take;

    logic [2:0]  count;
    logic [63:0] head_north;
    logic [63:0] head_south;
    logic [63:0] tail_north;
    logic [63:0] tail_south;
    logic        pop;
    logic [2:0]  push_position;
    logic        write_issued;
    logic [3:0]  write_group;
    logic [7:0]  write_row;

    logic        accepting;
    logic [3:0]  committed;
    logic [3:0]  room;
    logic [5:0]  next_position;
    logic [7:0]  next_row;
    logic [7:0]  row_lead;
    logic        row_allowed;

    logic        input_row_clk;
    logic        port_data_clk;
    logic        head_north_clk;
    logic        head_south_clk;
    logic        tail_north_clk;
    logic        tail_south_clk;
    logic        group_clk;
    logic        write_row_clk;

    // port registers
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            port_valid <= 1'b0;
            port_sof <= 1'b0;
            port_eol <= 1'b0;
            set_overrun <= 1'b0;
        end else begin
            port_valid <= pix_valid && pix_ready;
            port_sof <= pix_sof;
            port_eol <= pix_eol;
            set_overrun <= pix_valid && !pix_ready;
        end
    end

    // the data register loads only with a word that is taken, the only time it is read
    c2c_clock_gate u_port_data_gate (
        .clk       (clk),
        .enable    (pix_valid && pix_ready),
        .scan_en   (scan_en),
        .gated_clk (port_data_clk)
    );

    always_ff @(posedge port_data_clk) begin
        port_data <= pix_data;
    end

    // framing
    always_comb begin
        position = waiting ? 5'd0 : word;
        take = port_valid && cfg_enable && (port_sof || !waiting);
        swath_start = take && port_sof && position == 5'd0;
        swath_start_row = input_row;
        set_framing = port_valid && cfg_enable
            && (!take || (port_sof && position != 5'd0) || (port_eol != (position == 5'd31)));
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            waiting <= 1'b1;
            word <= '0;
        end else if (!cfg_enable) begin
            waiting <= 1'b1;
            word <= '0;
        end else if (take) begin
            waiting <= 1'b0;
            word <= position + 5'd1;
        end
    end

    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_input_row_gate (
        .clk       (clk),
        .enable    (!core_rst_n || !cfg_enable || (take && position == 5'd31)),
        .scan_en   (scan_en),
        .gated_clk (input_row_clk)
    );

    always_ff @(posedge input_row_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            input_row <= '0;
        end else if (!cfg_enable) begin
            input_row <= write_row;
        end else begin
            input_row <= input_row + 8'd1;
        end
    end

    // write buffer, filled as head north, head south, tail north, tail south
    assign pop = write_issued && cfg_enable && count >= 3'd2;
    assign push_position = count - (pop ? 3'd2 : 3'd0);

    // a word pushed into the head in the cycle of a write wins over the tail's word
    c2c_clock_gate u_head_north_gate (
        .clk       (clk),
        .enable    (write_issued || (take && push_position[1:0] == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (head_north_clk)
    );

    c2c_clock_gate u_head_south_gate (
        .clk       (clk),
        .enable    (write_issued || (take && push_position[1:0] == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (head_south_clk)
    );

    c2c_clock_gate u_tail_north_gate (
        .clk       (clk),
        .enable    (take && push_position[1:0] == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (tail_north_clk)
    );

    c2c_clock_gate u_tail_south_gate (
        .clk       (clk),
        .enable    (take && push_position[1:0] == 2'd3),
        .scan_en   (scan_en),
        .gated_clk (tail_south_clk)
    );

    always_ff @(posedge head_north_clk) begin
        head_north <= take && push_position[1:0] == 2'd0 ? port_data : tail_north;
    end

    always_ff @(posedge head_south_clk) begin
        head_south <= take && push_position[1:0] == 2'd1 ? port_data : tail_south;
    end

    always_ff @(posedge tail_north_clk) begin
        tail_north <= port_data;
    end

    always_ff @(posedge tail_south_clk) begin
        tail_south <= port_data;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count <= '0;
        end else if (!cfg_enable) begin
            count <= '0;
        end else begin
            count <= push_position + 3'(take);
        end
    end

    // bank writes in slot 3
    assign write_request = cfg_enable && slot == 2'd3 && count >= 3'd2;
    assign write_bank = write_row[1:0];
    assign write_address = {write_row[6:2], write_group};

    // write data of each bank
    // Each bank's copy of the head loads only with a write of that bank, so the other banks'
    // data wires and macro inputs stay still. The head holds until the macro samples it, two
    // cycles after the request, so the copy taken one cycle after the request is the same word.
    for (genvar b = 0; b < 4; b++) begin : bank_data
        logic copy_clk;

        c2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_request && write_bank == 2'(b)),
            .scan_en   (scan_en),
            .gated_clk (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            write_data[b] <= {head_south, head_north};
        end
    end
    assign stored_end = write_row;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_issued <= 1'b0;
        end else begin
            write_issued <= write_request;
        end
    end

    // write_issued falls at the edge at which the macro samples the last write
    assign buffer_idle = count == 3'd0 && !write_issued;

    c2c_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (!core_rst_n || !cfg_enable || pop),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_group <= '0;
        end else if (!cfg_enable) begin
            write_group <= '0;
        end else begin
            write_group <= write_group + 4'd1;
        end
    end

    c2c_clock_gate u_write_row_gate (
        .clk       (clk),
        .enable    (!core_rst_n || (pop && write_group == 4'd15)),
        .scan_en   (scan_en),
        .gated_clk (write_row_clk)
    );

    always_ff @(posedge write_row_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_row <= '0;
        end else begin
            write_row <= write_row + 8'd1;
        end
    end

    // ready
    // a word taken next cycle enters the buffer three edges from now, so room is counted
    // after the words in flight and only the writes already requested
    always_comb begin
        accepting = pix_valid && pix_ready;
        committed = 4'(count) + 4'(port_valid) + 4'(accepting) + 4'd1;
        room = 4'd4 + (write_issued ? 4'd2 : 4'd0) + (write_request ? 4'd2 : 4'd0);
        next_position = 6'(position) + 6'(port_valid) + 6'(accepting);
        next_row = input_row + 8'(next_position[5]);
        row_lead = next_row - limit_row;
        row_allowed = !limit_active || row_lead[7] || row_lead <= 8'd65;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= cfg_enable && committed <= room && row_allowed;
        end
    end

endmodule
