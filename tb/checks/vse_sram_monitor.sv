// Counts the clock edges on which an SRAM port is enabled without a read or a write
module vse_sram_monitor (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_clk,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  // The macro takes its clock and enables from the BIST pins while BIST_EN is high
  logic port_clk;
  logic port_men;
  logic port_access;

  assign port_clk = bist_en ? bist_clk : clk;
  assign port_men = bist_en ? bist_men : men;
  assign port_access = bist_en ? (bist_wen | bist_ren) : (wen | ren);

  int edges = 0;
  int accesses = 0;
  int idle_enables = 0;
  int unknown = 0;

  always @(posedge port_clk) begin
    edges <= edges + 1;
    if ($isunknown({bist_en, port_men}) || (port_men === 1'b1 && $isunknown(port_access))) begin
      unknown <= unknown + 1;
    end else if (port_men && port_access) begin
      accesses <= accesses + 1;
    end else if (port_men) begin
      if (idle_enables < 5)
        $display("SRAM_IDLE_ENABLE %m at %0t", $time);
      idle_enables <= idle_enables + 1;
    end
  end

  final
    $display("SRAM_PORT %m edges %0d accesses %0d idle_enables %0d unknown %0d",
             edges, accesses, idle_enables, unknown);

endmodule
