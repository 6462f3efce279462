// ============================================================================
// check_lane.sv
// Check lane: one row of a layer at a time
// ============================================================================

module check_lane
  import gldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_hamming,
  input  logic [7:0]  in_post,
  input  logic [4:0]  in_old,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  out_post,
  output logic [4:0]  out_check,

  output logic        sum_valid,
  output logic        sum_pass,
  output logic [4:0]  sum_low,
  output logic [4:0]  sum_high,
  output logic [5:0]  sum_index,
  output logic [63:0] sum_signs,
  output logic        sum_parity
);

  // --------------------------------------------------------------------------
  // Variable-to-check value
  // --------------------------------------------------------------------------
  // |v| is taken from whichever of the two differences is not negative, so
  // the input cycle holds a subtraction and a clip and no negation after it.
  logic signed [8:0] difference;
  logic signed [8:0] reverse;
  logic        [8:0] distance;
  logic        [6:0] magnitude;

  assign difference = $signed({in_post[7], in_post}) - $signed({{4{in_old[4]}}, in_old});
  assign reverse    = $signed({{4{in_old[4]}}, in_old}) - $signed({in_post[7], in_post});
  assign distance   = difference[8] ? reverse : difference;
  assign magnitude  = (distance > 9'd127) ? 7'd127 : distance[6:0];

  logic       input_valid;
  logic       input_last;
  logic       input_hamming;
  logic [5:0] input_slot;
  logic       input_hard;
  logic [6:0] input_magnitude;
  logic [7:0] input_entry;
  logic       input_post_hard;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_slot  <= 6'd0;
    end else if (advance) begin
      input_valid <= in_valid;
      if (in_valid)
        input_slot <= in_first ? 6'd0 : input_slot + 6'd1;
    end
  end

  // The register file takes its own copy of v, loaded only with a valid
  // slot, which keeps the register file load off the tracker's comparators.
  always_ff @(posedge clk) begin
    if (advance && in_valid)
      input_entry <= {difference[8], magnitude};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      input_last      <= in_last;
      input_hamming   <= in_hamming;
      input_hard      <= difference[8];
      input_magnitude <= magnitude;
      input_post_hard <= in_post[7];
    end
  end

  logic row_end;

  assign row_end = input_valid && input_last;

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------
  logic            row_hamming;
  logic            row_pass;
  logic [3:0][5:0] row_least_slot;
  logic [3:0][6:0] row_least_magnitude;
  logic [3:0]      row_low;
  logic [3:0]      row_high;
  logic [5:0]      row_syndrome;
  logic            row_parity;
  logic [5:0]      next_syndrome;
  logic [1:0][5:0] next_least_slot;

  lane_tracker u_tracker (
    .clk                 (clk),
    .advance             (advance),
    .valid               (input_valid),
    .last                (input_last),
    .hamming             (input_hamming),
    .slot                (input_slot),
    .hard                (input_hard),
    .magnitude           (input_magnitude),
    .post_hard           (input_post_hard),
    .next_syndrome       (next_syndrome),
    .next_least_slot     (next_least_slot),
    .row_hamming         (row_hamming),
    .row_pass            (row_pass),
    .row_least_slot      (row_least_slot),
    .row_least_magnitude (row_least_magnitude),
    .row_low             (row_low),
    .row_high            (row_high),
    .row_syndrome        (row_syndrome),
    .row_parity          (row_parity)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  logic [3:0][5:0] chase_address;
  logic [3:0][6:0] chase_magnitude;
  logic [5:0]      output_address;
  logic [7:0]      output_data;

  lane_regfile u_regfile (
    .clk             (clk),
    .advance         (advance),
    .write_enable    (input_valid),
    .write_address   (input_slot),
    .write_data      (input_entry),
    .save            (row_end),
    .chase_address   (chase_address),
    .chase_magnitude (chase_magnitude),
    .output_address  (output_address),
    .output_data     (output_data),
    .hard            (sum_signs)
  );

  // --------------------------------------------------------------------------
  // Chase evaluator
  // --------------------------------------------------------------------------
  logic [15:0][5:0] candidate_syndrome;
  logic [15:0][9:0] metric;

  lane_chase u_chase (
    .clk                 (clk),
    .rst                 (rst),
    .advance             (advance),
    .start               (row_end && input_hamming),
    .next_syndrome       (next_syndrome),
    .next_least_slot     (next_least_slot),
    .row_least_slot      (row_least_slot),
    .row_least_magnitude (row_least_magnitude),
    .row_syndrome        (row_syndrome),
    .row_parity          (row_parity),
    .read_address        (chase_address),
    .read_magnitude      (chase_magnitude),
    .candidate_syndrome  (candidate_syndrome),
    .metric              (metric)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  lane_output u_output (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .start              (row_end),
    .row_hamming        (row_hamming),
    .row_least_slot     (row_least_slot),
    .row_low            (row_low),
    .row_high           (row_high),
    .row_parity         (row_parity),
    .candidate_syndrome (candidate_syndrome),
    .metric             (metric),
    .read_address       (output_address),
    .read_data          (output_data),
    .out_valid          (out_valid),
    .out_first          (out_first),
    .out_last           (out_last),
    .out_post           (out_post),
    .out_check          (out_check)
  );

  // --------------------------------------------------------------------------
  // Row summary
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else if (advance)
      sum_valid <= row_end;
  end

  assign sum_pass   = row_pass;
  assign sum_low    = 5'(row_low);
  assign sum_high   = 5'(row_high);
  assign sum_index  = row_least_slot[0];
  assign sum_parity = row_parity;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  logic [LANE_OUT_DELAY - 64:0] last_delay;

  always_ff @(posedge clk) begin
    if (rst)
      last_delay <= '0;
    else if (advance)
      last_delay <= {last_delay[LANE_OUT_DELAY - 65:0], in_valid && in_last};
  end

  assert property (@(posedge clk) disable iff (rst)
    (out_valid && out_first) == last_delay[LANE_OUT_DELAY - 64]);

  assert property (@(posedge clk) disable iff (rst)
    sum_valid == last_delay[LANE_SUM_DELAY - 1]);

endmodule
