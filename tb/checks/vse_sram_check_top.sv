// The block's testbench with a use monitor on every SRAM port
`timescale 1ns/1ps

module vse_sram_check_top;

  vse_tb bench ();

  // Every unit takes a read's data two edges after the enable, from the
  // wrapper's capture register. The flags below are the unit registers that
  // say, on that edge, that it loads or consumes the data. Reads cancelled by
  // an utterance start, or arriving after the expander has hit its item
  // limit, have no use. In the flat netlist the registers keep their names.
  logic core_rst_n;
  logic score0_used;
  logic score1_used;
  logic model0_used;
  logic model1_used;
  logic list0a_used;
  logic list0b_used;
  logic list1a_used;
  logic list1b_used;
  logic tree0_used;
  logic tree1_used;
  logic bigram_used;
  logic words_used;
  logic trace_used;
  logic bist_used;
  logic bist_words_used;
  logic utt_start;
  logic [3:0] trace_state;

  localparam logic [3:0] OPEN = 4'd2;
  localparam logic [3:0] PASS_DATA = 4'd3;
  localparam logic [3:0] BACK_CHECK = 4'd6;
  localparam logic [3:0] SEND_LOAD = 4'd10;

`ifdef VSE_NETLIST
  // tag_t bit 84 is node[0], the tree bank of the read
  assign core_rst_n = bench.dut.core_rst_n;
  assign score0_used = bench.dut.\u_search.u_lane0.score_arriving ;
  assign score1_used = bench.dut.\u_search.u_lane1.score_arriving ;
  assign model0_used = bench.dut.\u_search.u_lane0.stage0_valid
                       & bench.dut.\u_search.u_lane0.phase[1] & ~bench.dut.\u_search.u_lane0.phase[0] ;
  assign model1_used = bench.dut.\u_search.u_lane1.stage0_valid
                       & bench.dut.\u_search.u_lane1.phase[1] & ~bench.dut.\u_search.u_lane1.phase[0] ;
  assign list0a_used = bench.dut.\u_search.u_active_mgr.pending2
                       & ~bench.dut.\u_search.u_active_mgr.pending_list2 & ~bench.dut.\u_search.u_active_mgr.parity ;
  assign list0b_used = bench.dut.\u_search.u_active_mgr.pending2
                       & ~bench.dut.\u_search.u_active_mgr.pending_list2 & bench.dut.\u_search.u_active_mgr.parity ;
  assign list1a_used = bench.dut.\u_search.u_active_mgr.pending2
                       & bench.dut.\u_search.u_active_mgr.pending_list2 & ~bench.dut.\u_search.u_active_mgr.parity ;
  assign list1b_used = bench.dut.\u_search.u_active_mgr.pending2
                       & bench.dut.\u_search.u_active_mgr.pending_list2 & bench.dut.\u_search.u_active_mgr.parity ;
  assign tree0_used = bench.dut.\u_search.u_expander.tag2_valid & ~bench.dut.\u_search.u_expander.capped
                      & ~bench.dut.\u_search.u_expander.tag2[84] ;
  assign tree1_used = bench.dut.\u_search.u_expander.tag2_valid & ~bench.dut.\u_search.u_expander.capped
                      & bench.dut.\u_search.u_expander.tag2[84] ;
  assign utt_start = {bench.dut.\u_frame_ctrl.state[3] , bench.dut.\u_frame_ctrl.state[2] ,
                      bench.dut.\u_frame_ctrl.state[1] , bench.dut.\u_frame_ctrl.state[0] } == OPEN;
  assign words_used = bench.dut.\u_word_end.s3_valid & ~utt_start;
  assign bigram_used = bench.dut.\u_word_end.s3_valid & ~bench.dut.\u_word_end.s3_start & ~utt_start;
  assign trace_state = {bench.dut.\u_traceback.state[3] , bench.dut.\u_traceback.state[2] ,
                        bench.dut.\u_traceback.state[1] , bench.dut.\u_traceback.state[0] };
  assign bist_used = bench.dut.\u_bist.check2 ;
  assign bist_words_used = bench.dut.\u_bist.check2 & bench.dut.\u_bist.lower2 ;
`else
  assign core_rst_n = bench.dut.core_rst_n;
  assign score0_used = bench.dut.u_search.u_lane0.score_arriving;
  assign score1_used = bench.dut.u_search.u_lane1.score_arriving;
  assign model0_used = bench.dut.u_search.u_lane0.stage0_valid & bench.dut.u_search.u_lane0.phase == 2'd2;
  assign model1_used = bench.dut.u_search.u_lane1.stage0_valid & bench.dut.u_search.u_lane1.phase == 2'd2;
  assign list0a_used = bench.dut.u_search.u_active_mgr.pending2
                       & ~bench.dut.u_search.u_active_mgr.pending_list2 & ~bench.dut.u_search.u_active_mgr.parity;
  assign list0b_used = bench.dut.u_search.u_active_mgr.pending2
                       & ~bench.dut.u_search.u_active_mgr.pending_list2 & bench.dut.u_search.u_active_mgr.parity;
  assign list1a_used = bench.dut.u_search.u_active_mgr.pending2
                       & bench.dut.u_search.u_active_mgr.pending_list2 & ~bench.dut.u_search.u_active_mgr.parity;
  assign list1b_used = bench.dut.u_search.u_active_mgr.pending2
                       & bench.dut.u_search.u_active_mgr.pending_list2 & bench.dut.u_search.u_active_mgr.parity;
  assign tree0_used = bench.dut.u_search.u_expander.tag2_valid & ~bench.dut.u_search.u_expander.capped
                      & ~bench.dut.u_search.u_expander.tag2.node[0];
  assign tree1_used = bench.dut.u_search.u_expander.tag2_valid & ~bench.dut.u_search.u_expander.capped
                      & bench.dut.u_search.u_expander.tag2.node[0];
  assign utt_start = bench.dut.u_frame_ctrl.state == OPEN;
  assign words_used = bench.dut.u_word_end.s3_valid & ~utt_start;
  assign bigram_used = bench.dut.u_word_end.s3_valid & ~bench.dut.u_word_end.s3_start & ~utt_start;
  assign trace_state = bench.dut.u_traceback.state;
  assign bist_used = bench.dut.u_bist.check2;
  assign bist_words_used = bench.dut.u_bist.check2 & bench.dut.u_bist.lower2;
`endif

  assign trace_used = (trace_state == PASS_DATA || trace_state == BACK_CHECK || trace_state == SEND_LOAD) & ~utt_start;

  // Monitors, one a macro port, named after the wrapper instance and the port
