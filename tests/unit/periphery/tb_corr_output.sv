// ============================================================================
// tb_corr_output.sv
// Output frame from posterior banks under back-pressure
// ============================================================================

`timescale 1ps/1ps

module tb_corr_output;
  import gldpc_pkg::*;

  localparam int OUTPUT_BEATS = READ_BEATS + 2;

  // +bad flips one posterior sign after the expected frame is formed
  bit bad;
  int seed;
  int errors;
  int checks;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  logic              out_start = 1'b0;
  logic [7:0]        result_tag = 8'd0;
  logic [5:0]        result_iterations = 6'd0;
  logic              result_converged = 1'b0;
  logic [31:0]       result_cycles = 32'd0;
  logic              out_done;
  logic              output_busy;
  logic [3:0]        rd_ce;
  logic [3:0][7:0]   rd_addr;
  logic [3:0][127:0] bank_rdata;
  logic              corr_valid;
  logic              corr_ready = 1'b0;
  logic              corr_first;
  logic              corr_last;
  logic [31:0]       corr_data;

  corr_output u_dut (
    .clk               (clk),
    .rst               (rst),
    .out_start         (out_start),
    .result_tag        (result_tag),
    .result_iterations (result_iterations),
    .result_converged  (result_converged),
    .result_cycles     (result_cycles),
    .out_done          (out_done),
    .output_busy       (output_busy),
    .rd_ce             (rd_ce),
    .rd_addr           (rd_addr),
    .bank_rdata        (bank_rdata),
    .corr_valid        (corr_valid),
    .corr_ready        (corr_ready),
    .corr_first        (corr_first),
    .corr_last         (corr_last),
    .corr_data         (corr_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk       (clk),
      .rst       (rst),
      .test_mode (1'b0),
      .ce        (rd_ce[b]),
      .we        (1'b0),
      .addr      (rd_addr[b]),
      .wdata     (128'd0),
      .rdata     (bank_rdata[b])
    );
  end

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

  // Hard decision of bit i: sign of position i mod 64 of column i div 64
  function automatic logic hard_decision(input int i);
    int c;
    int q;
    int k;
    c = i / 64;
    q = i % 64;
    k = q / 16;
    return bank_word(2 * (c % 2) + k % 2, 2 * (c / 2) + k / 2)[8 * (q % 16) + 7];
  endfunction

  // ==========================================================================
  // Stream monitor
  // ==========================================================================

  logic [31:0] expected [OUTPUT_BEATS];
  int          beat;
  int          done_pulses;
  int          ready_percent;
  bit          held;
  logic [33:0] held_beat;

  // Sampled on the falling edge; ready changes just after the rising edge
  always @(negedge clk) begin
    if (!rst) begin
      if (held && (!corr_valid || {corr_first, corr_last, corr_data} !== held_beat)) begin
        $display("ERROR %0t: beat %0d changed or dropped before it was taken", $time, beat);
        errors++;
      end
      held = corr_valid && !corr_ready;
      held_beat = {corr_first, corr_last, corr_data};
      if (out_done) done_pulses++;
      if (corr_valid && corr_ready) begin
        checks++;
        if (beat >= OUTPUT_BEATS) begin
          $display("ERROR %0t: beat %0d beyond the frame", $time, beat);
          errors++;
        end else if (corr_data !== expected[beat] || corr_first !== (beat == 0)
                     || corr_last !== (beat == OUTPUT_BEATS - 1)) begin
          $display("ERROR %0t: beat %0d is %h first %0b last %0b, expected %h", $time, beat,
                   corr_data, corr_first, corr_last, expected[beat]);
          errors++;
        end
        beat++;
      end
    end else begin
      held = 1'b0;
    end
  end

  always @(posedge clk) begin
    #1 corr_ready = ($urandom_range(0, 99) < ready_percent);
  end

  task automatic run_frame(input int percent);
    int cycles;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 144; a++) set_bank_word(b, a, {$urandom, $urandom, $urandom, $urandom});
    end
    @(posedge clk);
    #2;
    result_tag        = 8'($urandom);
    result_iterations = 6'($urandom_range(1, 63));
    result_converged  = 1'($urandom_range(0, 1));
    result_cycles     = $urandom;
    expected[0] = {15'd0, result_converged, 2'd0, result_iterations, result_tag};
    expected[1] = result_cycles;
    for (int n = 0; n < READ_BEATS; n++) begin
      for (int b = 0; b < 32; b++) expected[2 + n][b] = hard_decision(32 * n + b);
    end
    if (bad) begin
      set_bank_word(2, 17, bank_word(2, 17) ^ 128'h80);
    end
    beat = 0;
    done_pulses = 0;
    ready_percent = percent;
    out_start = 1'b1;
    @(posedge clk);
    #2 out_start = 1'b0;
    cycles = 0;
    while (!(beat == OUTPUT_BEATS && done_pulses == 1 && !output_busy)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20 * OUTPUT_BEATS) begin
        $display("ERROR: frame incomplete, %0d beats, %0d done pulses", beat, done_pulses);
        errors++;
        return;
      end
    end
    repeat (5) @(posedge clk);
    checks++;
    if (done_pulses != 1 || corr_valid) begin
      $display("ERROR: %0d out_done pulses, corr_valid %0b after the frame", done_pulses, corr_valid);
      errors++;
    end
    $display("frame at %0d%% ready: %0d cycles", percent, cycles);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bad = $test$plusargs("bad");
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    run_frame(100);
    run_frame(70);
    run_frame(20);

    // A core reset in mid-frame stops the stream at once. The banks and
    // fields are those of the last frame, so its beats are still checked.
    ready_percent = 50;
    beat = 0;
    #2 out_start = 1'b1;
    @(posedge clk);
    #2 out_start = 1'b0;
    repeat (100) @(posedge clk);
    #1 rst = 1'b1;
    @(negedge clk);
    checks++;
    if (corr_valid) begin
      $display("ERROR: corr_valid high during reset");
      errors++;
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    run_frame(90);

    $display("corr_output: %0d checks", checks);
    if (errors == 0) $display("PASS tb_corr_output");
    else $display("FAIL tb_corr_output: %0d errors", errors);
    finish();
  end

  // Exit status 1 on any error, from every place that ends the run
  task automatic finish();
    if (errors != 0) $fatal(1, "tb_corr_output failed");
    $finish;
  endtask

endmodule
