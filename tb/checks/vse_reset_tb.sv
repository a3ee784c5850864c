// Four-state reset test: every input known, all resets pulsed, then idle
`timescale 1ns/1ps

module vse_reset_tb;

  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic am_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #4.25 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 am_clk = ~am_clk;
  end

  initial begin
    #11.9;
    forever #20.0 cfg_clk = ~cfg_clk;
  end

  logic rst_n = 1'b1;
  logic am_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  wire am_tready;
  wire ml_tready;
  wire [31:0] word_data;
  wire word_valid;
  wire cfg_dout;
  wire [7:0] scan_out;

  vse dut (
    .clk(clk),
    .rst_n(rst_n),
    .am_clk(am_clk),
    .am_rst_n(am_rst_n),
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
    .word_ready(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_shift(1'b0),
    .cfg_update(1'b0),
    .cfg_din(1'b0),
    .cfg_dout(cfg_dout),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Outputs are sampled on every falling edge of any clock once the window opens
  logic checking = 1'b0;
  logic in_reset = 1'b0;
  int samples = 0;
  int unknown [5];
  real first_unknown [5];
  string names [5] = '{"am_tready", "ml_tready", "word_valid", "cfg_dout", "scan_out"};

  task automatic sample();
    logic [11:0] values;
    if (!checking)
      return;
    values = {am_tready, ml_tready, word_valid, cfg_dout, scan_out};
    samples++;
    for (int i = 0; i < 5; i++) begin
      logic [7:0] bits;
      bits = i == 4 ? values[7:0] : {7'd0, values[11 - i]};
      if ($isunknown(bits)) begin
        if (unknown[i] == 0) begin
          string phase;
          phase = "after reset";
          if (in_reset)
            phase = "in reset";
          first_unknown[i] = $realtime;
          if (i == 4)
            $display("unknown: %s = %b at %0.1f ns (%s)", names[i], bits, $realtime, phase);
          else
            $display("unknown: %s = %b at %0.1f ns (%s)", names[i], bits[0], $realtime, phase);
        end
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge am_clk) sample();
  always @(negedge cfg_clk) sample();

  initial begin
    int failed;
    for (int i = 0; i < 5; i++)
      unknown[i] = 0;

    // Resets start released, so that each one has a real falling edge
    repeat (2) @(negedge cfg_clk);
    rst_n = 1'b0;
    am_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_reset = 1'b1;
    @(negedge cfg_clk);
    checking = 1'b1;
    repeat (6) @(negedge cfg_clk);

    cfg_rst_n = 1'b1;
    repeat (3) @(negedge am_clk);
    am_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("resets released at %0.1f ns", $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);

    failed = 0;
    for (int i = 0; i < 5; i++) begin
      $display("FIGURE unknown_samples_%s %0d", names[i], unknown[i]);
      if (unknown[i] != 0)
        failed++;
    end
    $display("FIGURE samples %0d", samples);
    $display("FIGURE final am_tready=%b ml_tready=%b word_valid=%b cfg_dout=%b scan_out=%b",
             am_tready, ml_tready, word_valid, cfg_dout, scan_out);
    if (failed == 0 && samples > 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d control outputs unknown", failed);
    $finish;
  end

endmodule
