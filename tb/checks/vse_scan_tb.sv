// Scan shift test: a pattern through every chain, which must come out after
// exactly the chain's length. Chain lengths come as +length0=N ... +length7=N.
`timescale 1ns/1ps

module vse_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 256;

  // Shift runs every clock at 25 MHz
  logic shift_clk = 1'b0;
  always #20.0 shift_clk = ~shift_clk;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire am_tready;
  wire ml_tready;
  wire [31:0] word_data;
  wire word_valid;
  wire cfg_dout;

  vse dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .am_clk(shift_clk),
    .am_rst_n(1'b1),
    .am_tdata(32'd0),
    .am_tvalid(1'b0),
    .am_tready(am_tready),
    .am_tlast(1'b0),
    .am_tuser(2'd0),
    .ml_tdata(32'd0),
    .ml_tvalid(1'b0),
    .ml_tready(ml_tready),
    .ml_tlast(1'b0),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_ready(1'b0),
    .cfg_clk(shift_clk),
    .cfg_rst_n(1'b1),
    .cfg_shift(1'b0),
    .cfg_update(1'b0),
    .cfg_din(1'b0),
    .cfg_dout(cfg_dout),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths [CHAINS];
  bit shifted_in [CHAINS][MAX_CYCLES];
  bit shifted_out [CHAINS][MAX_CYCLES];

  function automatic int mismatches(int chain, int length, int cycles);
    int count = 0;
    for (int t = length - 1; t < cycles; t++)
      if (shifted_out[chain][t] != shifted_in[chain][t - length + 1])
        count++;
    return count;
  endfunction

  initial begin
    int cycles;
    int longest;
    int failed;
    logic [31:0] state [CHAINS];

    if (!$value$plusargs("length0=%d", lengths[0])) lengths[0] = -1;
    if (!$value$plusargs("length1=%d", lengths[1])) lengths[1] = -1;
    if (!$value$plusargs("length2=%d", lengths[2])) lengths[2] = -1;
    if (!$value$plusargs("length3=%d", lengths[3])) lengths[3] = -1;
    if (!$value$plusargs("length4=%d", lengths[4])) lengths[4] = -1;
    if (!$value$plusargs("length5=%d", lengths[5])) lengths[5] = -1;
    if (!$value$plusargs("length6=%d", lengths[6])) lengths[6] = -1;
    if (!$value$plusargs("length7=%d", lengths[7])) lengths[7] = -1;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (lengths[i] < 1) begin
        $display("SCAN CHECK FAIL: no length for chain %0d", i);
        $finish;
      end
      if (lengths[i] > longest)
        longest = lengths[i];
      state[i] = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN CHECK FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Drive on the falling edge, read after each rising edge
    for (int t = 0; t <= cycles; t++) begin
      @(negedge shift_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (t > 0)
          shifted_out[i][t - 1] = scan_out[i];
        if (t < cycles) begin
          state[i] = state[i] ^ (state[i] << 13);
          state[i] = state[i] ^ (state[i] >> 17);
          state[i] = state[i] ^ (state[i] << 5);
          shifted_in[i][t] = state[i][0];
          scan_in[i] = state[i][0];
        end
      end
    end

    // A bit driven before edge t is at scan_out after edge t + length - 1
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int errors;
      int measured;
      errors = mismatches(i, lengths[i], cycles);
      measured = -1;
      for (int length = 1; length <= cycles - MARGIN / 2 && measured < 0; length++)
        if (mismatches(i, length, cycles) == 0)
          measured = length;
      $display("CHAIN %0d length %0d measured %0d mismatches %0d", i, lengths[i], measured, errors);
      if (errors != 0 || measured != lengths[i])
        failed++;
    end
    $display("FIGURE shift_cycles %0d", cycles);
    if (failed == 0)
      $display("SCAN CHECK PASS");
    else
      $display("SCAN CHECK FAIL: %0d chains", failed);
    $finish;
  end

endmodule
