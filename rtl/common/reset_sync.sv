// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage1;
  logic stage2;

  // Sample the pin twice
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Let the tester drive the reset directly
  assign reset_sync_n = test_mode ? rst_n : stage2;

endmodule
