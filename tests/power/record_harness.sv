// ===========================================================================
// record_harness.sv
// Port record of the testbench's run on the RTL
// ===========================================================================

`timescale 1ps/1ps

module record_harness;

  gldpc_decoder_tb bench ();

  // Every input change and, on each falling clock edge, the outputs, with
  // the time in ps. Verilator gives $realtime in whole time units, so this
  // module counts in ps. Outputs change only after rising edges, so the
  // falling edges see them settled.
  wire [91:0] inputs = {bench.core_clk, bench.core_rst_n, bench.cfg_clk, bench.cfg_rst_n, bench.soft_valid,
                        bench.soft_first, bench.soft_data, bench.corr_ready, bench.reg_req, bench.reg_write,
                        bench.reg_addr, bench.reg_wdata, bench.scan_enable, bench.test_mode, bench.scan_in};
  wire [77:0] outputs = {bench.soft_ready, bench.corr_valid, bench.corr_first, bench.corr_last, bench.corr_data,
                         bench.reg_ack, bench.reg_rdata, bench.scan_out};

  string record_file;
  int    record;

  initial begin
    if (!$value$plusargs("record_file=%s", record_file)) begin
      $display("RECORD HARNESS ERROR: no +record_file");
      $fatal(1);
    end
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $display("RECORD HARNESS ERROR: cannot write %s", record_file);
      $fatal(1);
    end
  end

  always @(inputs) $fwrite(record, "I %0d %h\n", $time, inputs);
  always @(negedge bench.core_clk) $fwrite(record, "O %0d %h\n", $time, outputs);
  always @(negedge bench.cfg_clk) $fwrite(record, "O %0d %h\n", $time, outputs);

  final $fclose(record);

endmodule
