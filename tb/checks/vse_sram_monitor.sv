// Counts the clock edges on which an SRAM port is enabled without a write or a read whose data is used
module vse_sram_monitor #(
  parameter int LATENCY = 2
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_clk,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren,
  input logic rst_n,
  input logic used,
  input logic bist_used
);

  // The macro takes its clock and enables from the BIST pins while BIST_EN is high
  logic port_clk;
  logic port_men;
  logic port_write;
  logic port_read;

  assign port_clk = bist_en ? bist_clk : clk;
  assign port_men = bist_en ? bist_men : men;
  assign port_write = bist_en ? bist_wen : wen;
  assign port_read = bist_en ? (bist_ren & ~bist_wen) : (ren & ~wen);

  // Reads in flight, youngest at bit 0, with the mode each was made in. The
  // unit takes a read's data LATENCY port edges later, on the same gated clock,
  // so the use flag of that edge tells whether the read was needed.
  logic [LATENCY-1:0] pending = '0;
  logic [LATENCY-1:0] pending_bist = '0;
  logic               taken;

  int edges = 0;
  int writes = 0;
  int used_reads = 0;
  int unused = 0;
  int stray_uses = 0;
  int reset_cut = 0;
  int unknown = 0;
  int printed = 0;

  // A reset empties the unit's pipeline, so the reads in flight across one
  // are counted apart and not judged. The clock may be stopped during the
  // reset, so its start is noted here and acted on at the next edge.
  int resets = 0;
  int resets_seen = 0;

  always @(negedge rst_n)
    resets = resets + 1;

  always @(posedge port_clk) begin
    edges = edges + 1;

    if (rst_n !== 1'b1 || resets != resets_seen) begin
      reset_cut = reset_cut + $countones(pending);
      pending = '0;
      resets_seen = resets;
    end

    // the read of LATENCY edges back
    taken = pending_bist[LATENCY-1] ? bist_used : used;
    if ($isunknown(taken)) begin
      unknown = unknown + 1;
    end else if (pending[LATENCY-1] && taken) begin
      used_reads = used_reads + 1;
    end else if (pending[LATENCY-1]) begin
      if (printed < 5)
        $display("SRAM_UNUSED_READ %m, read %0d edges before %0t", LATENCY, $time);
      printed = printed + 1;
      unused = unused + 1;
    end else if (taken && rst_n === 1'b1) begin
      if (printed < 5)
        $display("SRAM_STRAY_USE %m at %0t", $time);
      printed = printed + 1;
      stray_uses = stray_uses + 1;
    end

    // this edge
    pending = {pending[LATENCY-2:0], 1'b0};
    pending_bist = {pending_bist[LATENCY-2:0], bist_en};
    if ($isunknown({bist_en, port_men}) || (port_men === 1'b1 && $isunknown({port_write, port_read}))) begin
      unknown = unknown + 1;
    end else if (port_men && port_write) begin
      writes = writes + 1;
    end else if (port_men && port_read && rst_n === 1'b1) begin
      pending[0] = 1'b1;
    end else if (port_men) begin
      if (printed < 5)
        $display("SRAM_IDLE_ENABLE %m at %0t", $time);
      printed = printed + 1;
      unused = unused + 1;
    end
  end

  final
    $display("SRAM_PORT %m edges %0d writes %0d used_reads %0d unused %0d stray_uses %0d reset_cut %0d in_flight %0d unknown %0d",
             edges, writes, used_reads, unused, stray_uses, reset_cut, $countones(pending), unknown);

endmodule
