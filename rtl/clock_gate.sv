// ============================================================================
// clock_gate.sv
// Integrated clock gate cell wrapper
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The x2 drive costs almost no area over x1 and covers a macro clock pin
  // or the first CTS buffer with margin. The flow keeps ICG cells out of
  // resizing, so the drive chosen here is the one that is built.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
