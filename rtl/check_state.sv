// ============================================================================
// check_state.sv
// Old check values in, new check states out
// ============================================================================

module check_state
  import gldpc_pkg::*;
  import gldpc_code_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_mode,
  input  logic                                 advance_next,
  input  logic                                 decode_start,

  // Slot entering P1
  input  logic                                 entry_valid,
  input  logic                                 entry_hamming,
  input  logic                                 entry_first_iteration,
  input  logic [3:0]                           entry_layer,
  input  logic [3:0]                           entry_group,
  input  logic [5:0]                           entry_slot,

  // Lanes
  output logic [LANES-1:0][CHECK_BITS-1:0]     lane_in_old,
  input  logic [LANES-1:0]                     lane_out_valid,
  input  logic [LANES-1:0]                     lane_out_first,
  input  logic [LANES-1:0]                     lane_out_last,
  input  logic [LANES-1:0][CHECK_BITS-1:0]     lane_out_check,
  input  logic [LANES-1:0]                     lane_sum_valid,
  input  logic [LANES-1:0][4:0]                lane_sum_low,
  input  logic [LANES-1:0][4:0]                lane_sum_high,
  input  logic [LANES-1:0][5:0]                lane_sum_index,
  input  logic [LANES-1:0][CIRCULANT-1:0]      lane_sum_signs,
  input  logic [LANES-1:0]                     lane_sum_parity,

  // Check-state banks
  output logic [2:0]                           state_ce,
  output logic [2:0]                           state_we,
  output logic [2:0][BANK_ADDR_BITS-1:0]       state_addr,
  output logic [2:0][BANK_WORD_BITS-1:0]       state_wdata,
  input  logic [2:0][BANK_WORD_BITS-1:0]       state_rdata
);

  // ==========================================================================
  // Word numbering (Design Specification 5.4)
  // ==========================================================================
  // Single-parity layers take 64 words each from word 0 on, Hamming layers
  // 160 words each from word 448 on, both in layer order.
  localparam int SP_WORDS      = LANES;
  localparam int HAMMING_WORDS = LANES * CIRCULANT * CHECK_BITS / BANK_WORD_BITS;

  function automatic logic [LAYERS-1:0][9:0] layer_bases();
    logic [LAYERS-1:0][9:0] bases;
    int single_parity;
    int hamming;
    int parity_layers;
    parity_layers = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      parity_layers += HAMMING_LAYER[layer] ? 0 : 1;
    end
    single_parity = 0;
    hamming       = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (HAMMING_LAYER[layer]) begin
        bases[layer] = 10'(parity_layers * GROUPS * SP_WORDS + hamming * GROUPS * HAMMING_WORDS);
        hamming++;
      end else begin
        bases[layer] = 10'(single_parity * GROUPS * SP_WORDS);
        single_parity++;
      end
    end
    return bases;
  endfunction

  localparam logic [LAYERS-1:0][9:0] LAYER_BASE = layer_bases();

  typedef struct packed {
    logic [1:0]                bank;
    logic [BANK_ADDR_BITS-1:0] address;
  } place_t;

  // Word u lies in bank u mod 3 at address u div 3. The quotient is taken
  // as (u * 683) >> 11, exact for u below 1,536.
  function automatic place_t place_of(input logic [9:0] word);
    logic [20:0] product;
    logic [9:0]  quotient;
    place_t      result;
    product        = 21'(word) * 21'd683;
    quotient       = 10'(product >> 11);
    result.bank    = 2'(word - 10'(quotient * 10'd3));
    result.address = quotient[7:0];
    return result;
  endfunction

  function automatic place_t place_next(input place_t place);
    place_t result;
    if (place.bank == 2'd2) begin
      result.bank    = 2'd0;
      result.address = place.address + 8'd1;
    end else begin
      result.bank    = place.bank + 2'd1;
      result.address = place.address;
    end
    return result;
  endfunction

  function automatic place_t group_place(input logic [3:0] layer, input logic [3:0] group);
    logic [9:0] word;
    word = LAYER_BASE[layer]
         + (HAMMING_LAYER[layer] ? 10'(group) * 10'(HAMMING_WORDS) : 10'(group) * 10'(SP_WORDS));
    return place_of(word);
  endfunction

  // ==========================================================================
  // Advance leaf
  // ==========================================================================
  logic advance_leaf;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_leaf <= 1'b1;
    end else begin
      advance_leaf <= advance_next;
    end
  end

  // ==========================================================================
  // Prefetch
  // ==========================================================================
  // Reads run at most one group ahead of the slot entering P1. The distance
  // starts at 145 groups, so the reads of iteration 2 begin when the last
  // group of iteration 1 enters, long after those words were written.
  logic [3:0]                     fetch_layer;
  logic [3:0]                     fetch_group;
  logic [3:0]                     fetch_word;
  place_t                         fetch_place;
  logic signed [8:0]              fetch_distance;
  logic                           fetch_active;
  logic                           fetch_hamming;
  logic                           fetch_allowed;
  logic                           fetch_last_word;
  logic                           fetch_issue;

  logic [3:0]                     entry_busy;
  logic [3:0]                     entry_full;
  logic [3:0][BANK_WORD_BITS-1:0] entry_word;
  logic [3:0]                     entry_free_now;

  logic                           consumer_step;

  assign fetch_hamming   = HAMMING_LAYER[fetch_layer];
  assign fetch_last_word = fetch_word == (fetch_hamming ? 4'(HAMMING_WORDS - 1) : 4'(SP_WORDS - 1));
  assign fetch_allowed   = fetch_active & (fetch_distance <= 9'sd1) & ~entry_busy[fetch_word[1:0]];
  assign consumer_step   = advance_leaf & entry_valid & (entry_slot == 6'd0);

  // Bank choice: writes first, then the one read
  logic [2:0]       write_claim;
  logic             read_blocked;
  logic [LANES-1:0] parity_written;
  logic             hamming_written;

  assign read_blocked = write_claim[fetch_place.bank];
  assign fetch_issue  = fetch_allowed & ~read_blocked;

  logic [3:0] fetch_next_layer;

  assign fetch_next_layer = (fetch_layer == 4'(LAYERS - 1)) ? 4'd0 : fetch_layer + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (decode_start) begin
      fetch_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | decode_start) begin
      fetch_layer    <= '0;
      fetch_group    <= '0;
      fetch_word     <= '0;
      fetch_place    <= group_place(4'd0, 4'd0);
      fetch_distance <= 9'sd145;
    end else begin
      fetch_distance <= fetch_distance
                      + ((fetch_issue & fetch_last_word) ? 9'sd1 : 9'sd0)
                      - (consumer_step ? 9'sd1 : 9'sd0);
      if (fetch_issue) begin
        if (fetch_last_word) begin
          fetch_word <= '0;
          if (fetch_group == 4'(GROUPS - 1)) begin
            fetch_group <= '0;
            fetch_layer <= fetch_next_layer;
            fetch_place <= group_place(fetch_next_layer, 4'd0);
          end else begin
            fetch_group <= fetch_group + 4'd1;
            fetch_place <= place_next(fetch_place);
          end
        end else begin
          fetch_word  <= fetch_word + 4'd1;
          fetch_place <= place_next(fetch_place);
        end
      end
    end
  end

  // Landing
  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [1:0] entry;
  } fetch_landing_t;

  fetch_landing_t fetch_landing [1:3];

  always_ff @(posedge clk) begin
    if (rst | decode_start) begin
      for (int delay = 1; delay <= 3; delay++) begin
        fetch_landing[delay] <= '0;
      end
    end else begin
      fetch_landing[1] <= '{valid: fetch_issue, bank: fetch_place.bank, entry: fetch_word[1:0]};
      fetch_landing[2] <= fetch_landing[1];
      fetch_landing[3] <= fetch_landing[2];
    end
  end

  // Each entry is clocked only when its word lands.
  logic [3:0] entry_load;

  always_ff @(posedge clk) begin
    if (rst | decode_start) begin
      entry_load <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_load[entry] <= fetch_landing[2].valid & (fetch_landing[2].entry == 2'(entry));
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic                      entry_clk;
    logic [BANK_WORD_BITS-1:0] word;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= state_rdata[fetch_landing[3].bank];
    end

    assign entry_word[entry] = word;
  end

  // ==========================================================================
  // Current group state
  // ==========================================================================
  // A single-parity group keeps its four row states in current[0..3]. A
  // Hamming group keeps a window of two words in current[0..1] and slides it
  // one word when the next slot's 20 bits start in the upper word.
  logic [3:0][BANK_WORD_BITS-1:0] current;
  logic                           consume;
  logic                           slide;
  logic [3:0]                     slide_word;
  logic [10:0]                    slot_bits;

  assign consume    = advance_leaf & entry_valid & ~entry_first_iteration;
  assign slot_bits  = 11'(entry_slot) * 11'd20;
  assign slide      = entry_hamming & (entry_slot != 6'd0) & (slot_bits[6:0] < 7'd20);
  assign slide_word = slot_bits[10:7];

  always_comb begin
    entry_free_now = '0;
    if (consume) begin
      if (entry_slot == 6'd0) begin
        entry_free_now = entry_hamming ? 4'b0011 : 4'b1111;
      end else if (slide & (slide_word <= 4'd8)) begin
        entry_free_now[2'(slide_word + 4'd1)] = 1'b1;
      end
    end
  end

  logic [3:0] current_load;

  assign current_load[0] = consume & ((entry_slot == 6'd0) | slide);
  assign current_load[1] = consume & ((entry_slot == 6'd0) | (slide & (slide_word <= 4'd8)));
  assign current_load[2] = consume & (entry_slot == 6'd0) & ~entry_hamming;
  assign current_load[3] = current_load[2];

  for (genvar word = 0; word < 4; word++) begin : g_current
    logic                      current_clk;
    logic [BANK_WORD_BITS-1:0] value;

    clock_gate u_current_gate (
      .clk       (clk),
      .enable    (current_load[word]),
      .test_mode (test_mode),
      .gated_clk (current_clk)
    );

    if (word == 0) begin : g_low
      always_ff @(posedge current_clk) value <= (entry_slot == 6'd0) ? entry_word[0] : current[1];
    end else if (word == 1) begin : g_high
      always_ff @(posedge current_clk) value <= (entry_slot == 6'd0) ? entry_word[1] : entry_word[2'(slide_word + 4'd1)];
    end else begin : g_parity
      always_ff @(posedge current_clk) value <= entry_word[word];
    end

    assign current[word] = value;
  end

  always_ff @(posedge clk) begin
    if (rst | decode_start) begin
      entry_busy <= '0;
      entry_full <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (entry_free_now[entry]) begin
          entry_busy[entry] <= 1'b0;
          entry_full[entry] <= 1'b0;
        end
        if (fetch_issue & (fetch_word[1:0] == 2'(entry))) begin
          entry_busy[entry] <= 1'b1;
        end
        if (fetch_landing[3].valid & (fetch_landing[3].entry == 2'(entry))) begin
          entry_full[entry] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Old check values (P1 to LI)
  // ==========================================================================
  logic                 p1_valid;
  logic                 p1_hamming;
  logic                 p1_first_iteration;
  logic [5:0]           p1_slot;
  logic [CIRCULANT-1:0] p1_slot_onehot;
  logic [31:0]          p1_chunk_onehot;
  place_t               p1_place;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else if (advance_leaf) begin
      p1_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_leaf) begin
      p1_hamming         <= entry_hamming;
      p1_first_iteration <= entry_first_iteration;
      p1_slot            <= entry_slot;
      // One-hot copies of the slot select the sign bit and the Hamming chunk
      // by AND-OR: each bit loads four lanes, where the binary slot drove a
      // 64-way mux in every lane.
      p1_slot_onehot     <= CIRCULANT'(1) << entry_slot;
      p1_chunk_onehot    <= 32'(1) << 5'(entry_slot * 6'd5);
      p1_place           <= group_place(entry_layer, entry_group);
    end
  end

  logic [LANES-1:0][CHECK_BITS-1:0] old_value;

  always_comb begin
    logic [2*BANK_WORD_BITS-1:0] window;
    logic [19:0]                 chunk;
    window = {current[1], current[0]};
    chunk  = '0;
    // The chunk of slot s starts at bit 20s mod 128 of the window, a multiple
    // of four.
    for (int k = 0; k < 32; k++) begin
      chunk = chunk | (window[4*k +: 20] & {20{p1_chunk_onehot[k]}});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] low;
      logic [4:0] high;
      logic [5:0] index;
      logic       parity;
      logic       sign;
      logic [4:0] magnitude;
      low       = current[lane][4:0];
      high      = current[lane][9:5];
      index     = current[lane][15:10];
      parity    = current[lane][16];
      sign      = parity ^ (|(current[lane][17 +: CIRCULANT] & p1_slot_onehot));
      magnitude = (p1_slot == index) ? high : low;
      if (~p1_valid | p1_first_iteration) begin
        old_value[lane] = '0;
      end else if (p1_hamming) begin
        old_value[lane] = chunk[lane*CHECK_BITS +: CHECK_BITS];
      end else begin
        old_value[lane] = sign ? 5'(-magnitude) : magnitude;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_leaf) begin
      lane_in_old <= old_value;
    end
  end

  // ==========================================================================
  // Rows in flight
  // ==========================================================================
  // A row's place is queued when its first slot enters the lanes, and taken
  // back when its state leaves them: at sum_valid for the single-parity
  // state, with the last output for the Hamming values.
  typedef struct packed {
    logic   hamming;
    place_t place;
  } row_t;

  localparam int SUM_DEPTH    = 2;
  localparam int OUTPUT_DEPTH = 3;

  row_t       sum_queue [SUM_DEPTH];
  logic [1:0] sum_count;
  row_t       output_queue [OUTPUT_DEPTH];
  logic [1:0] output_count;
  logic       row_push;
  logic       sum_pop;
  logic       output_pop;
  row_t       row_new;

  assign row_push      = advance_leaf & p1_valid & (p1_slot == 6'd0);
  assign sum_pop       = advance_leaf & lane_sum_valid[0];
  assign output_pop    = advance_leaf & lane_out_valid[0] & lane_out_last[0];
  assign row_new       = '{hamming: p1_hamming, place: p1_place};

  always_ff @(posedge clk) begin
    if (rst | decode_start) begin
      sum_count    <= '0;
      output_count <= '0;
    end else begin
      sum_count    <= sum_count + 2'(row_push) - 2'(sum_pop);
      output_count <= output_count + 2'(row_push) - 2'(output_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SUM_DEPTH; index++) begin
      if (row_push & (2'(index) == sum_count - 2'(sum_pop))) begin
        sum_queue[index] <= row_new;
      end else if (sum_pop & (index < SUM_DEPTH - 1)) begin
        sum_queue[index] <= sum_queue[index+1];
      end
    end
    for (int index = 0; index < OUTPUT_DEPTH; index++) begin
      if (row_push & (2'(index) == output_count - 2'(output_pop))) begin
        output_queue[index] <= row_new;
      end else if (output_pop & (index < OUTPUT_DEPTH - 1)) begin
        output_queue[index] <= output_queue[index+1];
      end
    end
  end

  // ==========================================================================
  // New single-parity states
  // ==========================================================================
  logic [LANES-1:0][BANK_WORD_BITS-1:0] parity_word;
  logic [LANES-1:0]                     parity_pending;
  place_t                               parity_place;

  always_ff @(posedge clk) begin
    if (rst | decode_start) begin
      parity_pending <= '0;
    end else begin
      parity_pending <= parity_pending & ~parity_written;
      if (sum_pop & ~sum_queue[0].hamming) begin
        parity_pending <= '1;
      end
    end
  end

  logic parity_load;
  logic parity_clk;

  assign parity_load = sum_pop & ~sum_queue[0].hamming;

  clock_gate u_parity_gate (
    .clk       (clk),
    .enable    (parity_load),
    .test_mode (test_mode),
    .gated_clk (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity_place <= sum_queue[0].place;
    for (int lane = 0; lane < LANES; lane++) begin
      parity_word[lane] <= {47'd0, lane_sum_signs[lane], lane_sum_parity[lane], lane_sum_index[lane],
                            lane_sum_high[lane], lane_sum_low[lane]};
    end
  end

  // ==========================================================================
  // New Hamming values
  // ==========================================================================
  // Slot j of a group fills bits 20j to 20j+19 of ten words, lane l at 5l.
  logic [5:0]                chunk_slot;
  logic [BANK_WORD_BITS-1:0] gather;
  logic                      hamming_pending;
  logic [BANK_WORD_BITS-1:0] hamming_word;
  place_t                    hamming_place;
  place_t                    gather_place;
  logic                      gather_step;
  logic [5:0]                gather_slot;
  logic [6:0]                gather_fill;
  logic [BANK_WORD_BITS+19:0] gather_next;
  logic                      gather_complete;

  assign gather_step     = advance_leaf & lane_out_valid[0] & output_queue[0].hamming;
  assign gather_slot     = lane_out_first[0] ? 6'd0 : chunk_slot;
  assign gather_fill     = 7'(11'(gather_slot) * 11'd20);
  assign gather_next     = {20'd0, lane_out_first[0] ? {BANK_WORD_BITS{1'b0}} : gather} | ((BANK_WORD_BITS+20)'(lane_out_check) << gather_fill);
  assign gather_complete = gather_fill >= 7'(BANK_WORD_BITS - 20);

  always_ff @(posedge clk) begin
    if (rst | decode_start) begin
      hamming_pending <= 1'b0;
      chunk_slot      <= '0;
    end else begin
      if (hamming_written) begin
        hamming_pending <= 1'b0;
      end
      if (gather_step) begin
        chunk_slot <= gather_slot + 6'd1;
        if (gather_complete) begin
          hamming_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_step) begin
      if (gather_complete) begin
        gather        <= {{(BANK_WORD_BITS-20){1'b0}}, gather_next[BANK_WORD_BITS +: 20]};
        hamming_word  <= gather_next[BANK_WORD_BITS-1:0];
        hamming_place <= lane_out_first[0] ? output_queue[0].place : gather_place;
        gather_place  <= place_next(lane_out_first[0] ? output_queue[0].place : gather_place);
      end else begin
        gather <= gather_next[BANK_WORD_BITS-1:0];
        if (lane_out_first[0]) begin
          gather_place <= output_queue[0].place;
        end
      end
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================
  place_t [LANES-1:0] parity_lane_place;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] bank;
      bank = 3'(parity_place.bank) + 3'(lane);
      if (bank >= 3'd3) begin
        parity_lane_place[lane].bank    = 2'(bank - 3'd3);
        parity_lane_place[lane].address = parity_place.address + 8'd1;
      end else begin
        parity_lane_place[lane].bank    = 2'(bank);
        parity_lane_place[lane].address = parity_place.address;
      end
    end
  end

  logic [2:0][BANK_ADDR_BITS-1:0] write_address;
  logic [2:0][BANK_WORD_BITS-1:0] write_data;

  always_comb begin
    write_claim     = '0;
    write_address   = '0;
    write_data      = '0;
    parity_written  = '0;
    hamming_written = 1'b0;

    if (hamming_pending) begin
      write_claim[hamming_place.bank]   = 1'b1;
      hamming_written                   = 1'b1;
      write_address[hamming_place.bank] = hamming_place.address;
      write_data[hamming_place.bank]    = hamming_word;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (parity_pending[lane] & ~write_claim[parity_lane_place[lane].bank]) begin
        write_claim[parity_lane_place[lane].bank]   = 1'b1;
        parity_written[lane]                        = 1'b1;
        write_address[parity_lane_place[lane].bank] = parity_lane_place[lane].address;
        write_data[parity_lane_place[lane].bank]    = parity_word[lane];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      logic read;
      read              = fetch_issue & (fetch_place.bank == 2'(bank));
      state_ce[bank]    = write_claim[bank] | read;
      state_we[bank]    = write_claim[bank];
      state_addr[bank]  = write_claim[bank] ? write_address[bank] : fetch_place.address;
      state_wdata[bank] = write_data[bank];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The four lanes run in lockstep.
  logic lanes_lockstep;

  assign lanes_lockstep = ~advance_leaf
                        | ((lane_out_valid == {LANES{lane_out_valid[0]}})
                           & (lane_out_first == {LANES{lane_out_first[0]}})
                           & (lane_out_last == {LANES{lane_out_last[0]}})
                           & (lane_sum_valid == {LANES{lane_sum_valid[0]}}));

  assert property (@(posedge clk) disable iff (rst) lanes_lockstep);

  // Reads and writes of the decode never meet on one bank.
  assert property (@(posedge clk) disable iff (rst) ~(fetch_issue & write_claim[fetch_place.bank]));

  // Every word a slot needs has landed.
  logic [3:0] start_need;
  logic       words_ready;

  assign start_need  = entry_hamming ? 4'b0011 : 4'b1111;
  assign words_ready = (~(consume & (entry_slot == 6'd0)) | ((entry_full & start_need) == start_need))
                     & (~(consume & slide & (slide_word <= 4'd8)) | entry_full[2'(slide_word + 4'd1)]);

  assert property (@(posedge clk) disable iff (rst) words_ready);

  // Writes leave before the next state of the same kind arrives, and the row
  // queues neither run dry nor overflow.
  logic sum_parity_row;
  logic queues_ok;

  assign sum_parity_row = ~sum_queue[0].hamming;
  assign queues_ok      = (~(sum_pop & sum_parity_row) | (parity_pending == '0))
                        & (~(gather_step & gather_complete) | ~hamming_pending | hamming_written)
                        & (~sum_pop | (sum_count != 2'd0))
                        & (~output_pop | (output_count != 2'd0))
                        & (~row_push | sum_pop | (sum_count < 2'(SUM_DEPTH)))
                        & (~row_push | output_pop | (output_count < 2'(OUTPUT_DEPTH)));

  assert property (@(posedge clk) disable iff (rst) queues_ok);

endmodule
