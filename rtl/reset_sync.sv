// ============================================================================
// reset_sync.sv
// Reset pin synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n_pin};
  end

  assign rst = test_mode ? ~rst_n_pin : stage[1];

endmodule
