// Frame search: the expander, the two state-update lanes and the active-list
// manager, with the memory ports that the top level connects to the wrappers.
module vse_search #(
  parameter int SLOTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                first,
  input  logic                half,
  input  logic [11:0]         beam,
  input  logic [11:0]         base_prev,
  input  logic [63:0]         trans_costs,
  output logic                done,
  output logic                overflow,
  output logic [11:0]         best,

  input  logic [SLOTS-1:0]    pend_valid,
  input  logic [SLOTS*12-1:0] pend_cost,
  input  logic [SLOTS*9-1:0]  pend_ptr,

  output logic                we_valid,
  input  logic                we_ready,
  output logic [5:0]          we_slot,
  output logic [7:0]          we_word,
  output logic [11:0]         we_cost,
  output logic [8:0]          we_ptr,
  output logic                rec_valid,
  output logic [5:0]          rec_slot,
  output logic [8:0]          rec_ptr,

  output logic                list0a_en,
  output logic                list0a_we,
  output logic [8:0]          list0a_addr,
  output logic [63:0]         list0a_wdata,
  input  logic [63:0]         list0a_rdata,
  output logic                list0b_en,
  output logic                list0b_we,
  output logic [8:0]          list0b_addr,
  output logic [63:0]         list0b_wdata,
  input  logic [63:0]         list0b_rdata,
  output logic                list1a_en,
  output logic                list1a_we,
  output logic [8:0]          list1a_addr,
  output logic [63:0]         list1a_wdata,
  input  logic [63:0]         list1a_rdata,
  output logic                list1b_en,
  output logic                list1b_we,
  output logic [8:0]          list1b_addr,
  output logic [63:0]         list1b_wdata,
  input  logic [63:0]         list1b_rdata,

  output logic                tree0_en,
  output logic [8:0]          tree0_addr,
  input  logic [63:0]         tree0_rdata,
  output logic                tree1_en,
  output logic [8:0]          tree1_addr,
  input  logic [63:0]         tree1_rdata,

  output logic                model0_en,
  output logic [8:0]          model0_addr,
  input  logic [31:0]         model0_rdata,
  output logic                model1_en,
  output logic [8:0]          model1_addr,
  input  logic [31:0]         model1_rdata,

  output logic                score0_en,
  output logic [8:0]          score0_addr,
  input  logic [31:0]         score0_rdata,
  output logic                score1_en,
  output logic [8:0]          score1_addr,
  input  logic [31:0]         score1_rdata
);

  // The record queue covers a credit's round trip of six cycles, from the
  // list read to the expander's registered free pulse. The item queues hold
  // the lanes' two items every three cycles: smaller ones stall the expander
  // behind its own reads in flight.
  localparam int RECORD_QUEUE = 6;
  localparam int ITEM_QUEUE = 4;

  // current stream, manager to expander
  logic        record_valid;
  logic [5:0]  record_slot;
  logic [9:0]  record_node;
  logic [8:0]  record_ptr;
  logic [35:0] record_costs;
  logic        record_parent;
  logic [11:0] record_exit;
  logic        record_end;
  logic        record_free;

  // items, expander to lanes
  logic        lane0_taken;
  logic        lane1_taken;
  logic        item0_valid;
  logic        item1_valid;
  logic [5:0]  item_slot;
  logic [9:0]  item_node;
  logic [8:0]  item_triphone;
  logic [7:0]  item_word;
  logic        item_word_end;
  logic        item_children;
  logic [35:0] item_costs;
  logic [11:0] item_entry;
  logic [8:0]  item_entry_ptr;
  logic [8:0]  item_ptr;
  logic        items_done;
  logic [10:0] items_total;

  // results, lanes to manager
  logic        result0_valid;
  logic        result0_pop;
  logic [5:0]  result0_slot;
  logic [9:0]  result0_node;
  logic [8:0]  result0_ptr;
  logic [35:0] result0_costs;
  logic [11:0] result0_least;
  logic [1:0]  result0_class;
  logic        result0_children;
  logic        result0_word_end;
  logic [7:0]  result0_word;
  logic [11:0] result0_exit;
  logic        result1_valid;
  logic        result1_pop;
  logic [5:0]  result1_slot;
  logic [9:0]  result1_node;
  logic [8:0]  result1_ptr;
  logic [35:0] result1_costs;
  logic [11:0] result1_least;
  logic [1:0]  result1_class;
  logic        result1_children;
  logic        result1_word_end;
  logic [7:0]  result1_word;
  logic [11:0] result1_exit;

  vse_expander #(
    .SLOTS        (SLOTS),
    .RECORD_QUEUE (RECORD_QUEUE),
    .ITEM_QUEUE   (ITEM_QUEUE)
  ) u_expander (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .beam           (beam),
    .base_prev      (base_prev),
    .pend_valid     (pend_valid),
    .pend_cost      (pend_cost),
    .pend_ptr       (pend_ptr),
    .record_valid   (record_valid),
    .record_slot    (record_slot),
    .record_node    (record_node),
    .record_ptr     (record_ptr),
    .record_costs   (record_costs),
    .record_parent  (record_parent),
    .record_exit    (record_exit),
    .record_end     (record_end),
    .record_free    (record_free),
    .tree0_en       (tree0_en),
    .tree0_addr     (tree0_addr),
    .tree0_rdata    (tree0_rdata),
    .tree1_en       (tree1_en),
    .tree1_addr     (tree1_addr),
    .tree1_rdata    (tree1_rdata),
    .lane0_taken    (lane0_taken),
    .lane1_taken    (lane1_taken),
    .item0_valid    (item0_valid),
    .item1_valid    (item1_valid),
    .item_slot      (item_slot),
    .item_node      (item_node),
    .item_triphone  (item_triphone),
    .item_word      (item_word),
    .item_word_end  (item_word_end),
    .item_children  (item_children),
    .item_costs     (item_costs),
    .item_entry     (item_entry),
    .item_entry_ptr (item_entry_ptr),
    .item_ptr       (item_ptr),
    .items_done     (items_done),
    .items_total    (items_total),
    .overflow       (overflow)
  );

  vse_lane #(
    .ITEM_QUEUE (ITEM_QUEUE)
  ) u_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .half            (half),
    .trans_costs     (trans_costs),
    .item_valid      (item0_valid),
    .item_slot       (item_slot),
    .item_node       (item_node),
    .item_triphone   (item_triphone),
    .item_word       (item_word),
    .item_word_end   (item_word_end),
    .item_children   (item_children),
    .item_costs      (item_costs),
    .item_entry      (item_entry),
    .item_entry_ptr  (item_entry_ptr),
    .item_ptr        (item_ptr),
    .item_taken      (lane0_taken),
    .model_en        (model0_en),
    .model_addr      (model0_addr),
    .model_rdata     (model0_rdata),
    .score_en        (score0_en),
    .score_addr      (score0_addr),
    .score_rdata     (score0_rdata),
    .result_valid    (result0_valid),
    .result_pop      (result0_pop),
    .result_slot     (result0_slot),
    .result_node     (result0_node),
    .result_ptr      (result0_ptr),
    .result_costs    (result0_costs),
    .result_least    (result0_least),
    .result_class    (result0_class),
    .result_children (result0_children),
    .result_word_end (result0_word_end),
    .result_word     (result0_word),
    .result_exit     (result0_exit)
  );

  vse_lane #(
    .ITEM_QUEUE (ITEM_QUEUE)
  ) u_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .half            (half),
    .trans_costs     (trans_costs),
    .item_valid      (item1_valid),
    .item_slot       (item_slot),
    .item_node       (item_node),
    .item_triphone   (item_triphone),
    .item_word       (item_word),
    .item_word_end   (item_word_end),
    .item_children   (item_children),
    .item_costs      (item_costs),
    .item_entry      (item_entry),
    .item_entry_ptr  (item_entry_ptr),
    .item_ptr        (item_ptr),
    .item_taken      (lane1_taken),
    .model_en        (model1_en),
    .model_addr      (model1_addr),
    .model_rdata     (model1_rdata),
    .score_en        (score1_en),
    .score_addr      (score1_addr),
    .score_rdata     (score1_rdata),
    .result_valid    (result1_valid),
    .result_pop      (result1_pop),
    .result_slot     (result1_slot),
    .result_node     (result1_node),
    .result_ptr      (result1_ptr),
    .result_costs    (result1_costs),
    .result_least    (result1_least),
    .result_class    (result1_class),
    .result_children (result1_children),
    .result_word_end (result1_word_end),
    .result_word     (result1_word),
    .result_exit     (result1_exit)
  );

  vse_active_mgr #(
    .RECORD_QUEUE (RECORD_QUEUE)
  ) u_active_mgr (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .first            (first),
    .beam             (beam),
    .base_prev        (base_prev),
    .trans_costs      (trans_costs),
    .done             (done),
    .best             (best),
    .record_valid     (record_valid),
    .record_slot      (record_slot),
    .record_node      (record_node),
    .record_ptr       (record_ptr),
    .record_costs     (record_costs),
    .record_parent    (record_parent),
    .record_exit      (record_exit),
    .record_end       (record_end),
    .record_free      (record_free),
    .items_done       (items_done),
    .items_total      (items_total),
    .result0_valid    (result0_valid),
    .result0_pop      (result0_pop),
    .result0_slot     (result0_slot),
    .result0_node     (result0_node),
    .result0_ptr      (result0_ptr),
    .result0_costs    (result0_costs),
    .result0_least    (result0_least),
    .result0_class    (result0_class),
    .result0_children (result0_children),
    .result0_word_end (result0_word_end),
    .result0_word     (result0_word),
    .result0_exit     (result0_exit),
    .result1_valid    (result1_valid),
    .result1_pop      (result1_pop),
    .result1_slot     (result1_slot),
    .result1_node     (result1_node),
    .result1_ptr      (result1_ptr),
    .result1_costs    (result1_costs),
    .result1_least    (result1_least),
    .result1_class    (result1_class),
    .result1_children (result1_children),
    .result1_word_end (result1_word_end),
    .result1_word     (result1_word),
    .result1_exit     (result1_exit),
    .we_valid         (we_valid),
    .we_ready         (we_ready),
    .we_slot          (we_slot),
    .we_word          (we_word),
    .we_cost          (we_cost),
    .we_ptr           (we_ptr),
    .rec_valid        (rec_valid),
    .rec_slot         (rec_slot),
    .rec_ptr          (rec_ptr),
    .list0a_en        (list0a_en),
    .list0a_we        (list0a_we),
    .list0a_addr      (list0a_addr),
    .list0a_wdata     (list0a_wdata),
    .list0a_rdata     (list0a_rdata),
    .list0b_en        (list0b_en),
    .list0b_we        (list0b_we),
    .list0b_addr      (list0b_addr),
    .list0b_wdata     (list0b_wdata),
    .list0b_rdata     (list0b_rdata),
    .list1a_en        (list1a_en),
    .list1a_we        (list1a_we),
    .list1a_addr      (list1a_addr),
    .list1a_wdata     (list1a_wdata),
    .list1a_rdata     (list1a_rdata),
    .list1b_en        (list1b_en),
    .list1b_we        (list1b_we),
    .list1b_addr      (list1b_addr),
    .list1b_wdata     (list1b_wdata),
    .list1b_rdata     (list1b_rdata)
  );

endmodule
