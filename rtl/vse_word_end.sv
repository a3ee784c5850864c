// Word-end unit. Each word end takes its language-model score from the word index and from
// the bigram bucket of its source slot, is matched against the slot predecessors and merged
// into the next restart of its target slot, one word end a cycle. The target slot and its
// compare are settled a stage ahead of the write, so the merge stage only writes. At frame
// end we visit the slots that hold a next restart in increasing order, ask vse_traceback
// for a record for each, and then retire the whole table in one cycle.
module vse_word_end #(
  parameter int SLOTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                utt_start,
  input  logic [3:0]          lm_scale,
  input  logic [7:0]          word_penalty,
  input  logic                we_valid,
  output logic                we_ready,
  input  logic [5:0]          we_slot,
  input  logic [7:0]          we_word,
  input  logic [11:0]         we_cost,
  input  logic [8:0]          we_ptr,
  input  logic                rec_valid,
  input  logic [5:0]          rec_slot,
  input  logic                frame_end,
  input  logic [11:0]         best,
  input  logic [11:0]         beam,
  input  logic [11:0]         frame_num,
  output logic                frame_end_done,
  output logic                slot_drop,
  output logic                restart_drop,
  output logic [SLOTS-1:0]    pend_valid,
  output logic [SLOTS*12-1:0] pend_cost,
  output logic [SLOTS*9-1:0]  pend_ptr,
  output logic                best_valid,
  output logic [8:0]          best_ptr,
  output logic                alloc_req,
  output logic [7:0]          alloc_word,
  output logic [11:0]         alloc_frame,
  output logic [8:0]          alloc_pred,
  output logic [11:0]         alloc_cost,
  input  logic                alloc_ack,
  input  logic                alloc_ok,
  input  logic [8:0]          alloc_ptr,
  output logic                bigram_en,
  output logic [8:0]          bigram_addr,
  input  logic [63:0]         bigram_rdata,
  output logic                words_en,
  output logic [7:0]          words_addr,
  input  logic [31:0]         words_rdata
);

  localparam logic [8:0]  NULL_PTR = 9'd511;
  localparam logic [11:0] INF = 12'd4095;

  // Lowest set bit as a one-hot vector, with a log-depth prefix OR
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < SLOTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  // Slot table
  logic [SLOTS-1:0]       in_use;
  logic [SLOTS-1:0]       has_record;
  logic                   start_mark;
  logic [SLOTS-1:0][7:0]  pred_word;
  logic [SLOTS-1:0][8:0]  bigram_base;
  logic [SLOTS-1:0][6:0]  bucket_mask;
  logic [SLOTS-1:0][7:0]  backoff;
  logic [SLOTS-1:0]       next_valid;
  logic [SLOTS-1:0][11:0] next_cost;
  logic [SLOTS-1:0][8:0]  next_ptr;
  logic [SLOTS-1:0][11:0] pend_cost_q;
  logic [SLOTS-1:0][8:0]  pend_ptr_q;

  assign pend_cost = pend_cost_q;
  assign pend_ptr = pend_ptr_q;

  // Utterance start, registered. It reaches this unit late, from frame control, so the
  // slot table and the frame-end walk are cleared a cycle later from this flop.
  logic opening;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening <= 1'b0;
    end else begin
      opening <= utt_start;
    end
  end

  // Frame-end control, declared early for the stage enables
  logic             fe_pending;
  logic             walking;
  logic             walk_start;
  logic             advance;
  logic             check;
  logic             finish;
  logic [SLOTS-1:0] todo;
  logic             todo_left;
  logic [SLOTS-1:0] lowest_todo;

  assign we_ready = ~(fe_pending | walking);

  // Stage 1: memory reads. The source slot's fields are selected as the word end is
  // taken, so that only the bucket add sits before the bigram address.
  logic        take;
  logic [8:0]  source_base;
  logic [6:0]  source_mask;
  logic [7:0]  source_backoff;
  logic        s1_valid;
  logic [7:0]  s1_word;
  logic [11:0] s1_cost;
  logic [8:0]  s1_ptr;
  logic [8:0]  s1_base;
  logic [6:0]  s1_mask;
  logic [7:0]  s1_backoff;
  logic        s1_start;
  logic [12:0] penalized;

  assign take = we_valid & we_ready;

  always_comb begin
    source_base = '0;
    source_mask = '0;
    source_backoff = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (we_slot == 6'(i)) begin
        source_base = source_base | bigram_base[i];
        source_mask = source_mask | bucket_mask[i];
        source_backoff = source_backoff | backoff[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take & ~utt_start;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_word <= we_word;
      s1_cost <= we_cost;
      s1_ptr <= we_ptr;
      s1_base <= source_base;
      s1_mask <= source_mask;
      s1_backoff <= source_backoff;
      s1_start <= start_mark & (we_slot == 6'd0);
    end
  end

  assign words_en = s1_valid;
  assign words_addr = s1_word;
  assign bigram_en = s1_valid & ~s1_start;
  assign bigram_addr = s1_base + {2'b00, s1_word[6:0] & s1_mask};
  assign penalized = {1'b0, s1_cost} + {5'b0, word_penalty};

  // Stage 2: read in flight
  logic        s2_valid;
  logic [7:0]  s2_word;
  logic [11:0] s2_cost;
  logic [8:0]  s2_ptr;
  logic        s2_start;
  logic [7:0]  s2_backoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~utt_start;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_word <= s1_word;
      s2_cost <= penalized[12] ? INF : penalized[11:0];
      s2_ptr <= s1_ptr;
      s2_start <= s1_start;
      s2_backoff <= s1_backoff;
    end
  end

  // Stage 3: language-model score from the capture registers
  logic        s3_valid;
  logic [7:0]  s3_word;
  logic [11:0] s3_cost;
  logic [8:0]  s3_ptr;
  logic        s3_start;
  logic [7:0]  s3_backoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~utt_start;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_word <= s2_word;
      s3_cost <= s2_cost;
      s3_ptr <= s2_ptr;
      s3_start <= s2_start;
      s3_backoff <= s2_backoff;
    end
  end

  logic [7:0] unigram;
  logic       bigram_hit;
  logic [7:0] bigram_score;
  logic [8:0] lm_score;

  assign unigram = words_rdata[31:24];

  // The lowest-numbered pair wins, so scan from the top
  always_comb begin
    bigram_hit = 1'b0;
    bigram_score = '0;
    for (int pair = 3; pair >= 0; pair--) begin
      if (bigram_rdata[16*pair +: 8] == s3_word && bigram_rdata[16*pair+8 +: 8] != 8'hff) begin
        bigram_hit = 1'b1;
        bigram_score = bigram_rdata[16*pair+8 +: 8];
      end
    end
  end

  always_comb begin
    if (s3_start) begin
      lm_score = {1'b0, unigram};
    end else if (bigram_hit) begin
      lm_score = {1'b0, bigram_score};
    end else begin
      lm_score = {1'b0, s3_backoff} + {1'b0, unigram};
    end
  end

  // Claim-stage registers, used by the bypasses below
  logic             s5_valid;
  logic             s5_alloc;
  logic             s5_drop;
  logic [SLOTS-1:0] s5_target;
  logic [7:0]       s5_word;
  logic [23:0]      s5_entry;
  logic [11:0]      s5_cost;
  logic [8:0]       s5_ptr;

  // Slot match, one stage ahead of its use. The slot that the claim stage allocates in
  // this cycle is not yet in the table, so a word end of the same word takes it here.
  logic [SLOTS-1:0] early_match;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      early_match[i] = in_use[i] & (pred_word[i] == s3_word) & ~(start_mark & (i == 0));
    end
    if (s5_valid & s5_alloc & (s5_word == s3_word)) begin
      early_match = early_match | s5_target;
    end
  end

  // Stage 4: scaled cost and target slot
  logic             s4_valid;
  logic [7:0]       s4_word;
  logic [11:0]      s4_cost;
  logic [8:0]       s4_ptr;
  logic [8:0]       s4_lm;
  logic [23:0]      s4_entry;
  logic [SLOTS-1:0] s4_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & ~utt_start;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_word <= s3_word;
      s4_cost <= s3_cost;
      s4_ptr <= s3_ptr;
      s4_lm <= lm_score;
      s4_entry <= words_rdata[23:0];
      s4_match <= early_match;
    end
  end

  logic [10:0] lm_term;
  logic [12:0] total;

  assign lm_term = 11'((13'(s4_lm) * 13'(lm_scale)) >> 2);
  assign total = {1'b0, s4_cost} + {2'b00, lm_term};

  // The two lowest free slots are kept in registers. When the claim stage allocates, it
  // takes the first, so this word end would get the second.
  logic [SLOTS-1:0] first_free;
  logic [SLOTS-1:0] second_free;
  logic             claiming;
  logic             same_word;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] target;
  logic             any_match;
  logic             any_free;

  assign claiming = s5_valid & s5_alloc;
  assign same_word = claiming & (s5_word == s4_word);

  always_comb begin
    match = s4_match;
    if (same_word) begin
      match = match | first_free;
    end
    any_match = |match;
    any_free = claiming ? |second_free : |first_free;
    if (any_match) begin
      target = match;
    end else if (claiming) begin
      target = second_free;
    end else begin
      target = first_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid & ~utt_start;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_target <= target;
      s5_alloc <= ~any_match & any_free;
      s5_drop <= ~any_match & ~any_free;
      s5_word <= s4_word;
      s5_entry <= s4_entry;
      s5_cost <= total[12] ? INF : total[11:0];
      s5_ptr <= s4_ptr;
    end
  end

  assign slot_drop = s5_valid & s5_drop;

  // Stage 5: claim a new slot, and compare the cost against the next restart of every
  // slot at once, so that each write enable needs only its own compare and target bit.
  // A write to the same slot in the merge stage is not yet in the table.
  logic [SLOTS-1:0] m_write;
  logic [11:0]      m_cost;
  logic [8:0]       m_ptr;
  logic [SLOTS-1:0] below;
  logic             same_slot;
  logic             below_merge;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      below[i] = ~next_valid[i] | (next_cost[i] > s5_cost);
    end
  end

  assign same_slot = |(m_write & s5_target);
  assign below_merge = m_cost > s5_cost;

  // Stage 6: merge. The write enables are registered, so this stage only writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_write <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        m_write[i] <= s5_valid & s5_target[i] & (same_slot ? below_merge : below[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      m_cost <= s5_cost;
      m_ptr <= s5_ptr;
    end
  end

  // Frame-end walk, in two stages: the next slot to visit is picked from the slots left,
  // and its fields are registered as it moves on to the visit stage
  logic [SLOTS-1:0] pick_slot;
  logic             picked;
  logic [SLOTS-1:0] visit_slot;
  logic             visiting;
  logic [11:0]      held_cost;
  logic [7:0]       visit_word;
  logic [8:0]       visit_ptr;
  logic [11:0]      pick_cost;
  logic [7:0]       pick_word;
  logic [8:0]       pick_ptr;
  logic             pick;

  assign pick = walking & (~picked | advance);

  always_comb begin
    pick_cost = '0;
    pick_word = '0;
    pick_ptr = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick_slot[i]) begin
        pick_cost = pick_cost | next_cost[i];
        pick_word = pick_word | pred_word[i];
        pick_ptr = pick_ptr | next_ptr[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked <= 1'b0;
      visiting <= 1'b0;
    end else if (walk_start) begin
      picked <= 1'b0;
      visiting <= 1'b0;
    end else begin
      if (pick) begin
        picked <= todo_left;
      end
      if (advance) begin
        visiting <= picked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_slot <= lowest_todo;
    end
    if (walk_start) begin
      visit_slot <= '0;
    end else if (advance) begin
      visit_slot <= pick_slot;
      held_cost <= pick_cost;
      visit_word <= pick_word;
      visit_ptr <= pick_ptr;
    end
  end

  // Record requests and the restart filter
  logic [12:0]      limit;
  logic [11:0]      relative;
  logic             keep;
  logic             req_q;
  logic [SLOTS-1:0] alloc_slot;
  logic [11:0]      alloc_w;
  logic             granted;
  logic [11:0]      best_cost;

  // A word-end cost is never below the frame's best, so w - best <= beam is tested as
  // w <= best + beam, which keeps the subtraction off the enable path. A saturated
  // cost stays INF after the subtraction, so it passes only the widest beam.
  assign limit = {1'b0, best} + {1'b0, beam};
  assign relative = (held_cost == INF) ? INF : held_cost - best;
  assign keep = (held_cost == INF) ? (beam == INF) : ({1'b0, held_cost} <= limit);
  assign walk_start = fe_pending & ~(s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | (|m_write));
  assign check = walking & visiting & (~req_q | alloc_ack);
  assign advance = walking & (~visiting | check);
  assign finish = walking & ~visiting & ~picked & ~todo_left & ~req_q;
  assign lowest_todo = lowest_one(todo);
  assign granted = req_q & alloc_ack & alloc_ok;
  assign restart_drop = req_q & alloc_ack & ~alloc_ok;
  assign alloc_req = req_q;
  assign alloc_frame = frame_num;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_pending <= 1'b0;
      walking <= 1'b0;
      req_q <= 1'b0;
      todo <= '0;
      todo_left <= 1'b0;
      frame_end_done <= 1'b0;
    end else if (opening) begin
      fe_pending <= 1'b0;
      walking <= 1'b0;
      req_q <= 1'b0;
      todo <= '0;
      todo_left <= 1'b0;
      frame_end_done <= 1'b0;
    end else begin
      frame_end_done <= finish;
      if (frame_end) begin
        fe_pending <= 1'b1;
      end else if (walk_start) begin
        fe_pending <= 1'b0;
      end
      if (walk_start) begin
        walking <= 1'b1;
      end else if (finish) begin
        walking <= 1'b0;
      end
      if (walk_start) begin
        todo <= next_valid;
        todo_left <= |next_valid;
      end else if (pick) begin
        todo <= todo & ~lowest_todo;
        todo_left <= |(todo & ~lowest_todo);
      end
      if (check & keep) begin
        req_q <= 1'b1;
      end else if (alloc_ack) begin
        req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check & keep) begin
      alloc_word <= visit_word;
      alloc_pred <= visit_ptr;
      alloc_cost <= relative;
      alloc_w <= held_cost;
      alloc_slot <= visit_slot;
    end
  end

  // Best pending restart, kept while the walk fills the slots in increasing order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (opening) begin
      best_valid <= 1'b1;
    end else if (walk_start) begin
      best_valid <= 1'b0;
    end else if (granted) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      best_cost <= '0;
      best_ptr <= NULL_PTR;
    end else if (granted & (~best_valid | (alloc_w < best_cost))) begin
      best_cost <= alloc_w;
      best_ptr <= alloc_ptr;
    end
  end

  // Slot state bits
  logic [SLOTS-1:0] claim;
  logic [SLOTS-1:0] recorded;
  logic [SLOTS-1:0] restart;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      claim[i] = s5_valid & s5_alloc & s5_target[i];
      recorded[i] = rec_valid & (rec_slot == 6'(i));
      restart[i] = granted & alloc_slot[i];
    end
  end

  // The pending restarts take utt_start at once, because the search reads them in the
  // next cycle, at start. The rest of the table is only used once word ends arrive.
  logic [SLOTS-1:0] retained;

  assign retained = pend_valid | has_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= '0;
    end else if (utt_start) begin
      pend_valid <= SLOTS'(1);
    end else if (walk_start) begin
      pend_valid <= '0;
    end else begin
      pend_valid <= pend_valid | restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
      has_record <= '0;
      next_valid <= '0;
      start_mark <= 1'b0;
      first_free <= SLOTS'(1);
      second_free <= SLOTS'(2);
    end else if (opening) begin
      in_use <= SLOTS'(1);
      has_record <= recorded;
      next_valid <= '0;
      start_mark <= 1'b1;
      first_free <= SLOTS'(2);
      second_free <= SLOTS'(4);
    end else if (finish) begin
      in_use <= retained;
      has_record <= '0;
      next_valid <= '0;
      start_mark <= start_mark & retained[0];
      first_free <= lowest_one(~retained);
      second_free <= lowest_one(~retained & ~lowest_one(~retained));
    end else begin
      in_use <= in_use | claim;
      has_record <= has_record | recorded;
      next_valid <= next_valid | m_write;
      if (claiming) begin
        first_free <= second_free;
        second_free <= lowest_one(~in_use & ~first_free & ~second_free);
      end
    end
  end

  // Slot data, each field behind its own enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (claim[i]) begin
        pred_word[i] <= s5_word;
        bigram_base[i] <= s5_entry[8:0];
        bucket_mask[i] <= s5_entry[15:9];
        backoff[i] <= s5_entry[23:16];
      end
      if (m_write[i]) begin
        next_cost[i] <= m_cost;
        next_ptr[i] <= m_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (utt_start) begin
        if (i == 0) begin
          pend_cost_q[i] <= '0;
          pend_ptr_q[i] <= NULL_PTR;
        end
      end else if (restart[i]) begin
        pend_cost_q[i] <= alloc_w;
        pend_ptr_q[i] <= alloc_ptr;
      end
    end
  end

endmodule
