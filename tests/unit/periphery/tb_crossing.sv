// ============================================================================
// tb_crossing.sv
// Register crossing under random resets of both domains
// ============================================================================

`timescale 1ps/1ps

module tb_crossing;
  import gldpc_pkg::*;

  localparam int CORE_HALF = 417;
  localparam int CFG_HALF  = 2000;

  // +bad shortens the core reset below its minimum, which must be caught
  bit bad;
  bit stop;
  int seed;
  int errors;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CFG_HALF)  cfg_clk  = ~cfg_clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst;
  logic        cfg_rst;
  logic        core_rst_cfg;
  logic        cfg_rst_core;
  logic [3:0]  lane_clk;
  logic        router_clk;
  logic        loader_clk;
  logic        state_clk;
  logic        output_clk;

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (1'b0),
    .core_rst      (core_rst),
    .cfg_rst       (cfg_rst),
    .core_rst_cfg  (core_rst_cfg),
    .cfg_rst_core  (cfg_rst_core),
    .lane_clk_en   (1'b0),
    .router_clk_en (1'b0),
    .loader_clk_en (1'b0),
    .state_clk_en  (1'b0),
    .output_clk_en (1'b0),
    .lane_clk      (lane_clk),
    .router_clk    (router_clk),
    .loader_clk    (loader_clk),
    .state_clk     (state_clk),
    .output_clk    (output_clk)
  );

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        transfer_start;
  logic [49:0] transfer_request;
  logic        transfer_idle;
  logic        transfer_done;
  logic [31:0] transfer_response;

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

  logic        access_valid;
  logic [49:0] access_request;
  logic        access_done;
  logic [31:0] access_response;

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
    .test_mode     (1'b0),
    .core_valid    (access_valid),
    .core_request  (access_request),
    .core_done     (access_done),
    .core_response (access_response)
  );

  logic        table_req;
  logic        table_write;
  logic [4:0]  table_index;
  logic [39:0] table_wdata;
  logic        table_invert;
  logic        table_done;
  logic [39:0] table_data;
  logic        table_corrected;
  logic        snap_valid;
  logic        snap_busy;

  logic        busy = 1'b0;
  logic        raw_complete = 1'b0;
  logic        output_busy = 1'b0;
  logic        out_start = 1'b0;
  logic        result_converged = 1'b0;
  logic [5:0]  limit;
  logic        settings_valid;

  core_regs u_core_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_mode        (1'b0),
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

  logic       snap_req = 1'b0;
  logic [4:0] snap_index = 5'd0;

  llr_table u_llr_table (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (1'b0),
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

  // ==========================================================================
  // Core-side stimulus
  // ==========================================================================

  // Status levels and frame starts change at random, and snapshots compete
  // with the register side for the table
  always @(posedge core_clk) begin
    out_start <= ($urandom_range(0, 63) == 0);
    result_converged <= $urandom_range(0, 1);
    if ($urandom_range(0, 31) == 0) busy <= ~busy;
    if ($urandom_range(0, 31) == 0) raw_complete <= ~raw_complete;
    if ($urandom_range(0, 31) == 0) output_busy <= ~output_busy;
    snap_req   <= ($urandom_range(0, 15) == 0);
    snap_index <= 5'($urandom_range(0, 3));
  end

  // Frame counters: frames started since the core reset, and those of them
  // not converged, counted on the result sampled a cycle after out_start
  logic [31:0] ref_decoded;
  logic [31:0] ref_failed;
  logic        ref_started;

  always @(posedge core_clk) begin
    if (core_rst) begin
      ref_decoded <= 32'd0;
      ref_failed  <= 32'd0;
      ref_started <= 1'b0;
    end else begin
      if (u_core_regs.decoded !== ref_decoded || u_core_regs.failed !== ref_failed) begin
        $display("ERROR %0t: counters %0d %0d, expected %0d %0d", $time,
                 u_core_regs.decoded, u_core_regs.failed, ref_decoded, ref_failed);
        errors++;
      end
      ref_started <= out_start;
      if (ref_started) begin
        ref_decoded <= ref_decoded + 32'd1;
        if (!result_converged) ref_failed <= ref_failed + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Transfer monitor
  // ==========================================================================

  logic [49:0] started_word;
  int          started_count;
  int          executions;
  bit          core_reset_since_execution;
  bit          outstanding;
  time         started_time;
  logic [31:0] executed_value;

  always @(posedge cfg_clk) begin
    if (transfer_start && transfer_idle && !cfg_rst) begin
      started_word  = transfer_request;
      started_count = started_count + 1;
      executions    = 0;
      outstanding   = 1'b1;
      started_time  = $time;
    end
    if (transfer_done && !cfg_rst) begin
      if (executions == 0) begin
        $display("ERROR %0t: transfer %0d acknowledged but never executed", $time, started_count);
        errors++;
      end
      outstanding = 1'b0;
    end
    if (cfg_rst) begin
      outstanding = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_since_execution = 1'b1;
    end else if (access_valid) begin
      if (access_request !== started_word) begin
        $display("ERROR %0t: core executed %h, last started %h", $time, access_request, started_word);
        errors++;
      end
      if (executions > 0 && !core_reset_since_execution) begin
        $display("ERROR %0t: transfer %0d executed twice without a core reset", $time, started_count);
        errors++;
      end
      executions = executions + 1;
      core_reset_since_execution = 1'b0;
    end
  end

  // Coverage of the reset cases
  int withdrawals;
  int aborted;

  always @(posedge cfg_clk) begin
    if (!cfg_rst && u_cdc.cfg_state == u_cdc.CFG_REQUEST && !u_cdc.cfg_ack && core_rst_cfg) begin
      withdrawals++;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst && u_cdc.core_state == u_cdc.CORE_BUSY && access_done && u_cdc.armed) begin
      aborted++;
    end
  end

  // Value the core returns for the access it executes
  always @(posedge core_clk) begin
    if (!core_rst && access_done) begin
      executed_value = access_response;
    end
  end

  // ==========================================================================
  // Requester and reference
  // ==========================================================================

  logic [5:0]  ref_limit;
  logic [29:0] ref_table_low;
  logic [4:0]  ref_table_index;
  logic [39:0] ref_table [4];
  bit          ref_inject [4];
  bit          ref_known [4];
  int          accesses;
  int          acknowledged;
  int          dropped;
  time         last_reset_end;

  function automatic logic [7:0] random_address();
    case ($urandom_range(0, 12))
      0:  return REG_ID;
      1:  return REG_LIMIT;
      2:  return REG_STATUS;
      3:  return REG_DECODED;
      4:  return REG_FAILED;
      5:  return REG_TABLE_LOW;
      6:  return REG_TABLE_COMMIT;
      7:  return REG_TABLE_INDEX;
      8:  return REG_TABLE_READ_LOW;
      9:  return REG_TABLE_READ_HIGH;
      10: return 8'h05 + 8'($urandom_range(0, 2));
      11: return REG_LIMIT;
      default: return REG_TABLE_COMMIT;
    endcase
  endfunction

  task automatic check_read(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] expected;
    bit          exact;
    exact = 1'b1;
    case (addr)
      REG_ID:          expected = ID_VALUE;
      REG_LIMIT:       expected = {26'd0, ref_limit};
      REG_TABLE_LOW:   expected = {2'd0, ref_table_low};
      REG_TABLE_INDEX: expected = {27'd0, ref_table_index};
      REG_STATUS, REG_DECODED, REG_FAILED: expected = executed_value;
      REG_TABLE_READ_LOW: begin
        exact    = ref_known[ref_table_index[1:0]];
        expected = {2'd0, ref_table[ref_table_index[1:0]][29:0]};
      end
      REG_TABLE_READ_HIGH: begin
        exact    = ref_known[ref_table_index[1:0]];
        expected = {15'd0, ref_inject[ref_table_index[1:0]], 6'd0, ref_table[ref_table_index[1:0]][39:30]};
      end
      default:         expected = 32'd0;
    endcase
    if (exact && value !== expected) begin
      $display("ERROR %0t: read of %h returned %h, expected %h", $time, addr, value, expected);
      errors++;
    end
  endtask

  task automatic reset_reference();
    ref_limit       = LIMIT_RESET;
    ref_table_low   = 30'd0;
    ref_table_index = 5'd0;
  endtask

  // One access at a time, held until reg_ack. A cfg reset drops it. The
  // requester samples on the falling edge and drives just after the rising
  // edge, clear of the edge where the design samples.
  initial begin : requester
    logic [7:0]  addr;
    logic        write;
    logic [31:0] wdata;
    time         issued;
    bit          done;
    int          gap;
    reset_reference();
    @(posedge cfg_rst_n);
    @(posedge cfg_clk);
    #1;
    while (!stop) begin
      gap = $urandom_range(0, 3);
      if (gap != 0) begin
        reg_req <= 1'b0;
        repeat (gap) @(posedge cfg_clk);
        #1;
      end
      if (!cfg_rst_n) begin
        reset_reference();
        @(posedge cfg_rst_n);
        @(posedge cfg_clk);
        #1;
        continue;
      end
      addr  = random_address();
      write = 1'($urandom_range(0, 1));
      wdata = $urandom;
      if (addr == REG_TABLE_COMMIT) begin
        write = 1'b1;
        wdata[20:16] = 5'($urandom_range(0, 3));
        wdata[31]    = ($urandom_range(0, 3) == 0);
      end
      if (addr == REG_TABLE_INDEX) begin
        wdata[4:0] = 5'($urandom_range(0, 3));
      end
      if (addr == REG_LIMIT && $urandom_range(0, 7) == 0) begin
        wdata[5:0] = 6'd0;
      end
      reg_req   <= 1'b1;
      reg_write <= write;
      reg_addr  <= addr;
      reg_wdata <= wdata;
      accesses++;
      issued = $time;
      done   = 1'b0;
      while (!done) begin
        @(negedge cfg_clk);
        if (!cfg_rst_n) begin
          dropped++;
          done = 1'b1;
          if (write && addr == REG_TABLE_COMMIT) begin
            ref_known[wdata[17:16]] = 1'b0;
          end
          @(posedge cfg_clk);
          #1 reg_req <= 1'b0;
        end else if (reg_ack) begin
          acknowledged++;
          done = 1'b1;
          if (write) begin
            case (addr)
              REG_LIMIT: begin
                ref_limit = (wdata[5:0] == 6'd0) ? 6'd1 : wdata[5:0];
                if (!core_reset_since_execution && (limit !== ref_limit || !settings_valid)) begin
                  $display("ERROR %0t: LIMIT write acknowledged before the core copy took it", $time);
                  errors++;
                end
              end
              REG_TABLE_LOW:   ref_table_low = wdata[29:0];
              REG_TABLE_INDEX: ref_table_index = wdata[4:0];
              REG_TABLE_COMMIT: begin
                ref_table[wdata[17:16]]  = {wdata[9:0], ref_table_low};
                ref_inject[wdata[17:16]] = wdata[31];
                ref_known[wdata[17:16]]  = 1'b1;
              end
              default: ;
            endcase
          end else begin
            check_read(addr, reg_rdata);
          end
          @(posedge cfg_clk);
          #1;
        end else if ($time - issued > 64'd3_000_000 && $time - last_reset_end > 64'd3_000_000) begin
          $display("ERROR %0t: access to %h not acknowledged after 3 us", $time, addr);
          errors++;
          finish();
        end
      end
    end
    reg_req <= 1'b0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_reset(input bit core);
    int length;
    if (core && bad) begin
      length = 2 * CORE_HALF * 2;
    end else begin
      length = $urandom_range(20_000, 60_000);
    end
    if (core) core_rst_n = 1'b0;
    else      cfg_rst_n  = 1'b0;
    #(length);
    if (core) core_rst_n = 1'b1;
    else      cfg_rst_n  = 1'b1;
    last_reset_end = $time;
  endtask

  initial begin : resets
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    #(100_000);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    last_reset_end = $time;
    count = 0;
    repeat (400) begin
      #($urandom_range(100_000, 1_000_000) + $urandom_range(0, 4000));
      case ($urandom_range(0, 2))
        0: pulse_reset(1'b1);
        1: pulse_reset(1'b0);
        default: fork
          pulse_reset(1'b1);
          begin
            #($urandom_range(0, 30_000));
            pulse_reset(1'b0);
          end
        join
      endcase
      count++;
    end

    // Quiet end: the core copy must hold the cfg LIMIT again
    stop = 1'b1;
    #(5_000_000);
    if (!settings_valid || limit !== ref_limit) begin
      $display("ERROR %0t: core settings valid %0b limit %0d, cfg LIMIT %0d", $time, settings_valid, limit, ref_limit);
      errors++;
    end
    if (outstanding) begin
      $display("ERROR %0t: transfer %0d still outstanding at the end", $time, started_count);
      errors++;
    end
    $display("crossing: %0d resets, %0d accesses, %0d acknowledged, %0d dropped, %0d transfers, %0d withdrawn, %0d aborted",
             count, accesses, acknowledged, dropped, started_count, withdrawals, aborted);
    if (acknowledged < 1000) begin
      $display("ERROR: too few accesses completed");
      errors++;
    end
    if (errors == 0) $display("PASS tb_crossing");
    else $display("FAIL tb_crossing: %0d errors", errors);
    finish();
  end

  // Exit status 1 on any error, from every place that ends the run
  task automatic finish();
    if (errors != 0) $fatal(1, "tb_crossing failed");
    $finish;
  endtask

endmodule
