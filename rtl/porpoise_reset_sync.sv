module porpoise_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // plain flops, since their own reset would be the pin they synchronize
  always_ff @(posedge clk) begin
    stage1 <= !reset_n;
    stage2 <= stage1;
  end

  // scan capture takes the pin directly
  assign reset = test_mode ? !reset_n : stage2;

endmodule
