// ============================================================================
// tb_table.sv
// LLR table check code and snapshot priority
// ============================================================================

`timescale 1ps/1ps

module tb_table;

  // +bad flips two bits of a stored word, which the code cannot correct
  bit bad;
  int seed;
  int errors;
  int checks;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  logic        snap_req = 1'b0;
  logic [4:0]  snap_index = 5'd0;
  logic        snap_valid;
  logic        snap_busy;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [4:0]  reg_index = 5'd0;
  logic [39:0] reg_wdata = 40'd0;
  logic        reg_invert = 1'b0;
  logic        reg_done;
  logic [39:0] table_data;
  logic        table_corrected;

  llr_table u_dut (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .snap_req        (snap_req),
    .snap_index      (snap_index),
    .snap_valid      (snap_valid),
    .snap_busy       (snap_busy),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_invert      (reg_invert),
    .reg_done        (reg_done),
    .table_data      (table_data),
    .table_corrected (table_corrected)
  );

  logic [39:0] tables [32];

  // Reference code: positions 1..46, check bits at the powers of two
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

  task automatic table_access(input bit write, input int index, input logic [39:0] data, input bit invert,
                              output logic [39:0] read_data, output logic corrected);
    @(posedge clk);
    #1;
    reg_req    <= 1'b1;
    reg_write  <= write;
    reg_index  <= 5'(index);
    reg_wdata  <= data;
    reg_invert <= invert;
    @(posedge clk);
    #1 reg_req <= 1'b0;
    forever begin
      @(negedge clk);
      if (reg_done) break;
    end
    read_data = table_data;
    corrected = table_corrected;
  endtask

  task automatic expect_read(input int index, input logic [39:0] expected, input bit expected_corrected, input string what);
    logic [39:0] data;
    logic        corrected;
    table_access(1'b0, index, 40'd0, 1'b0, data, corrected);
    checks++;
    if (data !== expected || corrected !== expected_corrected) begin
      $display("ERROR %s: table %0d read %h corrected %0b, expected %h corrected %0b",
               what, index, data, corrected, expected, expected_corrected);
      errors++;
    end
  endtask

  initial begin
    logic [39:0] data;
    logic        corrected;
    logic [45:0] stored;
    bit          snap_first;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #1 rst <= 1'b0;

    // Write every table and check the stored check bits
    for (int t = 0; t < 32; t++) begin
      tables[t] = {$urandom, $urandom};
      table_access(1'b1, t, tables[t], 1'b0, data, corrected);
    end
    for (int t = 0; t < 32; t++) begin
      checks++;
      if (u_dut.u_sram.u_macro.mem[t] !== encode(tables[t])) begin
        $display("ERROR table %0d stored %h, expected %h", t, u_dut.u_sram.u_macro.mem[t], encode(tables[t]));
        errors++;
      end
      expect_read(t, tables[t], 1'b0, "clean");
    end

    // Every single-bit error of every word is corrected
    for (int t = 0; t < 32; t++) begin
      for (int b = 0; b < 46; b++) begin
        stored = u_dut.u_sram.u_macro.mem[t];
        u_dut.u_sram.u_macro.mem[t][b] = ~stored[b];
        if (bad && t == 7 && b == 12) begin
          u_dut.u_sram.u_macro.mem[t][b + 20] = ~stored[b + 20];
        end
        expect_read(t, tables[t], 1'b1, $sformatf("bit %0d", b));
        u_dut.u_sram.u_macro.mem[t] = stored;
      end
    end

    // The inject bit stores data bit 0 inverted under the true check bits
    for (int t = 0; t < 32; t += 5) begin
      table_access(1'b1, t, tables[t], 1'b1, data, corrected);
      stored = encode(tables[t]);
      stored[0] = ~stored[0];
      checks++;
      if (u_dut.u_sram.u_macro.mem[t] !== stored) begin
        $display("ERROR inject: table %0d stored %h, expected %h", t, u_dut.u_sram.u_macro.mem[t], stored);
        errors++;
      end
      expect_read(t, tables[t], 1'b1, "inject");
    end

    // A snapshot requested with a register read goes first
    for (int n = 0; n < 8; n++) begin
      int t;
      t = $urandom_range(0, 31);
      @(posedge clk);
      #1;
      snap_req   <= 1'b1;
      snap_index <= 5'(t);
      reg_req    <= 1'b1;
      reg_write  <= 1'b0;
      reg_index  <= 5'(31 - t);
      @(posedge clk);
      #1;
      snap_req <= 1'b0;
      reg_req  <= 1'b0;
      snap_first = 1'b0;
      forever begin
        @(negedge clk);
        if (snap_valid) begin
          snap_first = 1'b1;
          checks++;
          if (table_data !== tables[t]) begin
            $display("ERROR snapshot of table %0d read %h, expected %h", t, table_data, tables[t]);
            errors++;
          end
        end
        if (reg_done) break;
      end
      checks++;
      if (!snap_first || table_data !== tables[31 - t]) begin
        $display("ERROR arbitration: snapshot first %0b, register read %h, expected %h", snap_first, table_data, tables[31 - t]);
        errors++;
      end
    end

    $display("table: %0d checks", checks);
    if (errors == 0) $display("PASS tb_table");
    else $display("FAIL tb_table: %0d errors", errors);
    finish();
  end

  // Exit status 1 on any error, from every place that ends the run
  task automatic finish();
    if (errors != 0) $fatal(1, "tb_table failed");
    $finish;
  endtask

endmodule
