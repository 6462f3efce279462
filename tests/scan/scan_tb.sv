// ============================================================================
// scan_tb.sv
// Scan shift simulation of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD     = 10.0;
  localparam real CFG_OFFSET = 2.5;
  localparam int  PROBES     = 13;
  localparam int  ALTERNATE  = 64;
  localparam int  GAP        = 32;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        cfg_clk  = 1'b0;
  logic        soft_ready;
  logic        corr_valid;
  logic        corr_first;
  logic        corr_last;
  logic [31:0] corr_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // Resets stay released: in test mode the pins drive the resets directly
  gldpc_decoder dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .soft_valid  (1'b0),
    .soft_ready  (soft_ready),
    .soft_first  (1'b0),
    .soft_data   (32'h0),
    .corr_valid  (corr_valid),
    .corr_ready  (1'b0),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .corr_data   (corr_data),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'h0),
    .reg_wdata   (32'h0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_enable (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_chains.svh"

  int errors;
  int failed_chains;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk rises 2.5 ns after core_clk, so a chain that crosses between the
  // domains moves a bit by two stages or none in one cycle.
  initial begin
    forever begin
      #(PERIOD / 2.0) core_clk = 1'b1;
      #(PERIOD / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(CFG_OFFSET);
    forever begin
      #(PERIOD / 2.0) cfg_clk = 1'b1;
      #(PERIOD / 2.0) cfg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain takes alternating bits and a single one, then a maximal 12-bit
  // LFSR sequence that fills it for the probes. Every window of 12 sequence
  // bits is different, and with four taps the 13th bit of a window never
  // follows its complement, so the 13 probes give every flop its own
  // signature whatever its inversion count, and any two exchanged flops show.
  localparam int HEAD   = ALTERNATE + 2 * GAP + 1;
  localparam int STREAM = HEAD + LONGEST + PROBES;

  bit stream [CHAINS][STREAM];
  int stream_size [CHAINS];

  function automatic void push(int chain, bit value);
    stream[chain][stream_size[chain]] = value;
    stream_size[chain]++;
  endfunction

  function automatic void make_stream(int chain);
    logic [11:0] lfsr = 12'(chain * 397 + 1);
    stream_size[chain] = 0;
    if (chain_length(chain) + PROBES > 4095) begin
      $display("ERROR chain %0d: %0d flops outrun the LFSR period", chain, chain_length(chain));
      errors++;
    end
    for (int k = 0; k < ALTERNATE; k++) push(chain, k % 2);
    for (int k = 0; k < GAP; k++) push(chain, 1'b0);
    push(chain, 1'b1);
    for (int k = 0; k < GAP; k++) push(chain, 1'b0);
    for (int k = 0; k < chain_length(chain) + PROBES; k++) begin
      push(chain, lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[1] ^ lfsr[2] ^ lfsr[8], lfsr[11:1]};
    end
  endfunction

  // ==========================================================================
  // Shift and checks
  // ==========================================================================

  // Bit k (from 1) of the stream enters the chain at rising edge k. After edge
  // k the flop at position p holds bit k - p inverted p + 1 times, and
  // scan_out shows bit k - length + 1 inverted length times.
  task automatic shift_chains(input int first, input int last, input bit cfg);
    int                 shifts = 0;
    int                 known_at [CHAINS];
    int                 port_errors [CHAINS];
    int                 inverted [CHAINS];
    int                 probe_errors [CHAINS];
    logic [LONGEST-1:0] state;

    foreach (known_at[c]) begin
      known_at[c]     = 0;
      port_errors[c]  = 0;
      inverted[c]     = 0;
      probe_errors[c] = 0;
    end
    for (int c = first; c <= last; c++)
      if (stream_size[c] > shifts) shifts = stream_size[c];

    for (int c = first; c <= last; c++) scan_in[c] = stream[c][0];
    for (int k = 1; k <= shifts; k++) begin
      if (cfg) @(negedge cfg_clk);
      else     @(negedge core_clk);

      for (int c = first; c <= last; c++) begin
        int   length = chain_length(c);
        logic expected;

        // Port: unknown until the chain is full, then the stream
        if (known_at[c] == 0 && !$isunknown(scan_out[c])) begin
          known_at[c] = k;
          if (k != length) begin
            $display("ERROR chain %0d: scan_out known after %0d shifts, the chain has %0d flops", c, k, length);
            port_errors[c]++;
          end
        end
        if (k >= length && k <= stream_size[c]) begin
          expected = stream[c][k-length] ^ length[0];
          if (scan_out[c] !== expected) begin
            if (port_errors[c] < 5)
              $display("ERROR chain %0d: shift %0d, scan_out %b, expected %b", c, k, scan_out[c], expected);
            port_errors[c]++;
            if (scan_out[c] === ~expected) inverted[c]++;
          end
        end

        // Flops: probes once the sequence fills the chain
        if (k > stream_size[c] - PROBES && k <= stream_size[c]) begin
          read_chain(c, state);
          for (int p = 0; p < length; p++) begin
            expected = stream[c][k-p-1] ^ !p[0];
            if (state[p] !== expected) begin
              if (probe_errors[c] < 5)
                $display("ERROR chain %0d: shift %0d, position %0d holds %b, expected %b", c, k, p, state[p], expected);
              probe_errors[c]++;
            end
          end
        end

        scan_in[c] = (k < stream_size[c]) ? stream[c][k] : 1'b0;
      end
    end

    for (int c = first; c <= last; c++) begin
      string verdict;
      string clock_name;
      clock_name = cfg ? "cfg_clk" : "core_clk";
      verdict = (port_errors[c] == 0 && probe_errors[c] == 0) ? "PASS" : "FAIL";
      $display("%s chain %0d: %0d flops on %s, scan_out known after %0d shifts, %0d port errors (%0d inverted), %0d probe errors",
               verdict, c, chain_length(c), clock_name, known_at[c], port_errors[c], inverted[c],
               probe_errors[c]);
      if (verdict == "FAIL") failed_chains++;
      errors += port_errors[c] + probe_errors[c];
    end
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) make_stream(c);
    fork
      shift_chains(0, CHAINS - 2, 1'b0);
      shift_chains(CHAINS - 1, CHAINS - 1, 1'b1);
    join
    $display("ended at %0.1f ns", $realtime);
    if (errors == 0) $display("SCAN SIM PASS");
    else $display("SCAN SIM FAIL %0d chain(s), %0d error(s)", failed_chains, errors);
    $finish;
  end

endmodule
