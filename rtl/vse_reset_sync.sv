// Reset synchronizer with asynchronous assertion and two-stage release. In test_mode the
// reset comes straight from the pin, so scan shift never resets a chain.
module vse_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
