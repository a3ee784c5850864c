// Tree expander. It merges the kept records of the current stream with the entries
// of pending restarts and exits, in key order, and makes every tree read: one read
// gives a record its node, or tests a candidate child against its look-ahead, or
// both when they share a key. Open parents sit on a stack, each with its next two
// candidates, and the sibling-after-next and second-child links let a chain be read
// at one candidate a cycle. Items go alternately to lane 0 and lane 1.
module vse_expander #(
  parameter int SLOTS = 32,
  parameter int RECORD_QUEUE = 4,
  parameter int ITEM_QUEUE = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [11:0]         beam,
  input  logic [11:0]         base_prev,
  input  logic [SLOTS-1:0]    pend_valid,
  input  logic [SLOTS*12-1:0] pend_cost,
  input  logic [SLOTS*9-1:0]  pend_ptr,

  // kept records from the active-list manager
  input  logic                record_valid,
  input  logic [5:0]          record_slot,
  input  logic [9:0]          record_node,
  input  logic [8:0]          record_ptr,
  input  logic [35:0]         record_costs,
  input  logic                record_parent,
  input  logic [11:0]         record_exit,
  input  logic                record_end,
  output logic [2:0]          record_count,

  // tree banks
  output logic                tree0_en,
  output logic [8:0]          tree0_addr,
  input  logic [63:0]         tree0_rdata,
  output logic                tree1_en,
  output logic [8:0]          tree1_addr,
  input  logic [63:0]         tree1_rdata,

  // items to the lanes
  input  logic [2:0]          lane0_count,
  input  logic [2:0]          lane1_count,
  output logic                item0_valid,
  output logic                item1_valid,
  output logic [5:0]          item_slot,
  output logic [9:0]          item_node,
  output logic [8:0]          item_triphone,
  output logic [7:0]          item_word,
  output logic                item_word_end,
  output logic                item_children,
  output logic [35:0]         item_costs,
  output logic [11:0]         item_entry,
  output logic [8:0]          item_entry_ptr,
  output logic [8:0]          item_ptr,
  output logic                items_done,
  output logic [10:0]         items_total,
  output logic                overflow
);

  localparam logic [11:0] INF = 12'hfff;
  localparam int SAVED = 23;
  localparam logic [1:0] KNOWN = 2'd0;
  localparam logic [1:0] NONE = 2'd1;
  localparam logic [1:0] PENDING = 2'd2;
  localparam logic [10:0] ITEM_LIMIT = 11'd1024;

  // an open parent: its entry cost and pointer, and its next two candidates
  typedef struct packed {
    logic [11:0] entry;
    logic [8:0]  ptr;
    logic [9:0]  next;
    logic [1:0]  next_state;
    logic [9:0]  later;
    logic [1:0]  later_state;
  } level_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic [9:0]  node;
    logic [8:0]  ptr;
    logic [35:0] costs;
    logic        parent;
    logic [11:0] exit_cost;
  } record_t;

  // a tree read in flight
  typedef struct packed {
    logic        root;
    logic        record;
    logic        candidate;
    logic [9:0]  node;
    logic [5:0]  slot;
    logic [8:0]  ptr;
    logic [35:0] costs;
    logic [11:0] entry;
    logic [8:0]  entry_ptr;
    logic        sibling_valid;
    logic [4:0]  sibling_level;
    logic        child_valid;
    logic [4:0]  child_level;
  } tag_t;

  // a link fills the first candidate still waiting for one
  function automatic level_t fill(input level_t level, input logic [9:0] link);
    fill = level;
    if (level.next_state == PENDING) begin
      fill.next = link;
      fill.next_state = (link == 10'd0) ? NONE : KNOWN;
    end else if (level.later_state == PENDING) begin
      fill.later = link;
      fill.later_state = (link == 10'd0) ? NONE : KNOWN;
    end
  endfunction

  logic        active;
  logic        capped;
  logic        go;

  // record queue, head at entry 0
  record_t     records [RECORD_QUEUE];
  record_t     head;
  record_t     incoming;
  logic        have_record;
  logic        records_done;
  logic        record_taken;

  assign head = records[0];
  assign have_record = record_count != 3'd0;
  assign records_done = record_end && !have_record;

  always_comb begin
    incoming.slot = record_slot;
    incoming.node = record_node;
    incoming.ptr = record_ptr;
    incoming.costs = record_costs;
    incoming.parent = record_parent;
    incoming.exit_cost = record_exit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 3'd0;
    end else if (start) begin
      record_count <= 3'd0;
    end else if (record_valid || record_taken) begin
      record_count <= record_count + {2'd0, record_valid} - {2'd0, record_taken};
    end
  end

  for (genvar i = 0; i < RECORD_QUEUE; i++) begin : g_records
    logic    load;
    record_t next_value;

    always_comb begin
      load = 1'b0;
      next_value = incoming;
      if (record_taken) begin
        load = 1'b1;
        if (i + 1 < RECORD_QUEUE && !(record_valid && 32'(i) + 1 == 32'(record_count))) begin
          next_value = records[(i + 1) % RECORD_QUEUE];
        end
      end else if (record_valid && 32'(i) == 32'(record_count)) begin
        load = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        records[i] <= next_value;
      end
    end
  end

  // pending restarts, one slot prefetched ahead of its use
  logic [12:0] restart_limit;
  logic        scan_valid;
  logic [5:0]  scan_slot;
  logic        restart_valid;
  logic [5:0]  restart_slot;
  logic        restart_ok;
  logic [11:0] restart_entry;
  logic [8:0]  restart_ptr;
  logic        restarts_done;
  logic        restart_taken;
  logic        refill;
  logic [SLOTS-1:0] later_slots;
  logic        first_found;
  logic [5:0]  first_slot;
  logic        later_found;
  logic [5:0]  later_slot;
  logic [11:0] scan_cost;

  always_comb begin
    first_found = 1'b0;
    first_slot = 6'd0;
    later_found = 1'b0;
    later_slot = 6'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      later_slots[s] = pend_valid[s] && 6'(s) > scan_slot;
      if (pend_valid[s]) begin
        first_found = 1'b1;
        first_slot = 6'(s);
      end
      if (later_slots[s]) begin
        later_found = 1'b1;
        later_slot = 6'(s);
      end
    end
  end

  assign scan_cost = pend_cost[12 * scan_slot +: 12];
  assign restarts_done = !scan_valid && !restart_valid;
  assign refill = scan_valid && (!restart_valid || restart_taken);

  // A saturated restart cost stays INF, so it passes only the widest beam.
  logic [12:0] restart_sum;
  logic        widest_beam;

  assign restart_sum = {1'b0, base_prev} + {1'b0, beam};

  always_ff @(posedge clk) begin
    if (start) begin
      widest_beam <= beam == INF;
      if (beam == INF) begin
        restart_limit <= {1'b0, INF};
      end else begin
        restart_limit <= (restart_sum > 13'd4094) ? 13'd4094 : restart_sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_slot <= 6'd0;
      restart_valid <= 1'b0;
    end else if (start) begin
      scan_valid <= first_found;
      scan_slot <= first_slot;
      restart_valid <= 1'b0;
    end else if (refill) begin
      scan_valid <= later_found;
      scan_slot <= later_slot;
      restart_valid <= 1'b1;
    end else if (restart_taken) begin
      restart_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      restart_slot <= scan_slot;
      restart_ok <= {1'b0, scan_cost} <= restart_limit;
      restart_entry <= (scan_cost == INF) ? INF : scan_cost - base_prev;
      restart_ptr <= pend_ptr[9 * scan_slot +: 9];
    end
  end

  // root node, read once a frame for its first two children
  logic        root_wait;
  logic        root_ready;
  logic        root_children;
  logic [9:0]  root_second;

  // stack of open parents: the top in registers, the rest saved below it
  logic [4:0]  depth;
  logic [5:0]  stack_slot;
  level_t      top;
  level_t      saved [SAVED];

  // tree reads in flight
  logic        tag1_valid;
  logic        tag2_valid;
  tag_t        tag1;
  tag_t        tag2;
  logic [11:0] slack2;
  logic [11:0] child_entry1;
  logic [11:0] child_slack2;

  logic [63:0] node_data;
  logic [9:0]  sibling_link;
  logic [9:0]  child_link;
  logic        sibling_arrives;
  logic        child_arrives;
  logic        sibling_to_top;
  logic        sibling_to_below;
  logic        child_to_top;
  logic        children_fail;
  logic [4:0]  below_index;
  level_t      top_now;
  level_t      below;
  level_t      below_now;

  assign node_data = tag2.node[0] ? tree1_rdata : tree0_rdata;
  assign sibling_link = node_data[46:37];
  assign child_link = node_data[56:47];
  assign sibling_arrives = tag2_valid && tag2.sibling_valid;
  assign child_arrives = tag2_valid && tag2.child_valid;
  assign below_index = depth - 5'd2;
  assign below = saved[below_index];

  // A parent whose own look-ahead fails the test has no child that passes it,
  // so its level closes as soon as its record's node arrives.
  assign children_fail = !widest_beam && {4'd0, node_data[36:29]} > child_slack2;

  // The link targets are matched against the stack one cycle ahead, which keeps
  // the depth arithmetic off the path from the tree data to the next tree address.
  // The level below the top only matters when the top closes. A second-child link
  // never reaches it then, because the top above it was pushed a cycle later and
  // still waits for its own second child.
  always_comb begin
    top_now = top;
    if (tag2_valid && sibling_to_top) begin
      top_now = fill(top_now, sibling_link);
    end
    if (tag2_valid && child_to_top) begin
      top_now = fill(top_now, child_link);
      if (children_fail) begin
        top_now.next_state = NONE;
      end
    end
    below_now = below;
    if (tag2_valid && sibling_to_below) begin
      below_now = fill(below_now, sibling_link);
    end
  end

  // A closed top is dropped in the same cycle, and the read of this cycle is
  // chosen from the level below it.
  logic        top_closed;
  logic [4:0]  open_depth;
  level_t      open_top;

  assign top_closed = depth != 5'd0 && top_now.next_state == NONE;
  assign open_depth = depth - {4'd0, top_closed};
  assign open_top = top_closed ? below_now : top_now;

  // choice of this cycle's read
  level_t      root_level;
  level_t      candidate_level;
  level_t      advanced;
  level_t      new_level;
  logic [5:0]  candidate_slot;
  logic [9:0]  candidate_node;
  logic        read_root;
  logic        take_record;
  logic        take_candidate;
  logic        use_root;
  logic        skip_restart;
  logic        combined;
  logic        push;
  logic        exhausted;
  logic [4:0]  level_depth;
  logic        issue;
  logic [9:0]  issue_node;

  assign go = active && !capped && lane0_count <= 3'(ITEM_QUEUE - 2) && lane1_count <= 3'(ITEM_QUEUE - 2);

  always_comb begin
    root_level.entry = restart_entry;
    root_level.ptr = restart_ptr;
    root_level.next = 10'd1;
    root_level.next_state = KNOWN;
    root_level.later = root_second;
    root_level.later_state = (root_second == 10'd0) ? NONE : KNOWN;
  end

  always_comb begin
    read_root = 1'b0;
    take_record = 1'b0;
    take_candidate = 1'b0;
    use_root = 1'b0;
    skip_restart = 1'b0;
    if (go) begin
      if (root_wait) begin
        read_root = 1'b1;
      end else if (open_depth == 5'd0) begin
        if (restart_valid && (have_record ? restart_slot <= head.slot : records_done)) begin
          if (root_ready && restart_ok && root_children) begin
            use_root = 1'b1;
            take_candidate = 1'b1;
          end else if (root_ready) begin
            skip_restart = 1'b1;
          end
        end else if (have_record && (restart_valid || restarts_done)) begin
          take_record = 1'b1;
        end
      end else if (open_top.next_state != NONE) begin
        if (have_record && head.slot == stack_slot && head.node < open_top.next) begin
          take_record = 1'b1;
        end else if (have_record || records_done) begin
          take_candidate = 1'b1;
        end
      end
    end
  end

  assign candidate_level = use_root ? root_level : open_top;
  assign candidate_slot = use_root ? restart_slot : stack_slot;
  assign candidate_node = candidate_level.next;
  assign combined = take_candidate && have_record && head.slot == candidate_slot && head.node == candidate_node;
  assign record_taken = take_record || combined;
  assign push = record_taken && head.parent;
  assign restart_taken = use_root || skip_restart;
  assign exhausted = candidate_level.later_state == NONE;
  assign level_depth = use_root ? 5'd1 : open_depth;
  assign issue = read_root || take_record || take_candidate;

  always_comb begin
    if (read_root) begin
      issue_node = 10'd0;
    end else if (take_candidate) begin
      issue_node = candidate_node;
    end else begin
      issue_node = head.node;
    end
  end

  assign tree0_en = issue && !issue_node[0];
  assign tree1_en = issue && issue_node[0];
  assign tree0_addr = issue_node[9:1];
  assign tree1_addr = issue_node[9:1];

  always_comb begin
    advanced = candidate_level;
    advanced.next = candidate_level.later;
    advanced.next_state = candidate_level.later_state;
    advanced.later_state = PENDING;
    new_level.entry = head.exit_cost;
    new_level.ptr = head.ptr;
    new_level.next = head.node + 10'd1;
    new_level.next_state = KNOWN;
    new_level.later = 10'd0;
    new_level.later_state = PENDING;
  end

  // stack update
  logic [4:0]  next_depth;
  level_t      next_top;
  logic        save;
  logic [4:0]  save_index;
  level_t      save_value;

  // A level left without candidates stays on top for a cycle and closes then,
  // except when a record pushed over it takes its place at once.
  always_comb begin
    next_depth = open_depth;
    next_top = open_top;
    save = 1'b0;
    save_index = open_depth - 5'd1;
    save_value = open_top;
    if (take_candidate) begin
      if (push && exhausted) begin
        next_top = new_level;
        next_depth = level_depth;
      end else if (push) begin
        save = 1'b1;
        save_index = level_depth - 5'd1;
        save_value = advanced;
        next_top = new_level;
        next_depth = level_depth + 5'd1;
      end else begin
        next_top = advanced;
        next_depth = level_depth;
      end
    end else if (push) begin
      save = open_depth != 5'd0;
      next_top = new_level;
      next_depth = open_depth + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 5'd0;
    end else if (start) begin
      depth <= 5'd0;
    end else begin
      depth <= next_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (use_root) begin
      stack_slot <= restart_slot;
    end else if (push && open_depth == 5'd0) begin
      stack_slot <= head.slot;
    end
    if (issue || top_closed || sibling_arrives || child_arrives) begin
      top <= next_top;
    end
  end

  // The save is written one cycle late, off the path of this cycle's choice.
  // Nothing reads the saved level in that cycle, since the level pushed over it
  // still has a known next candidate, and links arriving meanwhile are merged.
  logic        save_late;
  logic [4:0]  save_late_index;
  level_t      save_late_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_late <= 1'b0;
    end else begin
      save_late <= save;
    end
  end

  always_ff @(posedge clk) begin
    if (save) begin
      save_late_index <= save_index;
      save_late_value <= save_value;
    end
  end

  for (genvar i = 0; i < SAVED; i++) begin : g_saved
    level_t current;
    level_t updated;
    logic   write;
    logic   late;

    assign late = save_late && save_late_index == 5'(i);
    assign current = late ? save_late_value : saved[i];

    always_comb begin
      updated = current;
      write = late;
      if (sibling_arrives && tag2.sibling_level == 5'(i)) begin
        updated = fill(updated, sibling_link);
        write = 1'b1;
      end
      if (child_arrives && tag2.child_level == 5'(i)) begin
        updated = fill(updated, child_link);
        if (children_fail) begin
          updated.next_state = NONE;
        end
        write = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        saved[i] <= updated;
      end
    end
  end

  // tags of the reads in flight; a level that closes drops the link still owed to it
  tag_t issued;
  logic sibling_kept;

  always_comb begin
    issued.root = read_root;
    issued.record = record_taken;
    issued.candidate = take_candidate;
    issued.node = issue_node;
    issued.slot = take_candidate ? candidate_slot : head.slot;
    issued.ptr = head.ptr;
    issued.costs = head.costs;
    issued.entry = candidate_level.entry;
    issued.entry_ptr = candidate_level.ptr;
    issued.sibling_valid = take_candidate && !exhausted;
    issued.sibling_level = level_depth - 5'd1;
    issued.child_valid = push;
    issued.child_level = next_depth - 5'd1;
  end

  assign sibling_kept = tag1.sibling_valid && !(top_closed && tag1.sibling_level == depth - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag1 <= issued;
      child_entry1 <= head.exit_cost;
    end
    if (tag1_valid) begin
      tag2 <= tag1;
      tag2.sibling_valid <= sibling_kept;
      slack2 <= beam - tag1.entry;
      child_slack2 <= beam - child_entry1;
      sibling_to_top <= sibling_kept && tag1.sibling_level == next_depth - 5'd1;
      sibling_to_below <= sibling_kept && tag1.sibling_level == next_depth - 5'd2;
      child_to_top <= tag1.child_valid && tag1.child_level == next_depth - 5'd1;
    end
  end

  // root data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_wait <= 1'b0;
      root_ready <= 1'b0;
    end else if (start) begin
      root_wait <= 1'b1;
      root_ready <= 1'b0;
    end else begin
      if (read_root) begin
        root_wait <= 1'b0;
      end
      if (tag2_valid && tag2.root) begin
        root_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag2_valid && tag2.root) begin
      root_children <= node_data[18];
      root_second <= node_data[56:47];
    end
  end

  // items, at most 1,024 a frame
  logic [10:0] item_count;
  logic        passes;
  logic        makes_item;
  logic        item_write;
  logic        over_limit;

  assign passes = widest_beam || {4'd0, node_data[36:29]} <= slack2;
  assign makes_item = tag2_valid && !capped && (tag2.record || (tag2.candidate && passes));
  assign over_limit = item_count == ITEM_LIMIT;
  assign item_write = makes_item && !over_limit;
  assign item0_valid = item_write && !item_count[0];
  assign item1_valid = item_write && item_count[0];
  assign item_slot = tag2.slot;
  assign item_node = tag2.node;
  assign item_triphone = node_data[8:0];
  assign item_word = node_data[16:9];
  assign item_word_end = node_data[17];
  assign item_children = node_data[18];
  assign item_costs = tag2.record ? tag2.costs : {3{INF}};
  assign item_entry = (tag2.candidate && passes) ? tag2.entry : INF;
  assign item_entry_ptr = tag2.entry_ptr;
  assign item_ptr = tag2.record ? tag2.ptr : tag2.entry_ptr;
  assign items_total = item_count;

  // frame progress
  logic drained;

  assign drained = root_ready && depth == 5'd0 && records_done && restarts_done && !tag1_valid && !tag2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      capped <= 1'b0;
      items_done <= 1'b0;
      overflow <= 1'b0;
      item_count <= 11'd0;
    end else begin
      overflow <= makes_item && over_limit;
      if (start) begin
        active <= 1'b1;
        capped <= 1'b0;
        items_done <= 1'b0;
        item_count <= 11'd0;
      end else begin
        if (item_write) begin
          item_count <= item_count + 11'd1;
        end
        if (makes_item && over_limit) begin
          capped <= 1'b1;
        end
        if (active && (capped || drained)) begin
          active <= 1'b0;
          items_done <= 1'b1;
        end
      end
    end
  end

endmodule