`ifdef VSE_NETLIST
  `define SCORE0 bench.dut.\u_score0.u_mem
  `define SCORE1 bench.dut.\u_score1.u_mem
  `define MODEL0 bench.dut.\u_model0.u_mem
  `define MODEL1 bench.dut.\u_model1.u_mem
  `define LIST0A bench.dut.\u_list0a.u_mem
  `define LIST0B bench.dut.\u_list0b.u_mem
  `define LIST1A bench.dut.\u_list1a.u_mem
  `define LIST1B bench.dut.\u_list1b.u_mem
  `define TREE0 bench.dut.\u_tree0.u_mem
  `define TREE1 bench.dut.\u_tree1.u_mem
  `define BIGRAM bench.dut.\u_bigram.u_mem
  `define WORDS bench.dut.\u_words.u_mem
  `define TRACE bench.dut.\u_trace.u_mem
`else
  `define SCORE0 bench.dut.u_score0.u_mem
  `define SCORE1 bench.dut.u_score1.u_mem
  `define MODEL0 bench.dut.u_model0.u_mem
  `define MODEL1 bench.dut.u_model1.u_mem
  `define LIST0A bench.dut.u_list0a.u_mem
  `define LIST0B bench.dut.u_list0b.u_mem
  `define LIST1A bench.dut.u_list1a.u_mem
  `define LIST1B bench.dut.u_list1b.u_mem
  `define TREE0 bench.dut.u_tree0.u_mem
  `define TREE1 bench.dut.u_tree1.u_mem
  `define BIGRAM bench.dut.u_bigram.u_mem
  `define WORDS bench.dut.u_words.u_mem
  `define TRACE bench.dut.u_trace.u_mem
`endif

  // The space before each pin name ends the escaped instance name of the netlist
  `define PINS(mem, port) \
    .clk(mem .port``_CLK), .men(mem .port``_MEN), .wen(mem .port``_WEN), .ren(mem .port``_REN), \
    .bist_en(mem .port``_BIST_EN), .bist_clk(mem .port``_BIST_CLK), .bist_men(mem .port``_BIST_MEN), \
    .bist_wen(mem .port``_BIST_WEN), .bist_ren(mem .port``_BIST_REN), .rst_n(core_rst_n)

  // Port A of the score buffers only writes, so any read there is unused
  vse_sram_monitor u_score0_a (`PINS(`SCORE0, A), .used(1'b0), .bist_used(1'b0));
  vse_sram_monitor u_score0_b (`PINS(`SCORE0, B), .used(score0_used), .bist_used(bist_used));
  vse_sram_monitor u_score1_a (`PINS(`SCORE1, A), .used(1'b0), .bist_used(1'b0));
  vse_sram_monitor u_score1_b (`PINS(`SCORE1, B), .used(score1_used), .bist_used(bist_used));
  vse_sram_monitor u_model0_a (`PINS(`MODEL0, A), .used(model0_used), .bist_used(bist_used));
  vse_sram_monitor u_model1_a (`PINS(`MODEL1, A), .used(model1_used), .bist_used(bist_used));
  vse_sram_monitor u_list0a_a (`PINS(`LIST0A, A), .used(list0a_used), .bist_used(bist_used));
  vse_sram_monitor u_list0b_a (`PINS(`LIST0B, A), .used(list0b_used), .bist_used(bist_used));
  vse_sram_monitor u_list1a_a (`PINS(`LIST1A, A), .used(list1a_used), .bist_used(bist_used));
  vse_sram_monitor u_list1b_a (`PINS(`LIST1B, A), .used(list1b_used), .bist_used(bist_used));
  vse_sram_monitor u_tree0_a (`PINS(`TREE0, A), .used(tree0_used), .bist_used(bist_used));
  vse_sram_monitor u_tree1_a (`PINS(`TREE1, A), .used(tree1_used), .bist_used(bist_used));
  vse_sram_monitor u_bigram_a (`PINS(`BIGRAM, A), .used(bigram_used), .bist_used(bist_used));
  vse_sram_monitor u_words_a (`PINS(`WORDS, A), .used(words_used), .bist_used(bist_words_used));
  vse_sram_monitor u_trace_a (`PINS(`TRACE, A), .used(trace_used), .bist_used(bist_used));

endmodule
