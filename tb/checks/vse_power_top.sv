// The block's testbench, with the design's switching activity saved over a window:
//   +activity_file=NAME.saif +activity_from_ns=T0 +activity_to_ns=T1
// Without them the run goes to its end and saves nothing.
`timescale 1ns/1ps

module vse_power_top;

  vse_tb bench ();

  initial begin
    string file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("activity_file=%s", file)
        && $value$plusargs("activity_from_ns=%f", from_ns)
        && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("activity from %0.0f ns", $realtime);
      // The run stops at the window's end, so the file holds the window alone
      #(to_ns - from_ns);
      $display("activity to %0.0f ns", $realtime);
      $finish;
    end
  end

endmodule
