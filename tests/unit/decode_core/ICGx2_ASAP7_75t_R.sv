// ============================================================================
// ICGx2_ASAP7_75t_R.sv
// Behavioural clock gate cell for simulation
// ============================================================================

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The cell's latch is open while CLK is low. Sampling on the falling edge
  // gives the same enable for flops that change on the rising edge.
  logic enable_low;

  initial enable_low = 1'b0;

  always @(negedge CLK) begin
    enable_low <= ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule
