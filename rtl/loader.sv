// ============================================================================
// loader.sv
// Raw soft reads to initial posteriors
// ============================================================================

module loader
  import gldpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Phase control
  input  logic              load_start,
  output logic              load_done,
  input  logic [39:0]       load_table,

  // Posterior bank port through the decode core
  output logic [3:0]        ld_ce,
  output logic [3:0]        ld_we,
  output logic [3:0][7:0]   ld_addr,
  output logic [3:0][127:0] ld_wdata,
  input  logic [3:0][127:0] bank_rdata
);

  // A group is one raw word of each read, two block columns. It takes three
  // cycles: the read of group g, then the two writes of group g-1, whose raw
  // words stay in the bank read registers until the next read of that bank.
  localparam int RAW_GROUPS = RAW_WORDS / 3;

  logic       active;
  logic [1:0] phase;
  logic [6:0] group;
  logic       last_slot;

  logic       run_next;
  logic [1:0] phase_next;
  logic [6:0] group_next;
  logic       read_next;
  logic       write_next;

  logic [7:0]      raw_group_first;
  logic [7:0]      raw_first;
  logic [1:0]      read_bank [3];
  logic [3:0][7:0] read_addr;
  logic [7:0]      write_addr;

  assign last_slot = (phase == 2'd2) && (group == 7'(RAW_GROUPS));

  always_comb begin
    if (load_start) begin
      phase_next = 2'd0;
      group_next = 7'd0;
    end else if (phase == 2'd2) begin
      phase_next = 2'd0;
      group_next = group + 7'd1;
    end else begin
      phase_next = phase + 2'd1;
      group_next = group;
    end
  end

  assign run_next   = load_start || (active && !last_slot);
  assign read_next  = run_next && (phase_next == 2'd0) && (group_next < 7'(RAW_GROUPS));
  assign write_next = active && (phase != 2'd2) && (group != 7'd0);

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      phase     <= 2'd0;
      group     <= 7'd0;
      load_done <= 1'b0;
      ld_ce     <= 4'd0;
      ld_we     <= 4'd0;
    end else begin
      active    <= run_next;
      phase     <= phase_next;
      group     <= group_next;
      load_done <= active && last_slot;
      ld_ce     <= 4'd0;
      ld_we     <= 4'd0;
      if (read_next) begin
        for (int r = 0; r < 3; r++) begin
          ld_ce[read_bank[r]] <= 1'b1;
        end
      end
      if (write_next) begin
        ld_ce <= 4'hF;
        ld_we <= 4'hF;
      end
    end
  end

  // ==========================================================================
  // Addresses
  // ==========================================================================

  // Raw word x = 3g + r of read r lies in bank x mod 4 at 144 + x div 4.
  // The first raw word of the group is counted, not multiplied.
  always_comb begin
    if (load_start) begin
      raw_first = 8'd0;
    end else if (phase == 2'd2) begin
      raw_first = raw_group_first + 8'd3;
    end else begin
      raw_first = raw_group_first;
    end
  end

  always_ff @(posedge clk) begin
    raw_group_first <= raw_first;
  end

  always_comb begin
    read_addr = '0;
    for (int r = 0; r < 3; r++) begin
      logic [7:0] raw_index;
      raw_index    = raw_first + 8'(r);
      read_bank[r] = raw_index[1:0];
      read_addr[raw_index[1:0]] = 8'(RAW_BASE) + 8'(raw_index[7:2]);
    end
  end

  // Word 2h + (b mod 2) of columns 2(g-1) and 2(g-1)+1 lies at 2(g-1) + h
  assign write_addr = 8'({group - 7'd1, 1'b0}) + 8'(phase);

  always_ff @(posedge clk) begin
    if (read_next) begin
      ld_addr <= read_addr;
    end else if (write_next) begin
      ld_addr <= {4{write_addr}};
    end
  end

  // ==========================================================================
  // LLR mapping
  // ==========================================================================

  logic [7:0]  entry [8];
  logic [7:0]  source_select [3];
  logic [63:0] raw_read [3];

  // An entry of -16 is used as -15
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [4:0] llr;
      llr = load_table[5*e +: 5];
      if (llr == 5'b10000) begin
        llr = 5'b10001;
      end
      entry[e] = {{3{llr[4]}}, llr};
    end
  end

  // Read r of group g-1 is in bank 3(g-1) + r mod 4, and write h takes bits
  // 32h to 32h+31 of each column. Each read picks one of eight sources (bank
  // and half) by a one-hot register set a slot ahead, because the mapping
  // behind it leaves no time for decoding the slot counters.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      logic [1:0] bank;
      bank = 2'(group_next[1:0] * 2'd3) + 2'd1 + 2'(r);
      source_select[r] <= 8'd0;
      source_select[r][{bank, phase_next == 2'd1}] <= 1'b1;
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      raw_read[r] = 64'd0;
      for (int b = 0; b < 4; b++) begin
        raw_read[r] = raw_read[r]
                    | ({bank_rdata[b][95:64], bank_rdata[b][31:0]} & {64{source_select[r][2*b]}})
                    | ({bank_rdata[b][127:96], bank_rdata[b][63:32]} & {64{source_select[r][2*b+1]}});
      end
    end
  end

  // Position p of word k = 2h + (b mod 2) in column 2(g-1) + (b div 2) is bit
  // 64(b div 2) + 32h + 16(b mod 2) + p of each raw word
  always_ff @(posedge clk) begin
    if (write_next) begin
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 16; p++) begin
          logic [5:0] bit_index;
          logic [2:0] pattern;
          logic [7:0] value;
          bit_index = 6'(32 * (b / 2) + 16 * (b % 2) + p);
          pattern   = {raw_read[2][bit_index], raw_read[1][bit_index], raw_read[0][bit_index]};
          value     = 8'd0;
          for (int e = 0; e < 8; e++) begin
            value = value | (entry[e] & {8{pattern == 3'(e)}});
          end
          ld_wdata[b][8*p +: 8] <= value;
        end
      end
    end
  end

endmodule
