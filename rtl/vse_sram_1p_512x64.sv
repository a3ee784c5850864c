// Wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist with its capture register
module vse_sram_1p_512x64 (
  input   logic         clk,
  input   logic         mem_clk,
  input   logic         rst_n,
  input   logic         en,
  input   logic         we,
  input   logic [8:0]   addr,
  input   logic [63:0]  wdata,
  output  logic [63:0]  rdata,
  input   logic         bist_en,
  input   logic         bist_men,
  input   logic         bist_wen,
  input   logic         bist_ren,
  input   logic [8:0]   bist_addr,
  input   logic         bist_din
);

  logic [63:0] dout;
  logic        read_q;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (mem_clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (mem_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_din}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Capture register, loaded only in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else if (bist_en) begin
      read_q <= bist_men & bist_ren;
    end else begin
      read_q <= en & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
