// Traceback unit. Word-end records live in u_trace and are handed out lowest number first
// from a free map. During each frame a mark pass follows the predecessor chains from the
// roots caught in the frame before, and reclaim frees every record that it did not reach.
// At the end of an utterance we walk the best chain back, reversing its pointers in place,
// then walk it forward again to send the words oldest first.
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

  localparam logic [8:0]   NULL_PTR = 9'd511;
  localparam logic [511:0] USABLE = {1'b0, {511{1'b1}}};

  typedef enum logic [3:0] {
    IDLE,
    PASS_START,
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

  // Record maps, 16 groups of 32. Record 511 is the null pointer and is never set.
  // visit_map holds the roots of the running pass, mark_map what the pass has reached,
  // and root_map collects the roots of the next pass. Once the pass has finished, the
  // live records are exactly those marked or caught as roots since, so a record is free
  // when neither bit is set and reclaim only has to open allocation.
  logic [15:0][31:0] visit_map;
  logic [15:0][31:0] mark_map;
  logic [15:0][31:0] root_map;

  logic       pass_mode;
  logic       reclaimed;
  logic       stale;
  logic       cand_found;
  logic [8:0] cand;
  logic       accept;
  logic       place;
  logic       mark;
  logic [8:0] addr_q;
  logic [8:0] pass_addr;
  logic [8:0]  newer;
  logic [11:0] newer_frame;
  logic        truncated;

  assign pass_mode = (state == PASS_START) | (state == PASS_PICK) | (state == PASS_WAIT)
                   | (state == PASS_DATA);
  assign accept = (state == IDLE) & reclaimed & alloc_req & ~stale;
  assign place = accept & cand_found;

  // Memory port
  logic writing_back;

  assign writing_back = (state == BACK_WRITE);
  assign trace_en = mark | place | writing_back | (state == BACK_READ) | (state == SEND_READ);
  assign trace_we = place | writing_back;
  assign trace_addr = place ? cand : (mark ? pass_addr : addr_q);
  assign trace_wdata = place ? {23'b0, alloc_cost, alloc_pred, alloc_frame, alloc_word}
                             : {trace_rdata[63:29], newer, trace_rdata[19:0]};

  // Map decoders. A new record and a record pointer from the search never meet, because
  // records are only allocated after the search of the frame has finished.
  logic       root_set;
  logic [8:0] root_addr;
  logic [15:0] mark_group;
  logic [31:0] mark_bit;
  logic [15:0] root_group;
  logic [31:0] root_bit;

  assign root_set = place | (rec_valid & (rec_ptr != NULL_PTR));
  assign root_addr = place ? cand : rec_ptr;

  logic [3:0] mark_high;
  logic [4:0] mark_low;
  logic [3:0] root_high;
  logic [4:0] root_low;

  assign mark_high = pass_addr[8:5];
  assign mark_low = pass_addr[4:0];
  assign root_high = root_addr[8:5];
  assign root_low = root_addr[4:0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      mark_group[g] = mark & (mark_high == 4'(g));
      root_group[g] = root_set & (root_high == 4'(g));
    end
    for (int b = 0; b < 32; b++) begin
      mark_bit[b] = (mark_low == 5'(b));
      root_bit[b] = (root_low == 5'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_map <= '0;
    end else if (frame_start) begin
      visit_map <= root_map;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_map <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (utt_start | frame_start) begin
          mark_map[g] <= '0;
        end else if (mark_group[g]) begin
          mark_map[g] <= mark_map[g] | mark_bit;
        end
      end
    end
  end

  // A root caught in the frame_start cycle already belongs to the new set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_map <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (utt_start) begin
          root_map[g] <= '0;
        end else if (frame_start) begin
          root_map[g] <= root_group[g] ? root_bit : '0;
        end else if (root_group[g]) begin
          root_map[g] <= root_map[g] | root_bit;
        end
      end
    end
  end

  // One search serves both uses: roots still to visit during a pass, free records otherwise.
  // The candidate is registered, so it is one cycle stale after a map change, and a record
  // request waits for that cycle to pass.
  logic [511:0] visit_bits;
  logic [511:0] mark_bits;
  logic [511:0] root_bits;
  logic [511:0] search;
  logic [9:0]   search_result;

  assign visit_bits = visit_map;
  assign mark_bits = mark_map;
  assign root_bits = root_map;
  assign search = USABLE & ~mark_bits & (pass_mode ? visit_bits : ~root_bits);

  // Lowest set bit by a binary tree, level l holding 512 >> l nodes with l index bits
  for (genvar level = 1; level <= 9; level++) begin : g_level
    localparam int NODES = 512 >> level;
    logic [NODES-1:0]            found;
    logic [NODES-1:0][level-1:0] index;
    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign found[node] = search[2*node] | search[2*node+1];
        assign index[node] = ~search[2*node];
      end else begin : g_inner
        assign found[node] = g_level[level-1].found[2*node] | g_level[level-1].found[2*node+1];
        assign index[node] = g_level[level-1].found[2*node] ? {1'b0, g_level[level-1].index[2*node]}
                                                           : {1'b1, g_level[level-1].index[2*node+1]};
      end
    end
  end

  assign search_result = {g_level[9].found[0], g_level[9].index[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_found <= 1'b0;
      stale <= 1'b1;
      reclaimed <= 1'b0;
    end else begin
      cand_found <= search_result[9];
      stale <= (state != IDLE) | utt_start | frame_start | root_set;
      if (utt_start | reclaim) begin
        reclaimed <= 1'b1;
      end else if (frame_start) begin
        reclaimed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand <= search_result[8:0];
  end

  // Record allocation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ack <= 1'b0;
      alloc_ok <= 1'b0;
    end else begin
      alloc_ack <= accept & ~utt_start;
      if (accept) begin
        alloc_ok <= cand_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      alloc_ptr <= cand;
    end
  end

  // Chain step of the mark pass. The predecessor is looked up in the mark map as it
  // arrives and registered, and the next cycle issues its read, so a step takes three
  // cycles. No mark is made between the two cycles.
  logic [8:0]  chain_pred;
  logic [8:0]  pred_q;
  logic        follow;
  logic [3:0]  pred_high;
  logic [4:0]  pred_low;
  logic [15:0] pred_group;
  logic [31:0] pred_bit;
  logic [15:0] group_marked;
  logic        pred_marked;

  assign chain_pred = trace_rdata[28:20];
  assign pred_high = chain_pred[8:5];
  assign pred_low = chain_pred[4:0];

  // Mark lookup as decoded AND-OR, which keeps the fanout of the late address bits low
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      pred_group[g] = (pred_high == 4'(g));
    end
    for (int b = 0; b < 32; b++) begin
      pred_bit[b] = (pred_low == 5'(b));
    end
    for (int g = 0; g < 16; g++) begin
      group_marked[g] = |(mark_map[g] & pred_bit);
    end
  end

  assign pred_marked = |(group_marked & pred_group);
  assign pass_addr = follow ? pred_q : cand;
  assign mark = (state == PASS_PICK) & (follow | cand_found);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow <= 1'b0;
    end else if (state == PASS_DATA) begin
      follow <= (chain_pred != NULL_PTR) & ~pred_marked;
    end else if (frame_start) begin
      follow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS_DATA) begin
      pred_q <= chain_pred;
    end
  end

  // Result walk fields
  logic [11:0] record_frame;
  logic        no_result;
  logic        out_of_order;
  logic        last_word;

  assign record_frame = trace_rdata[19:8];
  assign no_result = ~best_valid | (best_ptr == NULL_PTR);
  assign out_of_order = (newer != NULL_PTR) & (record_frame >= newer_frame);
  assign last_word = (chain_pred == NULL_PTR);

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
            state <= PASS_START;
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
        PASS_START: begin
          state <= PASS_PICK;
        end
        PASS_PICK: begin
          if (mark) begin
            state <= PASS_WAIT;
          end else begin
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
