module c2c_cascade (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        cfg_enable,
    input  logic        cfg_chain_head,
    input  logic        cfg_chain_head_next,
    input  logic [3:0]  west_row_sync,
    input  logic        west_count_valid,
    input  logic [1:0]  west_count_tag,
    input  logic [11:0] west_count,
    output logic [3:0]  east_row_sync,
    output logic        east_count_valid,
    output logic [1:0]  east_count_tag,
    output logic [11:0] east_count,
    input  logic        row_first_beat,
    input  logic        row_swath_first,
    input  logic [1:0]  row_tag,
    input  logic        count_final,
    input  logic [8:0]  local_count,
    input  logic [1:0]  count_tag,
    output logic        set_chain
);

  logic [3:0] west_row_sync_port;
  logic west_count_valid_port;
  logic [1:0] west_count_tag_port;
  logic [11:0] west_count_port;

  logic armed;
  logic [1:0] kept;
  logic [8:0] oldest_count;
  logic [1:0] oldest_tag;
  logic [8:0] newest_count;
  logic [1:0] newest_tag;
  logic held_valid;
  logic [1:0] held_tag;
  logic [11:0] held_count;
  logic [3:0] held_age;

  logic swath_first_beat;
  logic drop;
  logic hold_taken;
  logic take_oldest_taken;

  logic arrival;
  logic [1:0] candidate_tag;
  logic [11:0] candidate_count;
  logic judge;
  logic hold;
  logic matched;
  logic store;
  logic [1:0] remaining;
  logic overflow;
  logic [11:0] sum;
  logic head_count;
  logic take_oldest;
  logic held_clk;
  logic age_clk;
  logic oldest_clk;
  logic newest_clk;
  logic east_clk;
  logic west_clk;

  // west port registers
  // They are read only while the block is not the chain head, so they stop while it is. The
  // gate follows the value being written to chain head, so that they load again at the edge
  // at which chain head clears.
  c2c_clock_gate u_west_gate (
      .clk      (clk),
      .enable   (!core_rst_n || !cfg_chain_head_next),
      .scan_en  (scan_en),
      .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      west_row_sync_port <= 4'd0;
      west_count_valid_port <= 1'b0;
      west_count_tag_port <= 2'd0;
      west_count_port <= 12'd0;
    end else begin
      west_row_sync_port <= west_row_sync;
      west_count_valid_port <= west_count_valid;
      west_count_tag_port <= west_count_tag;
      west_count_port <= west_count;
    end
  end

  // After a core reset the east outputs stay low until the block is enabled, even where
  // the west neighbour is already running.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      armed <= 1'b0;
    else if (cfg_enable)
      armed <= 1'b1;
  end

  // row-sync bundle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      east_row_sync <= 4'd0;
    else if (!cfg_chain_head && armed)
      east_row_sync <= west_row_sync_port;
    else if (!cfg_chain_head)
      east_row_sync <= 4'd0;
    else if (row_first_beat)
      east_row_sync <= {row_tag, row_swath_first, 1'b1};
    else
      east_row_sync <= 4'd0;
  end

  // A west count is judged against the local counts kept before this cycle. With none kept
  // it is held, because a neighbour whose frames run a few cycles behind finishes the same
  // row after the count arrives. The held count is judged once a local count is kept, when
  // the next west count arrives, or after 16 cycles.
  assign arrival = armed && !cfg_chain_head && west_count_valid_port;
  assign candidate_tag = held_valid ? held_tag : west_count_tag_port;
  assign candidate_count = held_valid ? held_count : west_count_port;
  assign judge = !cfg_chain_head && (held_valid || arrival)
      && (kept != 2'd0 || (held_valid && (arrival || held_age == 4'd15)));
  assign hold = arrival && (held_valid || kept == 2'd0);
  assign matched = judge && kept != 2'd0 && oldest_tag == candidate_tag;
  assign store = !cfg_chain_head && count_final;
  assign remaining = kept - {1'b0, matched};
  assign overflow = store && remaining == 2'd2;
  // At a swath's start every kept count and any held west count belong to an earlier swath,
  // since the swath's first output row starts about 128 row times after the last output row
  // of the swath before and a neighbour's count is at most one row late. A copy that is not
  // the chain head drops them on its own first beat of the swath's first output row, and,
  // while armed, in the cycle in which its west port register holds a row-sync with row start
  // and swath start, which covers a copy that idles through a swath. A drop sets no flag and
  // judges nothing. It applies to the counts kept or held before its cycle: a west count that
  // arrives in that cycle is held, and a local count that becomes final in it is kept as the
  // only one.
  // row_first_beat is stage D's, one cycle ahead of the beat at the difference ports, so the
  // first beat's cycle is the one after it, as diff_sof is registered from the same terms.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      swath_first_beat <= 1'b0;
    else
      swath_first_beat <= row_first_beat && row_swath_first;
  end

  assign drop = !cfg_chain_head
      && (swath_first_beat || (armed && west_row_sync_port[1] && west_row_sync_port[0]));
  assign hold_taken = drop ? arrival : hold;
  assign set_chain = !drop && ((judge && !matched) || overflow);
  assign sum = candidate_count + {3'd0, oldest_count};

  // held west count
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      held_valid <= 1'b0;
    else if (cfg_chain_head)
      held_valid <= 1'b0;
    else if (drop)
      held_valid <= arrival;
    else if (hold)
      held_valid <= 1'b1;
    else if (judge)
      held_valid <= 1'b0;
  end

  // The core reset opens the gates of the registers it clears as well, so that a
  // simulation that starts in reset, with no falling reset edge, still clears them.
  c2c_clock_gate u_held_gate (
      .clk      (clk),
      .enable   (!core_rst_n || hold_taken),
      .scan_en  (scan_en),
      .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_tag <= 2'd0;
      held_count <= 12'd0;
    end else begin
      held_tag <= west_count_tag_port;
      held_count <= west_count_port;
    end
  end

  c2c_clock_gate u_age_gate (
      .clk      (clk),
      .enable   (!core_rst_n || hold_taken || (held_valid && !drop)),
      .scan_en  (scan_en),
      .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      held_age <= 4'd0;
    else if (hold_taken)
      held_age <= 4'd0;
    else
      held_age <= held_age + 4'd1;
  end

  // two kept local counts, oldest first
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      kept <= 2'd0;
    else if (cfg_chain_head)
      kept <= 2'd0;
    else if (drop)
      kept <= {1'b0, store};
    else if (store && !overflow)
      kept <= remaining + 2'd1;
    else
      kept <= remaining;
  end

  assign take_oldest = store && remaining == 2'd0;
  assign take_oldest_taken = drop ? store : take_oldest;

  c2c_clock_gate u_oldest_gate (
      .clk      (clk),
      .enable   (!core_rst_n || take_oldest_taken || (!drop && (matched || overflow))),
      .scan_en  (scan_en),
      .gated_clk(oldest_clk)
  );

  always_ff @(posedge oldest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      oldest_count <= 9'd0;
      oldest_tag <= 2'd0;
    end else if (take_oldest_taken) begin
      oldest_count <= local_count;
      oldest_tag <= count_tag;
    end else begin
      oldest_count <= newest_count;
      oldest_tag <= newest_tag;
    end
  end

  c2c_clock_gate u_newest_gate (
      .clk      (clk),
      .enable   (!core_rst_n || (!drop && store && remaining != 2'd0)),
      .scan_en  (scan_en),
      .gated_clk(newest_clk)
  );

  always_ff @(posedge newest_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      newest_count <= 9'd0;
      newest_tag <= 2'd0;
    end else begin
      newest_count <= local_count;
      newest_tag <= count_tag;
    end
  end

  // east count
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      east_count_valid <= 1'b0;
    else if (cfg_chain_head)
      east_count_valid <= count_final;
    else
      east_count_valid <= judge && !drop;
  end

  assign head_count = cfg_chain_head && count_final;

  c2c_clock_gate u_east_gate (
      .clk      (clk),
      .enable   (!core_rst_n || head_count || (judge && !drop)),
      .scan_en  (scan_en),
      .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      east_count_tag <= 2'd0;
      east_count <= 12'd0;
    end else if (head_count) begin
      east_count_tag <= count_tag;
      east_count <= {3'd0, local_count};
    end else begin
      east_count_tag <= candidate_tag;
      east_count <= matched ? sum : candidate_count;
    end
  end

endmodule
