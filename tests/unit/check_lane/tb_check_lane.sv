// ============================================================================
// tb_check_lane.sv
// Unit testbench of check_lane against the reference rows
// ============================================================================

module tb_check_lane;

  import gldpc_pkg::*;

  localparam int MAX_ROWS    = 4096;
  localparam int SUM_OFFSET  = 63 + LANE_SUM_DELAY;

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        advance = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_hamming = 1'b0;
  logic [7:0]  in_post = '0;
  logic [4:0]  in_old = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [7:0]  out_post;
  logic [4:0]  out_check;
  logic        sum_valid;
  logic        sum_pass;
  logic [4:0]  sum_low;
  logic [4:0]  sum_high;
  logic [5:0]  sum_index;
  logic [63:0] sum_signs;
  logic        sum_parity;

  check_lane dut (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_hamming (in_hamming),
    .in_post    (in_post),
    .in_old     (in_old),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_post   (out_post),
    .out_check  (out_check),
    .sum_valid  (sum_valid),
    .sum_pass   (sum_pass),
    .sum_low    (sum_low),
    .sum_high   (sum_high),
    .sum_index  (sum_index),
    .sum_signs  (sum_signs),
    .sum_parity (sum_parity)
  );

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Rows and expected results
  // --------------------------------------------------------------------------
  logic [15:0] row_data [MAX_ROWS * 64];
  logic [15:0] expected [MAX_ROWS * 64];
  logic [87:0] summary  [MAX_ROWS];

  int rows;
  int stall_percent;
  int gap_percent;
  int long_gap;
  int seed;
  string directory;

  initial begin
    if (!$value$plusargs("rows=%d", rows)) rows = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("long_gap=%d", long_gap)) long_gap = 150;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (rows <= 0 || rows > MAX_ROWS)
      $fatal(1, "tb_check_lane: +rows=N with 1 <= N <= %0d is required", MAX_ROWS);
    $readmemh({directory, "/rows.hex"}, row_data, 0, rows * 64 - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, rows * 64 - 1);
    $readmemh({directory, "/summary.hex"}, summary, 0, rows - 1);
    void'($urandom(seed));
  end

  // --------------------------------------------------------------------------
  // Stimulus and checks, once per cycle
  // --------------------------------------------------------------------------
  // Every cycle ends with one pass of this block: it checks what the lane
  // showed during the cycle and then sets up the next cycle.
  int cycle;
  int advance_cycle;
  int next_row;
  int next_slot;
  int gap;
  int row_start [MAX_ROWS];
  int output_row;
  int summary_row;
  int checked_slots;
  int failed_rows;
  int errors;
  bit row_failed [MAX_ROWS];
  bit previous_advance;
  logic [98:0]  previous_outputs;

  function automatic logic [98:0] outputs();
    return {out_valid, out_first, out_last, out_post, out_check, sum_valid, sum_pass,
            sum_low, sum_high, sum_index, sum_signs, sum_parity};
  endfunction

  task automatic fail(input int row, input string message);
    errors++;
    if (row >= 0 && !row_failed[row]) begin
      row_failed[row] = 1'b1;
      failed_rows++;
    end
    if (errors <= 20)
      $display("tb_check_lane: cycle %0d (advance cycle %0d) row %0d: %s",
               cycle, advance_cycle, row, message);
  endtask

  task automatic check_outputs();
    int slot;
    logic [15:0] want;
    logic [87:0] want_sum;
    bit out_expected;

    // Slot outputs
    out_expected = 1'b0;
    if (output_row < next_row || (output_row == next_row && next_slot > 0)) begin
      slot = advance_cycle - row_start[output_row] - LANE_OUT_DELAY;
      if (slot >= 0 && slot < 64) begin
        out_expected = 1'b1;
        want = expected[output_row * 64 + slot];
        if (!out_valid)
          fail(output_row, $sformatf("slot %0d missing", slot));
        else if (out_first != (slot == 0) || out_last != (slot == 63))
          fail(output_row, $sformatf("slot %0d first/last %b%b", slot, out_first, out_last));
        else if ({out_post, out_check} != want[12:0])
          fail(output_row, $sformatf("slot %0d post %0d check %0d, expected post %0d check %0d",
                                     slot, $signed(out_post), $signed(out_check),
                                     $signed(want[12:5]), $signed(want[4:0])));
        checked_slots++;
        if (slot == 63)
          output_row++;
      end
    end
    if (!out_expected && out_valid)
      fail(-1, "unexpected output");

    // Row summary
    if (summary_row < next_row && advance_cycle == row_start[summary_row] + SUM_OFFSET) begin
      want_sum = summary[summary_row];
      if (!sum_valid)
        fail(summary_row, "summary missing");
      else if (sum_pass != want_sum[81])
        fail(summary_row, $sformatf("sum_pass %b", sum_pass));
      else if (!want_sum[82] &&
               {sum_parity, sum_low, sum_high, sum_index, sum_signs} != want_sum[80:0])
        fail(summary_row, $sformatf("summary parity %b low %0d high %0d index %0d signs %h",
                                    sum_parity, sum_low, sum_high, sum_index, sum_signs));
      summary_row++;
    end else if (sum_valid) begin
      fail(-1, "unexpected summary");
    end
  endtask

  task automatic drive_next();
    logic [15:0] data;
    bit          take;

    advance <= ($urandom_range(99) >= stall_percent);
    take = 1'b0;
    if (next_row < rows && gap == 0)
      take = 1'b1;

    // Inputs are don't-care outside valid slots, so they are scrambled there.
    if (take) begin
      data = row_data[next_row * 64 + next_slot];
      in_valid   <= 1'b1;
      in_first   <= next_slot == 0;
      in_last    <= next_slot == 63;
      in_hamming <= data[13];
      in_post    <= data[12:5];
      in_old     <= data[4:0];
    end else begin
      in_valid   <= 1'b0;
      in_first   <= 1'($urandom);
      in_last    <= 1'($urandom);
      in_hamming <= 1'($urandom);
      in_post    <= 8'($urandom);
      in_old     <= 5'($urandom);
    end
  endtask

  initial begin
    cycle = 0;
    advance_cycle = 0;
    next_row = 0;
    next_slot = 0;
    gap = 0;
    output_row = 0;
    summary_row = 0;
    checked_slots = 0;
    failed_rows = 0;
    errors = 0;
    previous_advance = 1'b1;
    previous_outputs = '0;
  end

  always @(posedge clk) begin
    cycle++;

    if (cycle == 8)
      rst <= 1'b0;

    if (!rst) begin
      // Outputs hold across a cycle without advance.
      if (!previous_advance && outputs() != previous_outputs)
        fail(-1, "outputs changed during a stall");

      if (advance) begin
        check_outputs();

        // Input consumed in this advance cycle
        if (in_valid) begin
          if (next_slot == 0)
            row_start[next_row] = advance_cycle;
          if (next_slot == 63) begin
            next_slot = 0;
            next_row++;
            if ($urandom_range(99) < gap_percent)
              gap = ($urandom_range(9) == 0) ? $urandom_range(long_gap) : $urandom_range(8);
          end else begin
            next_slot++;
          end
        end else if (gap > 0) begin
          gap--;
        end

        advance_cycle++;
      end
    end

    previous_advance = advance;
    previous_outputs = outputs();

    if (rst)
      advance <= 1'($urandom);
    else
      drive_next();

    if (!rst && next_row == rows && output_row == rows && summary_row == rows) begin
      $display("tb_check_lane: %0d rows, %0d slots, %0d advance cycles of %0d",
               rows, checked_slots, advance_cycle, cycle);
      $display("check_lane: %0d passed, %0d failed", rows - failed_rows, failed_rows);
      if (errors != 0)
        $fatal(1, "tb_check_lane: %0d mismatches", errors);
      $finish;
    end

    if (cycle > rows * 400 + 2000)
      $fatal(1, "tb_check_lane: time-out with %0d of %0d rows out", output_row, rows);
  end

endmodule
