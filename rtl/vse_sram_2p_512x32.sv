// Wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist, written on port A and read on port B
module vse_sram_2p_512x32 (
  input   logic         clk,
  input   logic         mem_clk,
  input   logic         rst_n,
  input   logic         a_clk,
  input   logic         a_en,
  input   logic [8:0]   a_addr,
  input   logic [31:0]  a_wdata,
  input   logic         b_en,
  input   logic [8:0]   b_addr,
  output  logic [31:0]  rdata,
  input   logic         bist_en,
  input   logic         bist_men,
  input   logic         bist_wen,
  input   logic         bist_ren,
  input   logic [8:0]   bist_addr,
  input   logic         bist_din
);

  logic [31:0] dout;
  logic        read_q;

  // BIST writes through port A and reads through port B, both on the core
  // clock. Port A's output is left open.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (a_clk),
    .A_MEN       (a_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    // verilator lint_off PINCONNECTEMPTY
    .A_DOUT      (),
    // verilator lint_on PINCONNECTEMPTY
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (mem_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & bist_wen),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (mem_clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (mem_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men & bist_ren),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Capture register, loaded only in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else if (bist_en) begin
      read_q <= bist_men & bist_ren;
    end else begin
      read_q <= b_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
