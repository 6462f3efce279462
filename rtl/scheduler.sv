// ============================================================================
// scheduler.sv
// Decode phases, slot counters, stall plan and termination
// ============================================================================

module scheduler
  import gldpc_pkg::*;
  import gldpc_code_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Phase control
  input  logic              raw_complete,
  input  logic [7:0]        raw_tag,
  output logic              load_start,
  input  logic              load_done,
  output logic              out_start,
  output logic [7:0]        result_tag,
  output logic [5:0]        result_iterations,
  output logic              result_converged,
  output logic [31:0]       result_cycles,
  input  logic              out_done,
  input  logic [5:0]        limit,
  input  logic              settings_valid,
  output logic              busy,

  // Root clock-gate enables
  output logic              lane_clk_en,
  output logic              router_clk_en,
  output logic              loader_clk_en,
  output logic              state_clk_en,
  output logic              output_clk_en,

  // Advance one cycle ahead, for the leaves of each unit
  output logic              router_advance_next,
  output logic              state_advance_next,
  output logic [LANES-1:0]  lane_advance,

  // Slot descriptor, stage F2
  output logic              decode_start,
  output logic              slot_group_valid,
  output logic              slot_flush_valid,
  output logic              slot_conflict,
  output logic [3:0]        slot_layer,
  output logic [3:0]        slot_group,
  output logic [5:0]        slot_index,
  output logic              slot_first_iteration,
  output logic              slot_hamming,
  output logic              slot_row_late,
  output logic              slot_merge_late,
  output logic              slot_flush_late,
  output logic [7:0]        slot_column,
  output logic [5:0]        slot_shift,
  output logic [7:0]        slot_flush_column,
  output logic [5:0]        slot_flush_shift,

  // Judgement events
  input  logic              merge_valid,
  input  logic              merge_sign_change,
  input  logic              merge_late,
  input  logic              row_done,
  input  logic              row_late,
  input  logic [LANES-1:0]  lane_sum_valid,
  input  logic [LANES-1:0]  lane_sum_pass
);

  // ==========================================================================
  // Phases
  // ==========================================================================
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_START,
    PHASE_DECODE
  } phase_t;

  phase_t      phase;
  logic        frame_free;
  logic [5:0]  decode_limit;
  logic        decode_finished;
  logic [5:0]  final_iterations;
  logic        final_converged;
  logic [31:0] final_cycles;
  logic [3:0]  loader_hold;
  logic [3:0]  output_hold;
  logic        begin_load;

  assign begin_load = (phase == PHASE_IDLE) & raw_complete & settings_valid & frame_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase             <= PHASE_IDLE;
      frame_free        <= 1'b1;
      load_start        <= 1'b0;
      out_start         <= 1'b0;
      decode_start      <= 1'b0;
      busy              <= 1'b0;
      decode_limit      <= 6'd1;
      result_tag        <= '0;
      result_iterations <= '0;
      result_converged  <= 1'b0;
      result_cycles     <= '0;
      loader_hold       <= '0;
      output_hold       <= '0;
      loader_clk_en     <= 1'b0;
      output_clk_en     <= 1'b0;
    end else begin
      load_start   <= 1'b0;
      out_start    <= 1'b0;
      decode_start <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (begin_load) begin
            phase      <= PHASE_LOAD;
            load_start <= 1'b1;
            busy       <= 1'b1;
            result_tag <= raw_tag;
          end
        end
        PHASE_LOAD: begin
          if (load_done) begin
            phase        <= PHASE_START;
            decode_start <= 1'b1;
            decode_limit <= (limit == 6'd0) ? 6'd1 : limit;
          end
        end
        PHASE_START: begin
          phase <= PHASE_DECODE;
        end
        PHASE_DECODE: begin
          if (decode_finished) begin
            phase             <= PHASE_IDLE;
            busy              <= 1'b0;
            frame_free        <= 1'b0;
            out_start         <= 1'b1;
            result_iterations <= final_iterations;
            result_converged  <= final_converged;
            result_cycles     <= final_cycles;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase

      if (out_done) begin
        frame_free <= 1'b1;
      end

      // The loader and output clocks open with the start pulse and stay open
      // for a few cycles after the done pulse, so both units settle.
      if (begin_load) begin
        loader_hold <= 4'd15;
      end else if (phase != PHASE_LOAD && loader_hold != 4'd0) begin
        loader_hold <= loader_hold - 4'd1;
      end
      loader_clk_en <= begin_load | (phase == PHASE_LOAD) | (loader_hold != 4'd0);

      if (phase == PHASE_DECODE && decode_finished) begin
        output_hold <= 4'd15;
      end else if (frame_free && output_hold != 4'd0) begin
        output_hold <= output_hold - 4'd1;
      end
      output_clk_en <= (phase == PHASE_DECODE && decode_finished) | ~frame_free | (output_hold != 4'd0);
    end
  end

  // ==========================================================================
  // Stall plan
  // ==========================================================================
  // advance_root holds the advance of two cycles ahead, advance_mid of one
  // cycle ahead and advance_leaf of this cycle. A slot at Q that conflicts
  // holds every pipeline register in its first cycle. The root looks three
  // stages ahead: F0 (counters), F1 and F2, whose conflict bits shift on
  // advance like the slots themselves.
  logic       advance_root;
  logic       advance_mid;
  logic       advance_leaf;
  logic       conflict_f0;
  logic       conflict_f1;
  logic       conflict_f2;
  logic       conflict_q;
  logic       second_cycle;
  logic       conflict_ahead;

  always_comb begin
    if (advance_mid) begin
      conflict_ahead = advance_leaf ? conflict_f0 : conflict_f1;
    end else begin
      conflict_ahead = advance_leaf ? conflict_f1 : conflict_f2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_root        <= 1'b1;
      advance_mid         <= 1'b1;
      advance_leaf        <= 1'b1;
      router_advance_next <= 1'b1;
      state_advance_next  <= 1'b1;
      lane_advance        <= '1;
      second_cycle        <= 1'b0;
    end else begin
      advance_root        <= ~(advance_root & conflict_ahead);
      advance_mid         <= advance_root;
      advance_leaf        <= advance_mid;
      router_advance_next <= advance_root;
      state_advance_next  <= advance_root;
      lane_advance        <= {LANES{advance_mid}};
      second_cycle        <= ~advance_leaf;
    end
  end

  // ==========================================================================
  // Slot counters (F0)
  // ==========================================================================
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_RUN,
    FRONT_FLUSH,
    FRONT_GAP,
    FRONT_DRAIN
  } front_t;

  localparam int GAP_CYCLES   = RESUME_GAP - CIRCULANT;
  localparam int DRAIN_CYCLES = 8;

  front_t     front;
  logic [5:0] iteration;
  logic [3:0] layer;
  logic [3:0] group;
  logic [5:0] slot;
  logic       overlap;
  logic [6:0] wait_count;

  logic       f0_group_valid;
  logic       f0_flush_valid;
  logic [3:0] f0_flush_layer;
  logic       last_slot_of_layer;
  logic       last_slot_of_iteration;

  assign f0_group_valid = (front == FRONT_RUN);
  assign f0_flush_valid = ((front == FRONT_RUN) & (group == 4'd0) & overlap) | (front == FRONT_FLUSH);
  assign f0_flush_layer = (front == FRONT_FLUSH || layer == 4'd0) ? 4'(LAYERS - 1) : layer - 4'd1;
  assign conflict_f0    = f0_group_valid & f0_flush_valid & BOUNDARY_CONFLICT[layer][slot];

  assign last_slot_of_layer     = (group == 4'(GROUPS - 1)) & (slot == 6'(CIRCULANT - 1));
  assign last_slot_of_iteration = last_slot_of_layer & (layer == 4'(LAYERS - 1));

  // Judgement flags of the iteration in progress
  logic early_pass;
  logic early_change;
  logic late_pass;
  logic late_change;
  logic candidate;
  logic converged;

  assign candidate = early_pass & ~early_change;
  assign converged = candidate & late_pass & ~late_change;

  // Decode count, from the first slot of iteration 1 at F0
  logic [31:0] cycle_count;
  logic        counting;

  always_ff @(posedge clk) begin
    if (rst) begin
      front            <= FRONT_IDLE;
      iteration        <= '0;
      layer            <= '0;
      group            <= '0;
      slot             <= '0;
      overlap          <= 1'b0;
      wait_count       <= '0;
      decode_finished  <= 1'b0;
      final_iterations <= '0;
      final_converged  <= 1'b0;
      final_cycles     <= '0;
      counting         <= 1'b0;
      cycle_count      <= '0;
    end else begin
      decode_finished <= 1'b0;

      if (counting) begin
        cycle_count <= cycle_count + 32'd1;
      end

      if (decode_start) begin
        front       <= FRONT_RUN;
        iteration   <= 6'd1;
        layer       <= '0;
        group       <= '0;
        slot        <= '0;
        overlap     <= 1'b0;
        counting    <= 1'b1;
        cycle_count <= 32'd1;
      end else if (advance_leaf) begin
        case (front)
          FRONT_RUN: begin
            slot <= slot + 6'd1;
            if (slot == 6'(CIRCULANT - 1)) begin
              group <= group + 4'd1;
            end
            if (last_slot_of_iteration) begin
              final_cycles <= cycle_count;
              group        <= '0;
              layer        <= '0;
              if (iteration >= decode_limit || candidate) begin
                front <= FRONT_FLUSH;
              end else begin
                iteration <= iteration + 6'd1;
                overlap   <= 1'b1;
              end
            end else if (last_slot_of_layer) begin
              layer   <= layer + 4'd1;
              overlap <= 1'b1;
            end
          end
          FRONT_FLUSH: begin
            slot <= slot + 6'd1;
            if (slot == 6'(CIRCULANT - 1)) begin
              front      <= FRONT_GAP;
              wait_count <= 7'(GAP_CYCLES - 1);
            end
          end
          FRONT_GAP: begin
            if (wait_count != 7'd0) begin
              wait_count <= wait_count - 7'd1;
            end else if (iteration >= decode_limit || converged) begin
              front            <= FRONT_DRAIN;
              wait_count       <= 7'(DRAIN_CYCLES - 1);
              counting         <= 1'b0;
              final_iterations <= iteration;
              final_converged  <= converged;
            end else begin
              front     <= FRONT_RUN;
              iteration <= iteration + 6'd1;
              overlap   <= 1'b0;
            end
          end
          FRONT_DRAIN: begin
            if (wait_count != 7'd0) begin
              wait_count <= wait_count - 7'd1;
            end else begin
              front           <= FRONT_IDLE;
              decode_finished <= 1'b1;
            end
          end
          default: front <= FRONT_IDLE;
        endcase
      end
    end
  end

  // ==========================================================================
  // Descriptor (F1, F2)
  // ==========================================================================
  logic       f1_group_valid;
  logic       f1_flush_valid;
  logic [3:0] f1_layer;
  logic [3:0] f1_flush_layer;
  logic [3:0] f1_group;
  logic [5:0] f1_slot;
  logic       f1_first_iteration;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_group_valid     <= 1'b0;
      f1_flush_valid     <= 1'b0;
      conflict_f1        <= 1'b0;
      f1_layer           <= '0;
      f1_flush_layer     <= '0;
      f1_group           <= '0;
      f1_slot            <= '0;
      f1_first_iteration <= 1'b0;
    end else if (advance_leaf) begin
      f1_group_valid     <= f0_group_valid;
      f1_flush_valid     <= f0_flush_valid;
      conflict_f1        <= conflict_f0;
      f1_layer           <= layer;
      f1_flush_layer     <= f0_flush_layer;
      f1_group           <= group;
      f1_slot            <= slot;
      f1_first_iteration <= (iteration == 6'd1);
    end
  end

  // Schedule ROM, one read for the group and one for the flush pass
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_group_valid <= 1'b0;
      slot_flush_valid <= 1'b0;
      conflict_f2      <= 1'b0;
    end else if (advance_leaf) begin
      slot_group_valid <= f1_group_valid;
      slot_flush_valid <= f1_flush_valid;
      conflict_f2      <= conflict_f1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_leaf) begin
      slot_layer           <= f1_layer;
      slot_group           <= f1_group;
      slot_index           <= f1_slot;
      slot_first_iteration <= f1_first_iteration;
      slot_hamming         <= HAMMING_LAYER[f1_layer];
      slot_row_late        <= (f1_layer == 4'(LAYERS - 1)) & (f1_group == 4'(GROUPS - 1));
      slot_merge_late      <= (f1_layer == 4'(LAYERS - 1)) & (f1_group == 4'(GROUPS - 1));
      slot_flush_late      <= (f1_flush_layer == 4'(LAYERS - 1));
      slot_column          <= SLOT_COLUMN[f1_layer][f1_slot];
      slot_shift           <= SLOT_SHIFT[f1_layer][f1_slot];
      slot_flush_column    <= SLOT_COLUMN[f1_flush_layer][f1_slot];
      slot_flush_shift     <= SLOT_SHIFT[f1_flush_layer][f1_slot];
    end
  end

  assign slot_conflict = conflict_f2;

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_q <= 1'b0;
    end else if (advance_leaf) begin
      conflict_q <= conflict_f2;
    end
  end

  // ==========================================================================
  // Judgement (Design Specification 4.3)
  // ==========================================================================
  // Early flags cover the rows of layers 0 to 7 and groups 0 to 14 of layer 8,
  // and the merges of the new posteriors of layers 0 to 7 and groups 0 to 13
  // of layer 8. They restart with each iteration at F0, when every early
  // event of the previous iteration is in. Late flags restart when F0 enters
  // layer 8, after the previous iteration's last flush pass.
  logic rows_pass;

  assign rows_pass = &lane_sum_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_pass   <= 1'b1;
      early_change <= 1'b0;
      late_pass    <= 1'b1;
      late_change  <= 1'b0;
    end else begin
      if (advance_leaf & row_done) begin
        if (row_late) begin
          late_pass <= late_pass & rows_pass;
        end else begin
          early_pass <= early_pass & rows_pass;
        end
      end
      if (merge_valid & merge_sign_change) begin
        if (merge_late) begin
          late_change <= 1'b1;
        end else begin
          early_change <= 1'b1;
        end
      end

      if (advance_leaf & (front == FRONT_RUN) & (group == 4'd0) & (slot == 6'd0)) begin
        if (layer == 4'd0) begin
          early_pass   <= 1'b1;
          early_change <= 1'b0;
        end
        if (layer == 4'(LAYERS - 1)) begin
          late_pass   <= 1'b1;
          late_change <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Clock enables of the decode units
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_clk_en   <= 1'b0;
      router_clk_en <= 1'b0;
      state_clk_en  <= 1'b0;
    end else begin
      lane_clk_en   <= (phase == PHASE_LOAD & load_done) | (phase == PHASE_START) | (phase == PHASE_DECODE);
      router_clk_en <= (phase == PHASE_LOAD & load_done) | (phase == PHASE_START) | (phase == PHASE_DECODE);
      state_clk_en  <= (phase == PHASE_LOAD & load_done) | (phase == PHASE_START) | (phase == PHASE_DECODE);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The checks start at the first reset, because the state is undefined
  // before it. This flop feeds only the assertions.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // A stall is the first cycle of a conflicting slot at Q, and nothing else.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (~advance_leaf) == (conflict_q & ~second_cycle));

  // Rows are judged in the cycle the lanes report them.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) ~advance_leaf | (lane_sum_valid == {LANES{row_done}}));

endmodule
