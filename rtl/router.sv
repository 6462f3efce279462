// ============================================================================
// router.sv
// Posterior bank ports, window cut, delay line and merge
// ============================================================================

module router
  import gldpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_mode,
  input  logic                                 advance_next,

  // Slot descriptor, stage F2
  input  logic                                 slot_group_valid,
  input  logic                                 slot_flush_valid,
  input  logic                                 slot_conflict,
  input  logic [3:0]                           slot_layer,
  input  logic [3:0]                           slot_group,
  input  logic [5:0]                           slot_index,
  input  logic                                 slot_first_iteration,
  input  logic                                 slot_hamming,
  input  logic                                 slot_row_late,
  input  logic                                 slot_merge_late,
  input  logic                                 slot_flush_late,
  input  logic [7:0]                           slot_column,
  input  logic [5:0]                           slot_shift,
  input  logic [7:0]                           slot_flush_column,
  input  logic [5:0]                           slot_flush_shift,

  // Lane inputs, common to the four lanes except the posterior
  output logic                                 lane_in_valid,
  output logic                                 lane_in_first,
  output logic                                 lane_in_last,
  output logic                                 lane_in_hamming,
  output logic [LANES-1:0][POST_BITS-1:0]      lane_in_post,
  input  logic [LANES-1:0]                     lane_out_valid,
  input  logic [LANES-1:0][POST_BITS-1:0]      lane_out_post,

  // Slot entering P1, for check_state
  output logic                                 entry_valid,
  output logic                                 entry_hamming,
  output logic                                 entry_first_iteration,
  output logic [3:0]                           entry_layer,
  output logic [3:0]                           entry_group,
  output logic [5:0]                           entry_slot,

  // Judgement events
  output logic                                 merge_valid,
  output logic                                 merge_sign_change,
  output logic                                 merge_late,
  output logic                                 row_done,
  output logic                                 row_late,

  // Posterior banks
  output logic [3:0]                           post_ce,
  output logic [3:0]                           post_we,
  output logic [3:0][BANK_ADDR_BITS-1:0]       post_addr,
  output logic [3:0][BANK_WORD_BITS-1:0]       post_wdata,
  input  logic [3:0][BANK_WORD_BITS-1:0]       post_rdata,

  // Loader, output and raw-write clients
  input  logic [3:0]                           ld_ce,
  input  logic [3:0]                           ld_we,
  input  logic [3:0][BANK_ADDR_BITS-1:0]       ld_addr,
  input  logic [3:0][BANK_WORD_BITS-1:0]       ld_wdata,
  input  logic [3:0]                           rd_ce,
  input  logic [3:0][BANK_ADDR_BITS-1:0]       rd_addr,
  input  logic                                 raw_req,
  input  logic [1:0]                           raw_bank,
  input  logic [BANK_ADDR_BITS-1:0]            raw_addr,
  input  logic [BANK_WORD_BITS-1:0]            raw_wdata,
  output logic                                 raw_grant
);

  // ==========================================================================
  // Stages
  // ==========================================================================
  // Stage numbers count advance cycles from Q, the read request register.
  // Read data reach P1 (the first delay-line entry) four stages after Q, the
  // lane inputs one stage later, and the merged words are written from WQ,
  // an odd number of stages after Q so that reads and writes of a slot use
  // opposite bank pairs.
  localparam int STAGE_P1    = 4;
  localparam int STAGE_LI    = STAGE_P1 + 1;
  localparam int STAGE_MERGE = STAGE_LI + LANE_OUT_DELAY - CIRCULANT + 1;
  localparam int STAGE_WQ    = STAGE_MERGE + 1;
  localparam int CUT_DEPTH   = 6;

  typedef logic [1:0][BANK_WORD_BITS-1:0] pair_words_t;

  typedef struct packed {
    logic                           valid;
    logic                           pair;
    logic [1:0]                     use_bank;
    logic [6:0]                     column_half;
    logic                           wide;
    logic [5:0]                     start;
    logic                           late;
    logic                           opens;
    logic [1:0]                     tag;
  } line_t;

  typedef struct packed {
    logic       valid;
    logic       hamming;
    logic       first_iteration;
    logic       late;
    logic [3:0] layer;
    logic [3:0] group;
    logic [5:0] slot;
  } lane_meta_t;

  typedef struct packed {
    logic                 cut;
    logic                 line;
    logic                 pair;
    logic                 any;
    logic [4:0]           cut_start;
    logic [1:0]           tag;
  } landing_t;

  // Bank address of a line's word in one half of its pair
  function automatic logic [BANK_ADDR_BITS-1:0] line_address(input logic [6:0] column_half, input logic [5:0] start,
                                                             input logic wide, input logic half);
    logic last_word;
    last_word = 1'((start + (wide ? 6'd7 : 6'd3)) >> 5);
    return {column_half, (start[4] == half) ? start[5] : last_word};
  endfunction

  // ==========================================================================
  // Advance leaves
  // ==========================================================================
  logic advance_leaf;
  logic second_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_leaf <= 1'b1;
      second_cycle <= 1'b0;
    end else begin
      advance_leaf <= advance_next;
      second_cycle <= ~advance_leaf;
    end
  end

  // ==========================================================================
  // Windows (F2 to Q)
  // ==========================================================================
  logic                           group_wide;
  logic [5:0]                     group_start;
  logic [1:0]                     group_end;
  logic [5:0]                     flush_start;
  logic [1:0]                     flush_end;
  logic [1:0]                     group_use;
  logic [1:0]                     flush_use;
  logic [1:0][BANK_ADDR_BITS-1:0] group_address;
  logic [1:0][BANK_ADDR_BITS-1:0] flush_address;
  logic [4:0]                     cut_start;

  assign group_wide  = (slot_group != 4'd0);
  assign group_start = group_wide ? ({slot_group, 2'b00} - 6'd4 + slot_shift) : slot_shift;
  assign group_end   = 2'((group_start + (group_wide ? 6'd7 : 6'd3)) >> 4);
  assign flush_start = 6'd60 + slot_flush_shift;
  assign flush_end   = 2'((flush_start + 6'd3) >> 4);
  assign cut_start   = {slot_group[2:0], 2'b00} + slot_shift[4:0];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      group_use[half]     = (group_start[4] == half[0]) | (group_end[0] == half[0]);
      flush_use[half]     = (flush_start[4] == half[0]) | (flush_end[0] == half[0]);
      group_address[half] = {slot_column[7:1], (group_start[4] == half[0]) ? group_start[5] : group_end[1]};
      flush_address[half] = {slot_flush_column[7:1], (flush_start[4] == half[0]) ? flush_start[5] : flush_end[1]};
    end
  end

  // ==========================================================================
  // Q: read requests
  // ==========================================================================
  logic                           q_group_valid;
  logic                           q_flush_valid;
  logic                           q_conflict;
  logic                           q_pair;
  logic [1:0]                     q_group_use;
  logic [1:0]                     q_flush_use;
  logic [1:0][BANK_ADDR_BITS-1:0] q_group_address;
  logic [1:0][BANK_ADDR_BITS-1:0] q_flush_address;
  logic [4:0]                     q_cut_start;
  logic                           q_line_is_flush;
  logic [1:0]                     line_tag;

  line_t      line [STAGE_WQ+1];
  lane_meta_t meta [STAGE_LI+3];
  line_t      line_in;
  lane_meta_t meta_in;

  always_comb begin
    line_in = '0;
    if (slot_flush_valid) begin
      line_in.valid       = 1'b1;
      line_in.use_bank    = flush_use;
      line_in.column_half = slot_flush_column[7:1];
      line_in.start       = flush_start;
      line_in.late        = slot_flush_late;
    end else if (slot_group_valid & group_wide) begin
      line_in.valid       = 1'b1;
      line_in.use_bank    = group_use;
      line_in.column_half = slot_column[7:1];
      line_in.wide        = 1'b1;
      line_in.start       = group_start;
      line_in.late        = slot_merge_late;
    end
    line_in.pair  = slot_index[0];
    line_in.opens = (slot_index == 6'd0);
    line_in.tag   = line_tag;

    meta_in.valid           = slot_group_valid;
    meta_in.hamming         = slot_hamming;
    meta_in.first_iteration = slot_first_iteration;
    meta_in.late            = slot_row_late;
    meta_in.layer           = slot_layer;
    meta_in.group           = slot_group;
    meta_in.slot            = slot_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_group_valid <= 1'b0;
      q_flush_valid <= 1'b0;
      q_conflict    <= 1'b0;
      line_tag      <= '0;
    end else if (advance_leaf) begin
      q_group_valid <= slot_group_valid;
      q_flush_valid <= slot_flush_valid;
      q_conflict    <= slot_conflict;
      if (line_in.valid) begin
        line_tag <= line_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_leaf) begin
      q_pair          <= slot_index[0];
      q_group_use     <= group_use;
      q_flush_use     <= flush_use;
      q_group_address <= group_address;
      q_flush_address <= flush_address;
      q_cut_start     <= cut_start;
      q_line_is_flush <= slot_flush_valid;
    end
  end

  // Issue. A conflicting slot reads the group window in its first cycle and
  // the flush window in its second, so the words for the cut land first and
  // are cut at once, and only the words of the delay line can need a save.
  logic                           issue_group;
  logic                           issue_flush;
  logic [3:0]                     read_ce;
  logic [1:0][BANK_ADDR_BITS-1:0] read_address;
  landing_t                       landing_issue;

  assign issue_group = q_group_valid & (~q_conflict | ~second_cycle);
  assign issue_flush = q_flush_valid & (~q_conflict | second_cycle);

  always_comb begin
    logic [1:0] pair_ce;
    for (int half = 0; half < 2; half++) begin
      pair_ce[half]      = (issue_group & q_group_use[half]) | (issue_flush & q_flush_use[half]);
      read_address[half] = (issue_group & q_group_use[half]) ? q_group_address[half] : q_flush_address[half];
    end
    read_ce = q_pair ? {pair_ce, 2'b00} : {2'b00, pair_ce};

    landing_issue.cut       = issue_group;
    landing_issue.line      = line[0].valid & (q_line_is_flush ? issue_flush : issue_group);
    landing_issue.pair      = q_pair;
    landing_issue.any       = |pair_ce;
    landing_issue.cut_start = q_cut_start;
    landing_issue.tag       = line[0].tag;
  end

  // ==========================================================================
  // Metadata pipelines
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= STAGE_WQ; stage++) begin
        line[stage].valid <= 1'b0;
      end
      for (int stage = 0; stage < STAGE_LI + 3; stage++) begin
        meta[stage].valid <= 1'b0;
      end
    end else if (advance_leaf) begin
      line[0] <= line_in;
      for (int stage = 1; stage <= STAGE_WQ; stage++) begin
        line[stage] <= line[stage-1];
      end
      meta[0] <= meta_in;
      for (int stage = 1; stage < STAGE_LI + 3; stage++) begin
        meta[stage] <= meta[stage-1];
      end
    end
  end

  assign entry_valid           = meta[STAGE_P1-1].valid;
  assign entry_hamming         = meta[STAGE_P1-1].hamming;
  assign entry_first_iteration = meta[STAGE_P1-1].first_iteration;
  assign entry_layer           = meta[STAGE_P1-1].layer;
  assign entry_group           = meta[STAGE_P1-1].group;
  assign entry_slot            = meta[STAGE_P1-1].slot;

  assign lane_in_valid   = meta[STAGE_LI].valid;
  assign lane_in_first   = meta[STAGE_LI].slot == 6'd0;
  assign lane_in_last    = meta[STAGE_LI].slot == 6'(CIRCULANT - 1);
  assign lane_in_hamming = meta[STAGE_LI].hamming;

  // Rows are reported by the lanes LANE_SUM_DELAY advance cycles after their
  // last input.
  assign row_done = meta[STAGE_LI+LANE_SUM_DELAY].valid & (meta[STAGE_LI+LANE_SUM_DELAY].slot == 6'(CIRCULANT - 1));
  assign row_late = meta[STAGE_LI+LANE_SUM_DELAY].late;

  // ==========================================================================
  // Landing (real time)
  // ==========================================================================
  landing_t landing [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int delay = 1; delay <= 3; delay++) begin
        landing[delay] <= '0;
      end
    end else begin
      landing[1] <= landing_issue;
      landing[2] <= landing[1];
      landing[3] <= landing[2];
    end
  end

  pair_words_t landed_words;

  assign landed_words = landing[3].pair ? post_rdata[3:2] : post_rdata[1:0];

  // Cut into the lane FIFO
  logic [LANES-1:0][POST_BITS-1:0]                cut_value;
  logic [CUT_DEPTH-1:0][LANES-1:0][POST_BITS-1:0] cut_fifo;
  logic [$clog2(CUT_DEPTH)-1:0]                   cut_write;
  logic [$clog2(CUT_DEPTH)-1:0]                   cut_read;
  logic [$clog2(CUT_DEPTH+1)-1:0]                 cut_count;
  logic                                           cut_push;
  logic                                           cut_pop;

  // The four positions lie in the eight bytes that start at the group of
  // four holding the first one: a span select, then a short rotate.
  always_comb begin
    logic [7:0][LANES*POST_BITS-1:0]  quads;
    logic [2:0]                       quad;
    logic [2*LANES-1:0][POST_BITS-1:0] span;
    quads = landed_words;
    quad  = landing[3].cut_start[4:2];
    span  = {quads[3'(quad + 3'd1)], quads[quad]};
    for (int lane = 0; lane < LANES; lane++) begin
      cut_value[lane] = span[3'(landing[3].cut_start[1:0]) + 3'(lane)];
    end
  end

  assign cut_push = landing[3].cut;
  assign cut_pop  = advance_leaf & meta[STAGE_P1].valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_write <= '0;
      cut_read  <= '0;
      cut_count <= '0;
    end else begin
      if (cut_push) begin
        cut_write <= (cut_write == $clog2(CUT_DEPTH)'(CUT_DEPTH - 1)) ? '0 : cut_write + 1'b1;
      end
      if (cut_pop) begin
        cut_read <= (cut_read == $clog2(CUT_DEPTH)'(CUT_DEPTH - 1)) ? '0 : cut_read + 1'b1;
      end
      cut_count <= cut_count + cut_push - cut_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_push) begin
      cut_fifo[cut_write] <= cut_value;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_pop) begin
      lane_in_post <= cut_fifo[cut_read];
    end
  end

  // Delay-line words. The bank read register of a pair holds a slot's words
  // until the next read of that pair lands. Stalls can hold P1 past that
  // point, and the words are then moved to the save register the cycle
  // before they are overwritten. One register covers every stall pattern,
  // because two slots that both need it are at least one load apart.
  logic [1:0]       pending_valid;
  logic [1:0][1:0]  pending_tag;
  logic [1:0]       pending_now;
  logic [1:0][1:0]  pending_tag_now;
  logic             save_valid;
  logic [1:0]       save_tag;
  pair_words_t      save_words;
  logic             load_now;
  logic             load_from_save;
  logic [1:0]       loaded;
  logic [1:0]       save_now;
  pair_words_t      entry_words;

  assign load_now       = advance_leaf & line[STAGE_P1-1].valid;
  assign load_from_save = save_valid & (save_tag == line[STAGE_P1-1].tag);
  assign entry_words    = load_from_save ? save_words
                        : (line[STAGE_P1-1].pair ? post_rdata[3:2] : post_rdata[1:0]);

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic lands;
      lands                 = landing[3].line & (landing[3].pair == pair[0]);
      pending_now[pair]     = lands | pending_valid[pair];
      pending_tag_now[pair] = lands ? landing[3].tag : pending_tag[pair];
      loaded[pair]          = load_now & ~load_from_save & (line[STAGE_P1-1].pair == pair[0]);
      save_now[pair]        = pending_now[pair] & ~loaded[pair]
                            & landing[2].any & (landing[2].pair == pair[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      pending_tag   <= '0;
      save_valid    <= 1'b0;
      save_tag      <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pending_valid[pair] <= pending_now[pair] & ~loaded[pair] & ~save_now[pair];
        pending_tag[pair]   <= pending_tag_now[pair];
      end
      if (|save_now) begin
        save_valid <= 1'b1;
        save_tag   <= save_now[1] ? pending_tag_now[1] : pending_tag_now[0];
      end else if (load_now & load_from_save) begin
        save_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|save_now) begin
      save_words <= save_now[1] ? post_rdata[3:2] : post_rdata[1:0];
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // Every word half has its own clock gate. Its enable register is set a
  // cycle ahead when the half moves with a valid line, so a stage is clocked
  // only for slots with a write and holds through a stall without a mux.
  // Stages at an odd distance from P1 hold the inverted words: the kit's
  // flops have an inverted output only, and the chain then needs no
  // inverters. The merge stage lies at an even distance.
  if ((STAGE_MERGE - STAGE_P1) % 2 != 0) begin : g_polarity_check
    $error("the merge stage must hold true words");
  end

  pair_words_t                     words [STAGE_P1:STAGE_WQ];
  logic [STAGE_WQ:STAGE_P1][1:0]   word_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_enable <= '0;
    end else begin
      for (int stage = STAGE_P1; stage <= STAGE_WQ; stage++) begin
        logic       incoming_valid;
        logic [1:0] incoming_use;
        incoming_valid = advance_leaf ? line[stage-2].valid : line[stage-1].valid;
        incoming_use   = advance_leaf ? line[stage-2].use_bank : line[stage-1].use_bank;
        for (int half = 0; half < 2; half++) begin
          word_enable[stage][half] <= advance_next & incoming_valid & incoming_use[half];
        end
      end
    end
  end

  pair_words_t merged_words;

  for (genvar stage = STAGE_P1; stage <= STAGE_WQ; stage++) begin : g_stage
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                      word_clk;
      logic [BANK_WORD_BITS-1:0] word;

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_enable[stage][half]),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      if (stage == STAGE_P1) begin : g_entry
        always_ff @(posedge word_clk) word <= entry_words[half];
      end else if (stage == STAGE_WQ) begin : g_merge
        always_ff @(posedge word_clk) word <= merged_words[half];
      end else begin : g_shift
        always_ff @(posedge word_clk) word <= ~words[stage-1][half];
      end

      assign words[stage][half] = word;
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  // The lane outputs are captured rotated by the window start, so position
  // slot b of the pair takes rotated value b mod 4 wherever the byte mask
  // marks it.
  logic [LANES-1:0][POST_BITS-1:0]   lane_rotated;
  logic [LANES-1:0]                  lane_result_valid;
  logic [2*POST_PER_WORD-1:0]        merge_mask;

  always_ff @(posedge clk) begin
    if (advance_leaf) begin
      logic [4:0] start;
      start = line[STAGE_MERGE-1].start[4:0];
      for (int slot = 0; slot < LANES; slot++) begin
        lane_rotated[slot] <= lane_out_post[2'(slot) - start[1:0]];
      end
      for (int slot = 0; slot < 2 * POST_PER_WORD; slot++) begin
        logic [4:0] distance;
        distance         = 5'(slot) - start;
        merge_mask[slot] <= distance < 5'(LANES);
      end
      lane_result_valid <= lane_out_valid;
    end
  end

  logic sign_change;

  always_comb begin
    logic [2*POST_PER_WORD-1:0][POST_BITS-1:0] old_bytes;
    logic [2*POST_PER_WORD-1:0][POST_BITS-1:0] new_bytes;
    old_bytes   = words[STAGE_MERGE];
    sign_change = 1'b0;
    for (int slot = 0; slot < 2 * POST_PER_WORD; slot++) begin
      new_bytes[slot] = merge_mask[slot] ? lane_rotated[slot%LANES] : old_bytes[slot];
      sign_change    |= merge_mask[slot] & (old_bytes[slot][POST_BITS-1] ^ lane_rotated[slot%LANES][POST_BITS-1]);
    end
    merged_words = new_bytes;
  end

  logic wq_sign_change;

  always_ff @(posedge clk) begin
    if (advance_leaf) begin
      wq_sign_change <= sign_change;
    end
  end

  assign merge_valid       = line[STAGE_WQ].valid & ~second_cycle;
  assign merge_sign_change = wq_sign_change;
  assign merge_late        = line[STAGE_WQ].late;

  // ==========================================================================
  // Bank ports
  // ==========================================================================
  logic [3:0] write_ce;
  logic [3:0] decode_ce;

  always_comb begin
    logic [1:0] pair_write;
    pair_write = {2{line[STAGE_WQ].valid & ~second_cycle}} & line[STAGE_WQ].use_bank;
    write_ce   = line[STAGE_WQ].pair ? {pair_write, 2'b00} : {2'b00, pair_write};
    decode_ce  = read_ce | write_ce;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (decode_ce[bank]) begin
        post_ce[bank]    = 1'b1;
        post_we[bank]    = write_ce[bank];
        post_addr[bank]  = write_ce[bank] ? line_address(line[STAGE_WQ].column_half, line[STAGE_WQ].start, line[STAGE_WQ].wide, 1'(bank % 2)) : read_address[bank%2];
        post_wdata[bank] = words[STAGE_WQ][bank%2];
      end else if (ld_ce[bank]) begin
        post_ce[bank]    = 1'b1;
        post_we[bank]    = ld_we[bank];
        post_addr[bank]  = ld_addr[bank];
        post_wdata[bank] = ld_wdata[bank];
      end else if (rd_ce[bank]) begin
        post_ce[bank]    = 1'b1;
        post_we[bank]    = 1'b0;
        post_addr[bank]  = rd_addr[bank];
        post_wdata[bank] = raw_wdata;
      end else begin
        post_ce[bank]    = raw_req & (raw_bank == 2'(bank));
        post_we[bank]    = 1'b1;
        post_addr[bank]  = raw_addr;
        post_wdata[bank] = raw_wdata;
      end
    end
  end

  assign raw_grant = ~(decode_ce[raw_bank] | ld_ce[raw_bank] | rd_ce[raw_bank]);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Geometry agrees with the package: a boundary slot conflicts exactly when
  // its two windows share a bank, and a column has the parity of its slot.
  logic geometry_ok;

  assign geometry_ok = (~(q_group_valid & q_flush_valid) | (q_conflict == |(q_group_use & q_flush_use)))
                     & (~(advance_leaf & slot_group_valid) | (slot_column[0] == slot_index[0]))
                     & (~(advance_leaf & slot_flush_valid) | (slot_flush_column[0] == slot_index[0]));

  assert property (@(posedge clk) disable iff (rst) geometry_ok);

  // No word is read while a write to it waits in the delay line (Design
  // Review Findings, R1).
  logic read_hazard;

  always_comb begin
    read_hazard = 1'b0;
    for (int stage = 1; stage <= STAGE_WQ; stage++) begin
      for (int half = 0; half < 2; half++) begin
        if (line[stage].valid & line[stage].use_bank[half]
            & read_ce[{line[stage].pair, half[0]}]
            & (read_address[half] == line_address(line[stage].column_half, line[stage].start, line[stage].wide, half[0]))) begin
          read_hazard = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~read_hazard);

  // Reads and writes of the decode never meet on one bank (Design
  // Specification 5.3).
  assert property (@(posedge clk) disable iff (rst) (read_ce & write_ce) == 4'b0000);

  // A row's last input to its first posterior write takes at most 15 cycles
  // when no stall comes between (Design Specification 6.3).
  logic [5:0] row_age;
  logic       row_armed;
  logic       row_stalled;
  logic       row_opened;
  logic       row_late_write;

  assign row_opened     = (|write_ce) & line[STAGE_WQ].opens;
  assign row_late_write = row_armed & ~row_stalled & row_opened & (row_age >= 6'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_armed   <= 1'b0;
      row_stalled <= 1'b0;
      row_age     <= '0;
    end else begin
      if (row_age != 6'h3f) begin
        row_age <= row_age + 6'd1;
      end
      if (~advance_leaf) begin
        row_stalled <= 1'b1;
      end
      if (row_opened) begin
        row_armed <= 1'b0;
      end
      if (advance_leaf & lane_in_valid & lane_in_last) begin
        row_armed   <= 1'b1;
        row_stalled <= 1'b0;
        row_age     <= '0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) ~row_late_write);

  // Landing bookkeeping: one save at a time, loads find their words, the
  // cut FIFO neither runs dry nor overflows.
  logic landing_ok;
  logic load_pair;

  assign load_pair  = line[STAGE_P1-1].pair;
  assign landing_ok = ~(save_now[0] & save_now[1])
                    & (~(|save_now) | ~save_valid | (load_now & load_from_save))
                    & (~(load_now & ~load_from_save)
                       | (pending_now[load_pair] & (pending_tag_now[load_pair] == line[STAGE_P1-1].tag)))
                    & (~cut_pop | (cut_count != '0))
                    & (~cut_push | cut_pop | (cut_count != $clog2(CUT_DEPTH+1)'(CUT_DEPTH)));

  assert property (@(posedge clk) disable iff (rst) landing_ok);

  // The lanes return a merge's posteriors in the cycle its words reach the
  // merge stage.
  logic lanes_aligned;

  assign lanes_aligned = (~advance_leaf | (lane_out_valid == {LANES{line[STAGE_MERGE-1].valid}}))
                       & (~line[STAGE_MERGE].valid | (&lane_result_valid));

  assert property (@(posedge clk) disable iff (rst) lanes_aligned);

endmodule
