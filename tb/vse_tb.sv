// Self-checking top-level testbench of the VSE search engine
`timescale 1ns/1ps

module vse_tb;

  // sizes of the bench's own copies of the case files
  localparam int MAX_TABLE_BEATS = 16384;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_UTTERANCES = 256;
  localparam int MAX_UPDATES = 16;

  // Mean frame interval of full_load. partial_load starts its frames at this interval,
  // and full_load fails when its own measurement is more than 5% away from it.
  localparam real FULL_LOAD_INTERVAL_NS = 13400.0;

  localparam logic [63:0] RESET_CONFIG = 64'h0000_0000_0000_4190;
  localparam logic [63:0] BIST_RUN = 64'h0000_0000_0100_0000;
  // A beam of 0 with a word penalty of 1 lets no restart pass a frame end, so an
  // utterance whose last frame is searched with it always ends in the
  // no-hypothesis word, whatever the tables and scores.
  localparam logic [63:0] DEAF_CONFIG = 64'h0000_0000_0001_4000;
  localparam logic [31:0] NO_HYPOTHESIS = 32'h0050_0000;
  // beam 0 with the largest scale and word penalty, also without a hypothesis
  localparam logic [63:0] DEAF_MAX_CONFIG = 64'h0000_0000_00FF_F000;
  localparam logic [63:0] MODEL_FIELDS = 64'h0000_0FFF_FFFF_C000;
  localparam logic [63:0] RING_PATTERN_A = 64'hC3A5_0F96_1E2D_7B48;
  localparam logic [63:0] RING_PATTERN_B = 64'h5A3C_E187_2B4D_96F0;

  localparam int CYCLE_LIMIT = 2500;
  // rounds of two frames dropped at once, one for each phase of clk against am_clk
  localparam int PHASES = 20;
  // Rounds of a frame's last beat released against the end of a result walk: the beat
  // at POP_BEAT_NS after a clk falling edge, the last word at POP_WORD_NS plus one clk
  // period a round, in POP_STEPS steps at each of two phases of clk against am_clk
  localparam int POP_STEPS = 12;
  localparam real POP_BEAT_NS = 60.0;
  localparam real POP_WORD_NS = 34.0;
  localparam int BIST_MIN_CYCLES = 4000;
  localparam int IDLE_LIMIT = 60000;
  localparam int IDLE_RUN_CYCLES = 24000;
  // A configuration update of the case is written while its frame is searched. The
  // frames before it get UPDATE_GAP cycles to finish, more than two frames' searches,
  // and the update follows the frame's last beat by UPDATE_DELAY cycles, well after
  // the frame has started.
  localparam int UPDATE_GAP = 6000;
  localparam int UPDATE_DELAY = 100;
  localparam int MAX_PRINTED = 40;
  localparam int MAX_FAILURES = 200;
  localparam real SKEW = 1.0;

  // result checking modes
  localparam int EXACT = 0;
  localparam int NONE_SURVIVES = 1;

  // status fields
  localparam int BIST_FAIL = 0;
  localparam int BIST_DONE = 1;
  localparam int LIST_OVERFLOW = 2;
  localparam int UTTERANCE_OPEN = 3;
  localparam int SLOTS_DROPPED = 4;
  localparam int RESTARTS_DROPPED = 5;
  localparam int FRAME_COUNT = 6;
  localparam int WORST_FRAME_CYCLES = 7;
  localparam int FRAMES_BAD = 8;
  localparam int FRAMES_IGNORED = 9;
  localparam int FIELDS = 10;

  // requests to the ring process
  localparam int RING_SHIFT = 0;
  localparam int RING_UPDATE = 1;
  localparam int RING_WRITE = 2;
  localparam int RING_CAPTURE = 3;
  localparam int RING_UPDATE_CAPTURE = 4;
  localparam int RING_RESET = 5;
  localparam int RING_RESET_READBACK = 6;
  localparam int RING_UPDATE_RESET = 7;
  localparam int RING_RESET_CAPTURE = 8;
  localparam int RING_CORE_RESET = 9;

  // requests to the model-load process
  localparam int ML_TABLES = 0;
  localparam int ML_PACKET = 1;
  localparam int ML_FILL = 2;
  localparam int ML_CORE_RESET = 3;

  // requests to the utterance process
  localparam int PLAY = 0;
  localparam int PLAY_FINISH = 1;

  typedef struct packed {
    logic [15:0] frame;
    logic [9:0] beats;
    logic [9:0] last_at;
    logic user_set;
    logic [1:0] user;
  } frame_job_t;

  // clocks
  real clk_period = 8.5;
  logic clk = 1'b0;
  logic am_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // The period is only known at run time, so this delay cannot be checked for zero.
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end
  /* verilator lint_on ZERODLY */

  initial begin
    #3.3;
    forever #5.0 am_clk = ~am_clk;
  end

  initial begin
    #11.9;
    forever #20.0 cfg_clk = ~cfg_clk;
  end

  // design under test
  logic rst_n = 1'b1;
  logic am_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [31:0] am_tdata = '0;
  logic am_tvalid = 1'b0;
  logic am_tlast = 1'b0;
  logic [1:0] am_tuser = '0;
  wire am_tready;
  logic [31:0] ml_tdata = '0;
  logic ml_tvalid = 1'b0;
  logic ml_tlast = 1'b0;
  wire ml_tready;
  wire [31:0] word_data;
  wire word_valid;
  logic word_ready = 1'b1;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_din = 1'b0;
  wire cfg_dout;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  vse dut (
    .clk(clk),
    .rst_n(rst_n),
    .am_clk(am_clk),
    .am_rst_n(am_rst_n),
    .am_tdata(am_tdata),
    .am_tvalid(am_tvalid),
    .am_tready(am_tready),
    .am_tlast(am_tlast),
    .am_tuser(am_tuser),
    .ml_tdata(ml_tdata),
    .ml_tvalid(ml_tvalid),
    .ml_tready(ml_tready),
    .ml_tlast(ml_tlast),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_din(cfg_din),
    .cfg_dout(cfg_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string case_name = "";
  string phase = "start";
  int failures = 0;
  bit finished = 1'b0;
  bit reset_applied = 1'b0;
  bit run_started = 1'b0;
  bit run_done = 1'b0;
  int idle_cycles = 0;

  // expectations of the final status capture
  bit final_check = 1'b0;
  int final_bad = 0;
  int final_ignored = 0;
  int frame_cycles = -1;
  int run_limit_us = 0;

  // Look-ahead cases that full_load plays after its own frames. Each is a slow frame
  // search on tables of its own, and the frame-time figure is the worst over them all.
  localparam int LOOKAHEAD_CASES = 4;
  string lookahead_case [LOOKAHEAD_CASES] = '{"worst_frame", "root_children", "chain_frame", "late_children"};

  // case files, one bit wider than the data so that unread lines can be told apart
  logic [35:0] table_line [MAX_TABLE_BEATS];
  logic [35:0] frame_line [MAX_FRAMES * 256];
  logic [35:0] word_line [MAX_WORDS];
  logic [67:0] status_line [MAX_UTTERANCES];
  logic [67:0] config_line [MAX_UPDATES + 2];
  logic [35:0] count_line [4];

  int table_beats = 0;
  int frames = 0;
  int utterances = 0;
  int words = 0;
  logic [63:0] case_config = RESET_CONFIG;
  int updates = 0;
  int update_frame [MAX_UPDATES];
  logic [63:0] update_value [MAX_UPDATES];

  // utterance layout of the case
  int utt_first [MAX_UTTERANCES];
  int utt_open [MAX_UTTERANCES];
  int utt_last [MAX_UTTERANCES];
  int utt_word_first [MAX_UTTERANCES];
  int utt_words [MAX_UTTERANCES];
  bit frame_ignored [MAX_FRAMES];
  int trailing_first = 0;
  int case_ignored = 0;
  int bench_ignored = 0;
  int packets = 0;
  int packet_first [MAX_PACKETS];
  int packet_beats [MAX_PACKETS];
  int costs_packet = -1;

  // result word expectations
  int expect_utt = -1;
  int expect_word = 0;
  int utt_mode [MAX_UTTERANCES];
  bit utt_done [MAX_UTTERANCES];
  real utt_done_ns [MAX_UTTERANCES];
  int words_seen = 0;
  int hold_utt = -1;
  int hold_after = 0;
  bit random_ready = 1'b0;
  logic [31:0] stall_state = 32'h2545_F491;

  // score sender
  frame_job_t send_queue [$];
  int jobs_pushed = 0;
  int jobs_done = 0;
  int job_frame = -1;
  int job_beat = 0;
  int beats_accepted = 0;
  int am_gap = 0;
  bit am_pause = 1'b0;
  // the sender waits before the last beat of this frame while it is set
  int hold_last_of = -1;
  real pace_ns = 0.0;
  real pace_start_ns = 0.0;
  int pace_index = 0;
  real first_beat_ns = -1.0;
  real last_beat_ns = 0.0;
  bit watch_am_low = 1'b0;
  bit track_am = 1'b0;
  bit am_fell = 1'b0;
  real am_fall_ns = 0.0;
  bit am_rose = 1'b0;
  real am_rise_ns = 0.0;
  // Hand-over interval: from the first beat of one frame that had to wait for a free
  // half to the first beat of the next such frame. With frames queued back to back it
  // is one frame's search and the step to the next.
  bit measure_handover = 1'b0;
  bit handover_waited = 1'b0;
  real handover_ns = 0.0;
  int handovers = 0;
  real handover_worst_ns = 0.0;

  // model-load process
  bit ml_request = 1'b0;
  int ml_op = ML_TABLES;
  int ml_packet = 0;
  int ml_gap = 0;
  int ml_slow = 0;
  logic [31:0] ml_header = '0;
  int ml_count = 0;
  logic [31:0] ml_value = '0;
  int ml_reset_cycles = 0;
  real ml_first_ns = -1.0;
  bit ml_in_packet = 1'b0;

  // ring process
  bit ring_request = 1'b0;
  int ring_op = RING_SHIFT;
  logic [63:0] ring_value = '0;
  logic [63:0] ring_result = '0;
  logic [63:0] ring_second = '0;
  int ring_bits = 64;
  real ring_reset_delay = 0.0;
  // RING_RESET_CAPTURE and RING_CORE_RESET
  int ring_edge = 3;
  int ring_lead = 0;
  bit ring_capture = 1'b1;
  int ring_low_edges = 1;
  real ring_release_ns = 2.0;
  int ring_watch = 0;
  int ring_load_edge = -1;
  int ring_request_edge = 0;
  logic [63:0] config_value = RESET_CONFIG;

  // utterance process
  bit play_request = 1'b0;
  int play_op = PLAY;
  int play_utt = 0;

  // reset bookkeeping for the output checks
  int core_reset_cycles = 0;
  int am_reset_cycles = 0;
  int core_reset_am_cycles = 0;
  int cfg_reset_cycles = 0;
  bit watch_idle = 1'b0;

  // reporting

  function automatic void fail(input string message);
    if (finished)
      return;
    failures++;
    if (failures <= MAX_PRINTED)
      $display("CHECK FAIL %0.1f ns [%s]: %s", $realtime, phase, message);
    if (failures == MAX_PRINTED)
      $display("further check failures are counted but not printed");
  endfunction

  function automatic void note(input string message);
    if (!finished)
      $display("NOTE %0.1f ns [%s]: %s", $realtime, phase, message);
  endfunction

  task automatic abort_run(input string message);
    fail(message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, message);
    end
    $finish;
  endtask

  task automatic need(input bit condition, input string message);
    if (!condition)
      abort_run({"the case cannot exercise this run: ", message});
  endtask

  always @(posedge clk) begin
    if (failures >= MAX_FAILURES)
      abort_run("too many check failures");
  end

  // status fields

  int field_lsb [FIELDS] = '{0, 13, 14, 15, 16, 24, 32, 44, 56, 60};
  logic [63:0] field_masks [FIELDS] = '{64'h0000_0000_0000_1FFF, 64'h0000_0000_0000_2000,
                                       64'h0000_0000_0000_4000, 64'h0000_0000_0000_8000,
                                       64'h0000_0000_00FF_0000, 64'h0000_0000_FF00_0000,
                                       64'h0000_0FFF_0000_0000, 64'h00FF_F000_0000_0000,
                                       64'h0F00_0000_0000_0000, 64'hF000_0000_0000_0000};
  string field_name [FIELDS] = '{"bist_fail", "bist_done", "list_overflow", "utterance_open",
                                 "slots_dropped", "restarts_dropped", "frame_count",
                                 "worst_frame_cycles", "frames_bad", "frames_ignored"};
  int field_count = FIELDS;

  function automatic logic [63:0] field_mask(input int index);
    return field_masks[index];
  endfunction

  function automatic int field(input logic [63:0] status, input int index);
    return int'((status & field_masks[index]) >> field_lsb[index]);
  endfunction

  function automatic logic [63:0] field_value(input int index, input int value);
    return (64'(value) << field_lsb[index]) & field_masks[index];
  endfunction

  function automatic void check_fields(input string what, input logic [63:0] status,
                                       input logic [63:0] expected, input logic [63:0] mask);
    for (int i = 0; i < field_count; i++) begin
      if (((status ^ expected) & mask & field_masks[i]) != 0)
        fail($sformatf("%s: status field %s expected %0d, seen %0d (status %h)", what,
                       field_name[i], field(expected, i), field(status, i), status));
    end
  endfunction

  function automatic void check_field(input string what, input logic [63:0] status,
                                      input int index, input int expected);
    check_fields(what, status, field_value(index, expected), field_masks[index]);
  endfunction

  // Memory BIST result of each macro, from the bist_fail bits of a captured status word

  localparam int MACROS = 13;
  string macro_name [MACROS] = '{"u_score0", "u_score1", "u_model0", "u_model1", "u_list0a", "u_list0b",
                                 "u_list1a", "u_list1b", "u_tree0", "u_tree1", "u_bigram", "u_words",
                                 "u_trace"};

  function automatic void report_bist(input string what, input logic [63:0] status);
    int passed;
    passed = 0;
    for (int i = 0; i < MACROS; i++) begin
      $display("BIST %s %s (bist_fail bit %0d of the status captured %s)", macro_name[i],
               status[i] ? "FAIL" : "PASS", i, what);
      if (status[i])
        fail($sformatf("%s: memory BIST failed on %s (bist_fail bit %0d)", what, macro_name[i], i));
      else
        passed++;
    end
    $display("FIGURE bist_macros_passed %0d", passed);
  endfunction

  function automatic int saturate(input int value, input int limit);
    return value > limit ? limit : value;
  endfunction

  // Every drive happens SKEW after a rising edge and every sample at a falling edge.

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #SKEW;
  endtask

  task automatic am_wait(input int cycles);
    repeat (cycles) @(posedge am_clk);
    #SKEW;
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #SKEW;
  endtask

  int clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  // watchdog on transfers; the run's own time limit is armed with the case

  always @(posedge clk) begin
    idle_cycles++;
    if (idle_cycles > IDLE_LIMIT)
      abort_run($sformatf("watchdog: no score, model-load or result transfer for %0d clk cycles",
                          IDLE_LIMIT));
  end

  // case files

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      abort_run($sformatf("cannot read %s", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    int open;
    int opener;
    int closed;
    int first;
    int word_index;
    logic [1:0] user;

    dir = {"tests/cases/", name, "/"};
    case_name = name;
    case_ignored = 0;
    require_file({dir, "counts.hex"});
    require_file({dir, "tables.hex"});
    require_file({dir, "config.hex"});
    require_file({dir, "frames.hex"});
    require_file({dir, "expected.hex"});
    require_file({dir, "status.hex"});

    for (int i = 0; i < 4; i++)
      count_line[i] = 36'h8_0000_0000;
    for (int i = 0; i < MAX_TABLE_BEATS; i++)
      table_line[i] = 36'h8_0000_0000;
    for (int i = 0; i < MAX_FRAMES * 256; i++)
      frame_line[i] = 36'h8_0000_0000;
    for (int i = 0; i < MAX_WORDS; i++)
      word_line[i] = 36'h8_0000_0000;
    for (int i = 0; i < MAX_UTTERANCES; i++)
      status_line[i] = {4'h8, 64'h0};
    for (int i = 0; i < MAX_UPDATES + 2; i++)
      config_line[i] = {4'h8, 64'h0};

    $readmemh({dir, "counts.hex"}, count_line);
    if (count_line[3][35])
      abort_run($sformatf("%scounts.hex has fewer than four lines", dir));
    table_beats = int'(count_line[0][31:0]);
    frames = int'(count_line[1][31:0]);
    utterances = int'(count_line[2][31:0]);
    words = int'(count_line[3][31:0]);
    if (table_beats < 1 || table_beats > MAX_TABLE_BEATS || frames < 1 || frames > MAX_FRAMES
        || utterances < 1 || utterances > MAX_UTTERANCES || words < 1 || words > MAX_WORDS)
      abort_run($sformatf("%scounts.hex is out of the bench's range: %0d beats, %0d frames, %0d utterances, %0d words",
                          dir, table_beats, frames, utterances, words));

    $readmemh({dir, "tables.hex"}, table_line);
    $readmemh({dir, "frames.hex"}, frame_line);
    $readmemh({dir, "expected.hex"}, word_line);
    $readmemh({dir, "status.hex"}, status_line);
    $readmemh({dir, "config.hex"}, config_line);

    if (table_line[table_beats - 1][35] || (table_beats < MAX_TABLE_BEATS && !table_line[table_beats][35]))
      abort_run($sformatf("%stables.hex does not hold %0d beats", dir, table_beats));
    if (frame_line[frames * 256 - 1][35] || (frames < MAX_FRAMES && !frame_line[frames * 256][35]))
      abort_run($sformatf("%sframes.hex does not hold %0d frames", dir, frames));
    if (word_line[words - 1][35] || (words < MAX_WORDS && !word_line[words][35]))
      abort_run($sformatf("%sexpected.hex does not hold %0d words", dir, words));
    if (status_line[utterances - 1][67] || (utterances < MAX_UTTERANCES && !status_line[utterances][67]))
      abort_run($sformatf("%sstatus.hex does not hold %0d lines", dir, utterances));
    if (config_line[0][67])
      abort_run($sformatf("%sconfig.hex is empty", dir));
    case_config = config_line[0][63:0];

    // Each further line is an update: the frame in bits 63:48, the ring value below.
    updates = 0;
    while (updates < MAX_UPDATES && !config_line[updates + 1][67]) begin
      update_frame[updates] = int'(config_line[updates + 1][63:48]);
      update_value[updates] = {39'd0, config_line[updates + 1][24:0]};
      if (config_line[updates + 1][47:24] != 0 || update_frame[updates] >= frames
          || (updates > 0 && update_frame[updates] <= update_frame[updates - 1]))
        abort_run($sformatf("%sconfig.hex: update %0d is not a configuration for a later frame", dir, updates));
      updates++;
    end
    if (!config_line[MAX_UPDATES + 1][67])
      abort_run($sformatf("%sconfig.hex has more updates than the bench can hold", dir));

    // packets of the table stream
    packets = 0;
    first = 0;
    for (int i = 0; i < table_beats; i++) begin
      if (table_line[i][32]) begin
        if (packets == MAX_PACKETS)
          abort_run("tables.hex has more packets than the bench can hold");
        packet_first[packets] = first;
        packet_beats[packets] = i - first + 1;
        if (table_line[first][31:28] == 4'd4)
          costs_packet = packets;
        packets++;
        first = i + 1;
      end
    end
    if (first != table_beats)
      abort_run($sformatf("%stables.hex does not end on ml_tlast", dir));

    // frames and utterances, opened, closed and ignored as the specification says
    open = 0;
    opener = 0;
    closed = 0;
    first = 0;
    for (int f = 0; f < frames; f++) begin
      for (int b = 0; b < 256; b++) begin
        if (frame_line[f * 256 + b][32] != (b == 255))
          abort_run($sformatf("%sframes.hex: frame %0d does not have am_tlast on beat 255 alone", dir, f));
      end
      user = frame_line[f * 256 + 255][34:33];
      frame_ignored[f] = 1'b0;
      if (user[0]) begin
        open = 1;
        opener = f;
      end else if (open == 0) begin
        frame_ignored[f] = 1'b1;
        case_ignored++;
      end
      if (open != 0 && user[1]) begin
        if (closed == MAX_UTTERANCES)
          abort_run("the case has more utterances than the bench can hold");
        utt_first[closed] = first;
        utt_open[closed] = opener;
        utt_last[closed] = f;
        closed++;
        first = f + 1;
        open = 0;
      end
    end
    trailing_first = first;
    for (int i = 0; i < updates; i++) begin
      if (frame_ignored[update_frame[i]] || update_frame[i] >= first)
        abort_run($sformatf("%sconfig.hex: update %0d falls on frame %0d, outside an utterance", dir, i,
                            update_frame[i]));
    end
    if (closed != utterances)
      abort_run($sformatf("%sframes.hex closes %0d utterances, counts.hex says %0d", dir, closed, utterances));

    word_index = 0;
    for (int u = 0; u < utterances; u++) begin
      utt_word_first[u] = word_index;
      while (word_index < words && !word_line[word_index][20])
        word_index++;
      if (word_index == words)
        abort_run($sformatf("%sexpected.hex: utterance %0d has no last word", dir, u));
      word_index++;
      utt_words[u] = word_index - utt_word_first[u];
    end
    if (word_index != words)
      abort_run($sformatf("%sexpected.hex holds words after the last utterance", dir));

    for (int u = 0; u < MAX_UTTERANCES; u++) begin
      utt_mode[u] = EXACT;
      utt_done[u] = 1'b0;
      utt_done_ns[u] = 0.0;
    end

    note($sformatf("case %s: %0d table beats in %0d packets, %0d frames, %0d utterances, %0d words, configuration %h",
                   name, table_beats, packets, frames, utterances, words, case_config));
    if (updates > 0)
      note($sformatf("case %s: %0d configuration updates during frames", name, updates));
  endtask

  // result words

  function automatic void expect_from(input int utterance);
    expect_utt = utterance;
    expect_word = 0;
    if (utterance >= 0 && utterance < MAX_UTTERANCES)
      utt_done[utterance] = 1'b0;
  endfunction

  function automatic void take_word(input logic [31:0] word);
    logic [31:0] expected;
    bit last;

    words_seen++;
    if (expect_utt < 0) begin
      fail($sformatf("result word %h where none may be sent", word));
      return;
    end
    if (expect_utt >= utterances) begin
      fail($sformatf("result word %h after the last utterance", word));
      return;
    end

    if (utt_mode[expect_utt] == NONE_SURVIVES) begin
      if (word != NO_HYPOTHESIS)
        fail($sformatf("utterance %0d word %0d: expected %h, seen %h", expect_utt, expect_word,
                       NO_HYPOTHESIS, word));
      last = 1'b1;
    end else begin
      expected = word_line[utt_word_first[expect_utt] + expect_word][31:0];
      if (word != expected)
        fail($sformatf("utterance %0d word %0d: expected %h, seen %h", expect_utt, expect_word,
                       expected, word));
      last = expected[20];
    end

    expect_word++;
    if (last) begin
      utt_done[expect_utt] = 1'b1;
      utt_done_ns[expect_utt] = $realtime;
      expect_from(expect_utt + 1);
    end
  endfunction

  // A transfer is judged at the falling edge before the rising edge that makes it.
  logic word_seen_valid = 1'b0;
  logic word_seen_ready = 1'b0;
  logic [31:0] word_seen_data = '0;

  always @(negedge clk) begin
    if (!rst_n || !reset_applied) begin
      word_seen_valid <= 1'b0;
    end else begin
      if (word_seen_valid && !word_seen_ready) begin
        if (!word_valid)
          fail($sformatf("word_valid fell without a transfer (word %h)", word_seen_data));
        else if (word_data != word_seen_data)
          fail($sformatf("word_data changed from %h to %h while waiting for word_ready",
                         word_seen_data, word_data));
      end
      if (word_valid && word_ready) begin
        idle_cycles = 0;
        take_word(word_data);
      end
      word_seen_valid <= word_valid;
      word_seen_ready <= word_ready;
      word_seen_data <= word_data;
    end
  end

  function automatic bit next_stall();
    stall_state ^= stall_state << 13;
    stall_state ^= stall_state >> 17;
    stall_state ^= stall_state << 5;
    return stall_state[2:0] < 3'd3;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #SKEW;
      if (hold_utt >= 0 && expect_utt == hold_utt && expect_word >= hold_after)
        word_ready = 1'b0;
      else if (random_ready)
        word_ready = !next_stall();
      else
        word_ready = 1'b1;
    end
  end

  task automatic wait_utterance(input int utterance);
    phase = $sformatf("waiting for the results of utterance %0d", utterance);
    while (!utt_done[utterance])
      clk_wait(1);
  endtask

  // Waits until the results of hold_utt are held with a word waiting.
  task automatic wait_held();
    phase = $sformatf("waiting for held results of utterance %0d", hold_utt);
    while (!(expect_utt == hold_utt && expect_word >= hold_after && !word_ready && word_valid))
      clk_wait(1);
  endtask

  // score frames

  function automatic frame_job_t frame_job(input int frame);
    frame_job_t job;
    job.frame = 16'(frame);
    job.beats = 10'd256;
    job.last_at = 10'd255;
    job.user_set = 1'b0;
    job.user = 2'b00;
    return job;
  endfunction

  function automatic void push_job(input frame_job_t job);
    send_queue.push_back(job);
    jobs_pushed++;
  endfunction

  function automatic void push_frames(input int first, input int last);
    for (int f = first; f <= last; f++)
      push_job(frame_job(f));
  endfunction

  initial begin
    frame_job_t job;
    logic [35:0] line;
    bit taken;
    bit waited;

    forever begin
      @(posedge am_clk);
      #SKEW;
      while (send_queue.size() > 0) begin
        job = send_queue.pop_front();
        if (pace_ns > 0.0) begin
          while ($realtime < pace_start_ns + pace_index * pace_ns)
            am_wait(1);
          pace_index++;
        end
        job_frame = int'(job.frame);
        job_beat = 0;
        for (int b = 0; b < int'(job.beats); b++) begin
          while (am_pause || (int'(job.frame) == hold_last_of && b == int'(job.last_at))) begin
            am_tvalid = 1'b0;
            am_wait(1);
          end
          line = frame_line[int'(job.frame) * 256 + b % 256];
          am_tdata = line[31:0];
          am_tlast = b == int'(job.last_at);
          am_tuser = job.user_set ? job.user : line[34:33];
          am_tvalid = 1'b1;
          waited = 1'b0;
          do begin
            @(negedge am_clk);
            taken = am_tready;
            waited |= !taken;
            @(posedge am_clk);
            #SKEW;
          end while (!taken);
          if (b == 0 && measure_handover) begin
            if (waited && handover_waited) begin
              handovers++;
              if ($realtime - handover_ns > handover_worst_ns)
                handover_worst_ns = $realtime - handover_ns;
            end
            handover_waited = waited;
            handover_ns = $realtime;
          end
          idle_cycles = 0;
          beats_accepted++;
          job_beat = b + 1;
          if (first_beat_ns < 0.0)
            first_beat_ns = $realtime - SKEW;
          last_beat_ns = $realtime - SKEW;
          if (am_gap > 0 && b + 1 < int'(job.beats)) begin
            am_tvalid = 1'b0;
            am_wait(am_gap);
          end
        end
        am_tvalid = 1'b0;
        am_tlast = 1'b0;
        jobs_done++;
      end
    end
  end

  task automatic wait_sent();
    phase = "sending score frames";
    while (jobs_done < jobs_pushed)
      clk_wait(1);
  endtask

  function automatic void start_handovers();
    measure_handover = 1'b1;
    handover_waited = 1'b0;
    handovers = 0;
    handover_worst_ns = 0.0;
  endfunction

  // Worst hand-over interval in clk cycles. A case whose frames never queued cannot
  // give one, and the run fails then.
  function automatic int worst_handover(input int least);
    measure_handover = 1'b0;
    if (handovers < least)
      fail($sformatf("case %s: %0d hand-over intervals measured, expected %0d or more", case_name,
                     handovers, least));
    return int'(handover_worst_ns / clk_period);
  endfunction

  task automatic wait_beat(input int frame, input int beat);
    phase = $sformatf("sending frame %0d", frame);
    while (!(job_frame == frame && job_beat >= beat))
      am_wait(1);
  endtask

  always @(negedge am_clk) begin
    if (watch_am_low && am_tready && am_rst_n) begin
      fail("am_tready rose while results were held");
      watch_am_low = 1'b0;
    end
    if (track_am) begin
      if (!am_tready && !am_fell) begin
        am_fell = 1'b1;
        am_fall_ns = $realtime;
      end else if (am_tready && am_fell && !am_rose) begin
        am_rose = 1'b1;
        am_rise_ns = $realtime;
      end
    end
  end

  // Model load. ML_CORE_RESET pulses rst_n and offers the packet in the first
  // cycle after release.

  task automatic ml_send_beat(input logic [32:0] beat, input int gap);
    bit taken;
    ml_tdata = beat[31:0];
    ml_tlast = beat[32];
    ml_tvalid = 1'b1;
    do begin
      @(negedge clk);
      taken = ml_tready;
      if (!taken && ml_in_packet && rst_n)
        fail("ml_tready low inside a model-load packet");
      @(posedge clk);
      #SKEW;
    end while (!taken);
    idle_cycles = 0;
    if (ml_first_ns < 0.0)
      ml_first_ns = $realtime - SKEW;
    ml_in_packet = !beat[32];
    if (gap > 0) begin
      ml_tvalid = 1'b0;
      clk_wait(gap);
    end
  endtask

  initial begin
    int first;
    int last;
    forever begin
      @(posedge clk);
      #SKEW;
      if (ml_request) begin
        if (ml_op == ML_CORE_RESET) begin
          rst_n = 1'b0;
          clk_wait(ml_reset_cycles);
          rst_n = 1'b1;
        end
        if (ml_op == ML_FILL) begin
          for (int i = 0; i <= ml_count; i++)
            ml_send_beat({i == ml_count, i == 0 ? ml_header : ml_value}, 0);
        end else begin
          first = ml_op == ML_TABLES ? 0 : ml_packet;
          last = ml_op == ML_TABLES ? packets - 1 : ml_packet;
          for (int p = first; p <= last; p++) begin
            for (int i = 0; i < packet_beats[p]; i++)
              ml_send_beat(table_line[packet_first[p] + i][32:0], i < ml_slow ? ml_gap : 0);
          end
        end
        ml_tvalid = 1'b0;
        ml_tlast = 1'b0;
        ml_request = 1'b0;
      end
    end
  end

  task automatic ml_start(input int op, input int packet);
    while (ml_request)
      clk_wait(1);
    ml_op = op;
    ml_packet = packet;
    ml_gap = 0;
    ml_slow = 0;
    ml_reset_cycles = 30;
    ml_request = 1'b1;
  endtask

  task automatic ml_wait();
    while (ml_request)
      clk_wait(1);
  endtask

  task automatic ml_fill(input logic [31:0] header, input int count, input logic [31:0] value);
    ml_start(ML_FILL, 0);
    ml_header = header;
    ml_count = count;
    ml_value = value;
    ml_wait();
  endtask

  task automatic load_tables();
    phase = "loading tables";
    ml_start(ML_TABLES, 0);
    ml_wait();
  endtask

  // configuration ring

  // Shifts value in, bit 63 first, and reads the ring's old contents from
  // cfg_dout. Starts on a drive point of cfg_clk.
  task automatic ring_exchange(input logic [63:0] value, output logic [63:0] seen);
    for (int i = ring_bits - 1; i >= 0; i--) begin
      cfg_din = value[i];
      cfg_shift = 1'b1;
      cfg_update = 1'b0;
      @(negedge cfg_clk);
      seen[i] = cfg_dout;
      @(posedge cfg_clk);
      #SKEW;
    end
    cfg_shift = 1'b0;
    cfg_din = 1'b0;
  endtask

  int cfg_edges = 0;

  always @(posedge cfg_clk)
    cfg_edges++;

  initial begin
    int released;

    forever begin
      @(posedge cfg_clk);
      #SKEW;
      if (ring_request) begin
        // cfg_rst_n alone, then a capture on edge ring_edge after the release
        if (ring_op == RING_RESET_CAPTURE) begin
          cfg_rst_n = 1'b0;
          cfg_wait(4);
          cfg_rst_n = 1'b1;
          cfg_wait(ring_edge - 1);
        end

        // rst_n alone, released ring_release_ns after a cfg_clk edge. The update or
        // capture goes ring_lead edges before rst_n falls, or else on edge ring_edge
        // counted from the release, where 0 is the last edge with rst_n low and -1 the
        // first edge after ml_tready is high again. The ring's word must have bit 63
        // set, so that cfg_dout shows the edge at which the status word is loaded.
        if (ring_op == RING_CORE_RESET) begin
          if (ring_lead > 0) begin
            cfg_update = 1'b1;
            cfg_shift = ring_capture;
            cfg_wait(1);
            cfg_update = 1'b0;
            cfg_shift = 1'b0;
            cfg_wait(ring_lead - 1);
          end
          rst_n = 1'b0;
          cfg_wait(ring_low_edges - 1);
          if (ring_lead == 0 && ring_edge == 0) begin
            cfg_update = 1'b1;
            cfg_shift = ring_capture;
          end
          @(posedge cfg_clk);
          #(ring_release_ns);
          rst_n = 1'b1;
          released = cfg_edges;
          ring_load_edge = cfg_dout ? -1 : 0;
          cfg_update = 1'b0;
          cfg_shift = 1'b0;
          ring_request_edge = 0;
          if (ring_lead == 0 && ring_edge != 0) begin
            if (ring_edge < 0) begin
              while (!ml_tready)
                clk_wait(1);
            end else if (ring_edge > 1) begin
              cfg_wait(ring_edge - 1);
            end
            cfg_update = 1'b1;
            cfg_shift = ring_capture;
            cfg_wait(1);
            ring_request_edge = cfg_edges - released;
            cfg_update = 1'b0;
            cfg_shift = 1'b0;
          end
          while (cfg_edges - released < ring_watch) begin
            cfg_wait(1);
            if (!cfg_dout && ring_load_edge < 0)
              ring_load_edge = cfg_edges - released;
          end
        end

        // cfg_rst_n follows the update edge by ring_reset_delay, while the update is
        // still crossing into the core
        if (ring_op == RING_UPDATE_RESET) begin
          cfg_update = 1'b1;
          cfg_shift = 1'b0;
          @(posedge cfg_clk);
          #(ring_reset_delay);
          cfg_update = 1'b0;
          cfg_rst_n = 1'b0;
          cfg_wait(4);
          cfg_rst_n = 1'b1;
          cfg_wait(4);
        end
        if (ring_op == RING_UPDATE || ring_op == RING_UPDATE_CAPTURE) begin
          cfg_update = 1'b1;
          cfg_shift = 1'b0;
          cfg_wait(1);
        end
        if (ring_op == RING_CAPTURE || ring_op == RING_UPDATE_CAPTURE || ring_op == RING_RESET_READBACK
            || ring_op == RING_RESET_CAPTURE) begin
          cfg_update = 1'b1;
          cfg_shift = 1'b1;
          cfg_wait(1);
        end
        cfg_update = 1'b0;
        cfg_shift = 1'b0;
        if (ring_op == RING_RESET || ring_op == RING_RESET_READBACK) begin
          cfg_rst_n = 1'b0;
          cfg_wait(4);
          cfg_rst_n = 1'b1;
        end
        if (ring_op == RING_CAPTURE || ring_op == RING_UPDATE_CAPTURE)
          cfg_wait(14);
        if (ring_op == RING_RESET_CAPTURE)
          cfg_wait(12);

        // after a reset the readback shifts from the first cycle after release
        if (ring_op == RING_RESET_READBACK) begin
          ring_exchange(RING_PATTERN_A, ring_result);
          ring_exchange(ring_value, ring_second);
        end else if (ring_op inside {RING_SHIFT, RING_WRITE, RING_CAPTURE, RING_UPDATE_CAPTURE, RING_RESET_CAPTURE}
                     || (ring_op == RING_CORE_RESET && ring_capture)) begin
          ring_exchange(ring_value, ring_result);
        end

        if (ring_op == RING_WRITE) begin
          cfg_update = 1'b1;
          cfg_wait(1);
          cfg_update = 1'b0;
        end

        // An update crosses into clk through a synchronizer, so it gets a few
        // cfg_clk cycles before a frame may count on it.
        if (ring_op == RING_WRITE || ring_op == RING_UPDATE || ring_op == RING_RESET
            || (ring_op == RING_CORE_RESET && !ring_capture))
          cfg_wait(4);
        ring_request = 1'b0;
      end
    end
  end

  task automatic ring(input int op, input logic [63:0] value, output logic [63:0] result);
    while (ring_request)
      cfg_wait(1);
    ring_op = op;
    ring_value = value;
    ring_request = 1'b1;
    while (ring_request)
      cfg_wait(1);
    result = ring_result;
  endtask

  task automatic write_config(input logic [63:0] value);
    logic [63:0] old;
    ring(RING_WRITE, value, old);
    config_value = value;
  endtask

  task automatic capture_status(output logic [63:0] status);
    ring(RING_CAPTURE, config_value, status);
  endtask

  // outputs while a domain is in reset, and in idle

  always @(negedge clk) begin
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles >= 2) begin
      if (word_valid)
        fail("word_valid high while rst_n is asserted");
      if (ml_tready)
        fail("ml_tready high while rst_n is asserted");
    end
    if (watch_idle) begin
      if (word_valid)
        fail("word_valid high in idle");
      if (!am_tready)
        fail("am_tready low in idle");
      if (!ml_tready)
        fail("ml_tready low in idle");
    end
  end

  always @(negedge am_clk) begin
    if (!am_rst_n)
      am_reset_cycles++;
    else
      am_reset_cycles = 0;
    if (!rst_n)
      core_reset_am_cycles++;
    else
      core_reset_am_cycles = 0;
    if (am_reset_cycles >= 2 && am_tready)
      fail("am_tready high while am_rst_n is asserted");
    else if (core_reset_am_cycles >= 4 && am_tready)
      fail("am_tready high while rst_n is asserted");
  end

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_reset_cycles++;
    else
      cfg_reset_cycles = 0;
    if (cfg_reset_cycles >= 2 && cfg_dout != RESET_CONFIG[63])
      fail("cfg_dout is not the ring's reset value while cfg_rst_n is asserted");
  end

  // utterances

  task automatic check_utterance_status(input int utterance, input logic [63:0] mask);
    logic [63:0] status;
    clk_wait(20);
    phase = $sformatf("status after utterance %0d", utterance);
    capture_status(status);
    check_fields($sformatf("utterance %0d", utterance), status, status_line[utterance][63:0], mask);
  endtask

  // PLAY sends an utterance's frames, and both wait for its results and check the
  // status after them.
  initial begin
    forever begin
      @(posedge clk);
      #SKEW;
      if (play_request) begin
        if (play_op == PLAY) begin
          expect_from(play_utt);
          play_frames(play_utt);
        end
        wait_utterance(play_utt);
        check_utterance_status(play_utt, utt_mode[play_utt] == EXACT ? MODEL_FIELDS : field_mask(FRAME_COUNT));
        play_request = 1'b0;
      end
    end
  end

  // Sends an utterance's frames with the case's updates in between. An update's frame
  // is sent alone once the frames before it are done, and the update is written while
  // that frame is searched, so the search takes it from the next frame on.
  task automatic play_frames(input int utterance);
    logic [63:0] seen;
    int next;
    next = utt_first[utterance];
    for (int i = 0; i < updates; i++) begin
      if (update_frame[i] >= next && update_frame[i] <= utt_last[utterance]) begin
        if (update_frame[i] > next)
          push_frames(next, update_frame[i] - 1);
        wait_sent();
        phase = $sformatf("update %0d before frame %0d", i, update_frame[i]);
        ring(RING_SHIFT, update_value[i], seen);
        clk_wait(UPDATE_GAP);
        push_frames(update_frame[i], update_frame[i]);
        wait_sent();
        clk_wait(UPDATE_DELAY);
        phase = $sformatf("update %0d in frame %0d", i, update_frame[i]);
        ring(RING_UPDATE, update_value[i], seen);
        config_value = update_value[i];
        next = update_frame[i] + 1;
      end
    end
    if (next <= utt_last[utterance])
      push_frames(next, utt_last[utterance]);
  endtask

  function automatic bit has_update(input int utterance);
    for (int i = 0; i < updates; i++) begin
      if (update_frame[i] >= utt_first[utterance] && update_frame[i] <= utt_last[utterance])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic utterance_call(input int op, input int utterance);
    play_op = op;
    play_utt = utterance;
    play_request = 1'b1;
    while (play_request)
      clk_wait(1);
  endtask

  task automatic play(input int utterance);
    utterance_call(PLAY, utterance);
  endtask

  task automatic finish_utterance(input int utterance);
    utterance_call(PLAY_FINISH, utterance);
  endtask

  task automatic play_rest(input int from);
    for (int u = from; u < utterances; u++)
      play(u);
    if (trailing_first < frames)
      push_frames(trailing_first, frames - 1);
    wait_sent();
  endtask

  // Waits until every queued frame has been sent, while the results of utterance are held.
  task automatic wait_frames_taken(input int round, input int utterance);
    int waited;
    waited = 0;
    while (jobs_done < jobs_pushed && waited < 20000) begin
      clk_wait(1);
      waited++;
    end
    if (jobs_done < jobs_pushed)
      abort_run($sformatf("round %0d: the two frames after utterance %0d were not both taken while its results were held",
                          round, utterance));
  endtask

  // Two frames outside an utterance wait behind the held results of a short one. When
  // the walk ends both are dropped on consecutive cycles, and both halves must come
  // back. Each round raises word_ready on a clk edge of another phase against am_clk,
  // since 20 clk cycles make 17 am_clk cycles.
  task automatic drop_two_frames();
    frame_job_t job;
    int target;
    int waited;

    target = -1;
    for (int u = 0; u < utterances && target < 0; u++) begin
      if (utt_first[u] == utt_open[u] && utt_last[u] > utt_open[u] && utt_last[u] - utt_open[u] < 5
          && !has_update(u))
        target = u;
    end
    need(target >= 0, "no utterance of two to five frames");
    note($sformatf("%0d rounds of two frames dropped at once after utterance %0d", PHASES, target));
    job = frame_job(utt_open[target]);
    job.user_set = 1'b1;
    job.user = 2'b00;

    for (int round = 0; round < PHASES; round++) begin
      phase = $sformatf("round %0d of two frames dropped at once", round);
      hold_utt = target;
      hold_after = 0;
      expect_from(target);
      push_frames(utt_first[target], utt_last[target]);
      push_job(job);
      push_job(job);
      wait_held();
      wait_frames_taken(round, target);
      clk_wait(100);
      if (am_tready)
        fail("am_tready high with two frames waiting behind held results");

      while (clk_edges % PHASES != round)
        clk_wait(1);
      @(negedge clk);
      hold_utt = -1;
      wait_utterance(target);
      waited = 0;
      while (!am_tready && waited < 1000) begin
        am_wait(1);
        waited++;
      end
      if (!am_tready)
        abort_run($sformatf("round %0d: am_tready stayed low after the two frames were dropped", round));
      check_utterance_status(target, MODEL_FIELDS);
    end
    bench_ignored += 2 * PHASES;
  endtask

  // A frame that arrives in the cycle in which the frame ahead of it leaves the queue.
  // Each round holds the result walk of a one-frame utterance before its last word,
  // sends the opening frame of a two-frame utterance, which waits in the core's frame
  // queue, and holds the second frame before its last beat. From a clk falling edge of
  // a fixed phase against am_clk, the last beat is released after POP_BEAT_NS and the
  // word after POP_WORD_NS plus one clk period more each round. The walk then ends, and
  // the opening frame is taken, one cycle later each round, while the last frame arrives
  // in the same cycle every time, so one round of the POP_STEPS takes the opening frame
  // in the cycle in which the last one arrives. The steps run at two phases, 10 clk
  // cycles apart. Before every round the queue's second entry holds a frame without
  // am_tuser bits: two such frames wait behind the two-frame utterance's held results
  // and are dropped when its walk ends, as in drop_two_frames. A last frame written to
  // that entry instead of the head would lose its last flag, and the two-frame
  // utterance would stay open without a result.
  task automatic push_at_pop();
    frame_job_t job;
    int single;
    int pair;
    int waited;
    int step;
    real word_ns;

    single = -1;
    pair = -1;
    for (int u = 0; u < utterances; u++) begin
      if (single < 0 && utt_first[u] == utt_open[u] && utt_last[u] == utt_open[u] && !has_update(u))
        single = u;
      if (pair < 0 && utt_first[u] == utt_open[u] && utt_last[u] == utt_open[u] + 1 && !has_update(u))
        pair = u;
    end
    need(single >= 0, "no one-frame utterance");
    need(pair >= 0, "no two-frame utterance");
    note($sformatf("%0d rounds of the last frame of utterance %0d arriving as the walk of utterance %0d ends",
                   2 * POP_STEPS, pair, single));
    job = frame_job(utt_open[pair]);
    job.user_set = 1'b1;
    job.user = 2'b00;

    for (int round = 0; round < 2 * POP_STEPS; round++) begin
      phase = $sformatf("round %0d of a frame arriving as the walk ends", round);
      step = round % POP_STEPS;
      word_ns = POP_WORD_NS + step * clk_period;
      hold_utt = single;
      hold_after = utt_words[single] - 1;
      expect_from(single);
      push_frames(utt_first[single], utt_last[single]);
      wait_held();

      // The opening frame waits in the queue and the last frame stops before its last beat.
      hold_last_of = utt_last[pair];
      push_frames(utt_first[pair], utt_last[pair]);
      waited = 0;
      while (!(job_frame == utt_last[pair] && job_beat == 255) && waited < 20000) begin
        clk_wait(1);
        waited++;
      end
      if (!(job_frame == utt_last[pair] && job_beat == 255))
        abort_run($sformatf("round %0d: frame %0d did not reach its last beat while the results were held", round,
                            utt_last[pair]));
      clk_wait(100);

      while (clk_edges % PHASES != (round < POP_STEPS ? 0 : PHASES / 2))
        clk_wait(1);
      @(negedge clk);
      fork
        begin
          #(POP_BEAT_NS);
          hold_last_of = -1;
        end
        begin
          #(word_ns);
          hold_utt = -1;
        end
      join

      waited = 0;
      while (!utt_done[single] && waited < 20000) begin
        clk_wait(1);
        waited++;
      end
      if (!utt_done[single])
        abort_run($sformatf("round %0d: the last word of utterance %0d was not taken", round, single));

      // The two-frame utterance's results are held before their first word while two
      // frames without am_tuser bits arrive, which refills the queue's second entry.
      hold_utt = pair;
      hold_after = 0;
      expect_from(pair);
      push_job(job);
      push_job(job);
      phase = $sformatf("round %0d: waiting for held results of utterance %0d", round, pair);
      waited = 0;
      while (!(expect_utt == pair && !word_ready && word_valid) && waited < 20000) begin
        clk_wait(1);
        waited++;
      end
      if (!(expect_utt == pair && !word_ready && word_valid))
        abort_run($sformatf("round %0d: no result of utterance %0d within 20,000 cycles; its last beat was released %0.1f ns before the last word of utterance %0d",
                            round, pair, word_ns - POP_BEAT_NS, single));
      wait_frames_taken(round, pair);
      clk_wait(100);
      hold_utt = -1;
      wait_utterance(pair);
      check_utterance_status(pair, MODEL_FIELDS);
    end
    bench_ignored += 4 * POP_STEPS;
  endtask

  function automatic int first_long_utterance(input int from, input int frames_needed);
    for (int u = from; u < utterances; u++) begin
      if (utt_last[u] - utt_open[u] + 1 >= frames_needed)
        return u;
    end
    return -1;
  endfunction

  function automatic int interrupted_frame(input int utterance);
    return utt_last[utterance] > utt_open[utterance] ? utt_open[utterance] + 1 : utt_open[utterance];
  endfunction

  function automatic int ignored_before(input int frame);
    int count = 0;
    for (int f = 0; f < frame; f++)
      count += int'(frame_ignored[f]);
    return count;
  endfunction

  function automatic void expect_final(input int bad, input int ignored);
    final_check = 1'b1;
    final_bad = bad;
    final_ignored = ignored;
  endfunction

  // start and end of every run

  function automatic string case_of(input string test);
    if (test == "full_load" || test == "idle")
      return "full_load";
    if (test == "partial_load" || test == "limits" || test == "long")
      return test;
    return "utterances";
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("vse_tb: test %s, clk period %0.3f ns", test_name, clk_period);
    if (!(test_name inside {"full_load", "partial_load", "idle", "utterances", "reset_core", "reset_am",
                            "reset_cfg", "model_load", "cfg_ring", "bist", "limits", "long"}))
      abort_run($sformatf("unknown test %s", test_name));
    case_name = case_of(test_name);
    load_case(case_name);
    need(updates == 0 || test_name inside {"utterances", "limits", "long"},
         "configuration updates are only sent by the runs that play every utterance in turn");
    // full_load raises the limit for each look-ahead case it loads
    run_limit_us = 2000 + 60 * frames + table_beats / 2;
    fork
      begin
        while ($realtime < 1000.0 * run_limit_us)
          #1000;
        abort_run($sformatf("watchdog: run not finished after %0d us", run_limit_us));
      end
    join_none

    // Resets start released, so that every reset synchronizer fills with ones and
    // then sees a real falling edge, whatever the flops held at time 0.
    phase = "reset";
    cfg_wait(4);
    rst_n = 1'b0;
    am_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_applied = 1'b1;
    cfg_wait(12);
    cfg_rst_n = 1'b1;
    am_wait(3);
    am_rst_n = 1'b1;
    clk_wait(5);
    rst_n = 1'b1;
    phase = "waiting for am_tready and ml_tready after reset";
    for (int i = 0; i < 2000 && !(am_tready && ml_tready); i++)
      clk_wait(1);
    if (!(am_tready && ml_tready))
      fail($sformatf("am_tready %b and ml_tready %b not both high 2000 cycles after reset",
                     am_tready, ml_tready));
    run_started = 1'b1;
  end

  task automatic wait_start();
    while (!run_started)
      clk_wait(1);
  endtask

  initial begin
    logic [63:0] status;
    while (!run_done)
      clk_wait(1);
    if (final_check) begin
      clk_wait(2000);
      phase = "final status";
      capture_status(status);
      check_field("final", status, BIST_FAIL, 0);
      check_field("final", status, BIST_DONE, 0);
      check_field("final", status, UTTERANCE_OPEN, 0);
      check_field("final", status, FRAMES_BAD, saturate(final_bad, 15));
      check_field("final", status, FRAMES_IGNORED, saturate(final_ignored, 15));
      $display("FIGURE status_worst_frame_cycles %0d", field(status, WORST_FRAME_CYCLES));
      if (field(status, WORST_FRAME_CYCLES) == 0)
        fail("worst_frame_cycles 0 after searched frames");

      // The field saturates at 4,095, so full_load reports the measured hand-over
      // interval instead and leaves the limit to sign-off.
      if (frame_cycles >= 0)
        $display("FIGURE worst_frame_cycles %0d", frame_cycles);
      else if (field(status, WORST_FRAME_CYCLES) >= CYCLE_LIMIT)
        fail($sformatf("worst_frame_cycles %0d, expected below %0d", field(status, WORST_FRAME_CYCLES),
                       CYCLE_LIMIT));
      if (expect_utt != utterances)
        fail($sformatf("results end before utterance %0d of %0d", expect_utt, utterances));
    end
    if (!finished) begin
      $display("%s: %0d result words seen", test_name, words_seen);
      finished = 1'b1;
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d check failures", test_name, failures);
    end
    $finish;
  end

  // full_load, partial_load, utterances, limits and long: every utterance in turn,
  // with the status after each

  initial begin
    logic [63:0] status;
    int stall;
    int walk_end;
    int best;
    int seed;
    int beats_before;
    int waited;
    real interval;
    int case_cycles;
    int ignored;

    wait_start();
    if (test_name inside {"full_load", "partial_load", "utterances", "limits", "long"}) begin
      write_config(case_config);
      load_tables();
      if (test_name == "utterances") begin
        drop_two_frames();
        push_at_pop();
      end
      if (test_name == "full_load")
        start_handovers();

      // The results of utterance stall are held after its first words while the
      // next utterance's frames arrive. That utterance must wait, so two frames
      // fill the buffer and am_tready stays low until the words are taken.
      stall = -1;
      walk_end = -1;
      phase = "streaming";
      if (test_name == "utterances") begin
        seed = 0;
        if ($value$plusargs("seed=%d", seed))
          stall_state = 32'(seed) * 32'h9E37_79B9 | 32'h1;
        random_ready = 1'b1;
        best = 0;
        for (int u = 0; u + 1 < utterances; u++) begin
          if (utt_last[u + 1] > utt_first[u + 1] && utt_words[u] > best) begin
            stall = u;
            best = utt_words[u];
          end
        end
        need(stall >= 0, "no utterance is followed by one of two or more frames");
        need(!has_update(stall) && !has_update(stall + 1), "a configuration update around the held results");
        hold_after = utt_words[stall] > 2 ? 2 : utt_words[stall] - 1;
        note($sformatf("results of utterance %0d are held after %0d words", stall, hold_after));

        // The last word of another utterance is held until the next utterance's
        // opening frame has arrived, so that frame starts as the result walk ends.
        for (int u = utterances - 2; u >= 0 && walk_end < 0; u--) begin
          if (u != stall && u != stall + 1 && u + 1 != stall)
            walk_end = u;
        end
        need(walk_end >= 0, "no utterance apart from the held ones for the walk-end frame");
        note($sformatf("last word of utterance %0d is held until the opening frame of utterance %0d arrives",
                       walk_end, walk_end + 1));
      end
      if (test_name == "limits")
        random_ready = 1'b1;

      if (test_name == "partial_load") begin
        pace_ns = FULL_LOAD_INTERVAL_NS;
        pace_start_ns = $realtime;
        pace_index = 0;
      end
      if (test_name inside {"full_load", "partial_load"})
        $display("FIGURE window_start_ns %0.0f", $realtime);

      for (int u = 0; u < utterances; u++) begin
        if (u == stall) begin
          hold_utt = u;
          expect_from(u);
          push_frames(utt_first[u], utt_last[u]);
          wait_held();
          beats_before = beats_accepted;
          push_frames(utt_first[u + 1], utt_last[u + 1]);

          phase = "waiting for two buffered frames while results are held";
          waited = 0;
          while (beats_accepted - beats_before < 512 && waited < 20000) begin
            am_wait(1);
            waited++;
          end
          am_wait(20);
          if (am_tready)
            fail("am_tready high with two frames buffered while results are held");
          if (frame_line[utt_first[u + 1] * 256 + 255][33] && beats_accepted - beats_before != 512)
            fail($sformatf("%0d beats accepted while results were held, expected 512 (two frames)",
                           beats_accepted - beats_before));

          watch_am_low = 1'b1;
          phase = "status while results are held";
          capture_status(status);
          check_fields($sformatf("utterance %0d in its result walk", u), status,
                       status_line[u][63:0], MODEL_FIELDS & ~field_mask(UTTERANCE_OPEN));
          clk_wait(2000);
          if (!word_valid)
            fail("no result word waiting while word_ready is held low");
          watch_am_low = 1'b0;
          hold_utt = -1;
          wait_utterance(u);
        end else if (u == walk_end) begin
          hold_utt = u;
          hold_after = utt_words[u] - 1;
          expect_from(u);
          push_frames(utt_first[u], utt_last[u]);
          wait_held();
          capture_status(status);
          check_fields($sformatf("utterance %0d before its last word", u), status, status_line[u][63:0],
                       MODEL_FIELDS & ~field_mask(UTTERANCE_OPEN));
          push_frames(utt_first[u + 1], utt_open[u + 1]);
          wait_beat(utt_open[u + 1], 256);
          hold_utt = -1;
          wait_utterance(u);
          if (utt_open[u + 1] < utt_last[u + 1])
            push_frames(utt_open[u + 1] + 1, utt_last[u + 1]);
        end else if (u > 0 && (u - 1 == stall || u - 1 == walk_end)) begin
          finish_utterance(u);
        end else begin
          play(u);
        end
      end
      if (trailing_first < frames)
        push_frames(trailing_first, frames - 1);
      wait_sent();
      random_ready = 1'b0;

      if (test_name inside {"full_load", "partial_load"}) begin
        $display("FIGURE window_end_ns %0.0f", $realtime);
        interval = frames > 1 ? (last_beat_ns - first_beat_ns) / (frames - 1) : 0.0;
        $display("FIGURE mean_frame_interval_ns %0.1f", interval);
        if (test_name == "full_load"
            && (interval < 0.95 * FULL_LOAD_INTERVAL_NS || interval > 1.05 * FULL_LOAD_INTERVAL_NS))
          fail($sformatf("mean frame interval %0.1f ns is more than 5%% from the partial_load interval %0.1f ns",
                         interval, FULL_LOAD_INTERVAL_NS));
      end
      if (test_name == "full_load") begin
        frame_cycles = worst_handover(frames / 2);
        note($sformatf("case full_load: worst hand-over interval %0d clk cycles", frame_cycles));

        // look-ahead cases
        ignored = case_ignored;
        for (int i = 0; i < LOOKAHEAD_CASES; i++) begin
          load_case(lookahead_case[i]);
          run_limit_us += 60 * frames + table_beats / 2;
          write_config(case_config);
          load_tables();
          start_handovers();
          for (int u = 0; u < utterances; u++)
            play(u);
          case_cycles = worst_handover(frames / 2);
          note($sformatf("case %s: worst hand-over interval %0d clk cycles", case_name, case_cycles));
          if (case_cycles > frame_cycles)
            frame_cycles = case_cycles;
          ignored += case_ignored;
        end
        case_ignored = ignored;
      end

      // A word end whose next restart saturates at INF in the closing frame, first at
      // beam 4,000 with B(t) + beam past 4,095, where it must be dropped, then at the
      // widest beam, where it is kept
      if (test_name == "limits") begin
        ignored = case_ignored;
        phase = "saturated next restart";
        load_case("saturated_restart");
        write_config(case_config);
        load_tables();
        for (int u = 0; u < utterances; u++)
          play(u);
        case_ignored += ignored;
      end
      expect_final(0, case_ignored + bench_ignored);
      run_done = 1'b1;
    end
  end

  // idle: tables and configuration loaded, then no beat for a long stretch

  initial begin
    logic [63:0] status;
    wait_start();
    if (test_name == "idle") begin
      write_config(case_config);
      load_tables();
      clk_wait(100);
      phase = "idle";
      $display("FIGURE window_start_ns %0.0f", $realtime);
      watch_idle = 1'b1;
      clk_wait(IDLE_RUN_CYCLES);
      watch_idle = 1'b0;
      $display("FIGURE window_end_ns %0.0f", $realtime);
      capture_status(status);
      check_fields("idle", status, 64'h0, '1);
      run_done = 1'b1;
    end
  end

  // reset_core: rst_n in mid-frame and in a result walk

  initial begin
    logic [63:0] status;
    logic [63:0] seen;
    int aborted;
    int frame;
    int walk;
    int latest;
    int deaf;
    string what;
    int update_edges [4] = '{1, 2, 0, -1};
    bit defaults;

    wait_start();
    if (test_name == "reset_core") begin
      write_config(case_config);
      load_tables();
      need(costs_packet >= 0, "tables.hex has no transition-cost packet");
      aborted = first_long_utterance(1, 2);
      if (aborted < 0)
        aborted = 1;
      need(aborted + 3 < utterances, "too few utterances");
      for (int u = 0; u < aborted; u++)
        play(u);

      // With the case at the reset configuration, the deaf values written before the
      // reset must be gone afterwards, and the next utterance gives its words.
      defaults = case_config == RESET_CONFIG;
      if (defaults)
        write_config(DEAF_CONFIG);
      else
        note("the case configuration is not the reset value, so the default restore after rst_n is not observed");
      frame = interrupted_frame(aborted);
      note($sformatf("rst_n at beat 100 of frame %0d in utterance %0d", frame, aborted));
      expect_from(-1);
      push_frames(utt_first[aborted], utt_last[aborted]);
      wait_beat(frame, 100);
      phase = "rst_n in mid-frame";
      ml_start(ML_CORE_RESET, costs_packet);
      ml_wait();
      if (!defaults)
        write_config(case_config);
      wait_sent();
      clk_wait(500);
      phase = "status after rst_n in mid-frame";
      capture_status(status);
      check_field("after rst_n", status, FRAMES_BAD, 1);
      check_field("after rst_n", status, FRAMES_IGNORED, saturate(utt_last[aborted] - frame, 15));
      check_field("after rst_n", status, WORST_FRAME_CYCLES, 0);
      check_fields("after rst_n", status, 64'h0, MODEL_FIELDS);
      play(aborted + 1);
      if (defaults)
        write_config(case_config);

      // Captures around rst_n alone, at eight release phases: one still waiting for its
      // answer when rst_n falls, one while rst_n is low, and one on the first cfg_clk
      // edge after ml_tready is high again
      ring(RING_SHIFT, RING_PATTERN_A, seen);
      latest = 0;
      for (int i = 0; i < 24; i++) begin
        ring_low_edges = 2;
        ring_release_ns = 5.0 + 4.5 * (i / 3);
        ring_lead = i % 3 == 0 ? 1 + i / 3 % 2 : 0;
        ring_edge = i % 3 == 1 ? 0 : -1;
        ring_capture = 1'b1;
        ring_watch = 40;
        if (ring_lead == 1)
          what = "capture on the edge before rst_n falls";
        else if (ring_lead == 2)
          what = "capture two edges before rst_n falls";
        else if (ring_edge == 0)
          what = "capture while rst_n is low";
        else
          what = "capture after ml_tready rises";
        phase = $sformatf("%s, release %0.1f ns after a cfg_clk edge", what, ring_release_ns);
        ring(RING_CORE_RESET, RING_PATTERN_A, status);
        if (ring_load_edge < 0) begin
          fail($sformatf("no status word loaded by edge 40 after the rst_n release, ring read %h", status));
        end else if (ring_load_edge == 0) begin
          note("status loaded before the rst_n release, so the capture was answered before the reset");
        end else begin
          note($sformatf("status loaded on edge %0d after the rst_n release", ring_load_edge));
          if (ring_load_edge > latest)
            latest = ring_load_edge;
          if (ring_lead == 0 && ring_edge < 0 && ring_load_edge > ring_request_edge + 12)
            fail($sformatf("status loaded on edge %0d, more than 12 edges after the capture on edge %0d",
                           ring_load_edge, ring_request_edge));
          check_field("capture after rst_n", status, FRAMES_BAD, 1);
          check_field("capture after rst_n", status, FRAMES_IGNORED, 0);
          check_field("capture after rst_n", status, WORST_FRAME_CYCLES, 0);
          check_fields("capture after rst_n", status, 64'h0, MODEL_FIELDS);
          check_field("capture after rst_n", status, BIST_DONE, 0);
        end
      end
      $display("FIGURE status_load_edges_after_rst_n %0d", latest);

      // Updates around rst_n alone, released 2 ns after a cfg_clk edge: on the next
      // edge, on the one after, while rst_n is low, and on the edge before it falls.
      // The next utterance must run on the written values from its first frame, so it
      // gives no hypothesis.
      deaf = -1;
      for (int u = 0; u < utterances; u++) begin
        if (word_line[utt_word_first[u]][22])
          continue;
        if (deaf < 0 || utt_last[u] - utt_first[u] < utt_last[deaf] - utt_first[deaf])
          deaf = u;
      end
      need(deaf >= 0, "no utterance with words");
      foreach (update_edges[i]) begin
        ring(RING_SHIFT, DEAF_MAX_CONFIG, seen);
        ring_low_edges = 1;
        ring_release_ns = 2.0;
        ring_edge = update_edges[i] < 0 ? 0 : update_edges[i];
        ring_lead = update_edges[i] < 0 ? 1 : 0;
        ring_capture = 1'b0;
        ring_watch = 0;
        phase = $sformatf("update on edge %0d from the rst_n release", update_edges[i]);
        ring(RING_CORE_RESET, DEAF_MAX_CONFIG, seen);
        config_value = DEAF_MAX_CONFIG;
        note($sformatf("utterance %0d follows an update on edge %0d from the rst_n release", deaf, update_edges[i]));
        clk_wait(50);
        utt_mode[deaf] = NONE_SURVIVES;
        play(deaf);
      end
      utt_mode[deaf] = EXACT;
      write_config(case_config);

      walk = -1;
      for (int u = aborted + 2; u + 1 < utterances && walk < 0; u++) begin
        if (utt_words[u] >= 2)
          walk = u;
      end
      if (walk < 0)
        walk = aborted + 2;
      hold_utt = walk;
      hold_after = utt_words[walk] >= 2 ? 1 : 0;
      note($sformatf("rst_n in the result walk of utterance %0d after %0d words", walk, hold_after));
      expect_from(walk);
      push_frames(utt_first[walk], utt_last[walk]);
      wait_held();

      // The closed utterance's fields must read as the model says before the reset,
      // and 0 after it
      phase = "status before rst_n in a result walk";
      capture_status(status);
      check_fields($sformatf("utterance %0d before rst_n", walk), status, status_line[walk][63:0],
                   MODEL_FIELDS & ~field_mask(UTTERANCE_OPEN));
      need(field(status_line[walk][63:0], FRAME_COUNT) > 0, "the utterance before rst_n counts no frame");
      clk_wait(100);
      if (!word_valid)
        fail("no result word waiting before rst_n in the result walk");
      phase = "rst_n in a result walk";
      expect_from(-1);
      ml_start(ML_CORE_RESET, costs_packet);
      ml_wait();
      hold_utt = -1;
      write_config(case_config);
      clk_wait(500);
      capture_status(status);
      check_field("after rst_n in a walk", status, FRAMES_BAD, 1);
      check_field("after rst_n in a walk", status, FRAMES_IGNORED, 0);
      check_field("after rst_n in a walk", status, WORST_FRAME_CYCLES, 0);
      check_fields("after rst_n in a walk", status, 64'h0, MODEL_FIELDS);

      play_rest(walk + 1);
      expect_final(1, case_ignored - ignored_before(utt_last[walk] + 1));
      run_done = 1'b1;
    end
  end

  // reset_am: am_rst_n in mid-frame

  initial begin
    logic [63:0] status;
    int aborted;
    int frame;
    int waited;

    wait_start();
    if (test_name == "reset_am") begin
      write_config(case_config);
      load_tables();
      aborted = first_long_utterance(1, 2);
      if (aborted < 0)
        aborted = 1;
      need(aborted + 1 < utterances, "too few utterances");
      for (int u = 0; u < aborted; u++)
        play(u);

      frame = interrupted_frame(aborted);
      note($sformatf("am_rst_n at beat 100 of frame %0d in utterance %0d", frame, aborted));
      expect_from(-1);
      push_frames(utt_first[aborted], utt_last[aborted]);
      wait_beat(frame, 100);
      phase = "am_rst_n in mid-frame";
      am_rst_n = 1'b0;
      am_wait(8);
      am_rst_n = 1'b1;

      // The sender keeps am_tvalid high through the reset, so a beat is offered in
      // the first cycle after release.
      phase = "waiting for am_tready after am_rst_n";
      waited = 0;
      while (am_tready !== 1'b1 && waited < 20000) begin
        am_wait(1);
        waited++;
      end
      if (am_tready !== 1'b1)
        fail("am_tready did not rise after am_rst_n");
      clk_wait(4);
      if (!ml_tready)
        fail("ml_tready low after am_rst_n aborted the utterance");
      wait_sent();
      clk_wait(500);
      phase = "status after am_rst_n";
      capture_status(status);
      check_field("after am_rst_n", status, FRAMES_BAD, 1);
      check_field("after am_rst_n", status, FRAMES_IGNORED,
                  saturate(ignored_before(frame) + utt_last[aborted] - frame, 15));
      check_field("after am_rst_n", status, UTTERANCE_OPEN, 0);

      play_rest(aborted + 1);
      expect_final(1, case_ignored + utt_last[aborted] - frame);
      run_done = 1'b1;
    end
  end

  // reset_cfg: cfg_rst_n in mid-frame with a capture in flight

  initial begin
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] expected;
    logic [63:0] status;
    int target;
    int lost;
    bit defaults;
    frame_job_t job;

    wait_start();
    if (test_name == "reset_cfg") begin
      // Captures on the third and fourth cfg_clk edge after cfg_rst_n alone, the first
      // edges that may drive the ring, with one ignored frame in the status
      job = frame_job(0);
      job.user_set = 1'b1;
      job.user = 2'b00;
      push_job(job);
      wait_sent();
      clk_wait(500);
      for (int count = 3; count <= 4; count++) begin
        ring_edge = count;
        phase = $sformatf("capture on edge %0d after cfg_rst_n", count);
        ring(RING_RESET_CAPTURE, RESET_CONFIG, status);
        check_fields($sformatf("capture on edge %0d after cfg_rst_n", count), status,
                     field_value(FRAMES_IGNORED, 1), '1);
      end

      write_config(case_config);
      load_tables();
      need(utterances >= 3, "too few utterances");
      play(0);

      // an utterance on the deaf configuration shows that updates reach the core
      write_config(DEAF_CONFIG);
      utt_mode[1] = NONE_SURVIVES;
      play(1);

      // cfg_rst_n in the opening frame of the next utterance. With the case at the
      // reset configuration, the core must drop the deaf values at that frame and
      // the utterance gives its words without a new update.
      target = 2;
      defaults = case_config == RESET_CONFIG;
      if (!defaults)
        note("the case configuration is not the reset value, so the default restore is not observed in the words");
      note($sformatf("cfg_rst_n at beat 100 of frame %0d, which opens utterance %0d", utt_open[target], target));
      expect_from(target);
      push_frames(utt_first[target], utt_last[target]);
      wait_beat(utt_open[target], 100);
      if (!defaults)
        am_pause = 1'b1;
      phase = "cfg_rst_n in mid-frame";
      ring(RING_RESET_READBACK, case_config, first);
      second = ring_second;
      config_value = case_config;

      // The ring may miss the shifts of the cycles in which its reset synchronizer
      // is still releasing, at most two.
      lost = -1;
      for (int k = 0; k <= 2 && lost < 0; k++) begin
        expected = k == 0 ? RING_PATTERN_A
                          : (RESET_CONFIG << (64 - k)) | (RING_PATTERN_A & ((64'd1 << (64 - k)) - 64'd1));
        if (first == RESET_CONFIG >> k && second == expected)
          lost = k;
      end
      if (lost < 0)
        fail($sformatf("ring after cfg_rst_n read %h, then %h after shifting in %h; expected the reset value %h",
                       first, second, RING_PATTERN_A, RESET_CONFIG));
      else if (lost > 0)
        note($sformatf("the first %0d ring shifts after cfg_rst_n release were not taken", lost));

      if (!defaults) begin
        ring(RING_UPDATE, case_config, first);
        am_pause = 1'b0;
      end
      finish_utterance(target);
      if (defaults)
        write_config(case_config);

      play_rest(target + 1);
      expect_final(0, case_ignored + 1);
      run_done = 1'b1;
    end
  end

  // model_load: packets held off by an utterance, packets that write nothing, reload

  initial begin
    int first;
    int last_packet;
    real offered_ns;
    bit frame_sent;

    wait_start();
    if (test_name == "model_load") begin
      write_config(case_config);
      load_tables();
      first = first_long_utterance(0, 2);
      need(first >= 0 && first + 2 < utterances, "no utterance of two frames followed by two more");
      note($sformatf("packets held off by utterance %0d, reload raced by utterance %0d", first, first + 2));
      for (int u = 0; u < first; u++)
        play(u);

      // a packet offered while an utterance is open waits for its results
      expect_from(first);
      push_frames(utt_first[first], utt_last[first]);
      phase = "waiting for the opening frame";
      while (jobs_done < jobs_pushed - (utt_last[first] - utt_open[first]))
        clk_wait(1);
      clk_wait(300);
      phase = "model load during an utterance";
      ml_first_ns = -1.0;
      offered_ns = $realtime;
      ml_start(ML_FILL, 0);
      ml_header = 32'h5000_0000;
      ml_count = 16;
      ml_value = 32'hFFFF_FFFF;
      finish_utterance(first);
      ml_wait();
      if (ml_first_ns < utt_done_ns[first])
        fail($sformatf("model-load beat accepted at %0.1f ns, before the last result word at %0.1f ns (offered from %0.1f ns)",
                       ml_first_ns, utt_done_ns[first], offered_ns));

      // the table-5 packet above and one-beat packets write nothing
      phase = "one-beat packets";
      ml_fill(32'h0000_0000, 0, 32'h0);
      ml_fill(32'h1000_0001, 0, 32'h0);
      ml_fill(32'h3000_0000, 0, 32'h0);
      play(first + 1);

      // Corrupt the table of the last packet, then reload. The last packet goes
      // slowly and the next utterance's opening frame arrives inside it, so that
      // frame must wait for the packet's last beat.
      last_packet = packets - 1;
      phase = "corrupting a table";
      ml_fill(table_line[packet_first[last_packet]][31:0], packet_beats[last_packet] - 1, 32'hFFFF_FFFF);
      phase = "reloading tables";
      for (int p = 0; p < last_packet; p++) begin
        ml_start(ML_PACKET, p);
        ml_wait();
      end
      expect_from(first + 2);
      ml_start(ML_PACKET, last_packet);
      ml_gap = 120;
      ml_slow = 24;
      while (!ml_in_packet && ml_request)
        clk_wait(1);
      push_frames(utt_first[first + 2], utt_open[first + 2]);
      frame_sent = 1'b0;
      while (ml_request) begin
        clk_wait(1);
        if (jobs_done == jobs_pushed)
          frame_sent = 1'b1;
      end
      if (!frame_sent)
        fail("the opening frame was not complete before the slow model-load packet ended");
      if (utt_open[first + 2] < utt_last[first + 2])
        push_frames(utt_open[first + 2] + 1, utt_last[first + 2]);
      finish_utterance(first + 2);

      play_rest(first + 3);
      expect_final(0, case_ignored);
      run_done = 1'b1;
    end
  end

  // cfg_ring: shift, update and capture, the status fields, defaults after reset

  initial begin
    logic [63:0] status;
    logic [63:0] seen;
    int open_utt;
    int ignored;
    frame_job_t job;

    wait_start();
    if (test_name == "cfg_ring") begin
      need(utterances >= 4, "too few utterances");

      // reset value, length and bit order of the ring
      phase = "ring after reset";
      ring(RING_SHIFT, RING_PATTERN_A, seen);
      if (seen != RESET_CONFIG)
        fail($sformatf("ring after reset: expected %h, seen %h", RESET_CONFIG, seen));
      ring(RING_SHIFT, RING_PATTERN_B, seen);
      if (seen != RING_PATTERN_A)
        fail($sformatf("ring read back %h after shifting in %h", seen, RING_PATTERN_A));
      capture_status(status);
      check_fields("status after reset", status, 64'h0, '1);
      write_config(case_config);
      load_tables();

      // utterance_open and frame_count while an utterance is open
      open_utt = first_long_utterance(0, 2);
      need(open_utt >= 0 && open_utt + 3 < utterances, "no utterance of two frames followed by three more");
      for (int u = 0; u < open_utt; u++)
        play(u);
      expect_from(open_utt);
      push_frames(utt_first[open_utt], utt_last[open_utt] - 1);
      wait_sent();
      clk_wait(4000);
      phase = "status of an open utterance";
      capture_status(status);
      check_field("open utterance", status, UTTERANCE_OPEN, 1);
      check_field("open utterance", status, FRAME_COUNT, utt_last[open_utt] - utt_open[open_utt]);
      push_frames(utt_last[open_utt], utt_last[open_utt]);
      finish_utterance(open_utt);
      ignored = ignored_before(utt_last[open_utt] + 1);
      capture_status(status);
      check_field("closed utterance", status, UTTERANCE_OPEN, 0);
      check_field("closed utterance", status, BIST_DONE, 0);
      check_field("closed utterance", status, BIST_FAIL, 0);
      check_field("closed utterance", status, FRAMES_BAD, 0);
      check_field("closed utterance", status, FRAMES_IGNORED, saturate(ignored, 15));
      if (field(status, WORST_FRAME_CYCLES) == 0 || field(status, WORST_FRAME_CYCLES) >= CYCLE_LIMIT)
        fail($sformatf("worst_frame_cycles %0d after an utterance", field(status, WORST_FRAME_CYCLES)));

      // a short frame, a frame without am_tlast on beat 255, and a frame outside an utterance
      phase = "bad and ignored frames";
      job = frame_job(utt_open[open_utt]);
      job.beats = 10'd100;
      job.last_at = 10'd99;
      push_job(job);
      job.beats = 10'd300;
      job.last_at = 10'd299;
      push_job(job);
      job = frame_job(utt_open[open_utt]);
      job.user_set = 1'b1;
      job.user = 2'b00;
      push_job(job);
      wait_sent();
      clk_wait(500);
      capture_status(status);
      check_field("bad frames", status, FRAMES_BAD, 2);
      check_field("ignored frame", status, FRAMES_IGNORED, saturate(ignored + 1, 15));

      // the loader is back in step
      play(open_utt + 1);

      // an update and a capture on consecutive edges are handled in that order
      phase = "update then capture";
      ring(RING_SHIFT, DEAF_CONFIG, seen);
      ring(RING_UPDATE_CAPTURE, DEAF_CONFIG, status);
      config_value = DEAF_CONFIG;
      check_fields("capture after an update", status, status_line[open_utt + 1][63:0], MODEL_FIELDS);
      check_field("capture after an update", status, FRAMES_BAD, 2);
      utt_mode[open_utt + 2] = NONE_SURVIVES;
      play(open_utt + 2);

      write_config(case_config);
      play(open_utt + 3);

      // cfg_rst_n restores the reset value and leaves captures working
      phase = "cfg_rst_n";
      ring(RING_RESET, case_config, seen);
      ring(RING_SHIFT, case_config, seen);
      if (seen != RESET_CONFIG)
        fail($sformatf("ring after cfg_rst_n: expected %h, seen %h", RESET_CONFIG, seen));
      capture_status(status);
      check_fields("capture after cfg_rst_n", status, status_line[open_utt + 3][63:0], MODEL_FIELDS);
      write_config(case_config);

      // cfg_rst_n 0 to 4 clk cycles after an update to the deaf values, so that the
      // reset meets the update toggle on its way through the synchronizer. Whether or
      // not the core saw the update first, the next utterance runs on the defaults.
      need(open_utt + 9 < utterances, "too few utterances for the resets after an update");
      if (case_config == RESET_CONFIG) begin
        for (int k = 0; k <= 4; k++) begin
          phase = $sformatf("cfg_rst_n %0d clk cycles after an update", k);
          ring(RING_SHIFT, DEAF_CONFIG, seen);
          ring_reset_delay = 0.5 + k * clk_period;
          ring(RING_UPDATE_RESET, DEAF_CONFIG, seen);
          config_value = RESET_CONFIG;
          play(open_utt + 4 + k);
        end
      end else begin
        note("the case configuration is not the reset value, so the resets after an update are left out");
        for (int k = 0; k <= 4; k++)
          play(open_utt + 4 + k);
      end

      play_rest(open_utt + 9);
      expect_final(2, case_ignored + 1);
      run_done = 1'b1;
    end
  end

  // bist: memory BIST started while a score frame is being received

  initial begin
    logic [63:0] status;
    logic [63:0] seen;
    int target;
    int frame;
    int polls;
    bit done;
    bit offered;
    real request_ns;

    wait_start();
    if (test_name == "bist") begin
      write_config(case_config);
      load_tables();
      target = first_long_utterance(0, 3);
      if (target < 0)
        target = first_long_utterance(0, 2);
      need(target >= 0, "no utterance of two or more frames");
      for (int u = 0; u < target; u++)
        play(u);

      // The ring holds bist_run before the frame starts, so that the update edge
      // falls inside the frame. The rest of the frame then comes slowly.
      ring(RING_SHIFT, case_config | BIST_RUN, seen);
      config_value = case_config | BIST_RUN;
      expect_from(-1);
      frame = utt_open[target] + 1;
      note($sformatf("memory BIST requested at beat 40 of frame %0d in utterance %0d", frame, target));
      push_frames(utt_first[target], frame);
      wait_beat(frame, 40);
      am_gap = 15;
      phase = "memory BIST requested in mid-frame";
      track_am = 1'b1;
      ring(RING_UPDATE, case_config | BIST_RUN, seen);

      // am_tready must fall, stay low through the test and rise only after it. A
      // model-load packet offered once the test runs must wait for its end.
      done = 1'b0;
      offered = 1'b0;
      polls = 0;
      while (!done && polls < 200) begin
        if (am_fell && !offered && $realtime > am_fall_ns + 2000.0) begin
          offered = 1'b1;
          ml_first_ns = -1.0;
          ml_start(ML_FILL, 0);
          ml_header = 32'h5000_0000;
          ml_count = 4;
          ml_value = 32'h0;
        end
        request_ns = $realtime;
        capture_status(status);
        polls++;
        done = field(status, BIST_DONE) == 1;
        if (!done && am_rose && request_ns > am_rise_ns + 1000.0)
          fail($sformatf("am_tready rose at %0.1f ns, before bist_done was set", am_rise_ns));
        if (!done && offered && ml_first_ns >= 0.0 && request_ns > ml_first_ns + 1000.0)
          fail($sformatf("model-load beat accepted at %0.1f ns while the memory BIST runs", ml_first_ns));
      end
      if (!done)
        abort_run("bist_done not set after 200 status captures");
      if (!am_fell)
        fail("am_tready never fell for the memory BIST");
      if (!offered)
        fail("the memory BIST ended before a model-load packet could be offered");
      report_bist("after BIST", status);
      check_field("after BIST", status, BIST_DONE, 1);
      phase = "waiting for am_tready after the memory BIST";
      while (am_fell && !am_rose)
        clk_wait(1);
      track_am = 1'b0;
      if (am_fell && am_rise_ns - am_fall_ns < BIST_MIN_CYCLES * clk_period)
        fail($sformatf("am_tready low for only %0.1f ns around a test of about 5,200 cycles",
                       am_rise_ns - am_fall_ns));
      am_gap = 0;
      ml_wait();

      // reload and search a clean utterance
      write_config(case_config);
      load_tables();
      wait_sent();
      play(target);
      capture_status(status);
      check_field("after a clean utterance", status, BIST_DONE, 1);
      check_field("after a clean utterance", status, BIST_FAIL, 0);
      run_done = 1'b1;
    end
  end

endmodule
