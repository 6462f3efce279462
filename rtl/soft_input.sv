// ============================================================================
// soft_input.sv
// Soft read stream into raw bank words
// ============================================================================

module soft_input
  import gldpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Soft read stream
  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic         soft_first,
  input  logic [31:0]  soft_data,

  // Raw writes through the decode core
  output logic         raw_req,
  output logic [1:0]   raw_bank,
  output logic [7:0]   raw_addr,
  output logic [127:0] raw_wdata,
  input  logic         raw_grant,

  // Phase control
  output logic         raw_complete,
  output logic [7:0]   raw_tag,
  input  logic         load_start,
  input  logic         load_done,

  // Table snapshot
  output logic         snap_req,
  output logic [4:0]   snap_index,
  input  logic         snap_valid,
  input  logic         snap_busy,
  input  logic [39:0]  table_data,
  output logic [39:0]  load_table
);

  localparam int FIFO_DEPTH = 4;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  logic       ready_q;
  logic       accept;
  logic       header;
  logic       data_beat;
  logic       last_beat;
  logic       frame_open;
  logic       area_full;
  logic [1:0] beat_index;
  logic [6:0] word_index;
  logic [1:0] plane;

  assign soft_ready = ready_q && !rst;
  assign accept     = soft_valid && soft_ready;
  assign header     = accept && soft_first;
  assign data_beat  = accept && !soft_first && frame_open;
  assign last_beat  = (plane == 2'd2) && (word_index == 7'(READ_BEATS / 4 - 1)) && (beat_index == 2'd3);

  // Frame position, counted in the cycle of acceptance. The counters advance
  // on every read beat, open frame or not, which keeps soft_first and the
  // frame state off their enable; outside a frame their value is unused.
  logic [1:0] beat_index_next;
  logic [6:0] word_index_next;
  logic [1:0] plane_next;

  always_comb begin
    beat_index_next = beat_index + 2'd1;
    word_index_next = word_index;
    plane_next      = plane;
    if (beat_index == 2'd3) begin
      if (word_index == 7'(READ_BEATS / 4 - 1)) begin
        word_index_next = 7'd0;
        plane_next      = plane + 2'd1;
      end else begin
        word_index_next = word_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 2'd0;
      word_index <= 7'd0;
      plane      <= 2'd0;
    end else if (accept) begin
      beat_index <= soft_first ? 2'd0 : beat_index_next;
      word_index <= soft_first ? 7'd0 : word_index_next;
      plane      <= soft_first ? 2'd0 : plane_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (header) begin
      frame_open <= 1'b1;
    end else if (data_beat && last_beat) begin
      frame_open <= 1'b0;
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (header) begin
      raw_tag    <= soft_data[7:0];
      snap_index <= soft_data[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= header;
    end
  end

  // Beat register, loaded in every cycle to keep the input paths short
  logic [31:0] beat_data;
  logic        beat_valid;
  logic        beat_header;
  logic [1:0]  beat_index_q;
  logic [6:0]  word_index_q;
  logic [1:0]  plane_q;

  always_ff @(posedge clk) begin
    beat_data    <= soft_data;
    beat_index_q <= beat_index;
    word_index_q <= word_index;
    plane_q      <= plane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      beat_header <= 1'b0;
    end else begin
      beat_valid  <= data_beat;
      beat_header <= header;
    end
  end

  // ==========================================================================
  // Word packing and buffer
  // ==========================================================================

  logic         push;
  logic         pop;
  logic [95:0]  packed_beats;
  logic         pack_clk;
  logic [7:0]   raw_index;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fifo_count;

  logic [137:0] entry [FIFO_DEPTH];

  assign push      = beat_valid && (beat_index_q == 2'd3);
  assign pop       = raw_req && raw_grant;
  assign raw_index = 8'({word_index_q, 1'b0}) + 8'(word_index_q) + 8'(plane_q);

  clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (beat_valid && (beat_index_q != 2'd3)),
    .test_mode (test_mode),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    packed_beats <= {beat_data, packed_beats[95:32]};
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [1:0]   bank;
    logic [7:0]   addr;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 2'(e))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {beat_data, packed_beats};
      bank <= raw_index[1:0];
      addr <= 8'(RAW_BASE) + 8'(raw_index[7:2]);
    end

    assign entry[e] = {bank, addr, data};
  end

  // A header drops the words of the frame it replaces
  always_ff @(posedge clk) begin
    if (rst || beat_header) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(push && !pop && fifo_count == 3'(FIFO_DEPTH)));

  assign raw_req   = (fifo_count != 3'd0);
  assign {raw_bank, raw_addr, raw_wdata} = entry[read_pointer];

  // ==========================================================================
  // Ready and raw area
  // ==========================================================================

  logic loading;
  logic frame_open_next;
  logic area_full_next;
  logic buffer_ok_next;

  // Two beats can be in flight when ready is decided, and of two consecutive
  // beats at most one completes a word, so three used entries still leave
  // room. The pop of this cycle is not counted, to keep raw_grant off the
  // ready path.
  assign buffer_ok_next  = (fifo_count + 3'(push)) <= 3'(FIFO_DEPTH - 1);
  assign frame_open_next = header || (frame_open && !(data_beat && last_beat));
  assign area_full_next  = (data_beat && last_beat) || (area_full && !load_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q   <= 1'b0;
      area_full <= 1'b0;
      loading   <= 1'b0;
    end else begin
      ready_q   <= buffer_ok_next && (frame_open_next || !area_full_next);
      area_full <= area_full_next;
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end
    end
  end

  // Complete once every word is in the banks and the snapshot has arrived
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_complete <= 1'b0;
    end else begin
      raw_complete <= area_full && !loading && !load_start
                   && !beat_valid && (fifo_count == 3'd0)
                   && !snap_req && !snap_busy;
    end
  end

  // ==========================================================================
  // Table snapshot
  // ==========================================================================

  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snap_valid),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    load_table <= table_data;
  end

endmodule
