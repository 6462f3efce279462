// ============================================================================
// clock_reset.sv
// Reset synchronizers and root clock gates
// ============================================================================

module clock_reset (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic       test_mode,

  // Synchronized resets
  output logic       core_rst,
  output logic       cfg_rst,
  output logic       core_rst_cfg,
  output logic       cfg_rst_core,

  // Root gate enables from the scheduler
  input  logic       lane_clk_en,
  input  logic       router_clk_en,
  input  logic       loader_clk_en,
  input  logic       state_clk_en,
  input  logic       output_clk_en,

  // Gated clocks
  output logic [3:0] lane_clk,
  output logic       router_clk,
  output logic       loader_clk,
  output logic       state_clk,
  output logic       output_clk
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // Each side takes the other side as in reset while its own reset lasts
  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_seen (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_rst),
    .q   (core_rst_cfg)
  );

  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_cfg_reset_seen (
    .clk (core_clk),
    .rst (core_rst),
    .d   (cfg_rst),
    .q   (cfg_rst_core)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  // The reset opens every gate, so gated units take it on a clock edge
  for (genvar l = 0; l < 4; l++) begin : g_lane
    clock_gate u_lane_gate (
      .clk       (core_clk),
      .enable    (lane_clk_en || core_rst),
      .test_mode (test_mode),
      .gated_clk (lane_clk[l])
    );
  end

  clock_gate u_router_gate (
    .clk       (core_clk),
    .enable    (router_clk_en || core_rst),
    .test_mode (test_mode),
    .gated_clk (router_clk)
  );

  clock_gate u_loader_gate (
    .clk       (core_clk),
    .enable    (loader_clk_en || core_rst),
    .test_mode (test_mode),
    .gated_clk (loader_clk)
  );

  clock_gate u_state_gate (
    .clk       (core_clk),
    .enable    (state_clk_en || core_rst),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (output_clk_en || core_rst),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

endmodule
