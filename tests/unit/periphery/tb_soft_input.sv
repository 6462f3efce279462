// ============================================================================
// tb_soft_input.sv
// Soft input framing, raw words and table snapshot
// ============================================================================

`timescale 1ps/1ps

module tb_soft_input;
  import gldpc_pkg::*;

  // +bad leaves out one read beat, so the frame can never complete
  bit bad;
  int seed;
  int errors;
  int checks;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         soft_valid = 1'b0;
  logic         soft_ready;
  logic         soft_first = 1'b0;
  logic [31:0]  soft_data = 32'd0;
  logic         raw_req;
  logic [1:0]   raw_bank;
  logic [7:0]   raw_addr;
  logic [127:0] raw_wdata;
  logic         raw_grant;
  logic         raw_complete;
  logic [7:0]   raw_tag;
  logic         load_start = 1'b0;
  logic         load_done = 1'b0;
  logic         snap_req;
  logic [4:0]   snap_index;
  logic         snap_valid;
  logic         snap_busy;
  logic [39:0]  table_data;
  logic         table_corrected;
  logic [39:0]  load_table;
  logic         reg_done;

  soft_input u_dut (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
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

  llr_table u_table (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .snap_req        (snap_req),
    .snap_index      (snap_index),
    .snap_valid      (snap_valid),
    .snap_busy       (snap_busy),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_index       (5'd0),
    .reg_wdata       (40'd0),
    .reg_invert      (1'b0),
    .reg_done        (reg_done),
    .table_data      (table_data),
    .table_corrected (table_corrected)
  );

  // ==========================================================================
  // Banks and grant stand-in
  // ==========================================================================

  // Each bank is busy at random, from a register as in the decode core
  logic [3:0]   bank_busy = 4'd0;
  logic [127:0] bank [4][256];
  int           raw_writes;

  assign raw_grant = !bank_busy[raw_bank];

  always @(posedge clk) begin
    bank_busy <= 4'($urandom_range(0, 15)) & 4'($urandom_range(0, 15));
    if (raw_req && raw_grant && !rst) begin
      bank[raw_bank][raw_addr] = raw_wdata;
      raw_writes++;
      if (raw_addr < 8'(RAW_BASE) || raw_addr >= 8'(RAW_BASE + RAW_WORDS / 4)) begin
        $display("ERROR %0t: raw write outside the raw area, address %0d", $time, raw_addr);
        errors++;
      end
    end
  end

  // No beat may be taken while a complete codeword holds the raw area
  bit area_held;
  bit abort;

  always @(posedge clk) begin
    if (!rst && soft_valid && soft_ready && area_held) begin
      $display("ERROR %0t: beat accepted while the raw area is held", $time);
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [39:0] tables [32];
  logic [31:0] beats [FRAME_BEATS];

  function automatic logic [45:0] encode(input logic [39:0] data);
    logic [5:0] checks;
    int         d;
    checks = 6'd0;
    d = 0;
    for (int position = 1; position <= 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 6; i++) begin
          if (position[i] && data[d]) checks[i] = ~checks[i];
        end
        d++;
      end
    end
    return {checks, data};
  endfunction

  // One beat, valid held until taken, with a random gap before it. Inputs
  // change just after a rising edge and are sampled on the falling edge,
  // clear of the edge where the design samples them.
  task automatic send_beat(input bit first, input logic [31:0] data);
    repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0) @(posedge clk);
    #1;
    soft_valid = 1'b1;
    soft_first = first;
    soft_data  = data;
    forever begin
      @(negedge clk);
      if (soft_ready || abort) break;
    end
    @(posedge clk);
    #1;
    soft_valid = 1'b0;
  endtask

  task automatic send_frame(input logic [7:0] tag, input int table_index, input int beat_count);
    int skipped;
    skipped = bad ? 100 : -1;
    send_beat(1'b1, {$urandom_range(0, 524287), 5'(table_index), tag});
    for (int n = 0; n < beat_count && !abort; n++) begin
      beats[n] = $urandom;
      if (n != skipped) send_beat(1'b0, beats[n]);
    end
  endtask

  task automatic wait_complete(input string what);
    int cycles;
    cycles = 0;
    while (!raw_complete) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $display("ERROR %s: raw_complete not seen", what);
        errors++;
        break;
      end
    end
  endtask

  task automatic check_frame(input string what, input logic [7:0] tag, input int table_index);
    wait_complete(what);
    checks += 2;
    if (raw_tag !== tag) begin
      $display("ERROR %s: tag %h, expected %h", what, raw_tag, tag);
      errors++;
    end
    if (load_table !== tables[table_index]) begin
      $display("ERROR %s: snapshot %h, expected table %0d %h", what, load_table, table_index, tables[table_index]);
      errors++;
    end
    for (int read = 0; read < 3; read++) begin
      for (int word = 0; word < READ_BEATS / 4; word++) begin
        int           x;
        logic [127:0] expected;
        x = 3 * word + read;
        for (int u = 0; u < 4; u++) begin
          expected[32*u +: 32] = beats[READ_BEATS * read + 4 * word + u];
        end
        checks++;
        if (bank[x % 4][RAW_BASE + x / 4] !== expected) begin
          $display("ERROR %s: raw word %0d is %h, expected %h", what, x, bank[x % 4][RAW_BASE + x / 4], expected);
          errors++;
        end
      end
    end
  endtask

  // The scheduler's part: take a complete codeword, release the area later
  int reset_countdown;

  always @(posedge clk) begin
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        rst   <= 1'b1;
        abort = 1'b1;
      end
    end
  end

  initial begin : scheduler
    forever begin
      @(negedge clk);
      if (raw_complete && !rst) begin
        area_held = 1'b1;
        repeat ($urandom_range(1, 20)) @(posedge clk);
        #1 load_start = 1'b1;
        @(posedge clk);
        #1 load_start = 1'b0;
        repeat ($urandom_range(5, 40)) @(posedge clk);
        checks++;
        if (raw_complete) begin
          $display("ERROR: raw_complete still high during the load");
          errors++;
        end
        #1 load_done = 1'b1;
        @(posedge clk);
        #1 load_done = 1'b0;
        area_held = 1'b0;
      end
    end
  end

  task automatic clear_banks();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) bank[b][a] = 128'd0;
    end
  endtask

  initial begin
    int writes_before;
    int table_index;
    logic [7:0] tag;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    for (int t = 0; t < 32; t++) begin
      tables[t] = {$urandom, $urandom};
      u_table.u_sram.u_macro.mem[t] = encode(tables[t]);
    end
    clear_banks();
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    @(posedge clk);

    // Plain frames; the next header waits while the area is held
    for (int f = 0; f < 3; f++) begin
      tag = 8'($urandom);
      table_index = $urandom_range(0, 31);
      send_frame(tag, table_index, FRAME_BEATS);
      check_frame($sformatf("frame %0d", f), tag, table_index);
      clear_banks();
    end

    // A header in mid-frame drops the open frame
    send_frame(8'hA5, 3, $urandom_range(1, FRAME_BEATS - 1));
    tag = 8'h5A;
    send_frame(tag, 17, FRAME_BEATS);
    check_frame("restart", tag, 17);

    // A core reset in mid-frame, then read beats without a header
    reset_countdown = $urandom_range(100, FRAME_BEATS - 50);
    send_frame(8'h11, 5, FRAME_BEATS);
    while (!rst) @(posedge clk);
    abort = 1'b0;
    repeat (6) begin
      @(negedge clk);
      checks++;
      if (soft_ready) begin
        $display("ERROR: soft_ready high during reset");
        errors++;
      end
    end
    @(posedge clk);
    #1 rst = 1'b0;
    repeat (4) @(posedge clk);
    writes_before = raw_writes;
    for (int n = 0; n < 40; n++) send_beat(1'b0, $urandom);
    repeat (10) @(posedge clk);
    checks++;
    if (raw_writes != writes_before || raw_complete) begin
      $display("ERROR: beats without a header were not discarded");
      errors++;
    end
    tag = 8'hC3;
    send_frame(tag, 30, FRAME_BEATS);
    check_frame("after reset", tag, 30);
    repeat (100) @(posedge clk);

    $display("soft_input: %0d checks, %0d raw writes", checks, raw_writes);
    if (errors == 0) $display("PASS tb_soft_input");
    else $display("FAIL tb_soft_input: %0d errors", errors);
    finish();
  end

  initial begin
    #(64'd20_000_000);
    $display("ERROR: time-out, raw_complete %0b area_held %0b soft_ready %0b valid %0b", raw_complete, area_held, soft_ready, soft_valid);
    errors++;
    finish();
  end

  // Exit status 1 on any error, from every place that ends the run
  task automatic finish();
    if (errors != 0) $fatal(1, "tb_soft_input failed");
    $finish;
  endtask

endmodule
