// ============================================================================
// gldpc_decoder.sv
// Soft-decision GLDPC decoder, top level
// ============================================================================

module gldpc_decoder
  import gldpc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        soft_valid,
  output logic        soft_ready,
  input  logic        soft_first,
  input  logic [31:0] soft_data,

  output logic        corr_valid,
  input  logic        corr_ready,
  output logic        corr_first,
  output logic        corr_last,
  output logic [31:0] corr_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Clocks and resets
  logic                                 core_rst;
  logic                                 cfg_rst;
  logic                                 core_rst_cfg;
  logic                                 cfg_rst_core;
  logic [LANES-1:0]                     lane_clk;
  logic                                 router_clk;
  logic                                 loader_clk;
  logic                                 state_clk;
  logic                                 output_clk;
  logic                                 lane_clk_en;
  logic                                 router_clk_en;
  logic                                 loader_clk_en;
  logic                                 state_clk_en;
  logic                                 output_clk_en;

  // Register port crossing
  logic                                 transfer_start;
  logic [49:0]                          transfer_request;
  logic                                 transfer_idle;
  logic                                 transfer_done;
  logic [31:0]                          transfer_response;
  logic                                 access_valid;
  logic [49:0]                          access_request;
  logic                                 access_done;
  logic [31:0]                          access_response;

  // LLR table clients
  logic                                 table_req;
  logic                                 table_write;
  logic [4:0]                           table_index;
  logic [TABLE_BITS-1:0]                table_wdata;
  logic                                 table_invert;
  logic                                 table_done;
  logic [TABLE_BITS-1:0]                table_data;
  logic                                 table_corrected;
  logic                                 snap_req;
  logic [4:0]                           snap_index;
  logic                                 snap_valid;
  logic                                 snap_busy;
  logic [TABLE_BITS-1:0]                load_table;

  // Phases and results
  logic                                 raw_complete;
  logic [7:0]                           raw_tag;
  logic                                 load_start;
  logic                                 load_done;
  logic                                 out_start;
  logic                                 out_done;
  logic                                 output_busy;
  logic [7:0]                           result_tag;
  logic [5:0]                           result_iterations;
  logic                                 result_converged;
  logic [31:0]                          result_cycles;
  logic [5:0]                           limit;
  logic                                 settings_valid;
  logic                                 busy;

  // Posterior bank clients
  logic                                 raw_req;
  logic [1:0]                           raw_bank;
  logic [BANK_ADDR_BITS-1:0]            raw_addr;
  logic [BANK_WORD_BITS-1:0]            raw_wdata;
  logic                                 raw_grant;
  logic [3:0]                           ld_ce;
  logic [3:0]                           ld_we;
  logic [3:0][BANK_ADDR_BITS-1:0]       ld_addr;
  logic [3:0][BANK_WORD_BITS-1:0]       ld_wdata;
  logic [3:0]                           rd_ce;
  logic [3:0][BANK_ADDR_BITS-1:0]       rd_addr;

  // Banks
  logic [3:0]                           post_ce;
  logic [3:0]                           post_we;
  logic [3:0][BANK_ADDR_BITS-1:0]       post_addr;
  logic [3:0][BANK_WORD_BITS-1:0]       post_wdata;
  logic [3:0][BANK_WORD_BITS-1:0]       post_rdata;
  logic [2:0]                           state_ce;
  logic [2:0]                           state_we;
  logic [2:0][BANK_ADDR_BITS-1:0]       state_addr;
  logic [2:0][BANK_WORD_BITS-1:0]       state_wdata;
  logic [2:0][BANK_WORD_BITS-1:0]       state_rdata;

  // Decode pipeline
  logic                                 router_advance_next;
  logic                                 state_advance_next;
  logic [LANES-1:0]                     lane_advance;
  logic                                 decode_start;
  logic                                 slot_group_valid;
  logic                                 slot_flush_valid;
  logic                                 slot_conflict;
  logic [3:0]                           slot_layer;
  logic [3:0]                           slot_group;
  logic [5:0]                           slot_index;
  logic                                 slot_first_iteration;
  logic                                 slot_hamming;
  logic                                 slot_row_late;
  logic                                 slot_merge_late;
  logic                                 slot_flush_late;
  logic [7:0]                           slot_column;
  logic [5:0]                           slot_shift;
  logic [7:0]                           slot_flush_column;
  logic [5:0]                           slot_flush_shift;
  logic                                 merge_valid;
  logic                                 merge_sign_change;
  logic                                 merge_late;
  logic                                 row_done;
  logic                                 row_late;
  logic                                 entry_valid;
  logic                                 entry_hamming;
  logic                                 entry_first_iteration;
  logic [3:0]                           entry_layer;
  logic [3:0]                           entry_group;
  logic [5:0]                           entry_slot;

  // Lanes
  logic                                 lane_in_valid;
  logic                                 lane_in_first;
  logic                                 lane_in_last;
  logic                                 lane_in_hamming;
  logic [LANES-1:0][POST_BITS-1:0]      lane_in_post;
  logic [LANES-1:0][CHECK_BITS-1:0]     lane_in_old;
  logic [LANES-1:0]                     lane_out_valid;
  logic [LANES-1:0]                     lane_out_first;
  logic [LANES-1:0]                     lane_out_last;
  logic [LANES-1:0][POST_BITS-1:0]      lane_out_post;
  logic [LANES-1:0][CHECK_BITS-1:0]     lane_out_check;
  logic [LANES-1:0]                     lane_sum_valid;
  logic [LANES-1:0]                     lane_sum_pass;
  logic [LANES-1:0][4:0]                lane_sum_low;
  logic [LANES-1:0][4:0]                lane_sum_high;
  logic [LANES-1:0][5:0]                lane_sum_index;
  logic [LANES-1:0][CIRCULANT-1:0]      lane_sum_signs;
  logic [LANES-1:0]                     lane_sum_parity;

  // The chains are stitched after placement; until then the outputs are low.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .core_rst      (core_rst),
    .cfg_rst       (cfg_rst),
    .core_rst_cfg  (core_rst_cfg),
    .cfg_rst_core  (cfg_rst_core),
    .lane_clk_en   (lane_clk_en),
    .router_clk_en (router_clk_en),
    .loader_clk_en (loader_clk_en),
    .state_clk_en  (state_clk_en),
    .output_clk_en (output_clk_en),
    .lane_clk      (lane_clk),
    .router_clk    (router_clk),
    .loader_clk    (loader_clk),
    .state_clk     (state_clk),
    .output_clk    (output_clk)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  reg_block u_reg_block (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .core_rst_seen     (core_rst_cfg),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .transfer_start    (transfer_start),
    .transfer_request  (transfer_request),
    .transfer_idle     (transfer_idle),
    .transfer_done     (transfer_done),
    .transfer_response (transfer_response)
  );

  cdc_handshake u_cdc (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_core_rst  (core_rst_cfg),
    .cfg_start     (transfer_start),
    .cfg_request   (transfer_request),
    .cfg_idle      (transfer_idle),
    .cfg_done      (transfer_done),
    .cfg_response  (transfer_response),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .core_valid    (access_valid),
    .core_request  (access_request),
    .core_done     (access_done),
    .core_response (access_response)
  );

  core_regs u_core_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .access_valid     (access_valid),
    .access_request   (access_request),
    .access_done      (access_done),
    .access_response  (access_response),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_invert     (table_invert),
    .table_done       (table_done),
    .table_rdata      (table_data),
    .table_corrected  (table_corrected),
    .busy             (busy),
    .raw_complete     (raw_complete),
    .output_busy      (output_busy),
    .out_start        (out_start),
    .result_converged (result_converged),
    .limit            (limit),
    .settings_valid   (settings_valid)
  );

  // --------------------------------------------------------------------------
  // Input, tables and loader
  // --------------------------------------------------------------------------

  soft_input u_soft_input (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .soft_valid   (soft_valid),
    .soft_ready   (soft_ready),
    .soft_first   (soft_first),
    .soft_data    (soft_data),
    .raw_req      (raw_req),
    .raw_bank     (raw_bank),
    .raw_addr     (raw_addr),
    .raw_wdata    (raw_wdata),
    .raw_grant    (raw_grant),
    .raw_complete (raw_complete),
    .raw_tag      (raw_tag),
    .load_start   (load_start),
    .load_done    (load_done),
    .snap_req     (snap_req),
    .snap_index   (snap_index),
    .snap_valid   (snap_valid),
    .snap_busy    (snap_busy),
    .table_data   (table_data),
    .load_table   (load_table)
  );

  llr_table u_llr_table (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .snap_req        (snap_req),
    .snap_index      (snap_index),
    .snap_valid      (snap_valid),
    .snap_busy       (snap_busy),
    .reg_req         (table_req),
    .reg_write       (table_write),
    .reg_index       (table_index),
    .reg_wdata       (table_wdata),
    .reg_invert      (table_invert),
    .reg_done        (table_done),
    .table_data      (table_data),
    .table_corrected (table_corrected)
  );

  loader u_loader (
    .clk        (loader_clk),
    .rst        (core_rst),
    .load_start (load_start),
    .load_done  (load_done),
    .load_table (load_table),
    .ld_ce      (ld_ce),
    .ld_we      (ld_we),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .bank_rdata (post_rdata)
  );

  // --------------------------------------------------------------------------
  // Decode core
  // --------------------------------------------------------------------------

  scheduler u_scheduler (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .raw_complete         (raw_complete),
    .raw_tag              (raw_tag),
    .load_start           (load_start),
    .load_done            (load_done),
    .out_start            (out_start),
    .result_tag           (result_tag),
    .result_iterations    (result_iterations),
    .result_converged     (result_converged),
    .result_cycles        (result_cycles),
    .out_done             (out_done),
    .limit                (limit),
    .settings_valid       (settings_valid),
    .busy                 (busy),
    .lane_clk_en          (lane_clk_en),
    .router_clk_en        (router_clk_en),
    .loader_clk_en        (loader_clk_en),
    .state_clk_en         (state_clk_en),
    .output_clk_en        (output_clk_en),
    .router_advance_next  (router_advance_next),
    .state_advance_next   (state_advance_next),
    .lane_advance         (lane_advance),
    .decode_start         (decode_start),
    .slot_group_valid     (slot_group_valid),
    .slot_flush_valid     (slot_flush_valid),
    .slot_conflict        (slot_conflict),
    .slot_layer           (slot_layer),
    .slot_group           (slot_group),
    .slot_index           (slot_index),
    .slot_first_iteration (slot_first_iteration),
    .slot_hamming         (slot_hamming),
    .slot_row_late        (slot_row_late),
    .slot_merge_late      (slot_merge_late),
    .slot_flush_late      (slot_flush_late),
    .slot_column          (slot_column),
    .slot_shift           (slot_shift),
    .slot_flush_column    (slot_flush_column),
    .slot_flush_shift     (slot_flush_shift),
    .merge_valid          (merge_valid),
    .merge_sign_change    (merge_sign_change),
    .merge_late           (merge_late),
    .row_done             (row_done),
    .row_late             (row_late),
    .lane_sum_valid       (lane_sum_valid),
    .lane_sum_pass        (lane_sum_pass)
  );

  router u_router (
    .clk                   (router_clk),
    .rst                   (core_rst),
    .test_mode             (test_mode),
    .advance_next          (router_advance_next),
    .slot_group_valid      (slot_group_valid),
    .slot_flush_valid      (slot_flush_valid),
    .slot_conflict         (slot_conflict),
    .slot_layer            (slot_layer),
    .slot_group            (slot_group),
    .slot_index            (slot_index),
    .slot_first_iteration  (slot_first_iteration),
    .slot_hamming          (slot_hamming),
    .slot_row_late         (slot_row_late),
    .slot_merge_late       (slot_merge_late),
    .slot_flush_late       (slot_flush_late),
    .slot_column           (slot_column),
    .slot_shift            (slot_shift),
    .slot_flush_column     (slot_flush_column),
    .slot_flush_shift      (slot_flush_shift),
    .lane_in_valid         (lane_in_valid),
    .lane_in_first         (lane_in_first),
    .lane_in_last          (lane_in_last),
    .lane_in_hamming       (lane_in_hamming),
    .lane_in_post          (lane_in_post),
    .lane_out_valid        (lane_out_valid),
    .lane_out_post         (lane_out_post),
    .entry_valid           (entry_valid),
    .entry_hamming         (entry_hamming),
    .entry_first_iteration (entry_first_iteration),
    .entry_layer           (entry_layer),
    .entry_group           (entry_group),
    .entry_slot            (entry_slot),
    .merge_valid           (merge_valid),
    .merge_sign_change     (merge_sign_change),
    .merge_late            (merge_late),
    .row_done              (row_done),
    .row_late              (row_late),
    .post_ce               (post_ce),
    .post_we               (post_we),
    .post_addr             (post_addr),
    .post_wdata            (post_wdata),
    .post_rdata            (post_rdata),
    .ld_ce                 (ld_ce),
    .ld_we                 (ld_we),
    .ld_addr               (ld_addr),
    .ld_wdata              (ld_wdata),
    .rd_ce                 (rd_ce),
    .rd_addr               (rd_addr),
    .raw_req               (raw_req),
    .raw_bank              (raw_bank),
    .raw_addr              (raw_addr),
    .raw_wdata             (raw_wdata),
    .raw_grant             (raw_grant)
  );

  check_state u_check_state (
    .clk                   (state_clk),
    .rst                   (core_rst),
    .test_mode             (test_mode),
    .advance_next          (state_advance_next),
    .decode_start          (decode_start),
    .entry_valid           (entry_valid),
    .entry_hamming         (entry_hamming),
    .entry_first_iteration (entry_first_iteration),
    .entry_layer           (entry_layer),
    .entry_group           (entry_group),
    .entry_slot            (entry_slot),
    .lane_in_old           (lane_in_old),
    .lane_out_valid        (lane_out_valid),
    .lane_out_first        (lane_out_first),
    .lane_out_last         (lane_out_last),
    .lane_out_check        (lane_out_check),
    .lane_sum_valid        (lane_sum_valid),
    .lane_sum_low          (lane_sum_low),
    .lane_sum_high         (lane_sum_high),
    .lane_sum_index        (lane_sum_index),
    .lane_sum_signs        (lane_sum_signs),
    .lane_sum_parity       (lane_sum_parity),
    .state_ce              (state_ce),
    .state_we              (state_we),
    .state_addr            (state_addr),
    .state_wdata           (state_wdata),
    .state_rdata           (state_rdata)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  check_lane u_lane_0 (
    .clk        (lane_clk[0]),
    .rst        (core_rst),
    .advance    (lane_advance[0]),
    .in_valid   (lane_in_valid),
    .in_first   (lane_in_first),
    .in_last    (lane_in_last),
    .in_hamming (lane_in_hamming),
    .in_post    (lane_in_post[0]),
    .in_old     (lane_in_old[0]),
    .out_valid  (lane_out_valid[0]),
    .out_first  (lane_out_first[0]),
    .out_last   (lane_out_last[0]),
    .out_post   (lane_out_post[0]),
    .out_check  (lane_out_check[0]),
    .sum_valid  (lane_sum_valid[0]),
    .sum_pass   (lane_sum_pass[0]),
    .sum_low    (lane_sum_low[0]),
    .sum_high   (lane_sum_high[0]),
    .sum_index  (lane_sum_index[0]),
    .sum_signs  (lane_sum_signs[0]),
    .sum_parity (lane_sum_parity[0])
  );

  check_lane u_lane_1 (
    .clk        (lane_clk[1]),
    .rst        (core_rst),
    .advance    (lane_advance[1]),
    .in_valid   (lane_in_valid),
    .in_first   (lane_in_first),
    .in_last    (lane_in_last),
    .in_hamming (lane_in_hamming),
    .in_post    (lane_in_post[1]),
    .in_old     (lane_in_old[1]),
    .out_valid  (lane_out_valid[1]),
    .out_first  (lane_out_first[1]),
    .out_last   (lane_out_last[1]),
    .out_post   (lane_out_post[1]),
    .out_check  (lane_out_check[1]),
    .sum_valid  (lane_sum_valid[1]),
    .sum_pass   (lane_sum_pass[1]),
    .sum_low    (lane_sum_low[1]),
    .sum_high   (lane_sum_high[1]),
    .sum_index  (lane_sum_index[1]),
    .sum_signs  (lane_sum_signs[1]),
    .sum_parity (lane_sum_parity[1])
  );

  check_lane u_lane_2 (
    .clk        (lane_clk[2]),
    .rst        (core_rst),
    .advance    (lane_advance[2]),
    .in_valid   (lane_in_valid),
    .in_first   (lane_in_first),
    .in_last    (lane_in_last),
    .in_hamming (lane_in_hamming),
    .in_post    (lane_in_post[2]),
    .in_old     (lane_in_old[2]),
    .out_valid  (lane_out_valid[2]),
    .out_first  (lane_out_first[2]),
    .out_last   (lane_out_last[2]),
    .out_post   (lane_out_post[2]),
    .out_check  (lane_out_check[2]),
    .sum_valid  (lane_sum_valid[2]),
    .sum_pass   (lane_sum_pass[2]),
    .sum_low    (lane_sum_low[2]),
    .sum_high   (lane_sum_high[2]),
    .sum_index  (lane_sum_index[2]),
    .sum_signs  (lane_sum_signs[2]),
    .sum_parity (lane_sum_parity[2])
  );

  check_lane u_lane_3 (
    .clk        (lane_clk[3]),
    .rst        (core_rst),
    .advance    (lane_advance[3]),
    .in_valid   (lane_in_valid),
    .in_first   (lane_in_first),
    .in_last    (lane_in_last),
    .in_hamming (lane_in_hamming),
    .in_post    (lane_in_post[3]),
    .in_old     (lane_in_old[3]),
    .out_valid  (lane_out_valid[3]),
    .out_first  (lane_out_first[3]),
    .out_last   (lane_out_last[3]),
    .out_post   (lane_out_post[3]),
    .out_check  (lane_out_check[3]),
    .sum_valid  (lane_sum_valid[3]),
    .sum_pass   (lane_sum_pass[3]),
    .sum_low    (lane_sum_low[3]),
    .sum_high   (lane_sum_high[3]),
    .sum_index  (lane_sum_index[3]),
    .sum_signs  (lane_sum_signs[3]),
    .sum_parity (lane_sum_parity[3])
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  sram_256x128 u_post_bank_0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .ce        (post_ce[0]),
    .we        (post_we[0]),
    .addr      (post_addr[0]),
    .wdata     (post_wdata[0]),
    .rdata     (post_rdata[0])
  );

  sram_256x128 u_post_bank_1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .ce        (post_ce[1]),
    .we        (post_we[1]),
    .addr      (post_addr[1]),
    .wdata     (post_wdata[1]),
    .rdata     (post_rdata[1])
  );

  sram_256x128 u_post_bank_2 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .ce        (post_ce[2]),
    .we        (post_we[2]),
    .addr      (post_addr[2]),
    .wdata     (post_wdata[2]),
    .rdata     (post_rdata[2])
  );

  sram_256x128 u_post_bank_3 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .ce        (post_ce[3]),
    .we        (post_we[3]),
    .addr      (post_addr[3]),
    .wdata     (post_wdata[3]),
    .rdata     (post_rdata[3])
  );

  sram_256x128 u_state_bank_0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .ce        (state_ce[0]),
    .we        (state_we[0]),
    .addr      (state_addr[0]),
    .wdata     (state_wdata[0]),
    .rdata     (state_rdata[0])
  );

  sram_256x128 u_state_bank_1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .ce        (state_ce[1]),
    .we        (state_we[1]),
    .addr      (state_addr[1]),
    .wdata     (state_wdata[1]),
    .rdata     (state_rdata[1])
  );

  sram_256x128 u_state_bank_2 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .ce        (state_ce[2]),
    .we        (state_we[2]),
    .addr      (state_addr[2]),
    .wdata     (state_wdata[2]),
    .rdata     (state_rdata[2])
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  corr_output u_corr_output (
    .clk               (output_clk),
    .rst               (core_rst),
    .out_start         (out_start),
    .result_tag        (result_tag),
    .result_iterations (result_iterations),
    .result_converged  (result_converged),
    .result_cycles     (result_cycles),
    .out_done          (out_done),
    .output_busy       (output_busy),
    .rd_ce             (rd_ce),
    .rd_addr           (rd_addr),
    .bank_rdata        (post_rdata),
    .corr_valid        (corr_valid),
    .corr_ready        (corr_ready),
    .corr_first        (corr_first),
    .corr_last         (corr_last),
    .corr_data         (corr_data)
  );

endmodule
