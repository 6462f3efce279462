// ============================================================================
// latency_tb.sv
// Fixed lane latencies measured on the netlist during a decode
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam real         CORE_PERIOD    = 0.833;
  localparam real         CORE_HIGH      = 0.417;
  localparam real         CFG_PERIOD     = 4.0;
  localparam real         CFG_PHASE      = 1.3;
  localparam real         DRIVE          = 0.2;
  localparam int          SOFT_BEATS     = 865;
  localparam int          READ_LIMIT     = 1;
  localparam int          WRITE_LIMIT    = 15;
  localparam int          HAMMING_ROWS   = 16;
  localparam int          WRITE_ROWS     = 40;
  localparam int          WRITE_SEARCH   = 40;
  localparam int          WATCHDOG       = 8000;
  localparam logic [7:0]  TABLE_LOW      = 8'h08;
  localparam logic [7:0]  TABLE_COMMIT   = 8'h09;
  localparam int          LANES          = 4;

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
  logic        corr_first;
  logic        corr_last;
  logic [31:0] corr_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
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
    .corr_ready  (1'b1),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .corr_data   (corr_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_enable (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'h0),
    .scan_out    (scan_out)
  );

  `include "latency_probe.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_HIGH) core_clk = 1'b1;
      #(CORE_HIGH)               core_clk = 1'b0;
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

  int errors;
  int read_errors;
  int write_errors;
  int core_cycle;

  always @(posedge core_clk) core_cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void read_fail(string message);
    read_errors++;
    fail(message);
  endfunction

  function automatic void write_fail(string message);
    write_errors++;
    fail(message);
  endfunction

  // ==========================================================================
  // Input
  // ==========================================================================
  // Random reads and a table of eight different LLRs give posteriors of many
  // values, so the bytes of one row are rarely repeated in another column.
  // The bench's vectors suit this less: nearly all their reads agree, and
  // the first iterations then hold two or three posterior values.

  localparam int          SEED        = 7;
  localparam logic [7:0]  TAG         = 8'h5a;
  localparam logic [4:0]  TABLE_INDEX = 5'd0;
  // Entries 7 to 0: -1, +2, -5, +6, -9, +10, -13, +14
  localparam logic [39:0] TABLE_VALUE = {5'b11111, 5'b00010, 5'b11011, 5'b00110, 5'b10111, 5'b01010, 5'b10011, 5'b01110};

  logic [32:0] beats [SOFT_BEATS];

  function automatic void make_beats();
    int seed = SEED;
    beats[0] = {1'b1, 19'd0, TABLE_INDEX, TAG};
    for (int b = 1; b < SOFT_BEATS; b++) beats[b] = {1'b0, $random(seed)};
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge cfg_clk);
    #(0.8);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the write of %02h", address));
    @(posedge cfg_clk);
    #(0.8);
    reg_req = 1'b0;
  endtask

  // ==========================================================================
  // (a) Magnitude reads
  // ==========================================================================
  // The bench keeps its own copy of each lane's register file from the lane
  // input register (write port) and the row end (saved entries 1 and 2).
  // When the chase sequence loads the metric adder's input register, the
  // value it takes is compared with the magnitudes at the read addresses one
  // and two cycles before. Samples are taken on the falling edge and hold the
  // registers of the cycle.

  logic [7:0] entry [LANES][64];
  logic [6:0] saved [LANES][3];
  logic [27:0] one_before [LANES];
  logic [27:0] two_before [LANES];
  logic       load_before [LANES];
  int         reads [LANES];
  int         one_cycle [LANES];
  int         two_cycles [LANES];
  int         unknown_reads [LANES];
  int         mismatches [LANES];
  bit         measuring;

  function automatic logic [27:0] magnitudes(int lane);
    logic [27:0] value;
    logic [5:0]  address;
    for (int port = 0; port < 4; port++) begin
      address = read_address[lane][6*port +: 6];
      if ($isunknown(address))               value[7*port +: 7] = 'x;
      else if (address == 1 || address == 2) value[7*port +: 7] = saved[lane][address];
      else                                   value[7*port +: 7] = entry[lane][address][6:0];
    end
    return value;
  endfunction

  always @(negedge core_clk) begin
    if (measuring) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (load_before[lane]) begin
          reads[lane]++;
          if ($isunknown(one_before[lane])) unknown_reads[lane]++;
          else begin
            if (read_value[lane] === one_before[lane]) one_cycle[lane]++;
            else begin
              if (mismatches[lane] < 3)
                $display("lane %0d, core cycle %0d: adder input %07h, magnitudes at the address one cycle before %07h",
                         lane, core_cycle, read_value[lane], one_before[lane]);
              mismatches[lane] = mismatches[lane] + 1;
            end
            if (read_value[lane] === two_before[lane]) two_cycles[lane]++;
          end
        end
        two_before[lane]  = one_before[lane];
        one_before[lane]  = magnitudes(lane);
        load_before[lane] = advance_leaf && (|chase_step[lane][3:0]);

        if (advance_leaf && input_valid[lane] === 1'b1) begin
          if (input_last[lane] === 1'b1) begin
            saved[lane][1] = entry[lane][1][6:0];
            saved[lane][2] = entry[lane][2][6:0];
          end
          if (!$isunknown(input_slot[lane])) entry[lane][input_slot[lane]] = input_entry[lane];
        end
      end
    end
  end

  // ==========================================================================
  // (b) Last input to first posterior write
  // ==========================================================================
  // A row's last input enters in the cycle before lane 0's input register
  // shows slot 63. Its first posterior write is the first bank write, from
  // the lanes' first outputs on, that replaces the four posteriors the lanes
  // took for slot 0 with the lanes' first outputs, in four adjacent bytes of
  // a bank pair (lane l at window start + l). First-iteration posteriors take
  // few values and repeat across columns, so the new bytes alone would also
  // match other columns' writes. Old and new bytes together rarely do, and a
  // row with more than one match is counted apart. The wrapper's request
  // register lies between the router's write request and the macro pins, so
  // a pin cycle is one after the request.

  localparam int REQUEST_STAGES = 1;

  int          last_input [$];
  int          row_stalled [$];
  logic [31:0] row_old [$];
  logic [31:0] previous_in_post;
  int          output_cycle;
  bit          searching;
  logic [7:0]  first_post [LANES];
  logic [7:0]  old_post [LANES];
  int          rows;
  int          stalled_rows;
  int          latency_low = 1000;
  int          latency_high;
  int          latency_count [64];
  bit          previous_last;
  bit          previous_first;
  int          match_start;
  int          match_cycle;
  int          match_count;
  int          ambiguous_rows;
  bit          verbose;

  function automatic bit pair_holds(int pair);
    logic [255:0] words;
    logic [255:0] old_words;
    logic [1:0]   written;
    int           position;
    bit           found;
    words     = {bank_wdata[2*pair + 1], bank_wdata[2*pair]};
    old_words = {bank_word(2*pair + 1, bank_address[2*pair + 1]), bank_word(2*pair, bank_address[2*pair])};
    written   = {bank_ce[2*pair + 1] === 1'b1 && bank_we[2*pair + 1] === 1'b1,
                 bank_ce[2*pair] === 1'b1 && bank_we[2*pair] === 1'b1};
    if (written == 2'b00) return 0;
    for (int start = 0; start < 32; start++) begin
      found = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        position = (start + lane) % 32;
        if (!written[position / 16] || words[8*position +: 8] !== first_post[lane]
            || old_words[8*position +: 8] !== old_post[lane]) found = 0;
      end
      if (found) begin
        match_start = start;
        return 1;
      end
    end
    return 0;
  endfunction

  always @(negedge core_clk) begin
    bit          first_now;
    bit          last_now;
    int          latency;
    logic [31:0] old_row;
    if (measuring) begin
      first_now = input_valid[0] === 1'b1 && input_slot[0] === 6'd0;
      last_now  = input_valid[0] === 1'b1 && input_slot[0] === 6'd63;
      if (first_now && !previous_first) row_old.push_back(previous_in_post);
      if (last_now && !previous_last) begin
        last_input.push_back(core_cycle - 1);
        row_stalled.push_back(0);
      end
      previous_first   = first_now;
      previous_last    = last_now;
      previous_in_post = lane_in_post;
      if (advance_leaf !== 1'b1)
        foreach (row_stalled[i]) row_stalled[i] = 1;

      if (!searching && out_valid === 1'b1 && out_first === 1'b1) begin
        if (last_input.size() == 0 || row_old.size() == 0)
          write_fail("lane output of a row whose inputs were not seen");
        else begin
          searching    = 1;
          match_count      = 0;
          output_cycle = core_cycle;
          old_row = row_old[0];
          for (int lane = 0; lane < LANES; lane++) begin
            first_post[lane] = out_post[lane];
            old_post[lane]   = old_row[8*lane +: 8];
          end
          if ($isunknown({first_post[0], first_post[1], first_post[2], first_post[3], old_row}))
            write_fail("first posteriors of a row are unknown");
        end
      end

      if (searching) begin
        if (pair_holds(0) || pair_holds(1)) begin
          if (match_count == 0) match_cycle = core_cycle;
          match_count++;
          if (verbose)
            $display("row ending in cycle %0d: lanes out in cycle %0d, posteriors %h%h%h%h over %h, written in cycle %0d at byte %0d",
                     last_input[0], output_cycle, first_post[3], first_post[2], first_post[1], first_post[0], old_row,
                     core_cycle, match_start);
        end
        if (core_cycle - output_cycle >= WRITE_SEARCH) begin
          latency = match_cycle - REQUEST_STAGES - last_input[0];
          if (match_count == 0)
            write_fail($sformatf("no bank write holds the first posteriors of the row ending in cycle %0d",
                                 last_input[0]));
          else if (match_count > 1) ambiguous_rows++;
          else if (row_stalled[0]) stalled_rows++;
          else begin
            rows++;
            latency_count[latency < 63 ? latency : 63]++;
            if (latency < latency_low)  latency_low  = latency;
            if (latency > latency_high) latency_high = latency;
            if (latency > WRITE_LIMIT)
              write_fail($sformatf("row ending in cycle %0d: first posterior write %0d cycles after its last input",
                                   last_input[0], latency));
          end
          searching = 0;
        end
        if (!searching) begin
          void'(last_input.pop_front());
          void'(row_stalled.pop_front());
          void'(row_old.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int stop_cycle;

    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    soft_valid = 1'b0;
    soft_first = 1'b0;
    soft_data  = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    verbose = $test$plusargs("verbose");
    make_beats();

    #(20.1);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (8) @(posedge core_clk);

    // Sanity: reset values read back through the probes
    #(CORE_HIGH / 2.0);
    for (int lane = 0; lane < LANES; lane++)
      if (input_valid[lane] !== 1'b0 || input_slot[lane] !== 6'd0 || chase_step[lane] !== 5'd0)
        fail($sformatf("lane %0d: probed registers do not read their reset values", lane));
    if (advance_leaf !== 1'b1 || out_valid !== 1'b0) fail("router or lane output flags do not read their reset values");

    write_register(TABLE_LOW, {2'b00, TABLE_VALUE[29:0]});
    write_register(TABLE_COMMIT, {1'b0, 10'b0, TABLE_INDEX, 6'b0, TABLE_VALUE[39:30]});
    measuring = 1;

    // Soft input at full rate
    // A beat is taken at the rising edge after a falling edge that saw
    // soft_ready, so the handshake is never sampled on the edge itself.
    @(posedge core_clk);
    for (int b = 0; b < SOFT_BEATS; b++) begin
      #(DRIVE);
      soft_valid = 1'b1;
      soft_first = beats[b][32];
      soft_data  = beats[b][31:0];
      do @(negedge core_clk); while (soft_ready !== 1'b1);
      @(posedge core_clk);
    end
    #(DRIVE);
    soft_valid = 1'b0;
    $display("codeword sent by core cycle %0d", core_cycle);

    stop_cycle = core_cycle + WATCHDOG;
    // A run whose rows already break the limit stops once the reads are in
    while (core_cycle < stop_cycle && (reads[0] < 4 * HAMMING_ROWS || (rows < WRITE_ROWS && write_errors < 8)))
      @(posedge core_clk);
    if (core_cycle >= stop_cycle)
      fail($sformatf("%0d magnitude reads and %0d rows measured within %0d cycles", reads[0], rows, WATCHDOG));

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d magnitude reads, %0d match the address one cycle before, %0d two cycles before, %0d unknown",
               lane, reads[lane], one_cycle[lane], two_cycles[lane], unknown_reads[lane]);
      if (reads[lane] < 4 * HAMMING_ROWS) read_fail($sformatf("lane %0d: too few magnitude reads", lane));
      if (unknown_reads[lane] != 0) read_fail($sformatf("lane %0d: reads of entries the bench did not see written", lane));
      if (one_cycle[lane] != reads[lane])
        read_fail($sformatf("lane %0d: a magnitude read does not take %0d cycle from the address register", lane, READ_LIMIT));
      if (two_cycles[lane] == reads[lane])
        read_fail($sformatf("lane %0d: the reads do not tell one cycle from two", lane));
    end
    $display("rows: %0d measured, %0d stalled, %0d matched more than once, last input to first posterior write request %0d to %0d cycles (limit %0d)",
             rows, stalled_rows, ambiguous_rows, latency_low, latency_high, WRITE_LIMIT);
    for (int latency = 0; latency < 64; latency++)
      if (latency_count[latency] != 0) $display("  %0d cycles: %0d rows", latency, latency_count[latency]);
    if (rows < WRITE_ROWS && write_errors == 0) write_fail("too few rows measured");
    $display("magnitude read (at most %0d cycle): %s", READ_LIMIT, read_errors == 0 ? "PASS" : "FAIL");
    $display("posterior write (at most %0d cycles): %s", WRITE_LIMIT, write_errors == 0 ? "PASS" : "FAIL");
    $display("ended at core cycle %0d", core_cycle);
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL %0d error(s)", errors);
    $finish;
  end

endmodule
