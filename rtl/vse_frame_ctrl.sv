// Frame control. Frames handed over by the score loader are queued (two at most) and run
// one at a time, each through utterance open, configuration, search, mark pass and frame
// end, with the result walk after a last frame. This block also owns the core side of every
// crossing, the status word, the transition costs, the root clock enables and the
// permissions for model load and BIST. It runs on the free clock.
module vse_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Score loader, am_clk
  input  logic        am_in_reset,
  input  logic        link_req,
  input  logic        frame_toggle,
  input  logic        frame_half,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic [3:0]  frames_bad_gray,
  output logic        core_link,
  output logic        free_toggle,

  // Configuration ring, cfg_clk
  input  logic        cfg_in_reset,
  input  logic        update_toggle,
  input  logic [11:0] shadow_beam,
  input  logic [3:0]  shadow_lm_scale,
  input  logic [7:0]  shadow_word_penalty,
  input  logic        shadow_bist_start,
  input  logic        capture_toggle,
  output logic        capture_done_toggle,
  output logic [63:0] status_held,
  output logic        core_in_reset,

  // Search
  output logic        start,
  output logic        first,
  output logic        half,
  output logic [11:0] beam,
  output logic [11:0] base_prev,
  output logic [63:0] trans_costs,
  input  logic        done,
  input  logic        overflow,
  input  logic [11:0] best,

  // Word end and traceback
  output logic        utt_start,
  output logic [3:0]  lm_scale,
  output logic [7:0]  word_penalty,
  output logic        frame_start,
  output logic        reclaim,
  output logic        frame_end,
  output logic [11:0] frame_best,
  output logic [11:0] frame_num,
  output logic        walk_start,
  input  logic        mark_done,
  input  logic        frame_end_done,
  input  logic        walk_done,
  input  logic        slot_drop,
  input  logic        restart_drop,

  // Model loader
  output logic        ml_allow,
  input  logic        load_busy,
  input  logic        trans_we,
  input  logic [2:0]  trans_index,
  input  logic [7:0]  trans_data,

  // BIST
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_finished,
  input  logic [12:0] bist_fail,

  // Root clock enables and the table multiplexer select
  output logic        search_enable,
  output logic        word_enable,
  output logic        bist_enable,
  output logic        load_active
);

  localparam logic [11:0] BEAM_DEFAULT = 12'd400;
  localparam logic [3:0]  LM_SCALE_DEFAULT = 4'd4;
  localparam logic [7:0]  WORD_PENALTY_DEFAULT = 8'd0;

  typedef enum logic [3:0] {
    IDLE,
    CLAIM,
    OPEN,
    START,
    SEARCH,
    MARK,
    FRAME_END,
    FRAME_END_WAIT,
    WALK_START,
    WALK,
    QUIESCE,
    BIST_START,
    BIST_RUN
  } state_t;

  state_t state;
  state_t state_next;

  // Synchronizers. Levels from a domain in reset come up as 1 after our own
  // reset, and every toggle or Gray code has one stage more than the levels.
  logic       am_level;
  logic       req_sync;
  logic       frame_sync;
  logic       frame_late;
  logic       frame_seen;
  logic [3:0] bad_sync;
  logic [3:0] bad_late;
  logic       cfg_level;
  logic       update_sync;
  logic       update_late;
  logic       update_seen;
  logic       capture_sync;
  logic       capture_late;
  logic       capture_seen;

  vse_sync #(.RESET_VALUE(1'b1)) u_sync_am_level (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (am_in_reset),
    .q     (am_level)
  );

  vse_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_req),
    .q     (req_sync)
  );

  vse_sync u_sync_frame (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (frame_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_bad_sync
    vse_sync u_sync_bad (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (frames_bad_gray[i]),
      .q     (bad_sync[i])
    );
  end

  vse_sync #(.RESET_VALUE(1'b1)) u_sync_cfg_level (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_in_reset),
    .q     (cfg_level)
  );

  vse_sync u_sync_update (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_toggle),
    .q     (update_sync)
  );

  vse_sync u_sync_capture (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_toggle),
    .q     (capture_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_late <= 1'b0;
      frame_seen <= 1'b0;
      bad_late <= 4'd0;
      update_late <= 1'b0;
      update_seen <= 1'b0;
      capture_late <= 1'b0;
      capture_seen <= 1'b0;
    end else begin
      frame_late <= frame_sync;
      frame_seen <= frame_late;
      bad_late <= bad_sync;
      update_late <= update_sync;
      update_seen <= update_late;
      capture_late <= capture_sync;
      capture_seen <= capture_late;
    end
  end

  // Hold-off after our own reset. core_in_reset stays high for 16 cycles after
  // release, long enough for cfg_clk to see it and for any toggle launched by
  // the reset to arrive. Until then requests from the ring are followed and not
  // answered, and the score link stays down.
  logic [3:0] holdoff_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      holdoff_count <= 4'd0;
    end else if (core_in_reset) begin
      holdoff_count <= holdoff_count + 4'd1;
      if (holdoff_count == 4'd15) begin
        core_in_reset <= 1'b0;
      end
    end
  end

  logic update_event;
  logic capture_event;

  assign update_event = ~cfg_level & ~core_in_reset & (update_late != update_seen);
  assign capture_event = ~cfg_level & ~core_in_reset & (capture_late != capture_seen);

  // Frame queue
  logic       queue_push;
  logic       queue_pop;
  logic       queue_drop;
  logic [1:0] queue_count;
  logic [1:0] queue_half;
  logic [1:0] queue_first;
  logic [1:0] queue_last;
  logic       frame_event;
  logic       free_recent;

  assign frame_event = core_link & ~am_level & (frame_late != frame_seen);
  assign queue_push = frame_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (queue_drop) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // Entry 0 is the head
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_half[0] <= queue_half[1];
      queue_first[0] <= queue_first[1];
      queue_last[0] <= queue_last[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_half[0] <= frame_half;
        queue_first[0] <= frame_first;
        queue_last[0] <= frame_last;
      end else begin
        queue_half[1] <= frame_half;
        queue_first[1] <= frame_first;
        queue_last[1] <= frame_last;
      end
    end
  end

  // Utterance and frame state
  logic utt_open;
  logic claim_bist;
  logic abort_pending;
  logic frame_is_last;
  logic bist_pending;
  logic search_run;
  logic word_run;
  logic bist_active;
  logic armed;
  logic score_busy;
  logic bist_hold;
  logic link_up;

  assign score_busy = (state == CLAIM && !claim_bist) || state == OPEN || state == START
                    || state == SEARCH;
  assign bist_hold = bist_pending || (state == CLAIM && claim_bist) || state == QUIESCE
                   || state == BIST_START || state == BIST_RUN;
  assign link_up = ~core_link & armed & req_sync & ~am_level & ~core_in_reset & ~score_busy
                 & ~bist_hold;

  always_comb begin
    state_next = state;
    queue_pop = 1'b0;
    case (state)
      IDLE: begin
        if (bist_pending) begin
          state_next = CLAIM;
        end else if (queue_count != 2'd0 && !am_level && !free_recent) begin
          queue_pop = 1'b1;
          if (queue_first[0]) begin
            state_next = CLAIM;
          end else if (utt_open) begin
            state_next = START;
          end
        end
      end
      CLAIM: begin
        if (!load_busy && claim_bist) begin
          state_next = QUIESCE;
        end else if (!load_busy) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        state_next = START;
      end
      START: begin
        state_next = SEARCH;
      end
      SEARCH: begin
        if (done) begin
          state_next = MARK;
        end
      end
      MARK: begin
        if (mark_done) begin
          state_next = FRAME_END;
        end
      end
      FRAME_END: begin
        state_next = FRAME_END_WAIT;
      end
      FRAME_END_WAIT: begin
        if (frame_end_done && frame_is_last && !abort_pending && !am_level) begin
          state_next = WALK_START;
        end else if (frame_end_done) begin
          state_next = IDLE;
        end
      end
      WALK_START: begin
        state_next = WALK;
      end
      WALK: begin
        if (walk_done) begin
          state_next = IDLE;
        end
      end
      QUIESCE: begin
        if (armed && req_sync && !core_link) begin
          state_next = BIST_START;
        end
      end
      BIST_START: begin
        state_next = BIST_RUN;
      end
      BIST_RUN: begin
        if (bist_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign queue_drop = (core_link & am_level) | (state_next == QUIESCE && state != QUIESCE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Frame taken from the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_bist <= 1'b0;
    end else if (state == IDLE && state_next == CLAIM) begin
      claim_bist <= bist_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      half <= queue_half[0];
      first <= queue_first[0];
      frame_is_last <= queue_last[0];
    end
  end

  // Utterance open and close. A reset of the score side closes the utterance
  // without a result once the frame being searched has ended. A walk that has
  // already begun is finished.
  logic utt_open_next;
  logic frame_active;

  assign frame_active = score_busy || state == MARK || state == FRAME_END
                      || state == FRAME_END_WAIT;

  always_comb begin
    utt_open_next = utt_open;
    if (state == OPEN) begin
      utt_open_next = 1'b1;
    end
    if (state == FRAME_END_WAIT && frame_end_done && (abort_pending || am_level)) begin
      utt_open_next = 1'b0;
    end
    if (state == WALK && walk_done) begin
      utt_open_next = 1'b0;
    end
    if ((state == IDLE && am_level) || state == QUIESCE) begin
      utt_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      utt_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      utt_open <= utt_open_next;
      if (!frame_active || (state == FRAME_END_WAIT && frame_end_done)) begin
        abort_pending <= 1'b0;
      end else if (am_level) begin
        abort_pending <= 1'b1;
      end
    end
  end

  // Score-side link (see vse_score_loader)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_link <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (link_up) begin
        core_link <= 1'b1;
        armed <= 1'b0;
      end else if (!core_link && !req_sync) begin
        armed <= 1'b1;
      end
      if (queue_drop) begin
        core_link <= 1'b0;
      end
    end
  end

  // Half returned after the search, or at once for an ignored frame. Nothing
  // is returned while the link is down, because the loader frees both halves
  // when it comes back.
  //
  // The loader sees a toggle only when each level lasts longer than an am_clk period,
  // so no frame is popped in the cycle after a toggle: two toggles are at least two
  // core cycles apart (17 ns against 10 ns).
  logic free_half;

  assign free_half = (state == SEARCH && done) || (queue_pop && !queue_first[0] && !utt_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_toggle <= 1'b0;
      free_recent <= 1'b0;
    end else begin
      free_recent <= free_half & core_link;
      if (free_half && core_link) begin
        free_toggle <= ~free_toggle;
      end
    end
  end

  // Configuration from the ring's shadow on each update, and the defaults while
  // the ring is in reset and after our own reset. A frame takes it at its start.
  logic [11:0] beam_cfg;
  logic [3:0]  lm_scale_cfg;
  logic [7:0]  word_penalty_cfg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_cfg <= BEAM_DEFAULT;
      lm_scale_cfg <= LM_SCALE_DEFAULT;
      word_penalty_cfg <= WORD_PENALTY_DEFAULT;
    end else if (cfg_level) begin
      beam_cfg <= BEAM_DEFAULT;
      lm_scale_cfg <= LM_SCALE_DEFAULT;
      word_penalty_cfg <= WORD_PENALTY_DEFAULT;
    end else if (update_event) begin
      beam_cfg <= shadow_beam;
      lm_scale_cfg <= shadow_lm_scale;
      word_penalty_cfg <= shadow_word_penalty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= BEAM_DEFAULT;
      lm_scale <= LM_SCALE_DEFAULT;
      word_penalty <= WORD_PENALTY_DEFAULT;
    end else if (state_next == START) begin
      beam <= beam_cfg;
      lm_scale <= lm_scale_cfg;
      word_penalty <= word_penalty_cfg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
    end else if (update_event && shadow_bist_start) begin
      bist_pending <= 1'b1;
    end else if (state == IDLE && state_next == CLAIM && bist_pending) begin
      bist_pending <= 1'b0;
    end
  end

  // Transition costs, loaded as table 4 and kept through rst_n like the tables
  // A decoded write: the indexed part-select as a target was read wrongly by the
  // synthesis front end, which kept only entry 0.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (trans_we && trans_index == 3'(entry)) begin
        trans_costs[entry*8 +: 8] <= trans_data;
      end
    end
  end

  // Frame pulses
  assign utt_start = (state == OPEN);
  assign start = (state == START);
  assign frame_start = (state == START);
  assign reclaim = (state == MARK) && mark_done;
  assign frame_end = (state == FRAME_END);
  assign walk_start = (state == WALK_START);
  assign bist_start = (state == BIST_START);

  always_ff @(posedge clk) begin
    if (state == SEARCH && done) begin
      frame_best <= best;
    end
  end

  // Frame number, which is also the status frame count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_prev <= 12'd0;
      frame_num <= 12'd0;
    end else if (state == OPEN) begin
      base_prev <= 12'd0;
      frame_num <= 12'd0;
    end else if (state == FRAME_END_WAIT && frame_end_done) begin
      base_prev <= frame_best;
      if (frame_num != 12'hfff) begin
        frame_num <= frame_num + 12'd1;
      end
    end
  end

  // Status counters
  logic        list_overflow;
  logic [7:0]  slots_dropped;
  logic [7:0]  restarts_dropped;
  logic [11:0] frame_cycles;
  logic [11:0] worst_frame_cycles;
  logic [3:0]  frames_ignored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_overflow <= 1'b0;
      slots_dropped <= 8'd0;
      restarts_dropped <= 8'd0;
    end else if (state == OPEN) begin
      list_overflow <= 1'b0;
      slots_dropped <= 8'd0;
      restarts_dropped <= 8'd0;
    end else begin
      if (overflow) begin
        list_overflow <= 1'b1;
      end
      if (slot_drop && slots_dropped != 8'hff) begin
        slots_dropped <= slots_dropped + 8'd1;
      end
      if (restart_drop && restarts_dropped != 8'hff) begin
        restarts_dropped <= restarts_dropped + 8'd1;
      end
    end
  end

  // Core cycles from start to frame_end_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles <= 12'd0;
    end else if (state == START) begin
      frame_cycles <= 12'd1;
    end else if (search_run || state == MARK || state == FRAME_END || state == FRAME_END_WAIT) begin
      if (frame_cycles != 12'hfff) begin
        frame_cycles <= frame_cycles + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      worst_frame_cycles <= 12'd0;
    end else if (state == FRAME_END_WAIT && frame_end_done
                 && frame_cycles > worst_frame_cycles) begin
      worst_frame_cycles <= frame_cycles;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_ignored <= 4'd0;
    end else if (queue_pop && !queue_first[0] && !utt_open && frames_ignored != 4'hf) begin
      frames_ignored <= frames_ignored + 4'd1;
    end
  end

  // Bad frames are counted on am_clk and read as 0 while that side is in reset
  logic [3:0] frames_bad;

  assign frames_bad = am_level ? 4'd0 : {bad_late[3],
                                         ^bad_late[3:2],
                                         ^bad_late[3:1],
                                         ^bad_late[3:0]};

  // Status word for the ring, held until the next capture
  logic [63:0] status;

  assign status = {frames_ignored,
                   frames_bad,
                   worst_frame_cycles,
                   frame_num,
                   restarts_dropped,
                   slots_dropped,
                   utt_open,
                   list_overflow,
                   bist_finished,
                   bist_fail};

  always_ff @(posedge clk) begin
    if (capture_event) begin
      status_held <= status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done_toggle <= 1'b0;
    end else if (capture_event) begin
      capture_done_toggle <= ~capture_done_toggle;
    end
  end

  // Model-load permission, dropped one cycle ahead of an utterance or a BIST
  // so that a packet accepted in that cycle is seen as busy before we go on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ml_allow <= 1'b0;
    end else begin
      ml_allow <= (state_next == IDLE) && !utt_open_next;
    end
  end

  // Root clock enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_run <= 1'b0;
      word_run <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      if (state_next == START) begin
        search_run <= 1'b1;
      end else if (state == SEARCH && done) begin
        search_run <= 1'b0;
      end
      if (state_next == OPEN || state_next == START) begin
        word_run <= 1'b1;
      end else if ((state == FRAME_END_WAIT && frame_end_done && state_next != WALK_START)
                   || (state == WALK && walk_done)) begin
        word_run <= 1'b0;
      end
      if (state_next == BIST_START) begin
        bist_active <= 1'b1;
      end else if (state == BIST_RUN && bist_done) begin
        bist_active <= 1'b0;
      end
    end
  end

  assign search_enable = search_run | bist_active | load_busy;
  assign word_enable = word_run | bist_active | load_busy;
  assign bist_enable = bist_active;
  assign load_active = ml_allow | load_busy;

endmodule
