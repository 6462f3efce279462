// ============================================================================
// lane_chase.sv
// Chase candidates of a Hamming row and their metrics
// ============================================================================

module lane_chase (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,

  // Last slot of a Hamming row, with the tracker state after it
  input  logic             start,
  input  logic [5:0]       next_syndrome,
  input  logic [1:0][5:0]  next_least_slot,

  // Row summary
  input  logic [3:0][5:0]  row_least_slot,
  input  logic [3:0][6:0]  row_least_magnitude,
  input  logic [5:0]       row_syndrome,
  input  logic             row_parity,

  // Register file read ports
  output logic [3:0][5:0]  read_address,
  input  logic [3:0][6:0]  read_magnitude,

  // Candidates
  output logic [15:0][5:0] candidate_syndrome,
  output logic [15:0][9:0] metric
);

  localparam logic [9:0] NONE = '1;

  // --------------------------------------------------------------------------
  // Candidate syndromes and flags
  // --------------------------------------------------------------------------
  logic [15:0] empty;
  logic [15:0] unflip;
  logic [15:0] valid;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      candidate_syndrome[t] = row_syndrome;
      for (int b = 0; b < 4; b++)
        if (((t >> b) & 1) != 0)
          candidate_syndrome[t] = candidate_syndrome[t] ^ row_least_slot[b];
      empty[t] = candidate_syndrome[t] == 6'd0;
    end
  end

  // A syndrome slot that t also flips as a test slot is flipped back. That is
  // the case for test slot b exactly when pattern t without b has syndrome 0.
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      unflip[t] = 1'b0;
      for (int b = 0; b < 4; b++)
        if (((t >> b) & 1) != 0)
          unflip[t] = unflip[t] | empty[t ^ (1 << b)];
      valid[t] = !(row_parity ^ ^4'(t) ^ !empty[t]);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // step[k] is set k + 1 cycles after start: addresses of group c are loaded
  // with start and step[0..2], read with step[0..3], summed with step[1..4].
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (rst)
      step <= '0;
    else if (advance)
      step <= {step[3:0], start};
  end

  // --------------------------------------------------------------------------
  // Read addresses
  // --------------------------------------------------------------------------
  // Group 0 is addressed from the tracker state after slot 63, which saves a
  // cycle ahead of the first outputs.
  logic            address_load;
  logic [1:0]      address_group;
  logic [3:0][5:0] first_address;

  assign address_load  = start | step[0] | step[1] | step[2];
  assign address_group = step[0] ? 2'd1 : step[1] ? 2'd2 : 2'd3;

  assign first_address[0] = next_syndrome;
  assign first_address[1] = next_syndrome ^ next_least_slot[0];
  assign first_address[2] = next_syndrome ^ next_least_slot[1];
  assign first_address[3] = next_syndrome ^ next_least_slot[0] ^ next_least_slot[1];

  always_ff @(posedge clk) begin
    if (advance && address_load) begin
      for (int u = 0; u < 4; u++)
        read_address[u] <= start ? first_address[u] : candidate_syndrome[{address_group, 2'(u)}];
    end
  end

  // --------------------------------------------------------------------------
  // Metric adder inputs
  // --------------------------------------------------------------------------
  logic            read_load;
  logic [1:0]      read_group;
  logic [3:0][6:0] read_value;
  logic [3:0]      read_add;
  logic [3:0]      read_subtract;
  logic [3:0]      read_valid;
  logic [7:0]      low_sum;
  logic [7:0]      high_sum;
  logic [7:0]      group_sum;

  assign read_load  = |step[3:0];
  assign read_group = step[1] ? 2'd1 : step[2] ? 2'd2 : step[3] ? 2'd3 : 2'd0;

  assign group_sum = (read_group[0] ? 8'(row_least_magnitude[2]) : 8'd0) +
                     (read_group[1] ? 8'(row_least_magnitude[3]) : 8'd0);

  always_ff @(posedge clk) begin
    if (advance && read_load) begin
      for (int u = 0; u < 4; u++) begin
        read_value[u]    <= read_magnitude[u];
        read_add[u]      <= !empty[{read_group, 2'(u)}] && !unflip[{read_group, 2'(u)}];
        read_subtract[u] <= !empty[{read_group, 2'(u)}] && unflip[{read_group, 2'(u)}];
        read_valid[u]    <= valid[{read_group, 2'(u)}];
      end
      low_sum  <= 8'(row_least_magnitude[0]) + 8'(row_least_magnitude[1]);
      high_sum <= group_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Metric adders
  // --------------------------------------------------------------------------
  logic [3:0][9:0] test_sum;
  logic [3:0][9:0] sum;

  assign test_sum[0] = 10'(high_sum);
  assign test_sum[1] = 10'(high_sum) + 10'(row_least_magnitude[0]);
  assign test_sum[2] = 10'(high_sum) + 10'(row_least_magnitude[1]);
  assign test_sum[3] = 10'(high_sum) + 10'(low_sum);

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      sum[u] = test_sum[u] + (read_add[u]      ? 10'(read_value[u]) :
                              read_subtract[u] ? -10'(read_value[u]) : 10'd0);
      if (!read_valid[u])
        sum[u] = NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 4; c++)
        if (step[c + 1])
          metric[4 * c +: 4] <= sum;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Every magnitude read spends exactly one advance cycle between its
  // registered address and the metric adder input register.
  logic read_due;

  always_ff @(posedge clk) begin
    if (rst)
      read_due <= 1'b0;
    else if (advance)
      read_due <= address_load;
  end

  assert property (@(posedge clk) disable iff (rst) !advance || read_load == read_due);

endmodule
