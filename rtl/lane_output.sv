// ============================================================================
// lane_output.sv
// Check values and posteriors of a row, slot by slot
// ============================================================================

module lane_output (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,

  // Row summary, loaded at the end of the start cycle
  input  logic             start,
  input  logic             row_hamming,
  input  logic [3:0][5:0]  row_least_slot,
  input  logic [3:0]       row_low,
  input  logic [3:0]       row_high,
  input  logic             row_parity,

  // Chase candidates
  input  logic [15:0][5:0] candidate_syndrome,
  input  logic [15:0][9:0] metric,

  // Register file output port
  output logic [5:0]       read_address,
  input  logic [7:0]       read_data,

  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [7:0]       out_post,
  output logic [4:0]       out_check
);

  localparam logic [9:0] NONE = '1;

  // Minimum metric of the candidates that keep the slot's hard decision [0]
  // and of those that flip it [1]
  typedef logic [1:0][9:0] sides_t;

  function automatic logic [9:0] lower(input logic [9:0] a, input logic [9:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic sides_t merge_sides(input sides_t x, input sides_t y);
    sides_t result;
    result[0] = lower(x[0], y[0]);
    result[1] = lower(x[1], y[1]);
    return result;
  endfunction

  // Both members of a pair share one comparator.
  function automatic sides_t pair_sides(input logic [9:0] a, input logic [9:0] b,
                                        input logic flip_a, input logic flip_b);
    sides_t result;
    if (flip_a == flip_b) begin
      result[flip_a]  = lower(a, b);
      result[!flip_a] = NONE;
    end else begin
      result[flip_a] = a;
      result[flip_b] = b;
    end
    return result;
  endfunction

  function automatic sides_t group_sides(input logic [3:0][9:0] group, input logic [3:0] flips);
    return merge_sides(pair_sides(group[0], group[1], flips[0], flips[1]),
                       pair_sides(group[2], group[3], flips[2], flips[3]));
  endfunction

  // 3e/4 truncated toward zero, clipped to 15
  function automatic logic [4:0] scale(input logic signed [11:0] excess);
    logic        [4:0] size;
    logic        [6:0] triple;
    logic        [4:0] result;
    size  = excess[11] ? 5'(-excess) : 5'(excess);
    triple = 7'(size) + {1'b0, size, 1'b0};
    result = (excess > 12'sd19 || excess < -12'sd19) ? 5'd15 : 5'(triple >> 2);
    return excess[11] ? -result : result;
  endfunction

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  logic       active;
  logic [5:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot   <= 6'd0;
    end else if (advance) begin
      if (start) begin
        active <= 1'b1;
        slot   <= 6'd0;
      end else if (active) begin
        active <= slot != 6'd63;
        slot   <= slot + 6'd1;
      end
    end
  end

  assign read_address = slot;

  // --------------------------------------------------------------------------
  // Candidates that flip the slot
  // --------------------------------------------------------------------------
  logic [3:0]  test_hit;
  logic [15:0] flips;

  always_comb begin
    for (int b = 0; b < 4; b++)
      test_hit[b] = slot == row_least_slot[b];
    for (int t = 0; t < 16; t++) begin
      flips[t] = (slot != 6'd0) && (candidate_syndrome[t] == slot);
      for (int b = 0; b < 4; b++)
        if (((t >> b) & 1) != 0)
          flips[t] = flips[t] ^ test_hit[b];
    end
  end

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------
  // Slot j of a row is in stage s in cycle L + 2 + j + s, L being the cycle
  // of the row's last input. Row data read in stage s must therefore be
  // loaded at the end of L + 1 + s and held for 64 cycles: the summary and
  // the register file for stage 0, the metrics of group c for stage 2 + c
  // and the row type and single-parity values for stage 7. A back-to-back row replaces
  // each of them just after slot 63 has used it.
  logic [8:1]  stage_valid;
  logic [8:1]  stage_first;
  logic [8:1]  stage_last;
  logic [7:1]  stage_key;
  logic [7:0]  stage_value [1:7];
  logic [15:0] stage_flips [1:5];

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[7:1], active};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_first    <= {stage_first[7:1], slot == 6'd0};
      stage_last     <= {stage_last[7:1], slot == 6'd63};
      stage_key      <= {stage_key[6:1], test_hit[0]};
      stage_value[1] <= read_data;
      stage_flips[1] <= flips;
      for (int s = 2; s <= 7; s++)
        stage_value[s] <= stage_value[s - 1];
      for (int s = 2; s <= 5; s++)
        stage_flips[s] <= stage_flips[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Competitor search, one group of four candidates per stage
  // --------------------------------------------------------------------------
  sides_t             late_3;
  sides_t             early_4;
  sides_t             late_4;
  sides_t             early_5;
  sides_t             late_5;
  sides_t             early_6;
  sides_t             late_6;
  sides_t             best_6;
  logic signed [11:0] excess_7;

  assign best_6 = merge_sides(early_6, late_6);

  always_ff @(posedge clk) begin
    if (advance) begin
      late_3   <= group_sides(metric[3:0], stage_flips[2][3:0]);
      early_4  <= late_3;
      late_4   <= group_sides(metric[7:4], stage_flips[3][7:4]);
      early_5  <= merge_sides(early_4, late_4);
      late_5   <= group_sides(metric[11:8], stage_flips[4][11:8]);
      early_6  <= merge_sides(early_5, late_5);
      late_6   <= group_sides(metric[15:12], stage_flips[5][15:12]);
      excess_7 <= $signed({2'b00, best_6[1]}) - $signed({2'b00, best_6[0]}) -
                  $signed({5'b00000, stage_value[6][6:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Check value
  // --------------------------------------------------------------------------
  // In the frame of the slot's hard decision h the soft output is the flip
  // minimum less the keep minimum, and the extrinsic is that less |v|. A side
  // without candidates reads as NONE and saturates the result.
  logic       hamming_7;
  logic [3:0] low_7;
  logic [3:0] high_7;
  logic       parity_7;
  logic       hard_7;
  logic [4:0] single_7;
  logic [4:0] scaled_7;
  logic [4:0] check_8;
  logic [7:0] value_8;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[6] && stage_first[6]) begin
      hamming_7 <= row_hamming;
      low_7     <= row_low;
      high_7    <= row_high;
      parity_7  <= row_parity;
    end
  end

  assign hard_7    = stage_value[7][7];
  assign single_7  = 5'(stage_key[7] ? high_7 : low_7);
  assign scaled_7  = scale(excess_7);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (hamming_7)
        check_8 <= hard_7 ? -scaled_7 : scaled_7;
      else
        check_8 <= (hard_7 ^ parity_7) ? -single_7 : single_7;
      value_8 <= hard_7 ? -{1'b0, stage_value[7][6:0]} : {1'b0, stage_value[7][6:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic signed [8:0] post_8;

  assign post_8 = $signed({value_8[7], value_8}) + $signed({{4{check_8[4]}}, check_8});

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else if (advance) begin
      out_valid <= stage_valid[8];
      out_first <= stage_valid[8] && stage_first[8];
      out_last  <= stage_valid[8] && stage_last[8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_check <= check_8;
      out_post  <= (post_8 > 9'sd127) ? 8'sd127 : (post_8 < -9'sd127) ? -8'sd127 : post_8[7:0];
    end
  end

endmodule
