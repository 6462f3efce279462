// ============================================================================
// reset_tb.sv
// Four-state power-up reset simulation of the netlist
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real         CORE_PERIOD = 0.833;
  localparam real         CFG_PERIOD  = 4.0;
  localparam real         CFG_PHASE   = 1.3;
  localparam int          CORE_RESET  = 24;
  localparam int          CFG_RESET   = 5;
  localparam int          IDLE_CYCLES = 600;
  localparam int          REG_TIMEOUT = 400;
  localparam logic [7:0]  STATUS      = 8'h02;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0008;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        cfg_clk  = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        soft_valid;
  logic        soft_ready;
  logic        soft_first;
  logic [31:0] soft_data;
  logic        corr_valid;
  logic        corr_ready;
  logic        corr_first;
  logic        corr_last;
  logic [31:0] corr_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_enable;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  gldpc_decoder dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .soft_valid  (soft_valid),
    .soft_ready  (soft_ready),
    .soft_first  (soft_first),
    .soft_data   (soft_data),
    .corr_valid  (corr_valid),
    .corr_ready  (corr_ready),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .corr_data   (corr_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The two halves are rounded to the picosecond and add up to the period
  localparam real CORE_HIGH = 0.417;
  localparam real CORE_LOW  = CORE_PERIOD - CORE_HIGH;

  initial begin
    forever begin
      #(CORE_LOW)  core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  errors;
  int  core_edges;
  int  cfg_edges;
  int  core_reset_edges;
  int  cfg_reset_edges;
  bit  released;
  bit  in_reset;
  real release_ns;

  string names [6] = '{"soft_ready", "corr_valid", "corr_first", "corr_last", "reg_ack", "scan_out"};
  int    unknown_count [6];
  real   first_unknown [6];

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) core_reset_edges++;
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (!cfg_rst_n) cfg_reset_edges++;
  end

  function automatic void unknown(int output_index);
    if (unknown_count[output_index] == 0) begin
      first_unknown[output_index] = $realtime;
      if (output_index == 5)
        $display("ERROR %0.3f ns: scan_out is unknown (%b)", $realtime, scan_out);
      else
        $display("ERROR %0.3f ns: %s is unknown", $realtime, names[output_index]);
      errors++;
    end
    unknown_count[output_index]++;
  endfunction

  // Outputs are sampled on the falling edge of their clock, half a cycle
  // away from the edges that change them.
  always @(negedge core_clk) begin
    if (released) begin
      if ($isunknown(soft_ready))     unknown(0);
      if ($isunknown(corr_valid))     unknown(1);
      if ($isunknown(corr_first))     unknown(2);
      if ($isunknown(corr_last))      unknown(3);
      if ($isunknown(scan_out[7:0]))  unknown(5);
    end
    // Two edges of synchronizer, then the core is in reset
    if (in_reset && core_reset_edges > 2 && (soft_ready !== 1'b0 || corr_valid !== 1'b0)) begin
      $display("ERROR %0.3f ns: soft_ready %b corr_valid %b in core reset", $realtime, soft_ready, corr_valid);
      errors++;
    end
  end

  always @(negedge cfg_clk) begin
    if (released) begin
      if ($isunknown(reg_ack))     unknown(4);
      if ($isunknown(scan_out[8])) unknown(5);
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output bit done);
    int cycles = 0;
    done = 0;
    data = 'x;
    @(posedge cfg_clk);
    #(0.8);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    while (cycles < REG_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        done = 1;
        break;
      end
    end
    @(posedge cfg_clk);
    #(0.8);
    reg_req = 1'b0;
    $display("read of %02h: %s after %0d cfg cycles, data %08h", address,
             done ? "acknowledged" : "no reg_ack", cycles, data);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] status;
  bit          status_done;
  real         reset_ns;

  initial begin
    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    soft_valid  = 1'b0;
    soft_first  = 1'b0;
    soft_data   = '0;
    corr_ready  = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_enable = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    in_reset    = 1'b1;

    // Without unknowns before the first edge the run would prove nothing
    #(0.2);
    if (!$isunknown({soft_ready, corr_valid, corr_first, corr_last})) begin
      $display("ERROR no control output is unknown at power-up, so the simulation is not four-state");
      errors++;
    end

    // Both resets last the longer of their two minimum lengths, released
    // 100 ps after that so that no clock edge shares the time step.
    reset_ns = CORE_RESET * CORE_PERIOD > CFG_RESET * CFG_PERIOD ? CORE_RESET * CORE_PERIOD : CFG_RESET * CFG_PERIOD;
    #(reset_ns + 0.1 - 0.2);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    in_reset   = 1'b0;
    released   = 1'b1;
    release_ns = $realtime;
    $display("resets released at %0.3f ns after %0d core_clk and %0d cfg_clk edges", release_ns,
             core_reset_edges, cfg_reset_edges);
    if (core_reset_edges != CORE_RESET || cfg_reset_edges != CFG_RESET) begin
      $display("ERROR the resets did not last exactly their minimum lengths");
      errors++;
    end

    // Idle with corr_ready low, then high, so that an output register without
    // reset shows in both states of the handshake.
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    #(0.2);
    corr_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    read_register(STATUS, status, status_done);
    if (!status_done) begin
      $display("ERROR no reg_ack for the read of STATUS");
      errors++;
    end else if (status !== STATUS_IDLE) begin
      $display("ERROR STATUS reads %08h, expected %08h", status, STATUS_IDLE);
      errors++;
    end

    repeat (100) @(posedge core_clk);
    foreach (names[i])
      if (unknown_count[i] != 0)
        $display("%s unknown in %0d samples from %0.3f ns", names[i], unknown_count[i], first_unknown[i]);
    $display("ended at %0.1f ns, %0d core_clk and %0d cfg_clk edges", $realtime, core_edges, cfg_edges);
    if (errors == 0) $display("RESET SIM PASS");
    else $display("RESET SIM FAIL %0d error(s)", errors);
    $finish;
  end

endmodule
