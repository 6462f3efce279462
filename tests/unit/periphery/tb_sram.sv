// ============================================================================
// tb_sram.sv
// SRAM wrapper timing and clock gating
// ============================================================================

`timescale 1ps/1ps

module tb_sram;
  import gldpc_pkg::*;

  // +bad expects read data one cycle early
  bit bad;
  int seed;
  int errors;
  int checks;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = 8'd0;
  logic [127:0] wdata = 128'd0;
  logic [127:0] rdata;

  sram_256x128 u_dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata)
  );

  // Reference: writes land at once, reads are due BANK_READ_DELAY cycles on
  logic [127:0] memory [256];
  logic [127:0] due [BANK_READ_DELAY + 1];
  bit           due_valid [BANK_READ_DELAY + 1];
  logic [127:0] held;
  bit           held_valid;
  int           requests;
  int           macro_edges;
  int           delay;

  always @(posedge u_dut.macro_clk) begin
    macro_edges++;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    delay = bad ? BANK_READ_DELAY - 1 : BANK_READ_DELAY;
    for (int a = 0; a < 256; a++) begin
      memory[a] = {$urandom, $urandom, $urandom, $urandom};
      u_dut.u_macro.mem[a] = memory[a];
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    for (int cycle = 0; cycle < 20000; cycle++) begin
      // Request of this cycle, changed just after the rising edge
      ce    = ($urandom_range(0, 2) == 0);
      we    = 1'($urandom_range(0, 1));
      addr  = 8'($urandom_range(0, 15));
      wdata = {$urandom, $urandom, $urandom, $urandom};
      for (int d = delay; d > 0; d--) begin
        due[d]       = due[d - 1];
        due_valid[d] = due_valid[d - 1];
      end
      due_valid[0] = ce && !we;
      due[0]       = memory[addr];
      if (ce) requests++;

      // A write is seen by every read requested from the next cycle on
      @(negedge clk);
      if (due_valid[delay]) begin
        held       = due[delay];
        held_valid = 1'b1;
      end
      if (held_valid) begin
        checks++;
        if (rdata !== held) begin
          $display("ERROR cycle %0d: rdata %h, expected %h", cycle, rdata, held);
          errors++;
        end
      end
      @(posedge clk);
      if (ce && we) memory[addr] = wdata;
      #1;
    end
    ce = 1'b0;
    repeat (4) @(posedge clk);

    // The macro is clocked only in cycles after a request
    checks++;
    if (macro_edges != requests) begin
      $display("ERROR: %0d macro clock edges for %0d requests", macro_edges, requests);
      errors++;
    end
    $display("sram: %0d checks, %0d requests", checks, requests);
    if (errors == 0) $display("PASS tb_sram");
    else $display("FAIL tb_sram: %0d errors", errors);
    finish();
  end

  // Exit status 1 on any error, from every place that ends the run
  task automatic finish();
    if (errors != 0) $fatal(1, "tb_sram failed");
    $finish;
  endtask

endmodule
