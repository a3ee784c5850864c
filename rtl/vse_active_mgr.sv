// Active-list manager. It reads the current stream from the two current lists in
// stream order, renormalizes each record, drops the records that lie wholly outside
// the beam, and hands the rest to the expander with their exit cost. On the way back
// it takes the lanes' results in item order, applies the write test against the
// running best, writes the next stream alternately to the two next lists, and sends
// the word ends out in the same order.
module vse_active_mgr #(
  parameter int RECORD_QUEUE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        first,
  input  logic [11:0] beam,
  input  logic [11:0] base_prev,
  input  logic [63:0] trans_costs,
  output logic        done,
  output logic [11:0] best,

  // current stream to the expander
  output logic        record_valid,
  output logic [5:0]  record_slot,
  output logic [9:0]  record_node,
  output logic [8:0]  record_ptr,
  output logic [35:0] record_costs,
  output logic        record_parent,
  output logic [11:0] record_exit,
  output logic        record_end,
  input  logic        record_free,

  // items issued by the expander
  input  logic        items_done,
  input  logic [10:0] items_total,

  // lane results
  input  logic        result0_valid,
  output logic        result0_pop,
  input  logic [5:0]  result0_slot,
  input  logic [9:0]  result0_node,
  input  logic [8:0]  result0_ptr,
  input  logic [35:0] result0_costs,
  input  logic [11:0] result0_least,
  input  logic [1:0]  result0_class,
  input  logic        result0_children,
  input  logic        result0_word_end,
  input  logic [7:0]  result0_word,
  input  logic [11:0] result0_exit,
  input  logic        result1_valid,
  output logic        result1_pop,
  input  logic [5:0]  result1_slot,
  input  logic [9:0]  result1_node,
  input  logic [8:0]  result1_ptr,
  input  logic [35:0] result1_costs,
  input  logic [11:0] result1_least,
  input  logic [1:0]  result1_class,
  input  logic        result1_children,
  input  logic        result1_word_end,
  input  logic [7:0]  result1_word,
  input  logic [11:0] result1_exit,

  // word ends and written records
  output logic        we_valid,
  input  logic        we_ready,
  output logic [5:0]  we_slot,
  output logic [7:0]  we_word,
  output logic [11:0] we_cost,
  output logic [8:0]  we_ptr,
  output logic        rec_valid,
  output logic [5:0]  rec_slot,
  output logic [8:0]  rec_ptr,

  // lists
  output logic        list0a_en,
  output logic        list0a_we,
  output logic [8:0]  list0a_addr,
  output logic [63:0] list0a_wdata,
  input  logic [63:0] list0a_rdata,
  output logic        list0b_en,
  output logic        list0b_we,
  output logic [8:0]  list0b_addr,
  output logic [63:0] list0b_wdata,
  input  logic [63:0] list0b_rdata,
  output logic        list1a_en,
  output logic        list1a_we,
  output logic [8:0]  list1a_addr,
  output logic [63:0] list1a_wdata,
  input  logic [63:0] list1a_rdata,
  output logic        list1b_en,
  output logic        list1b_we,
  output logic [8:0]  list1b_addr,
  output logic [63:0] list1b_wdata,
  input  logic [63:0] list1b_rdata
);

  localparam logic [11:0] INF = 12'hfff;
  localparam logic [10:0] LATE_COUNT = 11'd960;

  function automatic logic [11:0] sat_add(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    sat_add = sum[12] ? INF : sum[11:0];
  endfunction

  function automatic logic [11:0] least_of(input logic [11:0] a, input logic [11:0] b);
    least_of = (b < a) ? b : a;
  endfunction

  // frame state kept across frames
  logic        parity;
  logic [10:0] stream_length;
  logic        running;
  logic [10:0] written;

  // limits of this frame
  logic [12:0] keep_limit;
  logic [12:0] exit_limit;

  always_ff @(posedge clk) begin
    if (start) begin
      keep_limit <= {1'b0, base_prev} + {1'b0, beam};
      exit_limit <= (beam == INF) ? 13'd4094 : {1'b0, beam};
    end
  end

  // list reads in stream order
  logic [10:0] read_pos;
  logic        read_issue;
  logic        read_list;
  logic        pending1;
  logic        pending2;
  logic        pending_list1;
  logic        pending_list2;
  logic        norm_valid;
  logic        dropped;
  logic [3:0]  credits;

  // Credits for the expander's record queue: a read takes one, and a record
  // that the expander frees, or that is dropped here, returns it.
  assign read_issue = running && read_pos != stream_length && credits != 4'd0;
  assign read_list = read_pos[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(RECORD_QUEUE);
    end else if (start) begin
      credits <= 4'(RECORD_QUEUE);
    end else begin
      credits <= credits - {3'd0, read_issue} + {3'd0, dropped} + {3'd0, record_free};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pos <= 11'd0;
      pending1 <= 1'b0;
      pending2 <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      if (start) begin
        read_pos <= 11'd0;
      end else if (read_issue) begin
        read_pos <= read_pos + 11'd1;
      end
      pending1 <= read_issue;
      pending2 <= pending1;
      norm_valid <= pending2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_list1 <= read_list;
    end
    if (pending1) begin
      pending_list2 <= pending_list1;
    end
  end

  // renormalize against the last frame's best and the exact beam
  logic [63:0] current0_rdata;
  logic [63:0] current1_rdata;
  logic [63:0] read_data;
  logic [35:0] renormalized;

  assign current0_rdata = parity ? list0b_rdata : list0a_rdata;
  assign current1_rdata = parity ? list1b_rdata : list1a_rdata;
  assign read_data = pending_list2 ? current1_rdata : current0_rdata;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [11:0] cost;
      cost = read_data[25 + 12 * k +: 12];
      if (cost == INF || {1'b0, cost} > keep_limit) begin
        renormalized[12 * k +: 12] = INF;
      end else begin
        renormalized[12 * k +: 12] = cost - base_prev;
      end
    end
  end

  logic [5:0]  norm_slot;
  logic [9:0]  norm_node;
  logic [8:0]  norm_ptr;
  logic [35:0] norm_costs;
  logic [1:0]  norm_class;
  logic        norm_children;

  always_ff @(posedge clk) begin
    if (pending2) begin
      norm_slot <= read_data[5:0];
      norm_node <= read_data[15:6];
      norm_ptr <= read_data[24:16];
      norm_costs <= renormalized;
      norm_class <= read_data[62:61];
      norm_children <= read_data[63];
    end
  end

  // exit cost of the kept record
  logic [12:0] exit_sum;

  assign exit_sum = {1'b0, norm_costs[35:24]} + {5'd0, trans_costs[32 + 8 * norm_class +: 8]};
  assign record_valid = norm_valid && norm_costs != {3{INF}};
  assign dropped = norm_valid && norm_costs == {3{INF}};
  assign record_slot = norm_slot;
  assign record_node = norm_node;
  assign record_ptr = norm_ptr;
  assign record_costs = norm_costs;
  assign record_parent = norm_children && exit_sum <= exit_limit;
  assign record_exit = exit_sum[11:0];

  // registered, and low in the cycle after a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_end <= 1'b0;
    end else begin
      record_end <= !start && running && read_pos == stream_length && !pending1 && !pending2 && !norm_valid;
    end
  end

  // results in item order, lane 0 holding the even items
  logic [10:0] taken;
  logic        take_lane;
  logic        take;
  logic        stall;
  logic        late;

  logic        item_valid;
  logic [5:0]  item_slot;
  logic [9:0]  item_node;
  logic [8:0]  item_ptr;
  logic [35:0] item_costs;
  logic [11:0] item_least;
  logic [1:0]  item_class;
  logic        item_children;
  logic        item_word_end;
  logic [7:0]  item_word;
  logic [11:0] item_exit;
  logic [11:0] last_full_bound;
  logic [11:0] last_half_bound;

  logic [11:0] threshold_full;
  logic [11:0] threshold_half;
  logic [11:0] running_best;
  logic        item_written;

  logic [1:0]  we_count;
  logic        we_push;

  assign take_lane = taken[0];
  assign stall = item_valid && item_word_end && we_count == 2'd2;
  assign take = running && !stall && (take_lane ? result1_valid : result0_valid);
  assign result0_pop = take && !take_lane;
  assign result1_pop = take && take_lane;
  assign late = written >= LATE_COUNT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 11'd0;
      item_valid <= 1'b0;
    end else begin
      if (start) begin
        taken <= 11'd0;
      end else if (take) begin
        taken <= taken + 11'd1;
      end
      if (!stall) begin
        item_valid <= take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      item_slot <= take_lane ? result1_slot : result0_slot;
      item_node <= take_lane ? result1_node : result0_node;
      item_ptr <= take_lane ? result1_ptr : result0_ptr;
      item_costs <= take_lane ? result1_costs : result0_costs;
      item_least <= take_lane ? result1_least : result0_least;
      item_class <= take_lane ? result1_class : result0_class;
      item_children <= take_lane ? result1_children : result0_children;
      item_word_end <= take_lane ? result1_word_end : result0_word_end;
      item_word <= take_lane ? result1_word : result0_word;
      item_exit <= take_lane ? result1_exit : result0_exit;
    end
  end

  // Write test against the best of the items before this one. The bounds of
  // the item just before are still held apart from the thresholds, so that
  // the sum and the minimum each take a cycle of their own.
  assign item_written = item_least != INF && item_least <= threshold_full && item_least <= last_full_bound
                     && (!late || (item_least <= threshold_half && item_least <= last_half_bound));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 11'd0;
    end else if (start) begin
      written <= 11'd0;
    end else if (item_valid && !stall && item_written) begin
      written <= written + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      threshold_full <= INF;
      threshold_half <= INF;
      last_full_bound <= INF;
      last_half_bound <= INF;
      running_best <= INF;
    end else if (item_valid && !stall) begin
      threshold_full <= least_of(threshold_full, last_full_bound);
      threshold_half <= least_of(threshold_half, last_half_bound);
      last_full_bound <= sat_add(item_least, beam);
      last_half_bound <= sat_add(item_least, {1'b0, beam[11:1]});
      running_best <= least_of(running_best, item_least);
    end
  end

  // list write and record report, one cycle after the test
  logic        write_valid;
  logic        write_list;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= item_valid && !stall && item_written;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid && !stall && item_written) begin
      write_list <= written[0];
      write_addr <= written[9:1];
      write_data <= {item_children, item_class, item_costs, item_ptr, item_node, item_slot};
    end
  end

  assign rec_valid = write_valid;
  assign rec_slot = write_data[5:0];
  assign rec_ptr = write_data[24:16];

  // list ports: the current lists are read, the next lists written
  logic read0;
  logic read1;
  logic write0;
  logic write1;

  assign read0 = read_issue && !read_list;
  assign read1 = read_issue && read_list;
  assign write0 = write_valid && !write_list;
  assign write1 = write_valid && write_list;

  assign list0a_en = parity ? write0 : read0;
  assign list0a_we = parity && write0;
  assign list0a_addr = parity ? write_addr : read_pos[9:1];
  assign list0a_wdata = write_data;
  assign list0b_en = parity ? read0 : write0;
  assign list0b_we = !parity && write0;
  assign list0b_addr = parity ? read_pos[9:1] : write_addr;
  assign list0b_wdata = write_data;
  assign list1a_en = parity ? write1 : read1;
  assign list1a_we = parity && write1;
  assign list1a_addr = parity ? write_addr : read_pos[9:1];
  assign list1a_wdata = write_data;
  assign list1b_en = parity ? read1 : write1;
  assign list1b_we = !parity && write1;
  assign list1b_addr = parity ? read_pos[9:1] : write_addr;
  assign list1b_wdata = write_data;

  // word-end queue of two, head at entry 0
  logic [34:0] we_entry [2];
  logic [34:0] we_incoming;
  logic        we_pop;

  assign we_push = item_valid && !stall && item_word_end;
  assign we_pop = we_valid && we_ready;
  assign we_incoming = {item_slot, item_word, item_exit, item_ptr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we_count <= 2'd0;
    end else if (we_push || we_pop) begin
      we_count <= we_count + {1'b0, we_push} - {1'b0, we_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (we_pop) begin
      we_entry[0] <= (we_push && we_count == 2'd1) ? we_incoming : we_entry[1];
    end else if (we_push && we_count == 2'd0) begin
      we_entry[0] <= we_incoming;
    end
    if (we_push && (we_count - {1'b0, we_pop}) == 2'd1) begin
      we_entry[1] <= we_incoming;
    end
  end

  assign we_valid = we_count != 2'd0;
  assign we_slot = we_entry[0][34:29];
  assign we_word = we_entry[0][28:21];
  assign we_cost = we_entry[0][20:9];
  assign we_ptr = we_entry[0][8:0];

  // frame end
  logic finish;

  assign finish = running && items_done && taken == items_total && !item_valid && !write_valid && we_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      parity <= 1'b0;
      stream_length <= 11'd0;
    end else begin
      done <= finish;
      if (start) begin
        running <= 1'b1;
        if (first) begin
          parity <= 1'b0;
          stream_length <= 11'd0;
        end
      end else if (finish) begin
        running <= 1'b0;
        parity <= !parity;
        stream_length <= written;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      best <= (running_best == INF) ? 12'd0 : running_best;
    end
  end

endmodule
