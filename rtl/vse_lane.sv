// State-update lane. An item waits in a short queue, then takes one model read
// and three score reads, and runs the self-loop and next-state recursions, the
// traceback pointer rule and the word-end cost. The lane works in periods of three
// cycles with up to three items in flight, one per stage, and a period only starts
// when the result of its last stage has room in the output queue.
module vse_lane #(
  parameter int ITEM_QUEUE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        half,
  input  logic [63:0] trans_costs,

  input  logic        item_valid,
  input  logic [5:0]  item_slot,
  input  logic [9:0]  item_node,
  input  logic [8:0]  item_triphone,
  input  logic [7:0]  item_word,
  input  logic        item_word_end,
  input  logic        item_children,
  input  logic [35:0] item_costs,
  input  logic [11:0] item_entry,
  input  logic [8:0]  item_entry_ptr,
  input  logic [8:0]  item_ptr,
  output logic        item_taken,

  output logic        model_en,
  output logic [8:0]  model_addr,
  input  logic [31:0] model_rdata,
  output logic        score_en,
  output logic [8:0]  score_addr,
  input  logic [31:0] score_rdata,

  output logic        result_valid,
  input  logic        result_pop,
  output logic [5:0]  result_slot,
  output logic [9:0]  result_node,
  output logic [8:0]  result_ptr,
  output logic [35:0] result_costs,
  output logic [11:0] result_least,
  output logic [1:0]  result_class,
  output logic        result_children,
  output logic        result_word_end,
  output logic [7:0]  result_word,
  output logic [11:0] result_exit
);

  localparam logic [11:0] INF = 12'hfff;

  typedef struct packed {
    logic [5:0]  slot;
    logic [9:0]  node;
    logic [8:0]  triphone;
    logic [7:0]  word;
    logic        word_end;
    logic        children;
    logic [35:0] costs;
    logic [11:0] entry;
    logic [8:0]  entry_ptr;
    logic [8:0]  ptr;
  } item_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic [9:0]  node;
    logic [8:0]  ptr;
    logic [35:0] costs;
    logic [11:0] least;
    logic [1:0]  class_id;
    logic        children;
    logic        word_end;
    logic [7:0]  word;
    logic [11:0] exit_cost;
  } result_t;

  function automatic logic [11:0] sat_add(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    sat_add = sum[12] ? INF : sum[11:0];
  endfunction

  function automatic logic [11:0] least_of(input logic [11:0] a, input logic [11:0] b);
    least_of = (b < a) ? b : a;
  endfunction

  // item queue, head at entry 0
  item_t      queue [ITEM_QUEUE];
  item_t      head;
  item_t      incoming;
  logic       queue_pop;
  logic [2:0] item_count;
  logic [1:0] phase;
  logic       stage0_valid;

  assign head = queue[0];

  always_comb begin
    incoming.slot = item_slot;
    incoming.node = item_node;
    incoming.triphone = item_triphone;
    incoming.word = item_word;
    incoming.word_end = item_word_end;
    incoming.children = item_children;
    incoming.costs = item_costs;
    incoming.entry = item_entry;
    incoming.entry_ptr = item_entry_ptr;
    incoming.ptr = item_ptr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_count <= 3'd0;
      item_taken <= 1'b0;
    end else begin
      // A period always runs on from phase 1, so the pop is known a cycle
      // ahead and the registered pulse lines up with it.
      item_taken <= phase == 2'd1 && stage0_valid;
      if (item_valid || queue_pop) begin
        item_count <= item_count + {2'd0, item_valid} - {2'd0, queue_pop};
      end
    end
  end

  for (genvar i = 0; i < ITEM_QUEUE; i++) begin : g_queue
    logic   load;
    item_t  next_value;

    always_comb begin
      load = 1'b0;
      next_value = incoming;
      if (queue_pop) begin
        load = 1'b1;
        if (i + 1 < ITEM_QUEUE && !(item_valid && 32'(i) + 1 == 32'(item_count))) begin
          next_value = queue[(i + 1) % ITEM_QUEUE];
        end
      end else if (item_valid && 32'(i) == 32'(item_count)) begin
        load = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        queue[i] <= next_value;
      end
    end
  end

  // period sequencing
  logic       stage1_valid;
  logic       stage2_valid;
  logic [1:0] result_count;
  logic       hold;
  logic       run;
  logic       period_end;
  logic       result_push;

  assign hold = stage2_valid && result_count == 2'd2;
  assign run = phase != 2'd0 || (!hold && (item_count != 3'd0 || stage1_valid || stage2_valid));
  assign period_end = phase == 2'd2;
  assign queue_pop = period_end && stage0_valid;
  assign result_push = period_end && stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (run) begin
      phase <= period_end ? 2'd0 : phase + 2'd1;
      if (phase == 2'd0) begin
        stage0_valid <= item_count != 3'd0;
      end
      if (period_end) begin
        stage0_valid <= 1'b0;
        stage1_valid <= stage0_valid;
        stage2_valid <= stage1_valid;
      end
    end
  end

  // model read in the first cycle of stage 0
  assign model_en = phase == 2'd0 && run && item_count != 3'd0;
  assign model_addr = head.triphone;

  // Score reads: state 0 at the end of stage 0, states 1 and 2 early in stage 1.
  // All three take their senone from the model data still held in the capture
  // register, because the next item's model read lands only at the end of stage 1.
  logic [1:0] score_state;
  logic [9:0] senone;

  always_comb begin
    score_en = 1'b0;
    score_state = 2'd0;
    if (period_end && stage0_valid) begin
      score_en = 1'b1;
      score_state = 2'd0;
    end else if (phase == 2'd0 && run && stage1_valid) begin
      score_en = 1'b1;
      score_state = 2'd1;
    end else if (phase == 2'd1 && stage1_valid) begin
      score_en = 1'b1;
      score_state = 2'd2;
    end
    case (score_state)
      2'd1:    senone = model_rdata[19:10];
      2'd2:    senone = model_rdata[29:20];
      default: senone = model_rdata[9:0];
    endcase
  end

  assign score_addr = {half, senone[9:2]};

  // score capture two cycles after each read, whatever the period does
  logic       score_issued;
  logic       score_arriving;
  logic [1:0] issued_state;
  logic [1:0] arriving_state;
  logic [1:0] issued_byte;
  logic [1:0] arriving_byte;
  logic [7:0] score_byte;
  logic [7:0] score0;
  logic [7:0] score1;
  logic [7:0] score2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_issued <= 1'b0;
      score_arriving <= 1'b0;
    end else begin
      score_issued <= score_en;
      score_arriving <= score_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (score_en) begin
      issued_state <= score_state;
      issued_byte <= senone[1:0];
    end
    if (score_issued) begin
      arriving_state <= issued_state;
      arriving_byte <= issued_byte;
    end
  end

  always_comb begin
    case (arriving_byte)
      2'd1:    score_byte = score_rdata[15:8];
      2'd2:    score_byte = score_rdata[23:16];
      2'd3:    score_byte = score_rdata[31:24];
      default: score_byte = score_rdata[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (score_arriving && arriving_state == 2'd0) begin
      score0 <= score_byte;
    end
    if (score_arriving && arriving_state == 2'd1) begin
      score1 <= score_byte;
    end
    if (score_arriving && arriving_state == 2'd2) begin
      score2 <= score_byte;
    end
  end

  // stage 0 end: transition costs of the class, sums into stage 1
  logic [1:0]  model_class;
  logic [11:0] self_cost;
  logic [11:0] next_cost;
  logic [11:0] head_cost0;
  logic [11:0] head_cost1;
  logic [11:0] head_cost2;

  assign model_class = model_rdata[31:30];
  assign self_cost = {4'd0, trans_costs[8 * model_class +: 8]};
  assign next_cost = {4'd0, trans_costs[32 + 8 * model_class +: 8]};
  assign head_cost0 = head.costs[11:0];
  assign head_cost1 = head.costs[23:12];
  assign head_cost2 = head.costs[35:24];

  logic [11:0] stay0;
  logic [11:0] stay1;
  logic [11:0] stay2;
  logic [11:0] move1;
  logic [11:0] move2;
  logic [11:0] entry1;
  logic        entry_wins;
  logic [5:0]  slot1;
  logic [9:0]  node1;
  logic [8:0]  ptr1;
  logic [8:0]  entry_ptr1;
  logic [7:0]  word1;
  logic        word_end1;
  logic        children1;
  logic [1:0]  class1;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      stay0 <= sat_add(head_cost0, self_cost);
      stay1 <= sat_add(head_cost1, self_cost);
      stay2 <= sat_add(head_cost2, self_cost);
      move1 <= sat_add(head_cost0, next_cost);
      move2 <= sat_add(head_cost1, next_cost);
      entry1 <= head.entry;
      slot1 <= head.slot;
      node1 <= head.node;
      ptr1 <= head.ptr;
      entry_ptr1 <= head.entry_ptr;
      word1 <= head.word;
      word_end1 <= head.word_end;
      children1 <= head.children;
      class1 <= model_class;
    end else if (phase == 2'd0 && run && stage1_valid) begin
      stay0 <= least_of(stay0, entry1);
      stay1 <= least_of(stay1, move1);
      stay2 <= least_of(stay2, move2);
    end
  end

  // entry wins state 0 only when strictly cheaper than the self-loop
  always_ff @(posedge clk) begin
    if (phase == 2'd0 && run && stage1_valid) begin
      entry_wins <= entry1 < stay0;
    end
  end

  // stage 1 end: state 0 into stage 2
  logic [11:0] cost0;
  logic [11:0] cost1;
  logic [11:0] cost2;
  logic        entry_wins2;
  logic        le01;
  logic [5:0]  slot2;
  logic [9:0]  node2;
  logic [8:0]  ptr2;
  logic [8:0]  entry_ptr2;
  logic [7:0]  word2;
  logic        word_end2;
  logic        children2;
  logic [1:0]  class2;

  always_ff @(posedge clk) begin
    if (period_end && stage1_valid) begin
      cost0 <= sat_add(stay0, {4'd0, score0});
      cost1 <= stay1;
      cost2 <= stay2;
      entry_wins2 <= entry_wins;
      slot2 <= slot1;
      node2 <= node1;
      ptr2 <= ptr1;
      entry_ptr2 <= entry_ptr1;
      word2 <= word1;
      word_end2 <= word_end1;
      children2 <= children1;
      class2 <= class1;
    end else if (phase == 2'd0 && run && stage2_valid) begin
      cost1 <= sat_add(cost1, {4'd0, score1});
    end else if (phase == 2'd1 && stage2_valid) begin
      cost2 <= sat_add(cost2, {4'd0, score2});
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1 && stage2_valid) begin
      le01 <= cost0 <= cost1;
    end
  end

  // stage 2 end: least state, pointer and word-end cost
  logic        le02;
  logic        le12;
  logic [11:0] least;
  logic [11:0] exit_cost;
  logic [11:0] exit_next;
  result_t     finished;

  assign le02 = cost0 <= cost2;
  assign le12 = cost1 <= cost2;
  assign exit_next = {4'd0, trans_costs[32 + 8 * class2 +: 8]};
  assign exit_cost = sat_add(cost2, exit_next);

  always_comb begin
    if (le01) begin
      least = le02 ? cost0 : cost2;
    end else begin
      least = le12 ? cost1 : cost2;
    end
    finished.slot = slot2;
    finished.node = node2;
    finished.ptr = (entry_wins2 && le01 && le02) ? entry_ptr2 : ptr2;
    finished.costs = {cost2, cost1, cost0};
    finished.least = least;
    finished.class_id = class2;
    finished.children = children2;
    finished.word_end = word_end2 && exit_cost != INF;
    finished.word = word2;
    finished.exit_cost = exit_cost;
  end

  // result queue of two, head at entry 0
  result_t results [2];
  result_t result_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= 2'd0;
    end else if (result_push || result_pop) begin
      result_count <= result_count + {1'b0, result_push} - {1'b0, result_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (result_pop) begin
      results[0] <= (result_push && result_count == 2'd1) ? finished : results[1];
    end else if (result_push && result_count == 2'd0) begin
      results[0] <= finished;
    end
    if (result_push && (result_count - {1'b0, result_pop}) == 2'd1) begin
      results[1] <= finished;
    end
  end

  assign result_head = results[0];
  assign result_valid = result_count != 2'd0;
  assign result_slot = result_head.slot;
  assign result_node = result_head.node;
  assign result_ptr = result_head.ptr;
  assign result_costs = result_head.costs;
  assign result_least = result_head.least;
  assign result_class = result_head.class_id;
  assign result_children = result_head.children;
  assign result_word_end = result_head.word_end;
  assign result_word = result_head.word;
  assign result_exit = result_head.exit_cost;

endmodule
