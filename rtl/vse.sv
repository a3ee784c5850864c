// VSE search engine, top level
module vse #(
  parameter int SLOTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        am_clk,
  input  logic        am_rst_n,
  input  logic [31:0] am_tdata,
  input  logic        am_tvalid,
  output logic        am_tready,
  input  logic        am_tlast,
  input  logic [1:0]  am_tuser,

  input  logic [31:0] ml_tdata,
  input  logic        ml_tvalid,
  output logic        ml_tready,
  input  logic        ml_tlast,

  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_ready,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_din,
  output logic        cfg_dout,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The chains are stitched after synthesis
  assign scan_out = 8'd0;

  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};

  // Resets
  logic core_rst_n;
  logic am_core_rst_n;
  logic cfg_core_rst_n;

  vse_reset_sync u_rst_core (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  vse_reset_sync u_rst_am (
    .clk       (am_clk),
    .rst_pin_n (am_rst_n),
    .test_mode (test_mode),
    .rst_n     (am_core_rst_n)
  );

  vse_reset_sync u_rst_cfg (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_core_rst_n)
  );

  // Root clock gates
  logic search_enable;
  logic word_enable;
  logic load_enable;
  logic bist_enable;
  logic clk_search;
  logic clk_word;
  logic clk_load;
  logic clk_bist;

  vse_clock_gate u_gate_search (
    .clk       (clk),
    .enable    (search_enable),
    .test_mode (test_mode),
    .gclk      (clk_search)
  );

  vse_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (word_enable),
    .test_mode (test_mode),
    .gclk      (clk_word)
  );

  vse_clock_gate u_gate_load (
    .clk       (clk),
    .enable    (load_enable),
    .test_mode (test_mode),
    .gclk      (clk_load)
  );

  vse_clock_gate u_gate_bist (
    .clk       (clk),
    .enable    (bist_enable),
    .test_mode (test_mode),
    .gclk      (clk_bist)
  );

  // Score loader to frame control
  logic        score_in_reset;
  logic        link_req;
  logic        frame_toggle;
  logic        frame_half;
  logic        frame_first;
  logic        frame_last;
  logic [3:0]  frames_bad_gray;
  logic        core_link;
  logic        free_toggle;
  logic        score_wr_en;
  logic [8:0]  score_wr_addr;
  logic [31:0] score_wr_data;

  // Ring to frame control
  logic        cfg_in_reset;
  logic        update_toggle;
  logic [11:0] shadow_beam;
  logic [3:0]  shadow_lm_scale;
  logic [7:0]  shadow_word_penalty;
  logic        shadow_bist_start;
  logic        capture_toggle;
  logic        capture_done_toggle;
  logic [63:0] status_held;
  logic        core_in_reset;

  // Frame control to the units
  logic        start;
  logic        first;
  logic        half;
  logic [11:0] beam;
  logic [11:0] base_prev;
  logic [63:0] trans_costs;
  logic        done;
  logic        overflow;
  logic [11:0] best;
  logic        utt_start;
  logic [3:0]  lm_scale;
  logic [7:0]  word_penalty;
  logic        frame_start;
  logic        reclaim;
  logic        frame_end;
  logic [11:0] frame_best;
  logic [11:0] frame_num;
  logic        walk_start;
  logic        mark_done;
  logic        frame_end_done;
  logic        walk_done;
  logic        slot_drop;
  logic        restart_drop;

  // Model loader
  logic        ml_allow;
  logic        load_busy;
  logic        load_active;
  logic        load_model_we;
  logic        load_tree0_we;
  logic        load_tree1_we;
  logic        load_bigram_we;
  logic        load_words_we;
  logic        load_trans_we;
  logic [8:0]  load_addr;
  logic [63:0] load_wdata;

  // BIST
  logic        bist_start;
  logic        bist_done;
  logic        bist_finished;
  logic [12:0] bist_fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_words_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_din;

  // Search and word-end signals
  logic [SLOTS-1:0]    pend_valid;
  logic [SLOTS*12-1:0] pend_cost;
  logic [SLOTS*9-1:0]  pend_ptr;
  logic                we_valid;
  logic                we_ready;
  logic [5:0]          we_slot;
  logic [7:0]          we_word;
  logic [11:0]         we_cost;
  logic [8:0]          we_ptr;
  logic                rec_valid;
  logic [5:0]          rec_slot;
  logic [8:0]          rec_ptr;
  logic                best_valid;
  logic [8:0]          best_ptr;
  logic                alloc_req;
  logic [7:0]          alloc_word;
  logic [11:0]         alloc_frame;
  logic [8:0]          alloc_pred;
  logic [11:0]         alloc_cost;
  logic                alloc_ack;
  logic                alloc_ok;
  logic [8:0]          alloc_ptr;

  // Memory requests of the units
  logic        list0a_en;
  logic        list0a_we;
  logic [8:0]  list0a_addr;
  logic [63:0] list0a_wdata;
  logic [63:0] list0a_rdata;
  logic        list0b_en;
  logic        list0b_we;
  logic [8:0]  list0b_addr;
  logic [63:0] list0b_wdata;
  logic [63:0] list0b_rdata;
  logic        list1a_en;
  logic        list1a_we;
  logic [8:0]  list1a_addr;
  logic [63:0] list1a_wdata;
  logic [63:0] list1a_rdata;
  logic        list1b_en;
  logic        list1b_we;
  logic [8:0]  list1b_addr;
  logic [63:0] list1b_wdata;
  logic [63:0] list1b_rdata;
  logic        tree0_en;
  logic [8:0]  tree0_addr;
  logic [63:0] tree0_rdata;
  logic        tree1_en;
  logic [8:0]  tree1_addr;
  logic [63:0] tree1_rdata;
  logic        model0_en;
  logic [8:0]  model0_addr;
  logic [31:0] model0_rdata;
  logic        model1_en;
  logic [8:0]  model1_addr;
  logic [31:0] model1_rdata;
  logic        score0_en;
  logic [8:0]  score0_addr;
  logic [31:0] score0_rdata;
  logic        score1_en;
  logic [8:0]  score1_addr;
  logic [31:0] score1_rdata;
  logic        bigram_en;
  logic [8:0]  bigram_addr;
  logic [63:0] bigram_rdata;
  logic        words_en;
  logic [7:0]  words_addr;
  logic [31:0] words_rdata;
  logic        trace_en;
  logic        trace_we;
  logic [8:0]  trace_addr;
  logic [63:0] trace_wdata;
  logic [63:0] trace_rdata;

  // Units
  vse_score_loader u_score_loader (
    .clk             (am_clk),
    .rst_n           (am_core_rst_n),
    .am_tdata        (am_tdata),
    .am_tvalid       (am_tvalid),
    .am_tready       (am_tready),
    .am_tlast        (am_tlast),
    .am_tuser        (am_tuser),
    .wr_en           (score_wr_en),
    .wr_addr         (score_wr_addr),
    .wr_data         (score_wr_data),
    .in_reset        (score_in_reset),
    .link_req        (link_req),
    .frame_toggle    (frame_toggle),
    .frame_half      (frame_half),
    .frame_first     (frame_first),
    .frame_last      (frame_last),
    .frames_bad_gray (frames_bad_gray),
    .core_link       (core_link),
    .free_toggle     (free_toggle)
  );

  vse_cfg_ring u_cfg_ring (
    .clk                 (cfg_clk),
    .rst_n               (cfg_core_rst_n),
    .cfg_shift           (cfg_shift),
    .cfg_update          (cfg_update),
    .cfg_din             (cfg_din),
    .cfg_dout            (cfg_dout),
    .in_reset            (cfg_in_reset),
    .update_toggle       (update_toggle),
    .beam                (shadow_beam),
    .lm_scale            (shadow_lm_scale),
    .word_penalty        (shadow_word_penalty),
    .bist_start          (shadow_bist_start),
    .capture_toggle      (capture_toggle),
    .capture_done_toggle (capture_done_toggle),
    .core_in_reset       (core_in_reset),
    .status_held         (status_held)
  );

  vse_frame_ctrl u_frame_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .am_in_reset         (score_in_reset),
    .link_req            (link_req),
    .frame_toggle        (frame_toggle),
    .frame_half          (frame_half),
    .frame_first         (frame_first),
    .frame_last          (frame_last),
    .frames_bad_gray     (frames_bad_gray),
    .core_link           (core_link),
    .free_toggle         (free_toggle),
    .cfg_in_reset        (cfg_in_reset),
    .update_toggle       (update_toggle),
    .shadow_beam         (shadow_beam),
    .shadow_lm_scale     (shadow_lm_scale),
    .shadow_word_penalty (shadow_word_penalty),
    .shadow_bist_start   (shadow_bist_start),
    .capture_toggle      (capture_toggle),
    .capture_done_toggle (capture_done_toggle),
    .status_held         (status_held),
    .core_in_reset       (core_in_reset),
    .start               (start),
    .first               (first),
    .half                (half),
    .beam                (beam),
    .base_prev           (base_prev),
    .trans_costs         (trans_costs),
    .done                (done),
    .overflow            (overflow),
    .best                (best),
    .utt_start           (utt_start),
    .lm_scale            (lm_scale),
    .word_penalty        (word_penalty),
    .frame_start         (frame_start),
    .reclaim             (reclaim),
    .frame_end           (frame_end),
    .frame_best          (frame_best),
    .frame_num           (frame_num),
    .walk_start          (walk_start),
    .mark_done           (mark_done),
    .frame_end_done      (frame_end_done),
    .walk_done           (walk_done),
    .slot_drop           (slot_drop),
    .restart_drop        (restart_drop),
    .ml_allow            (ml_allow),
    .load_busy           (load_busy),
    .trans_we            (load_trans_we),
    .trans_index         (load_addr[2:0]),
    .trans_data          (load_wdata[7:0]),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_finished       (bist_finished),
    .bist_fail           (bist_fail),
    .search_enable       (search_enable),
    .word_enable         (word_enable),
    .bist_enable         (bist_enable),
    .load_active         (load_active)
  );

  // The loader's clock runs while a packet may start or is under way. Its gate
  // sits at the clock root, which ml_tvalid cannot reach within the cycle after
  // its input budget, so the enable uses only registered terms.
  assign load_enable = ml_allow | load_busy;

  vse_model_loader u_model_loader (
    .clk       (clk_load),
    .rst_n     (core_rst_n),
    .ml_tdata  (ml_tdata),
    .ml_tvalid (ml_tvalid),
    .ml_tready (ml_tready),
    .ml_tlast  (ml_tlast),
    .allow     (ml_allow),
    .busy      (load_busy),
    .model_we  (load_model_we),
    .tree0_we  (load_tree0_we),
    .tree1_we  (load_tree1_we),
    .bigram_we (load_bigram_we),
    .words_we  (load_words_we),
    .trans_we  (load_trans_we),
    .addr      (load_addr),
    .wdata     (load_wdata)
  );

  vse_bist u_bist (
    .clk          (clk_bist),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .done         (bist_done),
    .finished     (bist_finished),
    .fail         (bist_fail),
    .bist_en      (bist_en),
    .mem_en       (bist_men),
    .words_en     (bist_words_men),
    .write        (bist_wen),
    .read         (bist_ren),
    .addr         (bist_addr),
    .data         (bist_din),
    .score0_rdata (score0_rdata),
    .score1_rdata (score1_rdata),
    .model0_rdata (model0_rdata),
    .model1_rdata (model1_rdata),
    .list0a_rdata (list0a_rdata),
    .list0b_rdata (list0b_rdata),
    .list1a_rdata (list1a_rdata),
    .list1b_rdata (list1b_rdata),
    .tree0_rdata  (tree0_rdata),
    .tree1_rdata  (tree1_rdata),
    .bigram_rdata (bigram_rdata),
    .words_rdata  (words_rdata),
    .trace_rdata  (trace_rdata)
  );

  vse_search #(
    .SLOTS (SLOTS)
  ) u_search (
    .clk          (clk_search),
    .rst_n        (core_rst_n),
    .start        (start),
    .first        (first),
    .half         (half),
    .beam         (beam),
    .base_prev    (base_prev),
    .trans_costs  (trans_costs),
    .done         (done),
    .overflow     (overflow),
    .best         (best),
    .pend_valid   (pend_valid),
    .pend_cost    (pend_cost),
    .pend_ptr     (pend_ptr),
    .we_valid     (we_valid),
    .we_ready     (we_ready),
    .we_slot      (we_slot),
    .we_word      (we_word),
    .we_cost      (we_cost),
    .we_ptr       (we_ptr),
    .rec_valid    (rec_valid),
    .rec_slot     (rec_slot),
    .rec_ptr      (rec_ptr),
    .list0a_en    (list0a_en),
    .list0a_we    (list0a_we),
    .list0a_addr  (list0a_addr),
    .list0a_wdata (list0a_wdata),
    .list0a_rdata (list0a_rdata),
    .list0b_en    (list0b_en),
    .list0b_we    (list0b_we),
    .list0b_addr  (list0b_addr),
    .list0b_wdata (list0b_wdata),
    .list0b_rdata (list0b_rdata),
    .list1a_en    (list1a_en),
    .list1a_we    (list1a_we),
    .list1a_addr  (list1a_addr),
    .list1a_wdata (list1a_wdata),
    .list1a_rdata (list1a_rdata),
    .list1b_en    (list1b_en),
    .list1b_we    (list1b_we),
    .list1b_addr  (list1b_addr),
    .list1b_wdata (list1b_wdata),
    .list1b_rdata (list1b_rdata),
    .tree0_en     (tree0_en),
    .tree0_addr   (tree0_addr),
    .tree0_rdata  (tree0_rdata),
    .tree1_en     (tree1_en),
    .tree1_addr   (tree1_addr),
    .tree1_rdata  (tree1_rdata),
    .model0_en    (model0_en),
    .model0_addr  (model0_addr),
    .model0_rdata (model0_rdata),
    .model1_en    (model1_en),
    .model1_addr  (model1_addr),
    .model1_rdata (model1_rdata),
    .score0_en    (score0_en),
    .score0_addr  (score0_addr),
    .score0_rdata (score0_rdata),
    .score1_en    (score1_en),
    .score1_addr  (score1_addr),
    .score1_rdata (score1_rdata)
  );

  vse_word_end #(
    .SLOTS (SLOTS)
  ) u_word_end (
    .clk            (clk_word),
    .rst_n          (core_rst_n),
    .utt_start      (utt_start),
    .lm_scale       (lm_scale),
    .word_penalty   (word_penalty),
    .we_valid       (we_valid),
    .we_ready       (we_ready),
    .we_slot        (we_slot),
    .we_word        (we_word),
    .we_cost        (we_cost),
    .we_ptr         (we_ptr),
    .rec_valid      (rec_valid),
    .rec_slot       (rec_slot),
    .frame_end      (frame_end),
    .best           (frame_best),
    .beam           (beam),
    .frame_num      (frame_num),
    .frame_end_done (frame_end_done),
    .slot_drop      (slot_drop),
    .restart_drop   (restart_drop),
    .pend_valid     (pend_valid),
    .pend_cost      (pend_cost),
    .pend_ptr       (pend_ptr),
    .best_valid     (best_valid),
    .best_ptr       (best_ptr),
    .alloc_req      (alloc_req),
    .alloc_word     (alloc_word),
    .alloc_frame    (alloc_frame),
    .alloc_pred     (alloc_pred),
    .alloc_cost     (alloc_cost),
    .alloc_ack      (alloc_ack),
    .alloc_ok       (alloc_ok),
    .alloc_ptr      (alloc_ptr),
    .bigram_en      (bigram_en),
    .bigram_addr    (bigram_addr),
    .bigram_rdata   (bigram_rdata),
    .words_en       (words_en),
    .words_addr     (words_addr),
    .words_rdata    (words_rdata)
  );

  vse_traceback u_traceback (
    .clk         (clk_word),
    .rst_n       (core_rst_n),
    .utt_start   (utt_start),
    .frame_start (frame_start),
    .reclaim     (reclaim),
    .walk_start  (walk_start),
    .mark_done   (mark_done),
    .walk_done   (walk_done),
    .rec_valid   (rec_valid),
    .rec_ptr     (rec_ptr),
    .alloc_req   (alloc_req),
    .alloc_word  (alloc_word),
    .alloc_frame (alloc_frame),
    .alloc_pred  (alloc_pred),
    .alloc_cost  (alloc_cost),
    .alloc_ack   (alloc_ack),
    .alloc_ok    (alloc_ok),
    .alloc_ptr   (alloc_ptr),
    .best_valid  (best_valid),
    .best_ptr    (best_ptr),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .trace_en    (trace_en),
    .trace_we    (trace_we),
    .trace_addr  (trace_addr),
    .trace_wdata (trace_wdata),
    .trace_rdata (trace_rdata)
  );

  // Score buffers, written by the loader on port A and read by lane x on port B
  vse_sram_2p_512x32 u_score0 (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .a_clk     (am_clk),
    .a_en      (score_wr_en),
    .a_addr    (score_wr_addr),
    .a_wdata   (score_wr_data),
    .b_en      (score0_en),
    .b_addr    (score0_addr),
    .rdata     (score0_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_2p_512x32 u_score1 (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .a_clk     (am_clk),
    .a_en      (score_wr_en),
    .a_addr    (score_wr_addr),
    .a_wdata   (score_wr_data),
    .b_en      (score1_en),
    .b_addr    (score1_addr),
    .rdata     (score1_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Tables written by the model loader while load_active selects it
  vse_sram_1p_512x32 u_model0 (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (load_active ? load_model_we : model0_en),
    .we        (load_active),
    .addr      (load_active ? load_addr : model0_addr),
    .wdata     (load_wdata[31:0]),
    .rdata     (model0_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x32 u_model1 (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (load_active ? load_model_we : model1_en),
    .we        (load_active),
    .addr      (load_active ? load_addr : model1_addr),
    .wdata     (load_wdata[31:0]),
    .rdata     (model1_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x64 u_tree0 (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (load_active ? load_tree0_we : tree0_en),
    .we        (load_active),
    .addr      (load_active ? load_addr : tree0_addr),
    .wdata     (load_wdata),
    .rdata     (tree0_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x64 u_tree1 (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (load_active ? load_tree1_we : tree1_en),
    .we        (load_active),
    .addr      (load_active ? load_addr : tree1_addr),
    .wdata     (load_wdata),
    .rdata     (tree1_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x64 u_bigram (
    .clk       (clk),
    .mem_clk   (clk_word),
    .rst_n     (core_rst_n),
    .en        (load_active ? load_bigram_we : bigram_en),
    .we        (load_active),
    .addr      (load_active ? load_addr : bigram_addr),
    .wdata     (load_wdata),
    .rdata     (bigram_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_256x32 u_words (
    .clk       (clk),
    .mem_clk   (clk_word),
    .rst_n     (core_rst_n),
    .en        (load_active ? load_words_we : words_en),
    .we        (load_active),
    .addr      (load_active ? load_addr[7:0] : words_addr),
    .wdata     (load_wdata[31:0]),
    .rdata     (words_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_words_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din)
  );

  // Active lists and traceback records
  vse_sram_1p_512x64 u_list0a (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (list0a_en),
    .we        (list0a_we),
    .addr      (list0a_addr),
    .wdata     (list0a_wdata),
    .rdata     (list0a_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x64 u_list0b (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (list0b_en),
    .we        (list0b_we),
    .addr      (list0b_addr),
    .wdata     (list0b_wdata),
    .rdata     (list0b_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x64 u_list1a (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (list1a_en),
    .we        (list1a_we),
    .addr      (list1a_addr),
    .wdata     (list1a_wdata),
    .rdata     (list1a_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x64 u_list1b (
    .clk       (clk),
    .mem_clk   (clk_search),
    .rst_n     (core_rst_n),
    .en        (list1b_en),
    .we        (list1b_we),
    .addr      (list1b_addr),
    .wdata     (list1b_wdata),
    .rdata     (list1b_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  vse_sram_1p_512x64 u_trace (
    .clk       (clk),
    .mem_clk   (clk_word),
    .rst_n     (core_rst_n),
    .en        (trace_en),
    .we        (trace_we),
    .addr      (trace_addr),
    .wdata     (trace_wdata),
    .rdata     (trace_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
