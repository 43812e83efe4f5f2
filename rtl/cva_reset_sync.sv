// Reset synchronizer

module cva_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_n;
  logic stage2_n;

  // Assert and release through both stages. An immediate assertion would change
  // the domain's flops inside their setup window while the other clock samples them.
  always_ff @(posedge clk) begin
    stage1_n <= reset_n_in;
    stage2_n <= stage1_n;
  end

  // bypass in test mode
  assign reset_n_out = test_mode ? reset_n_in : stage2_n;

endmodule
