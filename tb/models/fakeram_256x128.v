// ============================================================================
// fakeram_256x128.v
// Simulation model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  // Read data of a cycle without a read is this pattern rather than X, so a
  // two-state simulator shows a late or missing capture as a data error.
  localparam [255:0] PATTERN = {8{32'hDEADBEEF}};
  localparam [BITS-1:0] GARBAGE = PATTERN[BITS-1:0];

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // A write replaces the whole word
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= GARBAGE;
    end
  end

endmodule
