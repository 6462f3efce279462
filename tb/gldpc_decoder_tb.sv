// ===========================================================================
// gldpc_decoder_tb.sv
// Self-checking top-level testbench of gldpc_decoder
// ===========================================================================

`timescale 1ns/1ps

module gldpc_decoder_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int          SOFT_BEATS      = 865;
  localparam int          CORR_BEATS      = 290;
  localparam int          TABLES          = 32;
  localparam int          ITERATION_SLOTS = 9216;
  localparam int          DEFAULT_LIMIT   = 20;
  localparam logic [31:0] ID_VALUE        = 32'h4C44_0104;

  localparam real         CFG_PERIOD      = 4.0;
  localparam real         CFG_PHASE       = 1.3;
  localparam real         CFG_DRIVE       = 0.8;
  localparam int          REG_TIMEOUT     = 400;
  localparam string       CASES           = "tests/cases/";

  localparam logic [7:0]  ADDR_ID              = 8'h00;
  localparam logic [7:0]  ADDR_LIMIT           = 8'h01;
  localparam logic [7:0]  ADDR_STATUS          = 8'h02;
  localparam logic [7:0]  ADDR_DECODED         = 8'h03;
  localparam logic [7:0]  ADDR_FAILED          = 8'h04;
  localparam logic [7:0]  ADDR_TABLE_LOW       = 8'h08;
  localparam logic [7:0]  ADDR_TABLE_COMMIT    = 8'h09;
  localparam logic [7:0]  ADDR_TABLE_INDEX     = 8'h0A;
  localparam logic [7:0]  ADDR_TABLE_READ_LOW  = 8'h0C;
  localparam logic [7:0]  ADDR_TABLE_READ_HIGH = 8'h0D;

  localparam logic [31:0] STATUS_BUSY     = 32'h1;
  localparam logic [31:0] STATUS_WAITING  = 32'h2;
  localparam logic [31:0] STATUS_OUTPUT   = 32'h4;
  localparam logic [31:0] STATUS_SETTINGS = 32'h8;

  localparam int          READY_HIGH   = 0;
  localparam int          READY_RANDOM = 1;
  localparam int          READY_LOW    = 2;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        soft_valid;
  logic        soft_ready;
  logic        soft_first;
  logic [31:0] soft_data;
  logic        corr_valid;
  logic        corr_ready;
  logic        corr_first;
  logic        corr_last;
  logic [31:0] corr_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_enable;
  logic        test_mode;
  logic [8:0]  scan_in;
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
    .corr_ready  (corr_ready),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .corr_data   (corr_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run state and messages
  // =========================================================================

  string  test_name;
  int     errors;
  string  first_error;
  real    core_period;
  real    core_high;
  real    core_low;
  real    core_drive;
  real    reset_min_ns;
  real    watchdog_ns;
  longint core_cycle;
  longint cfg_cycle;
  bit     monitors_on;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 40)
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    else if (errors == 41)
      $display("ERROR further errors are counted and not printed");
  endfunction

  function automatic void check(bit ok, string message);
    if (!ok) fail(message);
  endfunction

  function automatic void say(string message);
    $display("%s: %s", test_name, message);
  endfunction

  task automatic finish_run();
    say($sformatf("ended at %0.1f ns, core cycle %0d", $realtime, core_cycle));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s), first: %s", errors, first_error);
    $finish;
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  // Each half period is rounded to the picosecond and the two halves add up
  // to the exact period, so 0.833 ns does not become 0.834 ns.
  task automatic run_core_clock();
    forever begin
      #(core_low)  core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  endtask

  always @(posedge core_clk) core_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // =========================================================================
  // Vector files
  // =========================================================================

  typedef struct {
    int first;
    int count;
    int limit;
  } vector_set_t;

  logic [32:0]  soft_beats[$];
  logic [33:0]  corr_beats[$];
  int           cw_soft_base[$];
  int           cw_corr_base[$];
  logic [47:0]  cw_status[$];
  string        cw_label[$];
  vector_set_t  vector_sets[string];
  logic [39:0]  file_tables[TABLES];
  int           zero_cw;

  function automatic string trimmed(string text);
    int first = 0;
    int last  = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) first++;
    while (last >= first && (text.getc(last) == "\n" || text.getc(last) == "\r" ||
                             text.getc(last) == " "  || text.getc(last) == "\t")) last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  function automatic bit is_hex(string text);
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) return 0;
    end
    return 1;
  endfunction

  // Reads one value a line, the generated-by line aside; a line of any other
  // shape fails the run.
  function automatic void read_hex(input string path, input int digits, output logic [63:0] values[$]);
    int          fd;
    int          line_number;
    string       line;
    logic [63:0] value;
    values = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      line = trimmed(line);
      if (line.len() == 0) continue;
      if (line_number == 1 && line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (line.len() != digits || !is_hex(line) || $sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, line_number, digits, line));
        continue;
      end
      values.push_back(value);
    end
    $fclose(fd);
    if (values.size() == 0) fail($sformatf("%s holds no values", path));
  endfunction

  function automatic void load_tables();
    logic [63:0] values[$];
    read_hex({CASES, "tables.hex"}, 10, values);
    if (values.size() != TABLES) begin
      fail($sformatf("tables.hex holds %0d tables, not %0d", values.size(), TABLES));
      return;
    end
    foreach (file_tables[t]) file_tables[t] = values[t][39:0];
  endfunction

  function automatic void load_set(string name);
    logic [63:0] input_lines[$];
    logic [63:0] output_lines[$];
    logic [63:0] status_lines[$];
    logic [63:0] limit_lines[$];
    vector_set_t set;
    int          count;

    read_hex({CASES, name, ".soft.hex"}, 9, input_lines);
    read_hex({CASES, name, ".corr.hex"}, 9, output_lines);
    read_hex({CASES, name, ".status.hex"}, 12, status_lines);
    read_hex({CASES, name, ".limit.hex"}, 2, limit_lines);
    count = status_lines.size();
    if (count == 0 || input_lines.size() != count * SOFT_BEATS || output_lines.size() != count * CORR_BEATS ||
        limit_lines.size() != 1) begin
      fail($sformatf("set %s: %0d status_lines lines, %0d input beats, %0d output beats, %0d limit_lines lines do not agree",
                     name, count, input_lines.size(), output_lines.size(), limit_lines.size()));
      return;
    end

    set.first = cw_status.size();
    set.count = count;
    set.limit = int'(limit_lines[0]);
    for (int c = 0; c < count; c++) begin
      int          soft_base = c * SOFT_BEATS;
      int          corr_base = c * CORR_BEATS;
      logic [47:0] word      = status_lines[c][47:0];
      logic [31:0] beat0     = output_lines[corr_base][31:0];

      for (int b = 0; b < SOFT_BEATS; b++)
        if (input_lines[soft_base + b][35:33] != 0 || input_lines[soft_base + b][32] != (b == 0))
          fail($sformatf("set %s codeword %0d input beat %0d has a wrong first bit", name, c, b));
      for (int b = 0; b < CORR_BEATS; b++)
        if (output_lines[corr_base + b][35:34] != 0 || output_lines[corr_base + b][33] != (b == 0) ||
            output_lines[corr_base + b][32] != (b == CORR_BEATS - 1))
          fail($sformatf("set %s codeword %0d output beat %0d has wrong frame bits", name, c, b));
      if (word[47:40] != input_lines[soft_base][7:0] || word[47:40] != beat0[7:0] ||
          word[37:32] != beat0[13:8] || word[38] != beat0[16] ||
          word[31:0] != output_lines[corr_base + 1][31:0] || word[39] || word[37:32] == 0)
        fail($sformatf("set %s codeword %0d: status_lines line %012h does not match its frame", name, c, word));

      cw_soft_base.push_back(soft_beats.size());
      cw_corr_base.push_back(corr_beats.size());
      cw_status.push_back(word);
      cw_label.push_back($sformatf("%s[%0d]", name, c));
      for (int b = 0; b < SOFT_BEATS; b++) soft_beats.push_back(input_lines[soft_base + b][32:0]);
      for (int b = 0; b < CORR_BEATS; b++) corr_beats.push_back(output_lines[corr_base + b][33:0]);
    end
    vector_sets[name] = set;
  endfunction

  // An all-zero LLR table makes every posterior 0, which is bit 0, so every
  // check holds at once: the decode converges in one iteration to the
  // all-zero word whatever the reads are. Its count is one iteration of
  // 9,216 slots, valid only while the schedule has no conflict cycles, which
  // a vector whose count is exactly iterations x 9,216 shows.
  function automatic void make_zero_frame();
    bit conflict_free = 0;
    foreach (cw_status[c])
      if (cw_status[c][31:0] == cw_status[c][37:32] * ITERATION_SLOTS) conflict_free = 1;
    zero_cw = cw_status.size();
    cw_soft_base.push_back(-1);
    cw_corr_base.push_back(corr_beats.size());
    cw_status.push_back({8'h00, 1'b0, 1'b1, 6'd1, 32'(ITERATION_SLOTS)});
    cw_label.push_back("zero-table");
    corr_beats.push_back({1'b1, 1'b0, 32'h0001_0100});
    corr_beats.push_back({1'b0, 1'b0, 32'(ITERATION_SLOTS)});
    for (int b = 2; b < CORR_BEATS; b++) corr_beats.push_back({1'b0, b == CORR_BEATS - 1, 32'h0});
    if (!conflict_free)
      fail("no vector shows a schedule without conflict cycles; the zero-table expectation does not hold");
  endfunction

  function automatic int cw_of(string set, int index);
    if (!vector_sets.exists(set) || index >= vector_sets[set].count) begin
      fail($sformatf("no codeword %s[%0d]", set, index));
      return 0;
    end
    return vector_sets[set].first + index;
  endfunction

  function automatic int cw_iterations(int cw);
    return int'(cw_status[cw][37:32]);
  endfunction

  function automatic bit cw_converged(int cw);
    return cw_status[cw][38];
  endfunction

  function automatic logic [31:0] cw_header(int cw);
    return soft_beats[cw_soft_base[cw]][31:0];
  endfunction

  function automatic logic [33:0] expected_beat(int cw, logic [7:0] tag, int beat);
    logic [33:0] value = corr_beats[cw_corr_base[cw] + beat];
    if (beat == 0) value[7:0] = tag;
    return value;
  endfunction

  // =========================================================================
  // Input stream driver
  // =========================================================================

  // Inputs change a fifth of a period after the rising edge. Verilator can
  // let a bench assignment made on the edge itself reach the design's flops
  // on that same edge, so driving on the edge would race.

  typedef struct {
    int          id;
    int          source;
    int          cw;
    int          alternative;
    logic [31:0] header;
    int          gap_percent;
    int          gap_min;
    int          gap_max;
    bit          expected;
  } soft_job_t;

  typedef struct {
    int          id;
    int          cw;
    int          alternative;
    logic [7:0]  tag;
  } expect_t;

  soft_job_t soft_jobs[$];
  expect_t   expectations[$];
  int        job_count;
  int        soft_frames_started;
  int        soft_frames_done;
  int        soft_beat_index;
  bit        soft_busy;
  longint    header_cycle[int];
  real       header_ns[int];
  logic [7:0] next_tag;

  function automatic soft_job_t new_job(int cw);
    soft_job_t job;
    job.id          = job_count++;
    job.source      = cw;
    job.cw          = cw;
    job.alternative = -1;
    job.header      = cw_header(cw);
    job.gap_percent = 0;
    job.gap_min     = 1;
    job.gap_max     = 0;
    job.expected    = 1;
    return job;
  endfunction

  // Gives the frame a tag of its own so that a lost or repeated frame shows.
  function automatic soft_job_t tagged_job(int cw);
    soft_job_t job = new_job(cw);
    job.header[7:0] = next_tag;
    next_tag = next_tag + 8'd1;
    return job;
  endfunction

  function automatic void send(soft_job_t job);
    soft_jobs.push_back(job);
  endfunction

  function automatic void header_taken(soft_job_t job);
    expect_t item;
    header_cycle[job.id] = core_cycle;
    header_ns[job.id]    = $realtime;
    if (!job.expected) return;
    item.id          = job.id;
    item.cw          = job.cw;
    item.alternative = job.alternative;
    item.tag         = job.header[7:0];
    expectations.push_back(item);
  endfunction

  task automatic soft_driver();
    soft_job_t   job;
    logic [32:0] beat;
    forever begin
      if (soft_jobs.size() == 0) begin
        soft_valid = 1'b0;
        soft_first = 1'b0;
        @(posedge core_clk);
        #(core_drive);
        continue;
      end
      job = soft_jobs.pop_front();
      soft_busy = 1;
      soft_frames_started++;
      for (int b = 0; b < SOFT_BEATS; b++) begin
        soft_beat_index = b;
        beat = soft_beats[cw_soft_base[job.source] + b];
        if (b == 0) beat[31:0] = job.header;
        if (job.gap_max > 0 && $urandom_range(99) < job.gap_percent) begin
          soft_valid = 1'b0;
          repeat ($urandom_range(job.gap_max, job.gap_min)) begin
            @(posedge core_clk);
            #(core_drive);
          end
        end
        soft_valid = 1'b1;
        soft_first = beat[32];
        soft_data  = beat[31:0];
        do @(negedge core_clk); while (soft_ready !== 1'b1);
        @(posedge core_clk);
        #(core_drive);
        if (b == 0) header_taken(job);
      end
      soft_frames_done++;
      soft_busy = 0;
    end
  endtask

  // =========================================================================
  // Output stream checker
  // =========================================================================

  expect_t frame;
  bit      frame_open;
  int      frame_beat;
  bit      frame_main_ok;
  bit      frame_alternative_ok;
  bit      frame_reported;
  int      frame_bad_beats;
  longint  frame_first_cycle;
  logic [31:0] frame_status0;
  logic [31:0] frame_status1;
  int      frames_done;
  int      frames_cut;
  int      frame_outcome[int];
  int      max_iteration_cycles;
  real     last_frame_end_ns;

  function automatic string frame_name(expect_t item);
    string text = $sformatf("frame tag %02h (%s", item.tag, item.cw >= 0 ? cw_label[item.cw] : "none");
    if (item.alternative >= 0) text = {text, " or ", cw_label[item.alternative]};
    return {text, ")"};
  endfunction

  function automatic string beat_text(logic [33:0] beat);
    return $sformatf("first %0d last %0d data %08h", beat[33], beat[32], beat[31:0]);
  endfunction

  function automatic void close_frame();
    int iterations  = int'(frame_status0[13:8]);
    int per_iteration;
    if (frame_bad_beats > 0)
      fail($sformatf("%s: %0d of %0d beats differ from the expectation",
                     frame_name(frame), frame_bad_beats, frame_beat));
    frames_done++;
    if (iterations > 0) begin
      per_iteration = int'((frame_status1 + iterations - 1) / iterations);
      if (per_iteration > max_iteration_cycles) max_iteration_cycles = per_iteration;
    end
    frame_outcome[frame.id] = frame_main_ok ? 1 : frame_alternative_ok ? 2 : 0;
    last_frame_end_ns = $realtime;
    frame_open = 0;
  endfunction

  function automatic void take_output_beat(logic [33:0] beat);
    logic [33:0] main_beat;
    logic [33:0] alternative_beat;
    if (!frame_open) begin
      if (!beat[33]) begin
        fail($sformatf("output beat outside a frame without corr_first: %s", beat_text(beat)));
        return;
      end
      if (expectations.size() == 0) begin
        fail($sformatf("output frame that no accepted header asked for: %s", beat_text(beat)));
        frame.id = -1;
        frame.cw = -1;
        frame.alternative = -1;
        frame.tag = beat[7:0];
      end else begin
        frame = expectations.pop_front();
      end
      frame_open           = 1;
      frame_beat           = 0;
      frame_main_ok        = frame.cw >= 0;
      frame_alternative_ok = frame.alternative >= 0;
      frame_reported       = 0;
      frame_bad_beats      = 0;
      frame_first_cycle    = core_cycle;
    end

    if (frame_beat == 0) frame_status0 = beat[31:0];
    if (frame_beat == 1) frame_status1 = beat[31:0];

    if (frame.cw >= 0) begin
      if (frame_beat >= CORR_BEATS) begin
        if (!frame_reported) fail($sformatf("%s runs past %0d beats", frame_name(frame), CORR_BEATS));
        frame_reported = 1;
        frame_bad_beats++;
      end else begin
        main_beat = expected_beat(frame.cw, frame.tag, frame_beat);
        if (beat !== main_beat) frame_main_ok = 0;
        if (frame.alternative >= 0) begin
          alternative_beat = expected_beat(frame.alternative, frame.tag, frame_beat);
          if (beat !== alternative_beat) frame_alternative_ok = 0;
        end
        if (!frame_main_ok && !frame_alternative_ok) begin
          frame_bad_beats++;
          if (!frame_reported) begin
            frame_reported = 1;
            fail($sformatf("%s beat %0d (frame began at core cycle %0d): expected %s, seen %s%s",
                           frame_name(frame), frame_beat, frame_first_cycle, beat_text(main_beat),
                           beat_text(beat), status_note(frame_beat, beat[31:0], main_beat[31:0])));
          end
        end
      end
    end

    frame_beat++;
    if (beat[32]) close_frame();
  endfunction

  function automatic string status_note(int index, logic [31:0] seen, logic [31:0] expected);
    if (index == 0)
      return $sformatf(" [iterations %0d converged %0d, expected iterations %0d converged %0d]",
                       seen[13:8], seen[16], expected[13:8], expected[16]);
    if (index == 1)
      return $sformatf(" [decode cycles %0d, expected %0d]", seen, expected);
    return "";
  endfunction

  // A core reset drops whatever is in flight: a frame that was leaving ends
  // here without corr_last, and accepted codewords never come out.
  function automatic void drop_in_flight();
    if (frame_open) begin
      say($sformatf("%s cut by the core reset after %0d beats", frame_name(frame), frame_beat));
      if (frame_bad_beats > 0)
        fail($sformatf("%s: %0d of its %0d beats before the reset differ", frame_name(frame),
                       frame_bad_beats, frame_beat));
      frames_cut++;
      frame_open = 0;
    end
    foreach (expectations[i])
      say($sformatf("%s dropped by the core reset before its output", frame_name(expectations[i])));
    expectations = {};
  endfunction

  // =========================================================================
  // Output ready driver
  // =========================================================================

  int ready_mode;
  int ready_low_percent;
  int ready_low_max;
  int ready_low_left;

  always @(posedge core_clk) begin
    #(core_drive);
    if (ready_mode == READY_HIGH) begin
      corr_ready = 1'b1;
    end else if (ready_mode == READY_LOW) begin
      corr_ready = 1'b0;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      corr_ready = 1'b0;
    end else if ($urandom_range(99) < ready_low_percent) begin
      ready_low_left = $urandom_range(ready_low_max, 1) - 1;
      corr_ready = 1'b0;
    end else begin
      corr_ready = 1'b1;
    end
  end

  // =========================================================================
  // Stream monitors
  // =========================================================================

  int          core_reset_cycles;
  int          core_reset_count;
  real         core_reset_fall_ns;
  bit          corr_waiting;
  logic [33:0] corr_waiting_beat;
  int          corr_waiting_reset;

  int          core_run_cycles;
  bit          marks_cleared;

  always @(posedge core_clk) core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
  always @(posedge core_clk) core_run_cycles = core_rst_n ? core_run_cycles + 1 : 0;

  // Beats and handshakes are sampled on the falling edge, where they are
  // stable for the rising edge that transfers them.
  always @(negedge core_clk) begin
    // A core reset in functional mode clears the frame marks, which then hold
    // until the next frame; no frame can start within 2000 cycles. This also
    // judges the power-up reset, before the other monitors start.
    if (!core_rst_n) marks_cleared = !test_mode;
    else if (test_mode) marks_cleared = 0;
    if (marks_cleared && core_rst_n && core_run_cycles >= 4 && core_run_cycles <= 2000 &&
        (corr_first !== 1'b0 || corr_last !== 1'b0))
      fail($sformatf("corr_first %0d corr_last %0d, %0d cycles after a core reset and before any frame",
                     corr_first, corr_last, core_run_cycles));

    if (monitors_on) begin
      if (!core_rst_n && core_reset_cycles >= 6) begin
        if (soft_ready) fail("soft_ready high during core reset");
        if (corr_valid) fail("corr_valid high during core reset");
      end
      if (corr_waiting && core_rst_n && corr_waiting_reset == core_reset_count &&
          (!corr_valid || {corr_first, corr_last, corr_data} !== corr_waiting_beat))
        fail($sformatf("output beat withdrawn or changed before corr_ready: was %s, now valid %0d %s",
                       beat_text(corr_waiting_beat), corr_valid,
                       beat_text({corr_first, corr_last, corr_data})));
      corr_waiting       = corr_valid && !corr_ready;
      corr_waiting_beat  = {corr_first, corr_last, corr_data};
      corr_waiting_reset = core_reset_count;
      if (corr_valid && corr_ready) take_output_beat({corr_first, corr_last, corr_data});
    end
  end

  // =========================================================================
  // Register port
  // =========================================================================

  int     reg_ack_allowance;
  int     cfg_reset_tolerance;
  int     cfg_reset_cycles;
  longint reg_raise_cycle;
  longint reg_ack_cycle;
  int     reg_accesses;
  int     reg_max_latency;
  bit     reg_done;

  int          cfg_run_cycles;
  logic [31:0] rdata_held;
  bit          rdata_seen;

  always @(posedge cfg_clk) cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
  always @(posedge cfg_clk) cfg_run_cycles = cfg_rst_n ? cfg_run_cycles + 1 : 0;

  always @(negedge cfg_clk) begin
    if (monitors_on) begin
      if (reg_ack) begin
        if (!cfg_rst_n && cfg_reset_cycles >= 4)
          fail("reg_ack during cfg reset");
        else if (reg_ack_allowance > 0)
          reg_ack_allowance--;
        else if (cfg_reset_tolerance == 0)
          fail($sformatf("reg_ack with no access waiting (reg_req %0d, address %02h)", reg_req, reg_addr));
      end
      if (cfg_reset_tolerance > 0) cfg_reset_tolerance--;

      // reg_rdata changes only with reg_ack. Accesses taken while the
      // synchronized cfg reset is still high may load it, so the first
      // cycles after a cfg reset are not judged.
      if (rdata_seen && cfg_run_cycles >= 3 && !reg_ack && reg_rdata !== rdata_held)
        fail($sformatf("reg_rdata changed from %08h to %08h without reg_ack", rdata_held, reg_rdata));
      rdata_held = reg_rdata;
      rdata_seen = 1;
    end
  end

  function automatic bit core_side(logic [7:0] address);
    return address inside {ADDR_STATUS, ADDR_DECODED, ADDR_FAILED, ADDR_TABLE_COMMIT,
                           ADDR_TABLE_READ_LOW, ADDR_TABLE_READ_HIGH};
  endfunction

  // One access. With keep set, reg_req stays high and the caller must start
  // the next access at once, as the next rising edge already carries it.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input bit keep = 0);
    int waited = 0;
    int cycles = 0;
    bit fresh  = !reg_req;
    @(posedge cfg_clk);
    #(CFG_DRIVE);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_ack_allowance = 1;
    reg_raise_cycle   = core_cycle;
    reg_done          = 0;
    rdata             = 32'h0;
    forever begin
      @(negedge cfg_clk);
      cycles++;
      if (reg_ack) begin
        if (fresh && cycles == 1) fail($sformatf("reg_ack in the cycle reg_req rose (address %02h)", address));
        if (!core_rst_n && core_side(address) && $realtime - core_reset_fall_ns > 30.0)
          fail($sformatf("access to %02h acknowledged during core reset", address));
        reg_done      = 1;
        rdata         = reg_rdata;
        reg_ack_cycle = core_cycle;
        break;
      end
      if (!cfg_rst_n) break;
      if (core_rst_n) waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d cfg cycles: %s of address %02h", REG_TIMEOUT,
                       write ? "write" : "read", address));
        break;
      end
    end
    if (!reg_done) reg_ack_allowance = 0;
    reg_accesses++;
    if (reg_done && waited + 1 > reg_max_latency) reg_max_latency = waited + 1;
    if (!keep || !reg_done) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE);
      reg_req = 1'b0;
    end
  endtask

  task automatic reg_put(logic [7:0] address, logic [31:0] data, bit keep = 0);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, keep);
  endtask

  task automatic reg_get(input logic [7:0] address, output logic [31:0] data, input bit keep = 0);
    reg_access(1'b0, address, 32'h0, data, keep);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what, bit keep = 0);
    logic [31:0] data;
    reg_get(address, data, keep);
    if (reg_done && data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Polls until the STATUS bits under mask reach the wanted value.
  task automatic wait_status(logic [31:0] mask, logic [31:0] wanted, int tries, string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_get(ADDR_STATUS, data);
      if ((data & mask) == wanted) return;
    end
    fail($sformatf("%s: STATUS reads %08h, bits %08h never became %08h", what, data, mask, wanted));
  endtask

  // =========================================================================
  // LLR tables
  // =========================================================================

  logic [39:0] table_value[TABLES];

  function automatic logic [31:0] commit_word(int index, logic [39:0] value, bit inject);
    return {inject, 10'b0, 5'(index), 6'b0, value[39:30]};
  endfunction

  function automatic logic [39:0] random_table();
    return {8'($urandom), $urandom};
  endfunction

  task automatic table_write(int index, logic [39:0] value, bit inject = 0);
    reg_put(ADDR_TABLE_LOW, {2'b0, value[29:0]});
    reg_put(ADDR_TABLE_COMMIT, commit_word(index, value, inject));
    table_value[index] = value;
  endtask

  task automatic table_read(input int index, output logic [39:0] value, output bit corrected);
    logic [31:0] low;
    logic [31:0] high;
    reg_put(ADDR_TABLE_INDEX, 32'(index));
    reg_get(ADDR_TABLE_READ_LOW, low);
    reg_get(ADDR_TABLE_READ_HIGH, high);
    if (low[31:30] != 0 || high[31:17] != 0 || high[15:10] != 0)
      fail($sformatf("table %0d read-back sets unlisted bits: low %08h high %08h", index, low, high));
    value     = {high[9:0], low[29:0]};
    corrected = high[16];
  endtask

  task automatic table_expect(int index, string what);
    logic [39:0] value;
    bit          corrected;
    table_read(index, value, corrected);
    if (value !== table_value[index] || corrected)
      fail($sformatf("%s: table %0d reads %010h (corrected %0d), expected %010h", what, index, value,
                     corrected, table_value[index]));
  endtask

  task automatic write_file_tables();
    for (int t = 0; t < TABLES; t++) table_write(t, file_tables[t]);
  endtask

  task automatic check_all_tables(string what);
    for (int t = 0; t < TABLES; t++) table_expect(t, what);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  int  limit_value;

  function automatic real cfg_edge_distance(real at);
    real phase = at - CFG_PHASE;
    real rest  = phase - (CFG_PERIOD / 2.0) * $floor(phase / (CFG_PERIOD / 2.0));
    return rest < CFG_PERIOD / 2.0 - rest ? rest : CFG_PERIOD / 2.0 - rest;
  endfunction

  // Moves to a random point inside a core_clk high phase that is at least
  // 40 ps away from every edge of both clocks, so the reset pin never
  // changes in the same time step as a clock.
  task automatic move_off_edges();
    real wait_ns;
    forever begin
      @(posedge core_clk);
      wait_ns = core_high * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
      if (wait_ns < 0.04 || core_high - wait_ns < 0.04) continue;
      if (cfg_edge_distance($realtime + wait_ns) < 0.04) continue;
      if (cfg_edge_distance($realtime + wait_ns + reset_min_ns) < 0.04) continue;
      #(wait_ns);
      return;
    end
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_count++;
    core_reset_fall_ns = $realtime;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    drop_in_flight();
  endtask

  task automatic assert_cfg_reset();
    cfg_rst_n = 1'b0;
    cfg_reset_tolerance = 3;
    limit_value = DEFAULT_LIMIT;
  endtask

  task automatic pulse_core_reset(real length_ns);
    move_off_edges();
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic pulse_cfg_reset(real length_ns);
    move_off_edges();
    assert_cfg_reset();
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    move_off_edges();
    assert_core_reset();
    assert_cfg_reset();
    #(length_ns);
    cfg_rst_n = 1'b1;
    release_core_reset();
  endtask

  // Keeps the reset asserted until it has lasted the given length.
  task automatic hold_reset(real length_ns);
    #(core_reset_fall_ns + length_ns - $realtime);
  endtask

  // A header offered inside the synchronizer's cycles could still be taken
  // and then lost, so it is offered once the reset has reached the core.
  task automatic offer_during_reset(output soft_job_t job, input int cw);
    wait_core_cycles(8);
    job = tagged_job(cw);
    send(job);
  endtask

  function automatic real random_reset_ns();
    return reset_min_ns + real'($urandom_range(4000)) / 100.0;
  endfunction

  // Both resets start low at time zero and end at independent random points.
  task automatic power_up();
    real core_end = 30.0 + real'($urandom_range(2000)) / 100.0;
    real cfg_end  = 30.0 + real'($urandom_range(2000)) / 100.0;
    fork
      begin
        #(core_end);
        move_off_edges();
        release_core_reset();
      end
      begin
        #(cfg_end);
        move_off_edges();
        cfg_rst_n = 1'b1;
      end
    join
    monitors_on = 1;
    repeat (4) @(posedge cfg_clk);
  endtask

  task automatic set_limit(int limit);
    reg_put(ADDR_LIMIT, 32'(limit));
    limit_value = limit;
  endtask

  // =========================================================================
  // Waiting
  // =========================================================================

  function automatic longint pending_cycles();
    longint total = 20000;
    if (frame_open && frame.cw >= 0) total += CORR_BEATS * 8;
    foreach (expectations[i]) total += longint'(cw_status[expectations[i].cw][31:0]) * 3 / 2 + 8000;
    foreach (soft_jobs[i])
      total += longint'(cw_status[soft_jobs[i].cw][31:0]) * 3 / 2 + 8000 +
               SOFT_BEATS * (1 + soft_jobs[i].gap_max * soft_jobs[i].gap_percent / 100);
    if (soft_busy) total += 40 * SOFT_BEATS + 40000;
    if (ready_mode != READY_HIGH) total *= 3;
    return total;
  endfunction

  // Waits until every job was sent and every expected frame came out.
  task automatic wait_idle(string what);
    longint limit = core_cycle + pending_cycles();
    while (soft_jobs.size() != 0 || soft_busy || expectations.size() != 0 || frame_open) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: time-out with %0d jobs to send, %0d frames to come, frame open %0d at beat %0d, soft beat %0d",
                       what, soft_jobs.size() + soft_busy, expectations.size(), frame_open,
                       frame_beat, soft_beat_index));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle_frames(int target, string what);
    longint limit = core_cycle + pending_cycles();
    while (frames_done < target) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: time-out waiting for output frame %0d", what, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_frames_started(int target, string what);
    longint limit = core_cycle + pending_cycles();
    while (soft_frames_started < target) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: time-out waiting for input frame %0d", what, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_soft_done(int target, string what);
    longint limit = core_cycle + pending_cycles();
    while (soft_frames_done < target) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: time-out waiting for the end of input frame %0d (beat %0d)", what, target,
                       soft_beat_index));
        finish_run();
      end
    end
  endtask

  task automatic wait_output_beats(int beats, string what);
    longint limit = core_cycle + pending_cycles();
    while (!(frame_open && frame_beat >= beats)) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: time-out waiting for output beat %0d", what, beats));
        finish_run();
      end
    end
  endtask

  task automatic expect_counters(int decoded, int failed, string what);
    reg_expect(ADDR_DECODED, 32'(decoded), {what, ", DECODED"});
    reg_expect(ADDR_FAILED, 32'(failed), {what, ", FAILED"});
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================

  task automatic run_workload();
    vector_set_t set = vector_sets["workload"];
    logic [31:0] id;
    logic [31:0] status;
    real         load_start;
    real         load_end;
    real         idle_start;
    real         idle_end;
    int          failing = 0;

    say("all tables written from tables.hex, the workload set streamed back to back, every output beat compared");
    power_up();
    write_file_tables();
    set_limit(set.limit);
    reg_get(ADDR_ID, id);
    check(id == ID_VALUE, $sformatf("ID reads %08h", id));

    for (int c = 0; c < set.count; c++) begin
      send(new_job(set.first + c));
      if (!cw_converged(set.first + c)) failing++;
    end

    wait_soft_done(1, "first codeword");
    status = 0;
    for (int i = 0; i < 200 && !status[0]; i++) reg_get(ADDR_STATUS, status);
    check(status[0], "STATUS never showed the first load or decode");
    load_start = $realtime;

    wait_idle("workload");
    load_end = last_frame_end_ns;
    check(frames_done == set.count, $sformatf("%0d frames out of %0d", frames_done, set.count));
    expect_counters(set.count, failing, "after the workload");
    reg_expect(ADDR_STATUS, STATUS_SETTINGS, "STATUS after the workload");

    idle_start = $realtime + 20.0;
    #(2200.0);
    idle_end = $realtime;

    $display("FIGURE iteration_cycles %0d", max_iteration_cycles);
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE load_start_ns %0d", longint'($floor(load_start)));
    $display("FIGURE load_end_ns %0d", longint'($ceil(load_end)));
    $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end)));
  endtask

  // =========================================================================
  // Run: backpressure
  // =========================================================================

  task automatic run_backpressure();
    vector_set_t set    = vector_sets["noisy"];
    int          single = cw_of("single", 0);
    soft_job_t   job;
    int          risen = 0;
    int          decoded;

    say("noisy set with random input gaps and random corr_ready, then corr_ready held low while two codewords wait");
    power_up();
    write_file_tables();
    set_limit(set.limit);

    ready_mode        = READY_RANDOM;
    ready_low_percent = 8;
    ready_low_max     = 40;
    for (int c = 0; c < set.count; c++) begin
      job = new_job(set.first + c);
      job.header[31:13] = 19'($urandom);
      if (c < set.count - 1) begin
        job.gap_percent = 25;
        job.gap_max     = 12;
      end
      send(job);
    end
    send(tagged_job(single));
    send(tagged_job(single));
    decoded = set.count + 2;

    // Last noisy frame held while the next codeword fills the raw area
    wait_soft_done(set.count - 1, "noisy set with gaps");
    wait_idle_frames(set.count - 1, "noisy frames under backpressure");
    ready_mode = READY_HIGH;
    wait_output_beats(4, "frame to hold");
    ready_mode = READY_LOW;
    wait_soft_done(set.count + 1, "codeword behind the held frame");
    wait_frames_started(set.count + 2, "codeword behind the full raw area");
    wait_core_cycles(200);
    check(!soft_ready, "soft_ready high with the output held and the raw area full");
    wait_status(STATUS_BUSY | STATUS_WAITING | STATUS_OUTPUT, STATUS_WAITING | STATUS_OUTPUT, 20,
                "output held with a codeword waiting");
    repeat (3000) begin
      @(negedge core_clk);
      if (soft_ready) risen++;
    end
    check(risen == 0, $sformatf("soft_ready high in %0d cycles while the raw area was full", risen));
    check(!header_cycle.exists(job_count - 1), "the header behind the held frame was taken");
    say("output held for 3000 cycles with soft_ready low");

    ready_mode = READY_RANDOM;
    wait_idle("frames after the hold");
    check(frames_done == decoded, $sformatf("%0d frames out of %0d", frames_done, decoded));
    expect_counters(decoded, 0, "after backpressure");
  endtask

  // =========================================================================
  // Run: registers
  // =========================================================================

  task automatic run_registers();
    int          single = cw_of("single", 0);
    int          single_table = int'(cw_header(single)[12:8]);
    logic [39:0] value;
    bit          corrected;
    int          acks_before;
    logic [31:0] limits[$] = '{32'd63, 32'd1, 32'd42, 32'hFFFF_FFFF, 32'h0000_0040, 32'd0, 32'd20};

    say("reset values, read and write, read-only and unmapped addresses, tables, injected errors, STATUS and counters");
    power_up();

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID after reset");
    reg_expect(ADDR_LIMIT, 32'd20, "LIMIT after reset");
    reg_expect(ADDR_TABLE_LOW, 32'h0, "TABLE_LOW after reset");
    reg_expect(ADDR_TABLE_INDEX, 32'h0, "TABLE_INDEX after reset");
    reg_expect(ADDR_DECODED, 32'h0, "DECODED after reset");
    reg_expect(ADDR_FAILED, 32'h0, "FAILED after reset");
    wait_status(32'hFFFF_FFFF, STATUS_SETTINGS, 40, "STATUS once idle after reset");

    // Read and write
    foreach (limits[i]) begin
      reg_put(ADDR_LIMIT, limits[i]);
      reg_expect(ADDR_LIMIT, limits[i][5:0] == 0 ? 32'd1 : {26'b0, limits[i][5:0]},
                 $sformatf("LIMIT after writing %08h", limits[i]));
    end
    reg_put(ADDR_TABLE_LOW, 32'hFFFF_FFFF);
    reg_expect(ADDR_TABLE_LOW, 32'h3FFF_FFFF, "TABLE_LOW after writing all ones");
    reg_put(ADDR_TABLE_LOW, 32'h1234_5678);
    reg_expect(ADDR_TABLE_LOW, 32'h1234_5678, "TABLE_LOW after writing 12345678");
    reg_put(ADDR_TABLE_INDEX, 32'hFFFF_FFFF);
    reg_expect(ADDR_TABLE_INDEX, 32'h1F, "TABLE_INDEX after writing all ones");
    reg_put(ADDR_TABLE_INDEX, 32'h0000_0025);
    reg_expect(ADDR_TABLE_INDEX, 32'h5, "TABLE_INDEX after writing 25");

    // Tables: every table written and read back
    for (int t = 0; t < TABLES; t++) table_write(t, random_table());
    table_write(7, 40'hFF_FFFF_FFFF);
    table_write(9, 40'h0);
    table_write(11, 40'h84_2108_4210);
    check_all_tables("read-back of random tables");

    // Read-only registers ignore writes
    reg_put(ADDR_ID, 32'h0);
    reg_put(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_put(ADDR_DECODED, 32'h1234_5678);
    reg_put(ADDR_FAILED, 32'h8765_4321);
    reg_put(ADDR_TABLE_INDEX, 32'd3);
    reg_put(ADDR_TABLE_READ_LOW, 32'hFFFF_FFFF);
    reg_put(ADDR_TABLE_READ_HIGH, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_DECODED, 32'h0, "DECODED after a write");
    reg_expect(ADDR_FAILED, 32'h0, "FAILED after a write");
    wait_status(32'hFFFF_FFFF, STATUS_SETTINGS, 4, "STATUS after a write");
    table_expect(3, "table 3 after writes to its read-back registers");

    // Unmapped addresses: writes shaped as table commits must change nothing
    reg_put(ADDR_LIMIT, 32'd20);
    reg_put(ADDR_TABLE_LOW, 32'h0ABC_DEF0);
    reg_put(ADDR_TABLE_INDEX, 32'd17);
    for (int a = 0; a < 256; a++) begin
      logic [7:0] address = 8'(a);
      if (address inside {ADDR_ID, ADDR_LIMIT, ADDR_STATUS, ADDR_DECODED, ADDR_FAILED, ADDR_TABLE_LOW,
                          ADDR_TABLE_COMMIT, ADDR_TABLE_INDEX, ADDR_TABLE_READ_LOW, ADDR_TABLE_READ_HIGH})
        continue;
      reg_put(address, {1'b0, 10'h3FF, 5'(a), 6'h3F, 10'h2AA});
      reg_expect(address, 32'h0, $sformatf("unmapped address %02h", address));
    end
    reg_expect(ADDR_LIMIT, 32'd20, "LIMIT after writes to unmapped addresses");
    reg_expect(ADDR_TABLE_LOW, 32'h0ABC_DEF0, "TABLE_LOW after writes to unmapped addresses");
    reg_expect(ADDR_TABLE_INDEX, 32'd17, "TABLE_INDEX after writes to unmapped addresses");
    check_all_tables("tables after writes to unmapped addresses");

    // Injected error: read back corrected and flagged
    table_write(4, 40'h5A_A5C3_3C01, 1);
    table_read(4, value, corrected);
    check(value == 40'h5A_A5C3_3C01 && corrected,
          $sformatf("table 4 with an injected error reads %010h, corrected %0d", value, corrected));
    table_read(4, value, corrected);
    check(value == 40'h5A_A5C3_3C01 && corrected, "second read of table 4 not corrected");
    table_write(4, 40'h5A_A5C3_3C01);
    table_expect(4, "table 4 rewritten without injection");

    // Back-to-back accesses with reg_req held high
    acks_before = reg_accesses;
    reg_put(ADDR_LIMIT, 32'd9, 1);
    reg_expect(ADDR_LIMIT, 32'd9, "back-to-back LIMIT", 1);
    reg_expect(ADDR_ID, ID_VALUE, "back-to-back ID", 1);
    reg_put(ADDR_TABLE_INDEX, 32'd11, 1);
    reg_expect(ADDR_TABLE_READ_LOW, {2'b0, table_value[11][29:0]}, "back-to-back TABLE_READ_LOW", 1);
    reg_expect(ADDR_TABLE_READ_HIGH, {22'b0, table_value[11][39:30]}, "back-to-back TABLE_READ_HIGH", 1);
    reg_put(ADDR_TABLE_LOW, 32'h2468_ACE0, 1);
    reg_put(ADDR_TABLE_COMMIT, commit_word(12, {10'h155, 30'h2468_ACE0}, 0), 1);
    reg_put(ADDR_TABLE_INDEX, 32'd12, 1);
    reg_expect(ADDR_TABLE_READ_LOW, 32'h2468_ACE0, "back-to-back read after commit", 1);
    reg_expect(ADDR_TABLE_READ_HIGH, 32'h155, "back-to-back read after commit", 1);
    reg_expect(ADDR_DECODED, 32'h0, "back-to-back DECODED", 1);
    reg_put(ADDR_LIMIT, 32'd0, 1);
    reg_expect(ADDR_LIMIT, 32'd1, "back-to-back LIMIT of 0", 1);
    reg_expect(ADDR_STATUS, STATUS_SETTINGS, "back-to-back STATUS", 1);
    reg_put(ADDR_LIMIT, 32'd20, 1);
    reg_expect(ADDR_LIMIT, 32'd20, "back-to-back LIMIT", 0);
    table_value[12] = {10'h155, 30'h2468_ACE0};
    check(reg_accesses - acks_before == 17, "back-to-back sequence lost an access");

    // Decodes with STATUS at each stage; the codeword's table holds an injected error
    write_file_tables();
    table_write(single_table, file_tables[single_table], 1);
    send(tagged_job(single));
    send(tagged_job(single));
    wait_soft_done(1, "first codeword");
    wait_status(STATUS_BUSY, STATUS_BUSY, 200, "STATUS during the first decode");
    wait_soft_done(2, "second codeword");
    wait_status(STATUS_BUSY | STATUS_WAITING, STATUS_BUSY | STATUS_WAITING, 50,
                "STATUS with a codeword waiting behind a decode");
    ready_mode = READY_HIGH;
    wait_output_beats(10, "first frame");
    ready_mode = READY_LOW;
    wait_core_cycles(20);
    wait_status(STATUS_OUTPUT | STATUS_WAITING, STATUS_OUTPUT | STATUS_WAITING, 4, "STATUS with the output held");
    reg_expect(ADDR_DECODED, 32'd1, "DECODED while the first frame is held");
    ready_mode = READY_HIGH;
    wait_idle("two decodes");
    expect_counters(2, cw_converged(single) ? 0 : 2, "after two decodes");
    reg_expect(ADDR_STATUS, STATUS_SETTINGS, "STATUS after the decodes");
    table_read(single_table, value, corrected);
    check(value == file_tables[single_table] && corrected, "table with an injected error changed by the decodes");
  endtask

  // =========================================================================
  // Run: core_reset
  // =========================================================================

  task automatic run_core_reset();
    int          single = cw_of("single", 0);
    int          cut_beat;
    soft_job_t   job;
    real         released;
    logic [31:0] data;

    say("core reset in mid-input, mid-decode and mid-readout, with accesses and beats right after it");
    power_up();
    write_file_tables();
    set_limit(vector_sets["single"].limit);

    // Mid-input: the rest of the frame is discarded
    cut_beat = 300 + $urandom_range(300);
    send(tagged_job(single));
    while (soft_beat_index < cut_beat) @(posedge core_clk);
    fork
      pulse_core_reset(random_reset_ns());
      begin
        wait (!core_rst_n);
        #(8.0 + real'($urandom_range(800)) / 100.0);
        reg_get(ADDR_DECODED, data);
        check(reg_done && data == 0, $sformatf("DECODED read across the core reset gives %08h", data));
      end
    join
    wait_soft_done(1, "remainder of the cut frame");
    wait_core_cycles(1200);
    wait_status(32'hFFFF_FFFF, STATUS_SETTINGS, 20, "STATUS after a discarded remainder");
    send(tagged_job(single));
    wait_idle("decode after the mid-input reset");
    expect_counters(1, 0, "after the mid-input reset");

    // Mid-decode: the header behind the reset is offered in its first cycle
    send(tagged_job(single));
    wait_soft_done(3, "codeword for the mid-decode reset");
    wait_status(STATUS_BUSY, STATUS_BUSY, 200, "decode before the reset");
    wait_core_cycles(2000 + $urandom_range(6000));
    fork
      begin
        move_off_edges();
        assert_core_reset();
        offer_during_reset(job, single);
        hold_reset(random_reset_ns());
        release_core_reset();
        released = $realtime;
      end
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        reg_get(ADDR_DECODED, data);
        check(reg_done && data == 0, $sformatf("DECODED in the first cfg cycle after the reset reads %08h", data));
      end
    join
    reg_expect(ADDR_LIMIT, 32'(limit_value), "LIMIT kept by the core reset");
    wait_soft_done(4, "codeword after the mid-decode reset");
    check(header_ns[job.id] > released, "header offered during the core reset was taken before it ended");

    // Mid-readout: the frame stops without corr_last
    ready_mode        = READY_RANDOM;
    ready_low_percent = 5;
    ready_low_max     = 6;
    wait_output_beats(20 + $urandom_range(200), "frame before the mid-readout reset");
    move_off_edges();
    assert_core_reset();
    offer_during_reset(job, single);
    hold_reset(random_reset_ns());
    release_core_reset();
    released = $realtime;
    check(frames_cut == 1, $sformatf("%0d frames cut by the reset, expected 1", frames_cut));
    reg_expect(ADDR_DECODED, 32'd0, "DECODED after the mid-readout reset");
    wait_idle("decode after the mid-readout reset");
    check(header_ns[job.id] > released, "header offered during the core reset was taken before it ended");
    expect_counters(1, 0, "after the last core reset");
    check_all_tables("tables after core resets");
  endtask

  // =========================================================================
  // Run: cfg_reset
  // =========================================================================

  function automatic int longer_codeword(int above);
    int best = -1;
    foreach (vector_sets[name])
      if (vector_sets[name].limit == DEFAULT_LIMIT)
        for (int c = 0; c < vector_sets[name].count; c++) begin
          int cw = vector_sets[name].first + c;
          if (cw_converged(cw) && cw_iterations(cw) > above &&
              (best < 0 || cw_iterations(cw) < cw_iterations(best)))
            best = cw;
        end
    if (best < 0) fail($sformatf("no vector converges after more than %0d iterations at limit 20", above));
    return best;
  endfunction

  task automatic run_cfg_reset();
    int          failing = cw_of("limit", 0);
    int          limit   = vector_sets["limit"].limit;
    int          longer  = longer_codeword(limit);
    logic [31:0] data;

    say($sformatf("cfg reset and LIMIT writes during decodes, with %s at limit %0d and %s at 20",
                  cw_label[failing], limit, cw_label[longer]));
    check(!cw_converged(failing) && cw_iterations(failing) == limit, "limit set does not start with a failing codeword");
    power_up();
    write_file_tables();

    // LIMIT write during a decode
    send(tagged_job(longer));
    wait_soft_done(1, "codeword at limit 20");
    wait_status(STATUS_BUSY, STATUS_BUSY, 200, "decode at limit 20");
    wait_core_cycles(500);
    set_limit(limit);
    reg_expect(ADDR_LIMIT, 32'(limit), "LIMIT written during a decode");
    wait_idle("decode that keeps limit 20");

    // cfg reset during a decode
    send(tagged_job(failing));
    wait_soft_done(2, "codeword at the low limit");
    wait_status(STATUS_BUSY, STATUS_BUSY, 200, "decode at the low limit");
    wait_core_cycles(1000 + $urandom_range(8000));
    pulse_cfg_reset(random_reset_ns());
    reg_get(ADDR_LIMIT, data);
    check(reg_done && data == DEFAULT_LIMIT, $sformatf("LIMIT in the first cfg cycle after the cfg reset reads %0d", data));
    wait_idle("decode across the cfg reset");

    // Next decode after the cfg reset uses 20
    wait_status(STATUS_SETTINGS, STATUS_SETTINGS, 10, "settings after the cfg reset");
    send(tagged_job(longer));
    wait_idle("decode after the cfg reset");
    expect_counters(3, 1, "after the cfg reset");

    // Core reset alone keeps the low limit
    set_limit(limit);
    wait_core_cycles(200);
    pulse_core_reset(random_reset_ns());
    reg_expect(ADDR_LIMIT, 32'(limit), "LIMIT after a core reset");
    send(tagged_job(failing));
    wait_idle("decode after the core reset");
    expect_counters(1, 1, "after the core reset");

    // cfg reset that reaches the cfg side in the cycle after a table read
    // raised its request: the core half sees the request fall while it reads
    // the table, and the access ends without reg_ack.
    table_write(6, random_table());
    reg_put(ADDR_TABLE_INDEX, 32'd6);
    @(posedge cfg_clk);
    #(1.0);
    fork
      begin
        #(0.3);
        assert_cfg_reset();
        #(reset_min_ns);
        cfg_rst_n = 1'b1;
      end
      begin
        reg_get(ADDR_TABLE_READ_LOW, data);
        check(!reg_done, "table read acknowledged across the cfg reset that cut it");
      end
    join
    repeat (4) @(posedge cfg_clk);
    reg_expect(ADDR_LIMIT, 32'(DEFAULT_LIMIT), "LIMIT after the cfg reset that cut a table read");
    reg_put(ADDR_TABLE_INDEX, 32'd6);
    reg_expect(ADDR_TABLE_READ_LOW, {2'b0, table_value[6][29:0]}, "table read after the cut one");
    reg_expect(ADDR_TABLE_READ_HIGH, {22'b0, table_value[6][39:30]}, "table read after the cut one");
    wait_status(STATUS_SETTINGS, STATUS_SETTINGS, 10, "settings after the cfg reset that cut a table read");
  endtask

  // =========================================================================
  // Run: reset_min
  // =========================================================================

  task automatic reset_kind(int kind, real length_ns);
    case (kind)
      0:       pulse_core_reset(length_ns);
      1:       pulse_cfg_reset(length_ns);
      default: pulse_both_resets(length_ns);
    endcase
  endtask

  // Measures the cycles from reg_req to reg_ack of a core-side read.
  task automatic measure_core_access(output int cycles);
    logic [31:0] data;
    reg_get(ADDR_TABLE_READ_LOW, data);
    cycles = int'(reg_ack_cycle - reg_raise_cycle);
  endtask

  task automatic run_reset_min();
    int          single  = cw_of("single", 0);
    int          failing = cw_of("limit", 0);
    int          latency;
    int          steps = 0;
    string       kinds[3] = '{"core", "cfg", "both"};
    logic [31:0] data;

    say($sformatf("resets at their minimum length of %0.3f ns, during traffic and over a register transfer",
                  reset_min_ns));
    fork
      begin
        #(reset_min_ns);
        cfg_rst_n = 1'b1;
        release_core_reset();
      end
    join
    monitors_on = 1;
    write_file_tables();

    // During traffic
    send(tagged_job(single));
    wait_core_cycles(100 + $urandom_range(700));
    pulse_core_reset(reset_min_ns);
    wait_soft_done(1, "frame cut by the core reset");
    send(tagged_job(single));
    wait_core_cycles(200 + $urandom_range(2000));
    pulse_cfg_reset(reset_min_ns);
    wait_idle("decode across a cfg reset");
    expect_counters(1, 0, "after a minimum cfg reset");
    send(tagged_job(single));
    wait_soft_done(3, "codeword before both resets");
    wait_core_cycles(500 + $urandom_range(5000));
    pulse_both_resets(reset_min_ns);
    expect_counters(0, 0, "after minimum resets together");

    // Sweep over one register transfer
    reg_put(ADDR_TABLE_INDEX, 32'd6);
    measure_core_access(latency);
    say($sformatf("a core-side read takes %0d core cycles", latency));
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= latency + 2; offset++) begin
        bit limit_step = offset % 2 == 1;
        int written    = 2 + $urandom_range(60);
        if (kind != 0) reg_put(ADDR_TABLE_INDEX, 32'd6);
        fork
          begin
            if (limit_step) begin
              reg_put(ADDR_LIMIT, 32'(written));
              limit_value = written;
            end else begin
              reg_get(ADDR_TABLE_READ_LOW, data);
              if (reg_done && data != {2'b0, table_value[6][29:0]})
                fail($sformatf("%s reset at %0d: TABLE_READ_LOW reads %08h", kinds[kind], offset, data));
              if (kind == 0 && !reg_done) fail($sformatf("core reset at %0d dropped a register access", offset));
            end
          end
          begin
            @(posedge cfg_clk);
            repeat (offset) @(posedge core_clk);
            reset_kind(kind, reset_min_ns);
          end
        join
        if (kind != 0) limit_value = DEFAULT_LIMIT;
        repeat ($urandom_range(6)) @(posedge cfg_clk);
        reg_expect(ADDR_LIMIT, 32'(limit_value), $sformatf("LIMIT after %s reset at %0d", kinds[kind], offset));
        reg_expect(ADDR_TABLE_INDEX, kind == 0 ? 32'd6 : 32'd0,
                   $sformatf("TABLE_INDEX after %s reset at %0d", kinds[kind], offset));
        reg_expect(ADDR_TABLE_READ_LOW, {2'b0, table_value[kind == 0 ? 6 : 0][29:0]},
                   $sformatf("table read after %s reset at %0d", kinds[kind], offset));
        wait_status(STATUS_SETTINGS, STATUS_SETTINGS, 10,
                    $sformatf("settings after %s reset at %0d", kinds[kind], offset));
        steps++;
      end
    say($sformatf("%0d resets swept over the transfer", steps));

    // Decode and accesses after the sweep
    check_all_tables("tables after the sweep");
    set_limit(vector_sets["limit"].limit);
    send(tagged_job(failing));
    wait_idle("decode after the sweep");
    expect_counters(1, cw_converged(failing) ? 0 : 1, "after the sweep");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the sweep");
  endtask

  // =========================================================================
  // Run: table_reset
  // =========================================================================

  task automatic run_table_reset();
    int          latency;
    int          kept = 0;
    int          taken = 0;
    logic [39:0] fresh;
    logic [39:0] value;
    bit          corrected;

    say("core reset in each cycle of a table commit; each table keeps its old or takes its new value");
    power_up();
    for (int t = 0; t < TABLES; t++) table_write(t, random_table());
    reg_put(ADDR_TABLE_LOW, {2'b0, table_value[0][29:0]});
    reg_put(ADDR_TABLE_COMMIT, commit_word(0, table_value[0], 0));
    latency = int'(reg_ack_cycle - reg_raise_cycle);
    say($sformatf("a table commit takes %0d core cycles", latency));

    for (int offset = 0; offset <= latency + 2; offset++) begin
      int index = (offset * 7 + 3) % TABLES;
      table_expect(index, $sformatf("table %0d before step %0d", index, offset));
      do fresh = random_table(); while (fresh == table_value[index]);
      reg_put(ADDR_TABLE_LOW, {2'b0, fresh[29:0]});
      fork
        begin
          reg_put(ADDR_TABLE_COMMIT, commit_word(index, fresh, 0));
          if (!reg_done) fail($sformatf("commit of table %0d lost across a core reset", index));
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge core_clk);
          pulse_core_reset(offset % 3 == 0 ? reset_min_ns : random_reset_ns());
        end
      join
      table_read(index, value, corrected);
      if (value == fresh) begin
        taken++;
        table_value[index] = fresh;
      end else if (value == table_value[index]) begin
        kept++;
      end else begin
        fail($sformatf("reset at %0d: table %0d reads %010h, neither old %010h nor new %010h", offset, index,
                       value, table_value[index], fresh));
        table_value[index] = value;
      end
      if (corrected) fail($sformatf("reset at %0d: table %0d read needed a correction", offset, index));
    end
    say($sformatf("%0d commits took their new value, %0d kept the old one", taken, kept));
    check_all_tables("tables after the sweep");
  endtask

  // =========================================================================
  // Run: limit
  // =========================================================================

  task automatic run_limit();
    vector_set_t set = vector_sets["limit"];
    vector_set_t resume;
    int          failing = 0;

    say($sformatf("limit set at LIMIT %0d", set.limit));
    power_up();
    write_file_tables();
    set_limit(set.limit);
    for (int c = 0; c < set.count; c++) begin
      send(new_job(set.first + c));
      if (!cw_converged(set.first + c)) failing++;
    end
    check(failing > 0, "limit set holds no codeword that fails");
    wait_idle("limit set");
    expect_counters(set.count, failing, "after the limit set");

    // A candidate iteration that does not converge, then the 88-cycle gap
    resume = vector_sets["resume"];
    say($sformatf("resume set at LIMIT %0d", resume.limit));
    set_limit(resume.limit);
    for (int c = 0; c < resume.count; c++) begin
      send(new_job(resume.first + c));
      if (!cw_converged(resume.first + c)) failing++;
    end
    wait_idle("resume set");
    expect_counters(set.count + resume.count, failing, "after the resume set");
  endtask

  // =========================================================================
  // Run: chase
  // =========================================================================

  task automatic run_chase();
    vector_set_t set = vector_sets["chase"];
    vector_set_t zero;
    logic [39:0] edited_table;
    int          failing = 0;

    say("chase set");
    power_up();
    write_file_tables();
    set_limit(set.limit);
    for (int c = 0; c < set.count; c++) send(new_job(set.first + c));
    wait_idle("chase set");
    expect_counters(set.count, 0, "after the chase set");

    // Weak slot 0 in every Hamming row, stopped after one iteration. Entry 7
    // of table 0 is stored as -16, which must decode as -15.
    zero    = vector_sets["slot_zero"];
    edited_table = file_tables[0];
    say($sformatf("slot_zero set at LIMIT %0d, table 0 with entry 7 stored as -16", zero.limit));
    check(edited_table[39:35] == 5'b10001, $sformatf("table 0 entry 7 is %05b, not -15", edited_table[39:35]));
    edited_table[39:35] = 5'b10000;
    table_write(0, edited_table);
    table_expect(0, "table 0 with an entry of -16");
    set_limit(zero.limit);
    for (int c = 0; c < zero.count; c++) begin
      send(new_job(zero.first + c));
      if (!cw_converged(zero.first + c)) failing++;
    end
    wait_idle("slot_zero set");
    expect_counters(set.count + zero.count, failing, "after the slot_zero set");
  endtask

  // =========================================================================
  // Run: raw_stream
  // =========================================================================

  function automatic int fastest_in(string name, int skip);
    vector_set_t set  = vector_sets[name];
    int          best = -1;
    for (int c = 0; c < set.count; c++) begin
      int cw = set.first + c;
      if (cw != skip && (best < 0 || cw_iterations(cw) < cw_iterations(best))) best = cw;
    end
    return best;
  endfunction

  task automatic run_raw_stream();
    int        first  = fastest_in("workload", -1);
    int        second = fastest_in("workload", first);
    soft_job_t job;

    say("workload codewords streamed during decodes at full rate and with long gaps; decode counts compared");
    power_up();
    write_file_tables();
    set_limit(vector_sets["workload"].limit);

    send(tagged_job(first));
    send(tagged_job(second));
    job = tagged_job(first);
    job.header[31:13] = 19'($urandom);
    job.gap_percent   = 100;
    job.gap_min       = 2 * cw_iterations(second);
    job.gap_max       = 20 * cw_iterations(second);
    send(job);
    wait_idle("raw stream");
    check(frames_done == 3, $sformatf("%0d frames out of 3", frames_done));
  endtask

  // =========================================================================
  // Run: table_atomic
  // =========================================================================

  task automatic run_table_atomic();
    int          single       = cw_of("single", 0);
    int          single_table = int'(cw_header(single)[12:8]);
    int          spare        = 5;
    int          offsets[$];
    int          latency;
    soft_job_t   job;
    logic [39:0] fresh;
    longint      commit_raise;
    longint      commit_ack;
    int          saw_old = 0;
    int          saw_new = 0;

    say($sformatf("table %0d rewritten around header acceptance; codewords use the whole old or new table", spare));
    power_up();
    write_file_tables();
    table_write(spare, file_tables[single_table]);

    // Commit while the codeword waits in the raw area
    send(tagged_job(single));
    job = tagged_job(single);
    job.header[12:8] = 5'(spare);
    send(job);
    wait_soft_done(2, "codeword waiting in the raw area");
    wait_status(STATUS_WAITING | STATUS_BUSY, STATUS_WAITING | STATUS_BUSY, 50, "codeword waiting");
    table_write(spare, 40'h0);
    latency = int'(reg_ack_cycle - reg_raise_cycle);
    wait_idle("codeword that waited across a commit");

    // Commit swept around the header
    // The header is offered this many core cycles after the commit request,
    // or before it when negative: during the load, during the input, at
    // three points inside the commit, and well after it.
    offsets = '{-1000, -300, latency / 4, latency / 2, 3 * latency / 4, 300};

    foreach (offsets[i]) begin
      bit          to_zero = table_value[spare] != 0;
      int          old_cw  = to_zero ? single : zero_cw;
      int          new_cw  = to_zero ? zero_cw : single;
      fresh = to_zero ? 40'h0 : file_tables[single_table];
      job = tagged_job(single);
      job.header[12:8] = 5'(spare);
      reg_put(ADDR_TABLE_LOW, {2'b0, fresh[29:0]});
      fork
        begin
          if (offsets[i] < 0) repeat (-offsets[i]) @(posedge core_clk);
          reg_put(ADDR_TABLE_COMMIT, commit_word(spare, fresh, 0));
          commit_raise = reg_raise_cycle;
          commit_ack   = reg_ack_cycle;
        end
        begin
          if (offsets[i] > 0) begin
            @(posedge cfg_clk);
            repeat (offsets[i]) @(posedge core_clk);
          end
          send_either(job, old_cw, new_cw);
        end
      join
      table_value[spare] = fresh;
      wait_idle($sformatf("codeword with the commit at offset %0d", offsets[i]));
      judge_atomic(job.id, commit_raise, commit_ack, saw_old, saw_new);
    end
    say($sformatf("%0d codewords used the old table, %0d the new one", saw_old, saw_new));
    check(saw_old > 0 && saw_new > 0, "the sweep never produced both outcomes");
  endtask

  task automatic send_either(soft_job_t job, int old_cw, int new_cw);
    job.cw          = old_cw;
    job.alternative = new_cw;
    send(job);
    while (!header_cycle.exists(job.id)) @(posedge core_clk);
  endtask

  // A commit acknowledged before the header must be seen, and one requested
  // after it must not; in between either table is allowed, but whole.
  task automatic judge_atomic(int id, longint raise, longint ack,
                              inout int saw_old, inout int saw_new);
    longint header = header_cycle[id];
    int     outcome = frame_outcome.exists(id) ? frame_outcome[id] : 0;
    string  timing = $sformatf("header at core cycle %0d, commit requested at %0d and acknowledged at %0d",
                               header, raise, ack);
    if (outcome == 0) begin
      fail({"codeword matched neither the old nor the new table; ", timing});
      return;
    end
    if (outcome == 1) saw_old++;
    else saw_new++;
    if (outcome == 1 && ack + 1 < header) fail({"codeword missed a commit acknowledged before its header; ", timing});
    if (outcome == 2 && header + 1 < raise) fail({"codeword saw a commit requested after its header; ", timing});
    say($sformatf("%s table: %s", outcome == 1 ? "old" : "new", timing));
  endtask

  // =========================================================================
  // Run: first_cycle
  // =========================================================================

  task automatic run_first_cycle();
    int          failing = cw_of("limit", 0);
    int          limit   = vector_sets["limit"].limit;
    string       kinds[3] = '{"core", "cfg", "both"};
    logic [31:0] data;
    int          decoded = 0;

    say("a header, a LIMIT write and a core-side read in the first cycle after each kind of reset");
    power_up();
    write_file_tables();
    for (int kind = 0; kind < 3; kind++) begin
      wait_core_cycles(50 + $urandom_range(200));
      fork
        begin
          move_off_edges();
          core_reset_fall_ns = $realtime;
          if (kind != 1) assert_core_reset();
          if (kind != 0) assert_cfg_reset();
          hold_reset(random_reset_ns());
          cfg_rst_n = 1'b1;
          if (kind != 1) begin
            release_core_reset();
            decoded = 0;
          end
        end
        begin
          wait (!core_rst_n || !cfg_rst_n);
          wait_core_cycles(8);
          if (kind != 1) send(tagged_job(failing));
          wait (core_rst_n && cfg_rst_n);
          set_limit(limit);
          reg_get(ADDR_DECODED, data);
          check(reg_done && data == decoded,
                $sformatf("DECODED right after the %s reset reads %0d, expected %0d", kinds[kind], data, decoded));
          reg_expect(ADDR_LIMIT, 32'(limit), $sformatf("LIMIT after the %s reset", kinds[kind]));
        end
      join
      if (kind == 1) send(tagged_job(failing));
      wait_idle($sformatf("decode after the %s reset", kinds[kind]));
      decoded++;
      expect_counters(decoded, decoded, $sformatf("after the %s reset", kinds[kind]));
    end

    // Test mode: the reset pins drive the resets without the synchronizers
    say("test mode: a core reset pin acts without the synchronizer");
    wait_core_cycles(20);
    check(soft_ready, "soft_ready high while idle, before the test-mode reset");
    move_off_edges();
    test_mode = 1'b1;
    wait_core_cycles(4);
    move_off_edges();
    assert_core_reset();
    wait_core_cycles(2);
    check(!soft_ready && !corr_valid, "soft_ready and corr_valid low two cycles into a test-mode core reset");
    move_off_edges();
    release_core_reset();
    wait_core_cycles(4);
    move_off_edges();
    test_mode = 1'b0;
    pulse_core_reset(reset_min_ns);
    wait_core_cycles(40);
    reg_expect(ADDR_LIMIT, 32'(limit), "LIMIT after the test-mode reset");

    say("test mode: a cfg reset pin acts without the synchronizer");
    move_off_edges();
    test_mode = 1'b1;
    wait_core_cycles(4);
    move_off_edges();
    assert_cfg_reset();
    #(reset_min_ns);
    cfg_rst_n = 1'b1;
    // The synchronizer must have forgotten the pulse before test mode ends,
    // or the release would reset the cfg side through it.
    wait_core_cycles(40);
    move_off_edges();
    test_mode = 1'b0;
    wait_core_cycles(40);
    reg_expect(ADDR_LIMIT, 32'(DEFAULT_LIMIT), "LIMIT after a test-mode cfg reset");
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    int seed;

    core_clk    = 1'b0;
    cfg_clk     = 1'b0;
    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    soft_valid  = 1'b0;
    soft_first  = 1'b0;
    soft_data   = 32'h0;
    corr_ready  = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = 8'h0;
    reg_wdata   = 32'h0;
    scan_enable = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 9'h0;

    errors = 0;
    first_error = "";
    core_cycle = 0;
    cfg_cycle = 0;
    monitors_on = 0;
    job_count = 0;
    soft_frames_started = 0;
    soft_frames_done = 0;
    soft_beat_index = 0;
    soft_busy = 0;
    next_tag = 8'h80;
    frame_open = 0;
    frames_done = 0;
    frames_cut = 0;
    max_iteration_cycles = 0;
    last_frame_end_ns = 0.0;
    ready_mode = READY_HIGH;
    ready_low_percent = 0;
    ready_low_max = 1;
    ready_low_left = 0;
    core_reset_cycles = 0;
    core_run_cycles = 0;
    marks_cleared = 0;
    cfg_run_cycles = 0;
    rdata_held = '0;
    rdata_seen = 0;
    core_reset_count = 1;
    core_reset_fall_ns = 0.0;
    corr_waiting = 0;
    corr_waiting_beat = '0;
    corr_waiting_reset = 0;
    reg_ack_allowance = 0;
    cfg_reset_tolerance = 0;
    cfg_reset_cycles = 0;
    reg_raise_cycle = 0;
    reg_ack_cycle = 0;
    reg_accesses = 0;
    reg_max_latency = 0;
    reg_done = 0;
    limit_value = DEFAULT_LIMIT;
    foreach (table_value[t]) table_value[t] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.833;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    core_high    = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low     = core_period - core_high;
    core_drive   = $floor(core_period * 200.0 + 0.5) / 1000.0;
    reset_min_ns = 24.0 * core_period > 5.0 * CFG_PERIOD ? 24.0 * core_period : 5.0 * CFG_PERIOD;
    say($sformatf("core_clk %0.3f ns, cfg_clk %0.3f ns, minimum reset %0.3f ns", core_period, CFG_PERIOD,
                  reset_min_ns));

    load_tables();
    load_set("single");
    load_set("workload");
    load_set("limit");
    load_set("noisy");
    load_set("chase");
    load_set("resume");
    load_set("slot_zero");
    make_zero_frame();
    if (errors != 0) finish_run();

    watchdog_ns = 6.0e5;
    fork
      run_core_clock();
      run_cfg_clock();
      soft_driver();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "reset_min":    run_reset_min();
      "table_reset":  run_table_reset();
      "limit":        run_limit();
      "chase":        run_chase();
      "raw_stream":   run_raw_stream();
      "table_atomic": run_table_atomic();
      "first_cycle":  run_first_cycle();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_core_cycles(100);
    if (expectations.size() != 0 || frame_open)
      fail($sformatf("%0d frames still expected at the end", expectations.size() + frame_open));
    say($sformatf("%0d frames checked, %0d register accesses, longest access %0d cfg cycles", frames_done,
                  reg_accesses, reg_max_latency));
    finish_run();
  end

endmodule
