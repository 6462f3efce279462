// ============================================================================
// sram_256x128.sv
// fakeram_256x128 wrapper with registered ports
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         request_clk;
  logic         macro_clk;
  logic         capture_clk;
  logic         ce_q;
  logic         read_pending;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] macro_rdata;

  // Request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q         <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      ce_q         <= ce;
      read_pending <= ce_q & ~we_q;
    end
  end

  // The address, data and write flops are clocked only in request cycles,
  // so an idle wrapper holds them without clock power.
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Macro
  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (ce_q),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // Read register
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule
