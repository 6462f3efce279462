// ============================================================================
// tb_decode_core.sv
// Decode-core testbench: scheduler, router, check state, lanes, banks
// ============================================================================

module tb_decode_core;
  import gldpc_pkg::*;
  import gldpc_code_pkg::*;
  import tb_core_pkg::*;

  localparam int WORDS = BLOCK_COLUMNS * 4;

  // ==========================================================================
  // Clock, reset and root clock gates
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic lane_clk_en;
  logic router_clk_en;
  logic loader_clk_en;
  logic state_clk_en;
  logic output_clk_en;
  logic lane_clk;
  logic router_clk;
  logic state_clk;

  clock_gate u_lane_gate   (.clk(clk), .enable(lane_clk_en | rst),   .test_mode(1'b0), .gated_clk(lane_clk));
  clock_gate u_router_gate (.clk(clk), .enable(router_clk_en | rst), .test_mode(1'b0), .gated_clk(router_clk));
  clock_gate u_state_gate  (.clk(clk), .enable(state_clk_en | rst),  .test_mode(1'b0), .gated_clk(state_clk));

  // ==========================================================================
  // Decode core
  // ==========================================================================
  logic        raw_complete;
  logic [7:0]  raw_tag;
  logic        load_start;
  logic        load_done;
  logic        out_start;
  logic [7:0]  result_tag;
  logic [5:0]  result_iterations;
  logic        result_converged;
  logic [31:0] result_cycles;
  logic        out_done;
  logic [5:0]  limit;
  logic        settings_valid;
  logic        busy;

  logic              router_advance_next;
  logic              state_advance_next;
  logic [LANES-1:0]  lane_advance;
  logic              decode_start;
  logic              slot_group_valid;
  logic              slot_flush_valid;
  logic              slot_conflict;
  logic [3:0]        slot_layer;
  logic [3:0]        slot_group;
  logic [5:0]        slot_index;
  logic              slot_first_iteration;
  logic              slot_hamming;
  logic              slot_row_late;
  logic              slot_merge_late;
  logic              slot_flush_late;
  logic [7:0]        slot_column;
  logic [5:0]        slot_shift;
  logic [7:0]        slot_flush_column;
  logic [5:0]        slot_flush_shift;
  logic              merge_valid;
  logic              merge_sign_change;
  logic              merge_late;
  logic              row_done;
  logic              row_late;

  logic              lane_in_valid;
  logic              lane_in_first;
  logic              lane_in_last;
  logic              lane_in_hamming;
  logic [LANES-1:0][7:0]  lane_in_post;
  logic [LANES-1:0][4:0]  lane_in_old;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0]       lane_out_first;
  logic [LANES-1:0]       lane_out_last;
  logic [LANES-1:0][7:0]  lane_out_post;
  logic [LANES-1:0][4:0]  lane_out_check;
  logic [LANES-1:0]       lane_sum_valid;
  logic [LANES-1:0]       lane_sum_pass;
  logic [LANES-1:0][4:0]  lane_sum_low;
  logic [LANES-1:0][4:0]  lane_sum_high;
  logic [LANES-1:0][5:0]  lane_sum_index;
  logic [LANES-1:0][63:0] lane_sum_signs;
  logic [LANES-1:0]       lane_sum_parity;

  logic              entry_valid;
  logic              entry_hamming;
  logic              entry_first_iteration;
  logic [3:0]        entry_layer;
  logic [3:0]        entry_group;
  logic [5:0]        entry_slot;

  logic [3:0]        post_ce;
  logic [3:0]        post_we;
  logic [3:0][7:0]   post_addr;
  logic [3:0][127:0] post_wdata;
  logic [3:0][127:0] post_rdata;
  logic [2:0]        state_ce;
  logic [2:0]        state_we;
  logic [2:0][7:0]   state_addr;
  logic [2:0][127:0] state_wdata;
  logic [2:0][127:0] state_rdata;

  logic [3:0]        ld_ce;
  logic [3:0]        ld_we;
  logic [3:0][7:0]   ld_addr;
  logic [3:0][127:0] ld_wdata;
  logic [3:0]        rd_ce;
  logic [3:0][7:0]   rd_addr;
  logic              raw_req;
  logic [1:0]        raw_bank;
  logic [7:0]        raw_addr;
  logic [127:0]      raw_wdata;
  logic              raw_grant;

  scheduler u_scheduler (
    .clk                  (clk),
    .rst                  (rst),
    .raw_complete         (raw_complete),
    .raw_tag              (raw_tag),
    .load_start           (load_start),
    .load_done            (load_done),
    .out_start            (out_start),
    .result_tag           (result_tag),
    .result_iterations    (result_iterations),
    .result_converged     (result_converged),
    .result_cycles        (result_cycles),
    .out_done             (out_done),
    .limit                (limit),
    .settings_valid       (settings_valid),
    .busy                 (busy),
    .lane_clk_en          (lane_clk_en),
    .router_clk_en        (router_clk_en),
    .loader_clk_en        (loader_clk_en),
    .state_clk_en         (state_clk_en),
    .output_clk_en        (output_clk_en),
    .router_advance_next  (router_advance_next),
    .state_advance_next   (state_advance_next),
    .lane_advance         (lane_advance),
    .decode_start         (decode_start),
    .slot_group_valid     (slot_group_valid),
    .slot_flush_valid     (slot_flush_valid),
    .slot_conflict        (slot_conflict),
    .slot_layer           (slot_layer),
    .slot_group           (slot_group),
    .slot_index           (slot_index),
    .slot_first_iteration (slot_first_iteration),
    .slot_hamming         (slot_hamming),
    .slot_row_late        (slot_row_late),
    .slot_merge_late      (slot_merge_late),
    .slot_flush_late      (slot_flush_late),
    .slot_column          (slot_column),
    .slot_shift           (slot_shift),
    .slot_flush_column    (slot_flush_column),
    .slot_flush_shift     (slot_flush_shift),
    .merge_valid          (merge_valid),
    .merge_sign_change    (merge_sign_change),
    .merge_late           (merge_late),
    .row_done             (row_done),
    .row_late             (row_late),
    .lane_sum_valid       (lane_sum_valid),
    .lane_sum_pass        (lane_sum_pass)
  );

  router u_router (
    .clk                   (router_clk),
    .rst                   (rst),
    .test_mode             (1'b0),
    .advance_next          (router_advance_next),
    .slot_group_valid      (slot_group_valid),
    .slot_flush_valid      (slot_flush_valid),
    .slot_conflict         (slot_conflict),
    .slot_layer            (slot_layer),
    .slot_group            (slot_group),
    .slot_index            (slot_index),
    .slot_first_iteration  (slot_first_iteration),
    .slot_hamming          (slot_hamming),
    .slot_row_late         (slot_row_late),
    .slot_merge_late       (slot_merge_late),
    .slot_flush_late       (slot_flush_late),
    .slot_column           (slot_column),
    .slot_shift            (slot_shift),
    .slot_flush_column     (slot_flush_column),
    .slot_flush_shift      (slot_flush_shift),
    .lane_in_valid         (lane_in_valid),
    .lane_in_first         (lane_in_first),
    .lane_in_last          (lane_in_last),
    .lane_in_hamming       (lane_in_hamming),
    .lane_in_post          (lane_in_post),
    .lane_out_valid        (lane_out_valid),
    .lane_out_post         (lane_out_post),
    .entry_valid           (entry_valid),
    .entry_hamming         (entry_hamming),
    .entry_first_iteration (entry_first_iteration),
    .entry_layer           (entry_layer),
    .entry_group           (entry_group),
    .entry_slot            (entry_slot),
    .merge_valid           (merge_valid),
    .merge_sign_change     (merge_sign_change),
    .merge_late            (merge_late),
    .row_done              (row_done),
    .row_late              (row_late),
    .post_ce               (post_ce),
    .post_we               (post_we),
    .post_addr             (post_addr),
    .post_wdata            (post_wdata),
    .post_rdata            (post_rdata),
    .ld_ce                 (ld_ce),
    .ld_we                 (ld_we),
    .ld_addr               (ld_addr),
    .ld_wdata              (ld_wdata),
    .rd_ce                 (rd_ce),
    .rd_addr               (rd_addr),
    .raw_req               (raw_req),
    .raw_bank              (raw_bank),
    .raw_addr              (raw_addr),
    .raw_wdata             (raw_wdata),
    .raw_grant             (raw_grant)
  );

  check_state u_check_state (
    .clk                   (state_clk),
    .rst                   (rst),
    .test_mode             (1'b0),
    .advance_next          (state_advance_next),
    .decode_start          (decode_start),
    .entry_valid           (entry_valid),
    .entry_hamming         (entry_hamming),
    .entry_first_iteration (entry_first_iteration),
    .entry_layer           (entry_layer),
    .entry_group           (entry_group),
    .entry_slot            (entry_slot),
    .lane_in_old           (lane_in_old),
    .lane_out_valid        (lane_out_valid),
    .lane_out_first        (lane_out_first),
    .lane_out_last         (lane_out_last),
    .lane_out_check        (lane_out_check),
    .lane_sum_valid        (lane_sum_valid),
    .lane_sum_low          (lane_sum_low),
    .lane_sum_high         (lane_sum_high),
    .lane_sum_index        (lane_sum_index),
    .lane_sum_signs        (lane_sum_signs),
    .lane_sum_parity       (lane_sum_parity),
    .state_ce              (state_ce),
    .state_we              (state_we),
    .state_addr            (state_addr),
    .state_wdata           (state_wdata),
    .state_rdata           (state_rdata)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
`ifdef LANE_MODEL
    check_lane #(.LANE(lane)) u_lane (
`else
    check_lane u_lane (
`endif
      .clk        (lane_clk),
      .rst        (rst),
      .advance    (lane_advance[lane]),
      .in_valid   (lane_in_valid),
      .in_first   (lane_in_first),
      .in_last    (lane_in_last),
      .in_hamming (lane_in_hamming),
      .in_post    (lane_in_post[lane]),
      .in_old     (lane_in_old[lane]),
      .out_valid  (lane_out_valid[lane]),
      .out_first  (lane_out_first[lane]),
      .out_last   (lane_out_last[lane]),
      .out_post   (lane_out_post[lane]),
      .out_check  (lane_out_check[lane]),
      .sum_valid  (lane_sum_valid[lane]),
      .sum_pass   (lane_sum_pass[lane]),
      .sum_low    (lane_sum_low[lane]),
      .sum_high   (lane_sum_high[lane]),
      .sum_index  (lane_sum_index[lane]),
      .sum_signs  (lane_sum_signs[lane]),
      .sum_parity (lane_sum_parity[lane])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_post_bank
    sram_256x128 u_post_bank (
      .clk       (clk),
      .rst       (rst),
      .test_mode (1'b0),
      .ce        (post_ce[bank]),
      .we        (post_we[bank]),
      .addr      (post_addr[bank]),
      .wdata     (post_wdata[bank]),
      .rdata     (post_rdata[bank])
    );
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_state_bank
    sram_256x128 u_state_bank (
      .clk       (clk),
      .rst       (rst),
      .test_mode (1'b0),
      .ce        (state_ce[bank]),
      .we        (state_we[bank]),
      .addr      (state_addr[bank]),
      .wdata     (state_wdata[bank]),
      .rdata     (state_rdata[bank])
    );
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  typedef struct {
    int          limit;
    logic [7:0]  tag;
    int          iterations;
    logic        converged;
    logic [31:0] cycles;
    int          stalls;
    int          flip_count;
    flip_t       flips [MAX_FLIPS];
  } frame_t;

  frame_t       frames [$];
  logic [127:0] init_words [$];
  logic [127:0] final_words [$];
  int           failures = 0;
  int           passed   = 0;
  int           failed   = 0;

  function automatic int stall_sum(input int first, input int last);
    int total;
    total = 0;
    for (int layer = first; layer <= last; layer++) begin
      total += BOUNDARY_STALLS[layer];
    end
    return total;
  endfunction

  // Design Specification 4.5, with resumed[k] set for an iteration k that
  // followed a candidate which did not converge
  function automatic logic [31:0] decode_count(input int iterations, input logic [63:0] resumed);
    int total;
    total = iterations * (LAYERS * GROUPS * CIRCULANT + stall_sum(1, LAYERS - 1));
    for (int iteration = 2; iteration <= iterations; iteration++) begin
      total += resumed[iteration] ? RESUME_GAP : BOUNDARY_STALLS[0];
    end
    return 32'(total);
  endfunction

  function automatic void word_place(input int word, output int bank, output int address);
    int column;
    int index;
    column  = word / 4;
    index   = word % 4;
    bank    = 2 * (column % 2) + (index % 2);
    address = 2 * (column / 2) + (index / 2);
  endfunction

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    failures++;
  endtask

  // Hex files with one value a line and comment lines
  task automatic read_hex(input string path, inout logic [127:0] values [$]);
    int    file;
    string line;
    logic [127:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Vector sets from the reference model
  // --------------------------------------------------------------------------
  task automatic load_vectors(input string directory, input string name);
    logic [127:0] status [$];
    logic [127:0] limit_value [$];
    frame_t       frame;
    read_hex({directory, "/", name, ".post_init.hex"}, init_words);
    read_hex({directory, "/", name, ".post_final.hex"}, final_words);
    read_hex({directory, "/", name, ".status.hex"}, status);
    read_hex({directory, "/", name, ".limit.hex"}, limit_value);
    foreach (status[index]) begin
      frame.limit      = int'(limit_value[0][5:0]);
      frame.tag        = status[index][47:40];
      frame.converged  = status[index][38];
      frame.iterations = int'(status[index][37:32]);
      frame.cycles     = status[index][31:0];
      frame.stalls     = -1;
      frame.flip_count = 0;
      frames.push_back(frame);
    end
    if ($test$plusargs("stalls")) begin
      logic [127:0] stalls [$];
      read_hex({directory, "/", name, ".stalls.hex"}, stalls);
      if (stalls.size() != frames.size()) begin
        $display("FAIL: %s holds %0d frames but %0d stall counts", name, frames.size(), stalls.size());
        $fatal(1);
      end
      foreach (stalls[index]) begin
        frames[index].stalls = int'(stalls[index][31:0]);
      end
    end
    if (init_words.size() != WORDS * frames.size() || final_words.size() != WORDS * frames.size()) begin
      $display("FAIL: %s holds %0d frames but %0d and %0d posterior words", name, frames.size(),
               init_words.size(), final_words.size());
      $fatal(1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scenarios for the behavioural lanes
  // --------------------------------------------------------------------------
  // Posteriors pass through the lanes, so a frame's final image is its first
  // one with the forced flips applied. Every posterior is nonzero, so a flip
  // is a sign change.
  task automatic add_scenario(input logic [7:0] tag, input logic all_positive, input int limit_value,
                              input int flip_count, input flip_t flip_list [MAX_FLIPS],
                              input int iterations, input logic converged, input logic [63:0] resumed);
    frame_t       frame;
    logic [127:0] image [WORDS];
    for (int word = 0; word < WORDS; word++) begin
      for (int position = 0; position < 16; position++) begin
        logic [7:0] value;
        value = 8'($urandom_range(1, 127));
        if (!all_positive && $urandom_range(0, 1) == 1) begin
          value = 8'(-$signed(value));
        end
        image[word][8*position +: 8] = value;
      end
      init_words.push_back(image[word]);
    end
    for (int index = 0; index < flip_count; index++) begin
      int column;
      int position;
      int word;
      column   = int'(SLOT_COLUMN[flip_list[index].layer][flip_list[index].slot]);
      position = (4 * flip_list[index].group + flip_list[index].lane
                  + int'(SLOT_SHIFT[flip_list[index].layer][flip_list[index].slot])) % 64;
      word     = 4 * column + position / 16;
      image[word][8*(position%16) +: 8] = 8'(-$signed(image[word][8*(position%16) +: 8]));
    end
    for (int word = 0; word < WORDS; word++) begin
      final_words.push_back(image[word]);
    end
    frame.limit      = limit_value;
    frame.tag        = tag;
    frame.iterations = iterations;
    frame.converged  = converged;
    frame.cycles     = decode_count(iterations, resumed);
    frame.stalls     = iterations * stall_sum(1, LAYERS - 1) + (iterations - 1 - $countones(resumed)) * BOUNDARY_STALLS[0];
    frame.flip_count = flip_count;
    frame.flips      = flip_list;
    frames.push_back(frame);
  endtask

  task automatic build_scenarios();
    flip_t none [MAX_FLIPS];
    flip_t late [MAX_FLIPS];
    flip_t early [MAX_FLIPS];
    late[0]  = '{iteration: 1, layer: 8, group: 15, slot: 5, lane: 2};
    late[1]  = '{iteration: 2, layer: 8, group: 15, slot: 5, lane: 2};
    early[0] = '{iteration: 1, layer: 3, group: 7, slot: 20, lane: 1};
    early[1] = '{iteration: 2, layer: 3, group: 7, slot: 20, lane: 1};

    // Clean frame: iteration 1 is a candidate and converges
    add_scenario(8'h11, 1'b1, 20, 0, none, 1, 1'b1, 64'h0);
    // Failing rows: every iteration meets the flush pass, up to the limit
    add_scenario(8'h22, 1'b0, 3, 0, none, 3, 1'b0, 64'h0);
    // Late sign change: candidate without convergence, the gap, then two more
    add_scenario(8'h33, 1'b1, 20, 2, late, 3, 1'b1, 64'b0100);
    // Early sign change: no candidate, overlapped iterations
    add_scenario(8'h44, 1'b1, 20, 2, early, 3, 1'b1, 64'h0);
    // A candidate that does not converge at the limit
    add_scenario(8'h55, 1'b1, 1, 1, late, 1, 1'b0, 64'h0);
    // Resume, then the limit
    add_scenario(8'h66, 1'b1, 2, 2, late, 2, 1'b0, 64'b0100);
  endtask

  // ==========================================================================
  // Clients: loader, output reader and raw writes
  // ==========================================================================
  logic         raw_enable;
  logic [127:0] raw_shadow [4][256];
  logic [3:0][255:0] raw_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_req   <= 1'b0;
      raw_known <= '0;
    end else begin
      if (raw_req && raw_grant) begin
        raw_shadow[raw_bank][raw_addr] <= raw_wdata;
        raw_known[raw_bank][raw_addr]  <= 1'b1;
        raw_req                        <= 1'b0;
      end else if (!raw_req && raw_enable && $urandom_range(0, 3) == 0) begin
        raw_req   <= 1'b1;
        raw_bank  <= 2'($urandom_range(0, 3));
        raw_addr  <= 8'($urandom_range(RAW_BASE, RAW_BASE + RAW_WORDS / 4 - 1));
        raw_wdata <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  task automatic load_frame(input int frame_index);
    for (int word = 0; word < WORDS; word++) begin
      int bank;
      int address;
      word_place(word, bank, address);
      @(negedge clk);
      ld_ce                = '0;
      ld_we                = '0;
      ld_ce[bank]          = 1'b1;
      ld_we[bank]          = 1'b1;
      ld_addr[bank]        = 8'(address);
      ld_wdata[bank]       = init_words[frame_index * WORDS + word];
    end
    @(negedge clk);
    ld_ce     = '0;
    ld_we     = '0;
    @(negedge clk);
    load_done = 1'b1;
    @(negedge clk);
    load_done = 1'b0;
  endtask

  // Reads one word through the output client port
  task automatic read_word(input int bank, input int address, output logic [127:0] value);
    @(negedge clk);
    rd_ce       = '0;
    rd_ce[bank] = 1'b1;
    rd_addr[bank] = 8'(address);
    @(negedge clk);
    rd_ce = '0;
    repeat (2) @(negedge clk);
    value = post_rdata[bank];
  endtask

  task automatic check_frame(input int frame_index);
    frame_t frame;
    int     mismatches;
    frame      = frames[frame_index];
    mismatches = 0;
    if (result_tag !== frame.tag || result_iterations !== 6'(frame.iterations)
        || result_converged !== frame.converged || result_cycles !== frame.cycles) begin
      fail($sformatf("frame %0d: tag %02h iterations %0d converged %0d cycles %0d, expected %02h %0d %0d %0d",
                     frame_index, result_tag, result_iterations, result_converged, result_cycles,
                     frame.tag, frame.iterations, frame.converged, frame.cycles));
    end
    for (int word = 0; word < WORDS; word++) begin
      int           bank;
      int           address;
      logic [127:0] value;
      word_place(word, bank, address);
      read_word(bank, address, value);
      if (value !== final_words[frame_index * WORDS + word]) begin
        if (mismatches < 8) begin
          fail($sformatf("frame %0d: word %0d of column %0d is %032h, expected %032h", frame_index,
                         word % 4, word / 4, value, final_words[frame_index * WORDS + word]));
        end
        mismatches++;
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("frame %0d: %0d posterior words differ", frame_index, mismatches));
    end

    // Raw words written during the frame
    raw_enable = 1'b0;
    repeat (4) @(negedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = RAW_BASE; address < RAW_BASE + RAW_WORDS / 4; address++) begin
        logic [127:0] value;
        if (raw_known[bank][address]) begin
          read_word(bank, address, value);
          if (value !== raw_shadow[bank][address]) begin
            fail($sformatf("raw word bank %0d address %0d lost", bank, address));
          end
        end
      end
    end
    raw_enable = 1'b1;
  endtask

  // Stall cycles of a decode, against the package's conflict counts
  int stall_cycles;

  always_ff @(posedge clk) begin
    if (decode_start) begin
      stall_cycles <= 0;
    end else if (!u_scheduler.advance_leaf) begin
      stall_cycles <= stall_cycles + 1;
    end
  end

  // Cycles in which the lanes are clocked but held
  int lane_stall_cycles;
  int chase_stall_cycles;
  int row_end_stall_cycles;

  always_ff @(posedge lane_clk) begin
    if (!rst && lane_advance != '1) begin
      lane_stall_cycles <= lane_stall_cycles + 1;
    end
  end

`ifndef LANE_MODEL
  // Stalls inside a Chase evaluation of lane 0, and in the cycle in which a
  // Hamming row ends and the evaluation starts
  always_ff @(posedge lane_clk) begin
    if (!rst && !lane_advance[0]) begin
      if (g_lane[0].u_lane.u_chase.start || g_lane[0].u_lane.u_chase.step != '0) begin
        chase_stall_cycles <= chase_stall_cycles + 1;
      end
      if (g_lane[0].u_lane.u_chase.start) begin
        row_end_stall_cycles <= row_end_stall_cycles + 1;
      end
    end
  end
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string directory;
    string set_name;
    int    timeout;
    int    planned_stalls;
    logic  stalls_known;

    raw_complete   = 1'b0;
    raw_tag        = '0;
    load_done      = 1'b0;
    out_done       = 1'b0;
    limit          = 6'd20;
    settings_valid = 1'b0;
    raw_enable     = 1'b1;
    ld_ce          = '0;
    ld_we          = '0;
    ld_addr        = '0;
    ld_wdata       = '0;
    rd_ce          = '0;
    rd_addr        = '0;

    if ($value$plusargs("set=%s", set_name)) begin
      if (!$value$plusargs("dir=%s", directory)) begin
        directory = "tests/cases";
      end
      load_vectors(directory, set_name);
    end else begin
      set_name = "scenarios";
      build_scenarios();
    end

    // A deliberately wrong expectation, to see the checks fail
    if ($test$plusargs("corrupt")) begin
      final_words[WORDS / 2][0] = ~final_words[WORDS / 2][0];
    end

    planned_stalls = 0;
    stalls_known   = 1'b1;
    foreach (frames[index]) begin
      planned_stalls += frames[index].stalls;
      stalls_known   &= frames[index].stalls >= 0;
    end

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    settings_valid = 1'b1;

    foreach (frames[index]) begin
      frame_t frame;
      int     idle;
      int     failures_before;
      frame           = frames[index];
      failures_before = failures + model_errors;

      limit        = 6'(frame.limit);
      raw_tag      = frame.tag;
      raw_complete = 1'b1;
      flip_count   = frame.flip_count;
      flips        = frame.flips;

      timeout = 0;
      while (!load_start) begin
        @(negedge clk);
        if (++timeout > 1000) begin
          $display("FAIL: no load_start for frame %0d", index);
          $fatal(1);
        end
      end
      decode_serial++;
      raw_complete = 1'b0;
      if (!busy) begin
        fail("busy low during the load");
      end
      load_frame(index);

      timeout = 0;
      while (!out_start) begin
        @(negedge clk);
        if (++timeout > 64 * 10500) begin
          $display("FAIL: frame %0d did not finish", index);
          $fatal(1);
        end
      end

      // Outside conflicts a decode only waits in resume gaps
      idle = int'(result_cycles) - int'(result_iterations) * (LAYERS * GROUPS * CIRCULANT) - stall_cycles;
      if (idle < 0 || idle % RESUME_GAP != 0) begin
        fail($sformatf("frame %0d: %0d stall cycles do not fit the decode count", index, stall_cycles));
      end
      if (frame.stalls >= 0 && stall_cycles != frame.stalls) begin
        fail($sformatf("frame %0d: %0d stall cycles, expected %0d", index, stall_cycles, frame.stalls));
      end
      check_frame(index);
      $display("frame %0d: tag %02h, %0d iterations, converged %0d, %0d cycles, %0d stall cycles", index,
               result_tag, result_iterations, result_converged, result_cycles, stall_cycles);

      if (failures + model_errors == failures_before) begin
        passed++;
      end else begin
        failed++;
      end

      @(negedge clk);
      out_done = 1'b1;
      @(negedge clk);
      out_done = 1'b0;
    end

    repeat (20) @(negedge clk);
    if (model_old_checks > 0) begin
      $display("lane model: %0d old check values compared", model_old_checks);
    end
    $display("lanes: %0d stall cycles with advance low, %0d in Chase evaluations, %0d at Hamming row ends",
             lane_stall_cycles, chase_stall_cycles, row_end_stall_cycles);
    if (stalls_known && lane_stall_cycles != planned_stalls) begin
      fail($sformatf("lanes held for %0d cycles, expected %0d", lane_stall_cycles, planned_stalls));
    end
    $display("decode_core %s: %0d passed, %0d failed", set_name, passed, failed);
    if (failed == 0 && failures + model_errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "decode_core %s FAILED", set_name);
    end
  end

endmodule
