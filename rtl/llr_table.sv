// ============================================================================
// llr_table.sv
// LLR table memory with single-error correction
// ============================================================================

module llr_table
  import gldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Header snapshot (soft_input)
  input  logic        snap_req,
  input  logic [4:0]  snap_index,
  output logic        snap_valid,
  output logic        snap_busy,

  // Register side (core_regs)
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [4:0]  reg_index,
  input  logic [39:0] reg_wdata,
  input  logic        reg_invert,
  output logic        reg_done,

  // Read data of both clients, valid with snap_valid or reg_done
  output logic [39:0] table_data,
  output logic        table_corrected
);

  // ==========================================================================
  // Check code
  // ==========================================================================

  typedef logic [5:0] position_t [TABLE_BITS];

  // Data bit d sits at the d-th position of 1..46 that is not a power of two
  function automatic position_t data_positions();
    position_t positions;
    int        d;
    d = 0;
    for (int p = 1; p <= TABLE_WORD; p++) begin
      if ((p & (p - 1)) != 0) begin
        positions[d] = 6'(p);
        d++;
      end
    end
    return positions;
  endfunction

  localparam position_t POSITION = data_positions();

  function automatic logic [5:0] check_bits(input logic [39:0] data);
    logic [5:0] checks;
    checks = 6'd0;
    for (int d = 0; d < TABLE_BITS; d++) begin
      checks = checks ^ (POSITION[d] & {6{data[d]}});
    end
    return checks;
  endfunction

  // ==========================================================================
  // Request arbitration
  // ==========================================================================

  logic        snap_pending;
  logic [4:0]  snap_index_q;
  logic        reg_pending;
  logic        reg_write_q;
  logic [4:0]  reg_index_q;
  logic [39:0] reg_wdata_q;
  logic        reg_invert_q;
  logic        issue_snap;
  logic        issue_reg;

  // The snapshot goes first, so a header never waits behind a commit
  assign issue_snap = snap_pending;
  assign issue_reg  = reg_pending && !snap_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_pending <= 1'b0;
      reg_pending  <= 1'b0;
    end else begin
      if (snap_req) begin
        snap_pending <= 1'b1;
      end else if (issue_snap) begin
        snap_pending <= 1'b0;
      end
      if (reg_req) begin
        reg_pending <= 1'b1;
      end else if (issue_reg) begin
        reg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req) begin
      snap_index_q <= snap_index;
    end
  end

  // The register-side request is clocked only when it loads
  logic request_clk;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write_q  <= reg_write;
    reg_index_q  <= reg_index;
    reg_wdata_q  <= reg_wdata;
    reg_invert_q <= reg_invert;
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic [45:0] stored_word;
  logic [45:0] read_word;

  // The inject bit stores data bit 0 inverted under the checks of the true data
  assign stored_word = {check_bits(reg_wdata_q), reg_wdata_q[39:1], reg_wdata_q[0] ^ reg_invert_q};

  sram_32x46 u_sram (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .ce        (issue_snap || issue_reg),
    .we        (issue_reg && reg_write_q),
    .addr      (issue_snap ? snap_index_q : reg_index_q),
    .wdata     (stored_word),
    .rdata     (read_word)
  );

  // Read tracking, one stage per cycle of the wrapper's read delay
  logic [BANK_READ_DELAY-1:0] pipe_snap;
  logic [BANK_READ_DELAY-1:0] pipe_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_snap <= '0;
      pipe_reg  <= '0;
    end else begin
      pipe_snap <= {pipe_snap[BANK_READ_DELAY-2:0], issue_snap};
      pipe_reg  <= {pipe_reg[BANK_READ_DELAY-2:0], issue_reg};
    end
  end

  assign snap_valid = pipe_snap[BANK_READ_DELAY-1];
  assign reg_done   = pipe_reg[BANK_READ_DELAY-1];
  assign snap_busy  = snap_pending || (|pipe_snap);

  // ==========================================================================
  // Correction
  // ==========================================================================

  logic [5:0] syndrome;

  assign syndrome = read_word[45:40] ^ check_bits(read_word[39:0]);

  always_comb begin
    for (int d = 0; d < TABLE_BITS; d++) begin
      table_data[d] = read_word[d] ^ (syndrome == POSITION[d]);
    end
  end

  assign table_corrected = (syndrome != 6'd0);

endmodule
