// ===========================================================================
// replay_harness.sv
// Netlist replay of a port record with a VCD window
// ===========================================================================

`timescale 1ps/1ps

module replay_harness;

  // A traced build of the testbench stops with an internal error (V3Localize
  // in release 5.046) once the netlist is in it, so the netlist is driven
  // from the port record of the RTL run and held to its outputs instead.
  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        soft_valid;
  logic        soft_first;
  logic [31:0] soft_data;
  logic        corr_ready;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_enable;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic        soft_ready;
  logic        corr_valid;
  logic        corr_first;
  logic        corr_last;
  logic [31:0] corr_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  gldpc_decoder_netlist netlist (.*);

  // =========================================================================
  // Replay
  // =========================================================================

  string       record_file;
  string       dump_file;
  real         dump_from_ns;
  real         dump_to_ns;
  int          record;
  int          fields;
  byte         kind;
  longint      at_ps;
  longint      now_ps;
  longint      from_ps;
  longint      to_ps;
  logic [91:0] value;
  logic [77:0] outputs;
  logic [77:0] judged;
  int unsigned compared;
  int unsigned differed;
  bit          dumping;
  bit          done;
  bit          agreed;

  initial begin
    if (!$value$plusargs("record_file=%s", record_file) || !$value$plusargs("dump_file=%s", dump_file)
        || !$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)
        || dump_to_ns <= dump_from_ns) begin
      $display("REPLAY HARNESS ERROR: needs +record_file, +dump_file, +dump_from_ns and a later +dump_to_ns");
      $fatal(1);
    end
    record = $fopen(record_file, "r");
    if (record == 0) begin
      $display("REPLAY HARNESS ERROR: cannot read %s", record_file);
      $fatal(1);
    end
    compared = 0;
    differed = 0;
    dumping  = 0;
    agreed   = 0;
    now_ps   = 0;
    from_ps  = longint'(dump_from_ns * 1000.0);
    to_ps    = longint'(dump_to_ns * 1000.0);

    // A break out of a forever loop here leaves the counters stale in the
    // code after it (Verilator 5.046), so the loop ends on a flag.
    done = 0;
    while (!done) begin
      fields = $fscanf(record, "%c %d %h\n", kind, at_ps, value);
      if (fields != 3) begin
        $display("REPLAY HARNESS ERROR: the record ended at %0.3f ns, before the window did", $realtime / 1000.0);
        $fatal(1);
      end

      // The window opens and closes on record times, so a window edge that
      // falls between two changes is taken at the next one.
      if (at_ps > now_ps) begin
        #(at_ps - now_ps);
        now_ps = at_ps;
      end
      if (!dumping && now_ps >= from_ps) begin
        $dumpfile(dump_file);
        $dumpvars(0, netlist);
        dumping = 1;
        $display("REPLAY HARNESS dump on at %0.3f ns", $realtime / 1000.0);
      end
      if (now_ps >= to_ps) begin
        done = 1;
      end else if (kind == "I") begin
        {core_clk, core_rst_n, cfg_clk, cfg_rst_n, soft_valid, soft_first, soft_data, corr_ready, reg_req,
         reg_write, reg_addr, reg_wdata, scan_enable, test_mode, scan_in} = value;
      end else if (core_rst_n && cfg_rst_n) begin
        // Outputs count while neither reset is asserted, from the first edge
        // where all of them agree: registers without a reset (reg_rdata until
        // the first read) start differently in the RTL and behind the
        // netlist's inverting flops. The beat fields count only with
        // corr_valid, as at the interface.
        outputs = {soft_ready, corr_valid, corr_first, corr_last, corr_data, reg_ack, reg_rdata, scan_out};
        judged  = value[76] ? '1 : {2'b11, 34'b0, 42'h3ff_ffff_ffff};
        outputs = outputs & judged;
        value   = value & {14'b0, judged};
        if (!agreed && outputs === value[77:0]) begin
          agreed = 1;
          $display("REPLAY HARNESS outputs agree from %0.3f ns", $realtime / 1000.0);
        end
        if (agreed) begin
          compared++;
          if (outputs !== value[77:0]) begin
            differed++;
            if (differed <= 10)
              $display("REPLAY HARNESS MISMATCH %0.3f ns: netlist %h, RTL %h", $realtime / 1000.0, outputs,
                       value[77:0]);
          end
        end
      end
    end

    $dumpflush;
    $display("REPLAY HARNESS dump off at %0.3f ns", $realtime / 1000.0);
    $display("REPLAY HARNESS outputs compared %0d times, %0d differed", compared, differed);
    $finish;
  end

endmodule
