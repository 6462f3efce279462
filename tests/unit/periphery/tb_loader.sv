// ============================================================================
// tb_loader.sv
// Loader mapping from raw reads to initial posteriors
// ============================================================================

`timescale 1ps/1ps

module tb_loader;
  import gldpc_pkg::*;

  // +bad checks against a reference that keeps -16 as -16
  bit bad;
  int seed;
  int errors;
  int checks;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  logic              load_start = 1'b0;
  logic              load_done;
  logic [39:0]       load_table = 40'd0;
  logic [3:0]        ld_ce;
  logic [3:0]        ld_we;
  logic [3:0][7:0]   ld_addr;
  logic [3:0][127:0] ld_wdata;
  logic [3:0][127:0] bank_rdata;

  loader u_dut (
    .clk        (clk),
    .rst        (rst),
    .load_start (load_start),
    .load_done  (load_done),
    .load_table (load_table),
    .ld_ce      (ld_ce),
    .ld_we      (ld_we),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .bank_rdata (bank_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk       (clk),
      .rst       (rst),
      .test_mode (1'b0),
      .ce        (ld_ce[b]),
      .we        (ld_we[b]),
      .addr      (ld_addr[b]),
      .wdata     (ld_wdata[b]),
      .rdata     (bank_rdata[b])
    );
  end

  // Bank contents through the macro models
  function automatic logic [127:0] bank_word(input int b, input int a);
    case (b)
      0:       return g_bank[0].u_bank.u_macro.mem[a];
      1:       return g_bank[1].u_bank.u_macro.mem[a];
      2:       return g_bank[2].u_bank.u_macro.mem[a];
      default: return g_bank[3].u_bank.u_macro.mem[a];
    endcase
  endfunction

  task automatic set_bank_word(input int b, input int a, input logic [127:0] value);
    case (b)
      0:       g_bank[0].u_bank.u_macro.mem[a] = value;
      1:       g_bank[1].u_bank.u_macro.mem[a] = value;
      2:       g_bank[2].u_bank.u_macro.mem[a] = value;
      default: g_bank[3].u_bank.u_macro.mem[a] = value;
    endcase
  endtask

  // Accesses stay in their areas: reads of raw words, writes of posteriors
  int reads;
  int writes;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst && ld_ce[b]) begin
        if (ld_we[b]) begin
          writes++;
          if (ld_addr[b] >= 8'(RAW_BASE)) begin
            $display("ERROR %0t: write to bank %0d address %0d", $time, b, ld_addr[b]);
            errors++;
          end
        end else begin
          reads++;
          if (ld_addr[b] < 8'(RAW_BASE) || ld_addr[b] >= 8'(RAW_BASE + RAW_WORDS / 4)) begin
            $display("ERROR %0t: read of bank %0d address %0d", $time, b, ld_addr[b]);
            errors++;
          end
        end
      end
    end
  end

  // Reference: bit i of read r is bit i mod 128 of raw word 3(i div 128) + r
  function automatic logic raw_bit(input int read, input int i);
    int x;
    x = 3 * (i / 128) + read;
    return bank_word(x % 4, RAW_BASE + x / 4)[i % 128];
  endfunction

  function automatic logic [7:0] llr(input logic [39:0] table_value, input int pattern);
    logic [4:0] entry;
    entry = table_value[5*pattern +: 5];
    if (entry == 5'b10000 && !bad) entry = 5'b10001;
    return {{3{entry[4]}}, entry};
  endfunction

  task automatic run_load(input logic [39:0] table_value);
    logic [127:0] expected [4][144];
    int           cycles;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < RAW_BASE; a++) set_bank_word(b, a, {4{$urandom}});
      for (int a = RAW_BASE; a < 256; a++) set_bank_word(b, a, {$urandom, $urandom, $urandom, $urandom});
    end
    for (int c = 0; c < BLOCK_COLUMNS; c++) begin
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 16; p++) begin
          int i;
          int pattern;
          i = 64 * c + 16 * k + p;
          pattern = {raw_bit(2, i), raw_bit(1, i), raw_bit(0, i)};
          expected[2 * (c % 2) + k % 2][2 * (c / 2) + k / 2][8*p +: 8] = llr(table_value, pattern);
        end
      end
    end

    @(posedge clk);
    #1;
    load_table = table_value;
    load_start = 1'b1;
    @(posedge clk);
    #1 load_start = 1'b0;
    cycles = 0;
    forever begin
      @(negedge clk);
      cycles++;
      if (load_done) break;
      if (cycles > 1000) begin
        $display("ERROR: load_done not seen");
        errors++;
        return;
      end
    end

    // The last write is in the array from the end of the load_done cycle
    @(negedge clk);
    checks++;
    if (load_done) begin
      $display("ERROR: load_done longer than one cycle");
      errors++;
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 144; a++) begin
        checks++;
        if (bank_word(b, a) !== expected[b][a]) begin
          $display("ERROR: bank %0d address %0d is %h, expected %h", b, a, bank_word(b, a), expected[b][a]);
          errors++;
        end
      end
    end
    $display("load of table %h: %0d cycles", table_value, cycles);
  endtask

  initial begin
    logic [39:0] table_value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // A table with -16 in every entry, then random tables with one -16
    run_load({8{5'b10000}});
    for (int n = 0; n < 3; n++) begin
      table_value = {$urandom, $urandom};
      table_value[5 * $urandom_range(0, 7) +: 5] = 5'b10000;
      run_load(table_value);
    end

    checks++;
    if (reads != 4 * RAW_WORDS || writes != 4 * 4 * 144) begin
      $display("ERROR: %0d reads and %0d writes, expected %0d and %0d", reads, writes, 4 * RAW_WORDS, 4 * 4 * 144);
      errors++;
    end
    $display("loader: %0d checks", checks);
    if (errors == 0) $display("PASS tb_loader");
    else $display("FAIL tb_loader: %0d errors", errors);
    finish();
  end

  // Exit status 1 on any error, from every place that ends the run
  task automatic finish();
    if (errors != 0) $fatal(1, "tb_loader failed");
    $finish;
  endtask

endmodule
