// Traceback unit. Word-end records live in u_trace and are handed out lowest number first
// from a free map. During each frame a mark pass follows the predecessor chains from the
// roots caught in the frame before, and reclaim frees every record that it did not reach.
// Both the pass and allocation take their next record from one pipelined search over
// groups of 32: the first non-empty group is registered, its bits a cycle later, and the
// first record among them a cycle after that. At the end of an utterance we walk the best
// chain back, reversing its pointers in place, then walk it forward again to send the
// words oldest first.
module vse_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        utt_start,
  input  logic        frame_start,
  input  logic        reclaim,
  input  logic        walk_start,
  output logic        mark_done,
  output logic        walk_done,
  input  logic        rec_valid,
  input  logic [8:0]  rec_ptr,
  input  logic        alloc_req,
  input  logic [7:0]  alloc_word,
  input  logic [11:0] alloc_frame,
  input  logic [8:0]  alloc_pred,
  input  logic [11:0] alloc_cost,
  output logic        alloc_ack,
  output logic        alloc_ok,
  output logic [8:0]  alloc_ptr,
  input  logic        best_valid,
  input  logic [8:0]  best_ptr,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  output logic        trace_en,
  output logic        trace_we,
  output logic [8:0]  trace_addr,
  output logic [63:0] trace_wdata,
  input  logic [63:0] trace_rdata
);

  localparam logic [8:0] NULL_PTR = 9'd511;

  function automatic logic [15:0] lowest_group(input logic [15:0] vector);
    logic [15:0] below;
    below = vector << 1;
    for (int shift = 1; shift < 16; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  // Bits with a set bit below them
  function automatic logic [31:0] above_first(input logic [31:0] vector);
    logic [31:0] below;
    below = vector << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & below;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    PASS_PICK,
    PASS_WAIT,
    PASS_DATA,
    BACK_READ,
    BACK_WAIT,
    BACK_CHECK,
    BACK_WRITE,
    SEND_READ,
    SEND_WAIT,
    SEND_LOAD,
    SEND_HOLD
  } state_t;

  state_t state;

  // Record maps, 16 groups of 32. Record 511 is the null pointer and is never free.
  // visit_map holds the roots of the running pass, mark_map what the pass has reached,
  // and root_map collects the roots of the next pass. Once the pass has finished, the
  // live records are exactly those marked or caught as roots since, so a record is free
  // when neither bit is set and reclaim only has to open allocation.
  logic [15:0][31:0] visit_map;
  logic [15:0][31:0] mark_map;
  logic [15:0][31:0] root_map;
  logic [15:0][31:0] visit_bits;
  logic [15:0][31:0] free_bits;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      visit_bits[g] = visit_map[g] & ~mark_map[g];
      free_bits[g] = ~root_map[g] & ~mark_map[g];
    end
    free_bits[15][31] = 1'b0;
  end

  // Search control
  logic        pass_mode;
  logic [1:0]  settle;
  logic        settled;
  logic        reclaimed;
  logic        cand_found;
  logic        cand_more;
  logic [8:0]  cand;
  logic [15:0] cand_visit_group;
  logic [15:0] cand_free_group;
  logic [31:0] cand_bit;
  logic        cand_usable;
  logic [15:0] first_visit;
  logic [15:0] first_free;
  logic        none_free;
  logic        accept;
  logic        place;
  logic        mark;
  logic        pass_end;
  logic        follow;
  logic [8:0]  pred_q;
  logic        chain_live;
  logic [15:0] chain_group;
  logic [15:0] chain_marked;
  logic [8:0]  addr_q;
  logic [8:0]  newer;
  logic [11:0] newer_frame;
  logic        truncated;

  // The candidate is taken from the maps of two cycles before, with a record placed or
  // marked in between masked out. A pass step takes three cycles, a request is not taken
  // again in the cycle of its acknowledge, and the search's record pointers stop before
  // records are allocated, so nothing else changes the maps in that time. Marks and new
  // roots only remove candidates, so a group chosen from an older summary still holds the
  // lowest one if it holds any, and a summary that shows nothing is right. Loading or
  // clearing the maps adds candidates, and the search then settles for three cycles.
  assign settled = (settle == 2'd0);
  assign cand_usable = cand_found & settled;
  assign none_free = settled & ~(|first_free);
  assign accept = (state == IDLE) & reclaimed & alloc_req & ~alloc_ack & (cand_usable | none_free);
  assign place = accept & cand_usable;
  assign mark = (state == PASS_PICK) & (follow | cand_usable);
  assign pass_end = (state == PASS_PICK) & ~mark & settled & ~(|first_visit);

  // Record being marked, as group and bit
  logic [15:0] mark_group;
  logic [31:0] mark_bit;
  logic [4:0]  pred_low;
  logic [8:0]  pass_addr;

  assign pred_low = pred_q[4:0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      mark_group[g] = follow ? chain_group[g] : cand_visit_group[g];
    end
    for (int b = 0; b < 32; b++) begin
      mark_bit[b] = follow ? (pred_low == 5'(b)) : cand_bit[b];
    end
  end

  assign pass_addr = follow ? pred_q : cand;

  // Marks reach the map a cycle after the pick, from registers, so the late mark does not
  // drive the whole map. The chain lookup comes two cycles after the pick and sees it.
  logic        mark_q;
  logic [15:0] mark_group_q;
  logic [31:0] mark_bit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
    end else begin
      mark_q <= mark;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      mark_group_q <= mark_group;
      mark_bit_q <= mark_bit;
    end
  end

  // Memory port. Records are placed only in IDLE and marked only in PASS_PICK, so the
  // address and data follow the state and not the late place and mark.
  logic writing_back;

  assign writing_back = (state == BACK_WRITE);
  assign trace_en = mark | place | writing_back | (state == BACK_READ) | (state == SEND_READ);
  assign trace_we = place | writing_back;
  assign trace_addr = (state == IDLE) ? cand : ((state == PASS_PICK) ? pass_addr : addr_q);
  assign trace_wdata = writing_back ? {trace_rdata[63:29], newer, trace_rdata[19:0]}
                                    : {23'b0, alloc_cost, alloc_pred, alloc_frame, alloc_word};

  // Frame and utterance starts reach the maps a cycle late, from local registers, and so
  // do the record pointers of the search. A root caught in the frame_start cycle then
  // lands in the new set, as it should.
  logic        load_roots;
  logic        clear_maps;
  logic        search_root;
  logic [3:0]  search_high;
  logic [4:0]  search_low;
  logic [15:0] search_group;
  logic [31:0] search_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_roots <= 1'b0;
      clear_maps <= 1'b0;
      search_root <= 1'b0;
    end else begin
      load_roots <= frame_start & ~utt_start;
      clear_maps <= utt_start;
      search_root <= rec_valid & (rec_ptr != NULL_PTR);
    end
  end

  always_ff @(posedge clk) begin
    search_high <= rec_ptr[8:5];
    search_low <= rec_ptr[4:0];
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      search_group[g] = (search_high == 4'(g));
    end
    for (int b = 0; b < 32; b++) begin
      search_bit[b] = (search_low == 5'(b));
    end
  end

  // New roots: the record placed now, or a pointer of the search. The two never meet,
  // because records are only allocated after the search of the frame has finished, so
  // the new bit is chosen by search_root and the late place only enables its group.
  logic [15:0] root_add;
  logic [31:0] root_bit;

  assign root_bit = search_root ? search_bit : cand_bit;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      root_add[g] = ((place & cand_free_group[g]) | (search_root & search_group[g])) & ~clear_maps;
    end
  end

  // Map clears, one register a group and set only where the group holds a bit, so each
  // drives its own 32 flops and not the whole map
  logic [15:0] wipe_marks;
  logic [15:0] wipe_roots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_marks <= '0;
      wipe_roots <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        wipe_marks[g] <= (utt_start | frame_start) & ((|mark_map[g]) | (mark_q & mark_group_q[g]));
        wipe_roots[g] <= (utt_start | frame_start) & ((|root_map[g]) | root_add[g]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_map <= '0;
    end else if (load_roots) begin
      visit_map <= root_map;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_map <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (wipe_marks[g]) begin
          mark_map[g] <= '0;
        end else if (mark_q & mark_group_q[g]) begin
          mark_map[g] <= mark_map[g] | mark_bit_q;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_map <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (wipe_roots[g] | root_add[g]) begin
          root_map[g] <= (wipe_roots[g] ? '0 : root_map[g]) | (root_add[g] ? root_bit : '0);
        end
      end
    end
  end

  // Search, first stage: the first non-empty group of the map in use. A candidate marked
  // or placed in this cycle is always in the lowest non-empty group, so when it was the
  // last one there the next group is the second lowest. Both come from the maps, and the
  // late mark or place only chooses between them. Chain marks are not taken out. One that
  // empties the lowest group costs the pass two cycles, which happens once a group at most.
  logic [15:0] visit_any;
  logic [15:0] free_any;
  logic [15:0] visit_lowest;
  logic [15:0] visit_second;
  logic [15:0] free_lowest;
  logic [15:0] free_second;
  logic        visit_emptied;
  logic        free_emptied;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      visit_any[g] = |visit_bits[g];
      free_any[g] = |free_bits[g];
    end
    visit_lowest = lowest_group(visit_any);
    visit_second = lowest_group(visit_any & ~visit_lowest);
    free_lowest = lowest_group(free_any);
    free_second = lowest_group(free_any & ~free_lowest);
  end

  assign visit_emptied = mark & ~follow & ~cand_more;
  assign free_emptied = place & ~cand_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_visit <= '0;
      first_free <= '0;
    end else begin
      first_visit <= ~pass_mode ? '0 : (visit_emptied ? visit_second : visit_lowest);
      first_free <= pass_mode ? '0 : (free_emptied ? free_second : free_lowest);
    end
  end

  // Second stage: the bits of that group as they are now
  logic [3:0]  first_index;
  logic [31:0] group_bits;
  logic [15:0] chosen_visit;
  logic [15:0] chosen_free;
  logic [3:0]  chosen_index;
  logic [31:0] chosen;
  logic        placed_here;
  logic [31:0] placed_bit;
  logic        marked_here;

  always_comb begin
    first_index = '0;
    for (int g = 0; g < 16; g++) begin
      if (first_visit[g] | first_free[g]) begin
        first_index = first_index | 4'(g);
      end
    end
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | ({32{first_visit[g]}} & visit_bits[g]) | ({32{first_free[g]}} & free_bits[g]);
    end
  end

  // A record placed in this cycle, or marked in the cycle before, is still a candidate in
  // the bits taken now, so it is masked out a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_visit <= '0;
      chosen_free <= '0;
      chosen_index <= '0;
      chosen <= '0;
      placed_here <= 1'b0;
      marked_here <= 1'b0;
    end else begin
      chosen_visit <= first_visit;
      chosen_free <= first_free;
      chosen_index <= first_index;
      chosen <= group_bits;
      placed_here <= place & |(cand_free_group & first_free);
      marked_here <= mark_q & |(mark_group_q & first_visit);
    end
  end

  always_ff @(posedge clk) begin
    placed_bit <= cand_bit;
  end

  // Third stage: first record in that group
  logic [31:0] remaining;
  logic [31:0] later_bits;
  logic [31:0] first_bit;
  logic [4:0]  bit_index;

  always_comb begin
    remaining = chosen & ~(placed_here ? placed_bit : '0) & ~(marked_here ? mark_bit_q : '0);
    later_bits = above_first(remaining);
    first_bit = remaining & ~later_bits;
    bit_index = '0;
    for (int b = 0; b < 32; b++) begin
      if (first_bit[b]) begin
        bit_index = bit_index | 5'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_found <= 1'b0;
      settle <= 2'd3;
      pass_mode <= 1'b0;
      reclaimed <= 1'b0;
    end else begin
      cand_found <= |remaining;
      if (utt_start | frame_start | clear_maps | load_roots | pass_end) begin
        settle <= 2'd3;
      end else if (!settled) begin
        settle <= settle - 2'd1;
      end
      if (utt_start | pass_end) begin
        pass_mode <= 1'b0;
      end else if (frame_start & (state == IDLE)) begin
        pass_mode <= 1'b1;
      end
      if (utt_start | reclaim) begin
        reclaimed <= 1'b1;
      end else if (frame_start) begin
        reclaimed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand <= {chosen_index, bit_index};
    cand_more <= |later_bits;
    cand_visit_group <= chosen_visit;
    cand_free_group <= chosen_free;
    cand_bit <= first_bit;
  end

  // Record allocation. With no candidate and a summary that shows no free record, the
  // request is answered with none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ack <= 1'b0;
      alloc_ok <= 1'b0;
    end else begin
      alloc_ack <= accept & ~utt_start;
      if (accept) begin
        alloc_ok <= cand_usable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      alloc_ptr <= cand;
    end
  end

  // Chain step of the mark pass. The predecessor is looked up in the mark map as it
  // arrives, one bit for each group, and the next cycle picks the group and issues its
  // read, so a step takes three cycles. No mark is made between the two cycles, and the
  // next root is ready by then.
  logic [8:0]  chain_pred;
  logic [4:0]  chain_low;

  assign chain_pred = trace_rdata[28:20];
  assign chain_low = trace_rdata[24:20];

  // Mark lookup as decoded AND-OR, which keeps the fanout of the late address bits low.
  // The decoded lines are kept as nets, because synthesis otherwise folds the decode into
  // the AND-OR and loads each bit of the memory's capture register with hundreds of gates.
  (* keep *) logic [31:0] pred_bit;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      pred_bit[b] = (chain_low == 5'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_live <= 1'b0;
    end else if (state == PASS_DATA) begin
      chain_live <= (chain_pred != NULL_PTR);
    end else if (frame_start) begin
      chain_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS_DATA) begin
      pred_q <= chain_pred;
      for (int g = 0; g < 16; g++) begin
        chain_group[g] <= (chain_pred[8:5] == 4'(g));
        chain_marked[g] <= |(mark_map[g] & pred_bit);
      end
    end
  end

  assign follow = chain_live & ~(|(chain_marked & chain_group));

  // Result walk fields
  logic [11:0] record_frame;
  logic        no_result;
  logic        out_of_order;
  logic        last_word;

  assign record_frame = trace_rdata[19:8];
  assign no_result = ~best_valid | (best_ptr == NULL_PTR);
  assign out_of_order = (newer != NULL_PTR) & (record_frame >= newer_frame);
  assign last_word = (chain_pred == NULL_PTR);

  // The pass waits in PASS_PICK while the search settles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mark_done <= 1'b1;
      walk_done <= 1'b0;
      word_valid <= 1'b0;
    end else if (utt_start) begin
      state <= IDLE;
      mark_done <= 1'b1;
      walk_done <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= PASS_PICK;
            mark_done <= 1'b0;
          end else if (walk_start) begin
            if (no_result) begin
              state <= SEND_HOLD;
              word_valid <= 1'b1;
            end else begin
              state <= BACK_READ;
            end
          end
        end
        PASS_PICK: begin
          if (mark) begin
            state <= PASS_WAIT;
          end else if (pass_end) begin
            state <= IDLE;
            mark_done <= 1'b1;
          end
        end
        PASS_WAIT: begin
          state <= PASS_DATA;
        end
        PASS_DATA: begin
          state <= PASS_PICK;
        end
        BACK_READ: begin
          state <= BACK_WAIT;
        end
        BACK_WAIT: begin
          state <= BACK_CHECK;
        end
        BACK_CHECK: begin
          if (out_of_order) begin
            state <= SEND_READ;
          end else begin
            state <= BACK_WRITE;
          end
        end
        BACK_WRITE: begin
          if (last_word) begin
            state <= SEND_READ;
          end else begin
            state <= BACK_READ;
          end
        end
        SEND_READ: begin
          state <= SEND_WAIT;
        end
        SEND_WAIT: begin
          state <= SEND_LOAD;
        end
        SEND_LOAD: begin
          state <= SEND_HOLD;
          word_valid <= 1'b1;
        end
        SEND_HOLD: begin
          if (word_ready) begin
            word_valid <= 1'b0;
            if (word_data[20]) begin
              state <= IDLE;
              walk_done <= 1'b1;
            end else begin
              state <= SEND_READ;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Walk address
  always_ff @(posedge clk) begin
    if ((state == IDLE) & walk_start) begin
      addr_q <= best_ptr;
    end else if ((state == BACK_CHECK) & out_of_order) begin
      addr_q <= newer;
    end else if (writing_back & ~last_word) begin
      addr_q <= chain_pred;
    end else if (state == SEND_LOAD) begin
      addr_q <= chain_pred;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & walk_start) begin
      newer <= NULL_PTR;
      truncated <= 1'b0;
    end else if ((state == BACK_CHECK) & out_of_order) begin
      truncated <= 1'b1;
    end else if (writing_back) begin
      newer <= addr_q;
      newer_frame <= record_frame;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & walk_start & no_result) begin
      word_data <= 32'h0050_0000;
    end else if (state == SEND_LOAD) begin
      word_data <= {9'b0, 1'b0, truncated & last_word, last_word, record_frame, trace_rdata[7:0]};
    end
  end

endmodule
