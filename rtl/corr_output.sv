// ============================================================================
// corr_output.sv
// Hard-decision output frame
// ============================================================================

module corr_output
  import gldpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Phase control
  input  logic              out_start,
  input  logic [7:0]        result_tag,
  input  logic [5:0]        result_iterations,
  input  logic              result_converged,
  input  logic [31:0]       result_cycles,
  output logic              out_done,
  output logic              output_busy,

  // Posterior bank reads through the decode core
  output logic [3:0]        rd_ce,
  output logic [3:0][7:0]   rd_addr,
  input  logic [3:0][127:0] bank_rdata,

  // Output stream
  output logic              corr_valid,
  input  logic              corr_ready,
  output logic              corr_first,
  output logic              corr_last,
  output logic [31:0]       corr_data
);

  localparam int FIFO_DEPTH  = 8;
  localparam int OUTPUT_BEATS = READ_BEATS + 2;

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // Reads are issued on credit, so every word read finds room in the buffer.
  // The pop of the cycle is not counted, to keep corr_ready off this path.
  logic       active;
  logic [8:0] read_beat;
  logic       issue;
  logic [3:0] in_flight;
  logic [3:0] in_flight_pair;
  logic [3:0] credit_used;
  logic [3:0] fifo_count;

  assign credit_used = fifo_count + 4'(in_flight[0]) + 4'(in_flight[1])
                     + 4'(in_flight[2]) + 4'(in_flight[3]);
  assign issue       = active && (read_beat != 9'(READ_BEATS)) && (credit_used < 4'(FIFO_DEPTH));

  // Beat n reads address 2(n div 4) + (n mod 2) in both banks of pair (n div 2) mod 2
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ce          <= 4'd0;
      in_flight      <= 4'd0;
    end else begin
      rd_ce     <= 4'd0;
      in_flight <= {in_flight[2:0], issue};
      if (issue) begin
        rd_ce <= read_beat[1] ? 4'b1100 : 4'b0011;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_flight_pair <= {in_flight_pair[2:0], read_beat[1]};
    if (issue) begin
      rd_addr <= {4{read_beat[8:2], read_beat[0]}};
    end
  end

  // ==========================================================================
  // Hard-decision buffer
  // ==========================================================================

  logic        push;
  logic        pop;
  logic [31:0] signs;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [31:0] fifo_data [FIFO_DEPTH];

  assign push = in_flight[3];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      signs[p]      = bank_rdata[{in_flight_pair[3], 1'b0}][8*p + 7];
      signs[16 + p] = bank_rdata[{in_flight_pair[3], 1'b1}][8*p + 7];
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(push && !pop && fifo_count == 4'(FIFO_DEPTH)));

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= signs;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || out_start) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================
  // corr_ready arrives late in the cycle, so it reaches only the output
  // register's enable and the skid register. A beat is loaded whenever the
  // skid register is empty; when the output register is full and not taken,
  // the beat waits in the skid register, and no beat is loaded until it has
  // moved on. Full rate needs no wait: with corr_ready high the skid register
  // stays empty.

  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } beat_t;

  logic       valid_q;
  logic       skid_valid;
  beat_t      out_q;
  beat_t      skid_q;
  beat_t      next_beat;
  logic [8:0] out_beat;
  logic       available;
  logic       load;
  logic       taken;
  logic       out_open;

  assign available = active && (out_beat != 9'(OUTPUT_BEATS))
                  && ((out_beat < 9'd2) || (fifo_count != 4'd0));
  assign load      = available && !skid_valid;
  assign pop       = load && (out_beat >= 9'd2);
  assign taken     = valid_q && corr_ready;
  assign out_open  = !valid_q || corr_ready;

  // Beat 0 carries tag, iterations and converged flag, beat 1 the cycle count
  always_comb begin
    next_beat.first = (out_beat == 9'd0);
    next_beat.last  = (out_beat == 9'(OUTPUT_BEATS - 1));
    case (out_beat)
      9'd0:    next_beat.data = {15'd0, result_converged, 2'd0, result_iterations, result_tag};
      9'd1:    next_beat.data = result_cycles;
      default: next_beat.data = fifo_data[read_pointer];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      output_busy <= 1'b0;
      read_beat   <= 9'd0;
      out_beat    <= 9'd0;
      valid_q     <= 1'b0;
      skid_valid  <= 1'b0;
      out_done    <= 1'b0;
    end else begin
      out_done <= taken && out_q.last;
      if (out_start) begin
        active      <= 1'b1;
        output_busy <= 1'b1;
        read_beat   <= 9'd0;
        out_beat    <= 9'd0;
      end else begin
        if (issue) begin
          read_beat <= read_beat + 9'd1;
        end
        if (load) begin
          out_beat <= out_beat + 9'd1;
        end
        if (taken && out_q.last) begin
          active      <= 1'b0;
          output_busy <= 1'b0;
        end
      end
      if (out_open) begin
        valid_q <= skid_valid || load;
      end
      if (skid_valid) begin
        skid_valid <= !out_open;
      end else begin
        skid_valid <= load && !out_open;
      end
    end
  end

  // The frame marks are reset, so no control output is unknown after a reset
  // (Design Review Findings, R7); the data word is not.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_q.first <= 1'b0;
      out_q.last  <= 1'b0;
    end else if (out_open) begin
      out_q.first <= skid_valid ? skid_q.first : next_beat.first;
      out_q.last  <= skid_valid ? skid_q.last : next_beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      out_q.data <= skid_valid ? skid_q.data : next_beat.data;
    end
  end

  always_ff @(posedge clk) begin
    if (load && !out_open) begin
      skid_q <= next_beat;
    end
  end

  assign corr_valid = valid_q && !rst;
  assign corr_first = out_q.first;
  assign corr_last  = out_q.last;
  assign corr_data  = out_q.data;

  assert property (@(posedge clk) disable iff (rst) !(skid_valid && load));

endmodule
