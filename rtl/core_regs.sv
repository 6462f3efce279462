// ============================================================================
// core_regs.sv
// Core-side registers, counters and table access
// ============================================================================

module core_regs
  import gldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Crossing, core half
  input  logic        access_valid,
  input  logic [49:0] access_request,
  output logic        access_done,
  output logic [31:0] access_response,

  // LLR table, register side
  output logic        table_req,
  output logic        table_write,
  output logic [4:0]  table_index,
  output logic [39:0] table_wdata,
  output logic        table_invert,
  input  logic        table_done,
  input  logic [39:0] table_rdata,
  input  logic        table_corrected,

  // Status sources
  input  logic        busy,
  input  logic        raw_complete,
  input  logic        output_busy,
  input  logic        out_start,
  input  logic        result_converged,

  // Core settings
  output logic [5:0]  limit,
  output logic        settings_valid
);

  logic [3:0]  request_addr;
  logic [4:0]  request_index;
  logic        request_invert;
  logic [39:0] request_data;

  assign request_addr   = access_request[49:46];
  assign request_index  = access_request[45:41];
  assign request_invert = access_request[40];
  assign request_data   = access_request[39:0];

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] decoded;
  logic [31:0] failed;
  logic        frame_started;
  logic        counter_clk;

  // The result fields are sampled a cycle after out_start, where they are
  // valid whether the scheduler sets them with the pulse or before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_started <= 1'b0;
    end else begin
      frame_started <= out_start;
    end
  end

  // The counters are clocked in reset and in the cycle they count
  clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (frame_started || rst),
    .test_mode (test_mode),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      decoded <= 32'd0;
      failed  <= 32'd0;
    end else begin
      decoded <= decoded + 32'd1;
      if (!result_converged) begin
        failed <= failed + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Access execution
  // ==========================================================================

  logic        table_wait;
  logic        table_finished;
  logic [31:0] status;

  assign status         = {28'd0, settings_valid, output_busy, raw_complete, busy};
  assign table_finished = table_wait && table_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit          <= LIMIT_RESET;
      settings_valid <= 1'b0;
      access_done    <= 1'b0;
      table_req      <= 1'b0;
      table_wait     <= 1'b0;
    end else begin
      access_done <= 1'b0;
      table_req   <= 1'b0;

      if (access_valid) begin
        case (request_addr)
          REG_LIMIT[3:0]: begin
            limit          <= request_data[5:0];
            settings_valid <= 1'b1;
            access_done    <= 1'b1;
          end
          REG_TABLE_COMMIT[3:0], REG_TABLE_READ_LOW[3:0], REG_TABLE_READ_HIGH[3:0]: begin
            table_req  <= 1'b1;
            table_wait <= 1'b1;
          end
          default: begin
            access_done <= 1'b1;
          end
        endcase
      end

      if (table_finished) begin
        table_wait  <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  // The request word stays in the crossing's register until the next access
  assign table_write  = (request_addr == REG_TABLE_COMMIT[3:0]);
  assign table_index  = request_index;
  assign table_wdata  = request_data;
  assign table_invert = request_invert;

  // Response, held until the next access completes
  logic response_clk;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (access_valid || table_finished),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (access_valid) begin
      case (request_addr)
        REG_STATUS[3:0]:  access_response <= status;
        REG_DECODED[3:0]: access_response <= decoded;
        REG_FAILED[3:0]:  access_response <= failed;
        default:          access_response <= 32'd0;
      endcase
    end else if (request_addr == REG_TABLE_READ_LOW[3:0]) begin
      access_response <= {2'd0, table_rdata[29:0]};
    end else if (request_addr == REG_TABLE_READ_HIGH[3:0]) begin
      access_response <= {15'd0, table_corrected, 6'd0, table_rdata[39:30]};
    end
  end

endmodule
