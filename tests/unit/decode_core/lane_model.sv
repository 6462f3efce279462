// ============================================================================
// lane_model.sv
// Behavioural check lane: pass-through posteriors, random states
// ============================================================================

// Posteriors pass through unchanged unless the testbench forces a sign flip.
// Each row returns random check values (Hamming) or a random row state
// (single parity), which the lane checks on their way back as in_old in the
// next iteration. Timing follows the lane contract exactly.
module check_lane
  import gldpc_pkg::*;
  import gldpc_code_pkg::*;
  import tb_core_pkg::*;
#(
  parameter int LANE = 0
) (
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

  localparam int RING = 128;
  localparam int ROWS = LAYERS * GROUPS;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [7:0] post;
    logic [4:0] check;
  } output_t;

  typedef struct packed {
    logic        valid;
    logic        pass;
    logic [4:0]  low;
    logic [4:0]  high;
    logic [5:0]  index;
    logic [63:0] signs;
    logic        parity;
  } sum_t;

  output_t output_ring [RING];
  sum_t    sum_ring [RING];
  int      now;

  // Row bookkeeping
  int          seen_serial;
  int          row_global;
  int          slot;
  int          iteration;
  int          row;
  logic [63:0] hard;

  // States returned in the previous iteration
  logic [4:0]  hamming_value [ROWS][64];
  logic [4:0]  state_low [ROWS];
  logic [4:0]  state_high [ROWS];
  logic [5:0]  state_index [ROWS];
  logic [63:0] state_signs [ROWS];
  logic        state_parity [ROWS];

  function automatic logic [4:0] expected_old(input int row_number, input int slot_number, input logic hamming);
    logic [4:0] magnitude;
    logic       negative;
    if (hamming) begin
      return hamming_value[row_number][slot_number];
    end
    magnitude = (6'(slot_number) == state_index[row_number]) ? state_high[row_number] : state_low[row_number];
    negative  = state_parity[row_number] ^ state_signs[row_number][slot_number];
    return negative ? 5'(-magnitude) : magnitude;
  endfunction

  function automatic logic flipped(input int iteration_number, input int row_number, input int slot_number);
    for (int index = 0; index < flip_count; index++) begin
      if (flips[index].iteration == iteration_number && flips[index].layer == row_number / GROUPS
          && flips[index].group == row_number % GROUPS && flips[index].slot == slot_number
          && flips[index].lane == LANE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < RING; index++) begin
        output_ring[index] = '0;
        sum_ring[index]    = '0;
      end
      now         = 0;
      seen_serial = -1;
      row_global  = 0;
      slot        = 0;
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
      out_last    <= 1'b0;
      sum_valid   <= 1'b0;
    end else if (advance) begin
      if (in_valid) begin
        logic [4:0] new_check;
        logic [7:0] post;
        logic [4:0] old_expected;

        if (in_first) begin
          if (seen_serial != decode_serial) begin
            seen_serial = decode_serial;
            row_global  = 0;
          end else begin
            row_global++;
          end
          slot = 0;
        end
        iteration = row_global / ROWS + 1;
        row       = row_global % ROWS;

        if (in_first != (slot == 0) || in_last != (slot == 63)) begin
          $display("lane %0d: row framing error at slot %0d (first %b, last %b)", LANE, slot, in_first, in_last);
          model_errors++;
        end
        if (in_hamming != HAMMING_LAYER[row / GROUPS]) begin
          $display("lane %0d: row type error in layer %0d", LANE, row / GROUPS);
          model_errors++;
        end

        // Old check value
        old_expected = (iteration == 1) ? 5'd0 : expected_old(row, slot, in_hamming);
        model_old_checks++;
        if (in_old !== old_expected) begin
          $display("lane %0d: in_old %0d, expected %0d (iteration %0d, layer %0d, group %0d, slot %0d)",
                   LANE, $signed(in_old), $signed(old_expected), iteration, row / GROUPS, row % GROUPS, slot);
          model_errors++;
        end

        // New check values
        new_check = 5'($urandom_range(0, 30)) - 5'd15;
        if (in_hamming) begin
          hamming_value[row][slot] = new_check;
        end
        hard[slot] = in_post[7];

        post = in_post;
        if (flipped(iteration, row, slot)) begin
          post = 8'(-$signed(in_post));
        end
        output_ring[(now + LANE_OUT_DELAY) % RING] = '{valid: 1'b1, first: in_first, last: in_last,
                                                       post: post, check: new_check};

        if (in_last) begin
          sum_t sum;
          logic [5:0] syndrome;
          syndrome = '0;
          for (int index = 0; index < 64; index++) begin
            if (hard[index]) begin
              syndrome ^= 6'(index);
            end
          end
          sum.valid  = 1'b1;
          sum.pass   = in_hamming ? (syndrome == 6'd0 && ^hard == 1'b0) : (^hard == 1'b0);
          sum.low    = 5'($urandom_range(0, 15));
          sum.high   = 5'($urandom_range(0, 15));
          sum.index  = 6'($urandom_range(0, 63));
          sum.signs  = {$urandom, $urandom};
          sum.parity = 1'($urandom);
          if (!in_hamming) begin
            state_low[row]    = sum.low;
            state_high[row]   = sum.high;
            state_index[row]  = sum.index;
            state_signs[row]  = sum.signs;
            state_parity[row] = sum.parity;
          end
          sum_ring[(now + LANE_SUM_DELAY) % RING] = sum;
        end
        slot++;
      end

      // Outputs of the next advance cycle
      now = now + 1;
      out_valid  <= output_ring[now % RING].valid;
      out_first  <= output_ring[now % RING].first;
      out_last   <= output_ring[now % RING].last;
      out_post   <= output_ring[now % RING].post;
      out_check  <= output_ring[now % RING].check;
      sum_valid  <= sum_ring[now % RING].valid;
      sum_pass   <= sum_ring[now % RING].pass;
      sum_low    <= sum_ring[now % RING].low;
      sum_high   <= sum_ring[now % RING].high;
      sum_index  <= sum_ring[now % RING].index;
      sum_signs  <= sum_ring[now % RING].signs;
      sum_parity <= sum_ring[now % RING].parity;
      output_ring[now % RING] = '0;
      sum_ring[now % RING]    = '0;
    end
  end

endmodule
