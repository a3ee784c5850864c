// The block's testbench with an enable monitor on every SRAM port
`timescale 1ns/1ps

module vse_sram_check_top;

  vse_tb bench ();

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist vse_sram_monitor u_monitor_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_en(A_BIST_EN), .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist vse_sram_monitor u_monitor_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_en(A_BIST_EN), .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist vse_sram_monitor u_monitor_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_en(A_BIST_EN), .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist vse_sram_monitor u_monitor_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_en(A_BIST_EN), .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist vse_sram_monitor u_monitor_b (
  .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN),
  .bist_en(B_BIST_EN), .bist_clk(B_BIST_CLK), .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN)
);
