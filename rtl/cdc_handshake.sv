// ============================================================================
// cdc_handshake.sv
// Four-phase request crossing between cfg_clk and core_clk
// ============================================================================

module cdc_handshake #(
  parameter int REQUEST_BITS  = 50,
  parameter int RESPONSE_BITS = 32
) (
  // cfg half
  input  logic                     cfg_clk,
  input  logic                     cfg_rst,
  input  logic                     cfg_core_rst,
  input  logic                     cfg_start,
  input  logic [REQUEST_BITS-1:0]  cfg_request,
  output logic                     cfg_idle,
  output logic                     cfg_done,
  output logic [RESPONSE_BITS-1:0] cfg_response,

  // core half
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     test_mode,
  output logic                     core_valid,
  output logic [REQUEST_BITS-1:0]  core_request,
  input  logic                     core_done,
  input  logic [RESPONSE_BITS-1:0] core_response
);

  // ==========================================================================
  // cfg half
  // ==========================================================================

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_WITHDRAWN
  } cfg_state_t;

  cfg_state_t              cfg_state;
  logic                    request;
  logic                    cfg_ack;
  logic [REQUEST_BITS-1:0] request_word;
  logic                    acknowledge;
  logic [RESPONSE_BITS-1:0] response_word;

  // The acknowledge synchronizer resets to 1, so after a cfg reset no request
  // is raised before the core half is seen to have dropped its acknowledge.
  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (acknowledge),
    .q   (cfg_ack)
  );

  assign cfg_idle = (cfg_state == CFG_IDLE) && !cfg_ack && !cfg_core_rst;

  // A request that meets a core reset is withdrawn and raised again once the
  // reset is seen to end, because the core half comes out of reset needing
  // to see the request low before it acts.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_state <= CFG_IDLE;
      request   <= 1'b0;
      cfg_done  <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_start && cfg_idle) begin
            request   <= 1'b1;
            cfg_state <= CFG_REQUEST;
          end
        end
        CFG_REQUEST: begin
          if (cfg_ack) begin
            request   <= 1'b0;
            cfg_done  <= 1'b1;
            cfg_state <= CFG_IDLE;
          end else if (cfg_core_rst) begin
            request   <= 1'b0;
            cfg_state <= CFG_WITHDRAWN;
          end
        end
        default: begin
          if (!cfg_core_rst && !cfg_ack) begin
            request   <= 1'b1;
            cfg_state <= CFG_REQUEST;
          end
        end
      endcase
    end
  end

  // Request word, loaded only while request and acknowledge are both low
  always_ff @(posedge cfg_clk) begin
    if (cfg_start && cfg_idle) begin
      request_word <= cfg_request;
    end
  end

  // The response word is stable from before the acknowledge rises
  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_REQUEST && cfg_ack) begin
      cfg_response <= response_word;
    end
  end

  // ==========================================================================
  // core half
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        core_request_seen;
  logic        armed;

  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (core_request_seen)
  );

  // The half acts only on a request that it has seen low first. A request
  // that falls while the access runs was dropped by a cfg reset, so the
  // access completes without an acknowledge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state  <= CORE_IDLE;
      armed       <= 1'b0;
      acknowledge <= 1'b0;
      core_valid  <= 1'b0;
    end else begin
      core_valid <= 1'b0;
      if (!core_request_seen) begin
        armed <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (core_request_seen && armed) begin
            armed      <= 1'b0;
            core_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_done) begin
            if (armed || !core_request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state  <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!core_request_seen) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The request and response words are clocked only when they load, so the
  // idle crossing clocks a handful of control flops
  logic capture_request;
  logic capture_response;
  logic request_clk;
  logic response_clk;

  assign capture_request  = (core_state == CORE_IDLE) && core_request_seen && armed;
  assign capture_response = (core_state == CORE_BUSY) && core_done;

  clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (capture_request),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (capture_response),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge request_clk) begin
    core_request <= request_word;
  end

  always_ff @(posedge response_clk) begin
    response_word <= core_response;
  end

endmodule
