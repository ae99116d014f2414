module c2c_row_sequencer (
    input  logic              clk,
    input  logic              core_rst_n,
    input  logic              scan_en,
    input  logic              cfg_enable,
    input  logic              cfg_track,
    input  logic [10:0]       cfg_pitch,
    input  logic [3:0]        cfg_gain,
    input  logic              swath_start,
    input  logic [7:0]        swath_start_row,
    input  logic [7:0]        stored_end,
    input  logic              step_valid,
    input  logic              step_negative,
    input  logic [6:0]        step_magnitude,
    output logic [1:0]        slot,
    output logic              read_forward,
    output logic              read_back,
    output logic              read_center,
    output logic [3:0]        group,
    output logic              rows_load,
    output logic [6:0]        forward_base,
    output logic [6:0]        back_base,
    output logic [6:0]        center_row,
    output logic [4:0]        lookup_index,
    output logic              coefficient_load_forward,
    output logic              coefficient_load_back,
    output logic [3:0]        gain,
    output logic              limit_active,
    output logic [7:0]        limit_row,
    output logic              lane_window,
    output logic              lane_window_next,
    output logic              beat_valid,
    output logic              beat_first,
    output logic              beat_last,
    output logic              row_swath_first,
    output logic [1:0]        row_tag,
    output logic signed [6:0] correction,
    output logic              set_clamped,
    output logic              row_idle
);

    localparam logic [4:0] READ_FRAMES = 5'd16;
    localparam logic [4:0] LAST_TAIL = 5'd18;
    localparam logic [4:0] IDLE = 5'd19;

    logic [4:0]        frame;
    logic              reading;
    logic              ready;
    logic              start_pending;
    logic              params_loading;
    logic              start_row;
    logic [7:0]        lead;

    logic [7:0]        center;
    logic [7:0]        next;
    logic              next_first;
    logic              in_swath;
    logic              params_valid;
    logic              old_pending;
    logic [7:0]        old_end;
    logic [7:0]        pending_first;
    logic [7:0]        next_advanced;
    logic              first_advanced;
    logic              valid_advanced;
    logic              old_rows_left;
    logic [10:0]       swath_pitch;
    logic [3:0]        swath_gain;
    logic [10:0]       queued_pitch;
    logic [3:0]        queued_gain;

    logic              first_trigger;
    logic              setup_first;
    logic [10:0]       pitch_loaded;
    logic [10:0]       pitch_effective;
    logic signed [8:0] stepped;
    logic [10:0]       pitch_stepped;
    logic signed [6:0] correction_updated;
    logic [10:0]       pitch_updated;
    logic [10:0]       pitch_next;
    logic [5:0]        integer_rows;
    logic [4:0]        fraction;
    logic [4:0]        forward_phase;
    logic [4:0]        back_phase;

    logic [8:0]        beat_pipe;

    logic              fresh_swath;
    logic              queue_swath;
    logic              switch_swath;
    logic              frame_clk;
    logic              swath_clk;
    logic              queue_clk;
    logic              old_end_clk;
    logic              row_clk;
    logic              loaded_clk;
    logic              correction_clk;

    // true when distance is 64 to 127 rows
    function automatic logic spans_window(input logic [7:0] distance);
        return distance[7:6] == 2'b01;
    endfunction

    // frame and slot
    assign reading = frame < READ_FRAMES;
    assign group = frame[3:0];
    assign read_forward = reading && slot == 2'd0;
    assign read_back = reading && slot == 2'd1;
    assign read_center = reading && slot == 2'd2;
    assign row_idle = frame == IDLE;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot <= '0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // The core reset opens the gates of the registers it clears as well, so that a
    // simulation that starts in reset, with no falling reset edge, still clears them.
    c2c_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (!core_rst_n || (slot == 2'd3 && (start_row || frame != IDLE))),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame <= IDLE;
        end else if (start_row) begin
            frame <= '0;
        end else begin
            frame <= frame + 5'd1;
        end
    end

    // readiness and row start
    // the start is decided a cycle ahead and confirmed in slot 3 by parameters that are
    // valid or being loaded, which fails whenever next has moved to another swath
    assign ready = spans_window(stored_end - next) && (!old_pending || spans_window(old_end - next));
    assign params_loading = rows_load && setup_first == next_first;
    assign start_row = start_pending && cfg_enable && (params_valid || params_loading);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= slot == 2'd2 && frame >= LAST_TAIL && cfg_enable && in_swath && ready
                && (params_valid || params_loading || (step_valid && !next_first));
        end
    end

    // swath tracking
    // a new swath that leaves center rows of the old one to do is held in old_end and
    // pending_first until they are done, and its PITCH and GAIN wait in the queued pair
    always_comb begin
        next_advanced = start_row ? next + 8'd1 : next;
        first_advanced = start_row ? 1'b0 : next_first;
        lead = swath_start_row - next;
        old_rows_left = spans_window(lead) && !(start_row && lead == 8'd64);
        if (start_row) begin
            valid_advanced = 1'b0;
        end else if (rows_load) begin
            valid_advanced = params_loading;
        end else begin
            valid_advanced = params_valid;
        end
    end

    assign fresh_swath = cfg_enable && swath_start && (!in_swath || !old_rows_left);
    assign queue_swath = cfg_enable && swath_start && in_swath && old_rows_left;
    assign switch_swath = cfg_enable && !swath_start && old_pending && !spans_window(old_end - next);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            next <= '0;
            next_first <= 1'b0;
            in_swath <= 1'b0;
            params_valid <= 1'b0;
            old_pending <= 1'b0;
        end else if (!cfg_enable) begin
            in_swath <= 1'b0;
            params_valid <= 1'b0;
            old_pending <= 1'b0;
        end else if (fresh_swath) begin
            next <= swath_start_row + 8'd64;
            next_first <= 1'b1;
            in_swath <= 1'b1;
            params_valid <= 1'b0;
            old_pending <= 1'b0;
        end else if (queue_swath) begin
            next <= next_advanced;
            next_first <= first_advanced;
            params_valid <= valid_advanced;
            old_pending <= 1'b1;
        end else if (switch_swath) begin
            next <= pending_first;
            next_first <= 1'b1;
            params_valid <= 1'b0;
            old_pending <= 1'b0;
        end else begin
            next <= next_advanced;
            next_first <= first_advanced;
            params_valid <= valid_advanced;
        end
    end

    // PITCH and GAIN of the swath, from the registers at its start or from the queue
    c2c_clock_gate u_swath_gate (
        .clk       (clk),
        .enable    (!core_rst_n || fresh_swath || switch_swath),
        .scan_en   (scan_en),
        .gated_clk (swath_clk)
    );

    always_ff @(posedge swath_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            swath_pitch <= 11'd640;
            swath_gain <= 4'd7;
        end else if (swath_start) begin
            swath_pitch <= cfg_pitch;
            swath_gain <= cfg_gain;
        end else begin
            swath_pitch <= queued_pitch;
            swath_gain <= queued_gain;
        end
    end

    // the swath that waits
    c2c_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (!core_rst_n || queue_swath),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_first <= '0;
            queued_pitch <= 11'd640;
            queued_gain <= 4'd7;
        end else begin
            pending_first <= swath_start_row + 8'd64;
            queued_pitch <= cfg_pitch;
            queued_gain <= cfg_gain;
        end
    end

    c2c_clock_gate u_old_end_gate (
        .clk       (clk),
        .enable    (!core_rst_n || (queue_swath && !old_pending)),
        .scan_en   (scan_en),
        .gated_clk (old_end_clk)
    );

    always_ff @(posedge old_end_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            old_end <= '0;
        end else begin
            old_end <= swath_start_row;
        end
    end

    // current row
    c2c_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (!core_rst_n || start_row),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            center <= '0;
            row_swath_first <= 1'b0;
            row_tag <= '0;
        end else begin
            center <= next;
            row_swath_first <= next_first;
            row_tag <= next_first ? 2'd0 : row_tag + 2'd1;
        end
    end

    // rows the writer must not reach
    assign limit_active = reading || in_swath;
    assign limit_row = reading ? center : next;

    // correction
    // every finished row steps the correction, and the set-up of a swath's first center row
    // clears it again, so the last row sum of the old swath is never used
    assign first_trigger = cfg_enable && in_swath && next_first && !params_valid && ready
        && frame == IDLE && !rows_load && !coefficient_load_back && !swath_start;

    // the pitch is stepped beside the correction, which relies on pitch_effective
    // holding PITCH + C at every step
    always_comb begin
        stepped = step_negative ? 9'(correction) + 9'(step_magnitude) : 9'(correction) - 9'(step_magnitude);
        pitch_stepped = step_negative ? pitch_effective + 11'(step_magnitude) : pitch_effective - 11'(step_magnitude);
        if (!cfg_track) begin
            correction_updated = correction;
            pitch_updated = pitch_effective;
        end else if (stepped > 9'sd32) begin
            correction_updated = 7'sd32;
            pitch_updated = pitch_loaded + 11'd32;
        end else if (stepped < -9'sd32) begin
            correction_updated = -7'sd32;
            pitch_updated = pitch_loaded - 11'd32;
        end else begin
            correction_updated = stepped[6:0];
            pitch_updated = pitch_stepped;
        end
    end

    // STATUS.clamped: a finished row's step, with tracking on, whose stepped value the
    // one-row limit cut; the set-up of a swath's first center row applies no step
    assign set_clamped = step_valid && !first_trigger && cfg_track && (stepped > 9'sd32 || stepped < -9'sd32);

    c2c_clock_gate u_loaded_gate (
        .clk       (clk),
        .enable    (!core_rst_n || first_trigger),
        .scan_en   (scan_en),
        .gated_clk (loaded_clk)
    );

    always_ff @(posedge loaded_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pitch_loaded <= 11'd640;
            gain <= 4'd7;
        end else begin
            pitch_loaded <= swath_pitch;
            gain <= swath_gain;
        end
    end

    // the next effective pitch, and its fraction for the coefficient lookup
    assign pitch_next = first_trigger ? swath_pitch : pitch_updated;

    // The phases are registered with C and p', so that both copies' coefficients can be looked
    // up and loaded by the twelfth cycle after a row's last read: the forward copy's with the
    // bank rows and crossbar select, the back copy's in the cycle after.
    c2c_clock_gate u_correction_gate (
        .clk       (clk),
        .enable    (!core_rst_n || first_trigger || step_valid),
        .scan_en   (scan_en),
        .gated_clk (correction_clk)
    );

    always_ff @(posedge correction_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            correction <= '0;
            pitch_effective <= 11'd640;
            forward_phase <= '0;
            back_phase <= '0;
        end else begin
            correction <= first_trigger ? 7'sd0 : correction_updated;
            pitch_effective <= pitch_next;
            forward_phase <= pitch_next[4:0];
            back_phase <= 5'd0 - pitch_next[4:0];
        end
    end

    // tap rows, crossbar select and coefficient lookup
    assign integer_rows = pitch_effective[10:5];
    assign fraction = pitch_effective[4:0];
    assign forward_base = next[6:0] + 7'(integer_rows) - 7'd1;
    assign back_base = next[6:0] - 7'(integer_rows) - 7'd1 - 7'(fraction != 5'd0);
    assign center_row = next[6:0];
    assign lookup_index = coefficient_load_forward ? forward_phase : back_phase;

    // The forward copy's coefficient load is a register of its own beside the bank rows' load,
    // with the same input, so that the lookup's select and the bank rows' loads have separate
    // drivers.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rows_load <= 1'b0;
            setup_first <= 1'b0;
            coefficient_load_forward <= 1'b0;
            coefficient_load_back <= 1'b0;
        end else begin
            rows_load <= first_trigger || step_valid;
            setup_first <= first_trigger;
            coefficient_load_forward <= first_trigger || step_valid;
            coefficient_load_back <= coefficient_load_forward;
        end
    end

    // twelve-cycle bound
    // A row's tail frames, 16 to 18, span the twelve cycles after its last read, so the next
    // row's bank rows, crossbar select and coefficients must each be loaded while the frame
    // count is in them: one loaded at IDLE, or once the next row has started, came too late.
    // Only the set-up of a swath's first center row loads them outside a tail. first_trigger,
    // which needs the count at IDLE, starts it, and its loads follow within three cycles.
    rows_within_twelve: assert property (@(posedge clk) disable iff (!core_rst_n)
        rows_load |-> (frame >= READ_FRAMES && frame != IDLE)
            || $past(first_trigger, 1) || $past(first_trigger, 2) || $past(first_trigger, 3));
    forward_coefficients_within_twelve: assert property (@(posedge clk) disable iff (!core_rst_n)
        coefficient_load_forward |-> (frame >= READ_FRAMES && frame != IDLE)
            || $past(first_trigger, 1) || $past(first_trigger, 2) || $past(first_trigger, 3));
    back_coefficients_within_twelve: assert property (@(posedge clk) disable iff (!core_rst_n)
        coefficient_load_back |-> (frame >= READ_FRAMES && frame != IDLE)
            || $past(first_trigger, 1) || $past(first_trigger, 2) || $past(first_trigger, 3));

    // beat framing
    // rows are at least twelve cycles apart, so the first and last beats are the edges of
    // the delayed read window, whose stage 7 lines up with the row sum and stage D
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beat_pipe <= '0;
        end else begin
            beat_pipe <= {beat_pipe[7:0], reading};
        end
    end

    // lane window
    // from the first cycle after a row's reads start to the last beat's stage D load; the
    // lanes and the group selects move only inside it
    assign lane_window_next = reading || beat_pipe[5:0] != '0;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane_window <= 1'b0;
        end else begin
            lane_window <= lane_window_next;
        end
    end

    assign beat_valid = beat_pipe[7];
    assign beat_first = beat_pipe[7] && !beat_pipe[8];
    assign beat_last = beat_pipe[7] && !beat_pipe[6];

endmodule
