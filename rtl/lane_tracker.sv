// ============================================================================
// lane_tracker.sv
// Least reliable slots, syndromes and parities of a row
// ============================================================================

module lane_tracker (
  input  logic            clk,
  input  logic            advance,

  // One slot of the row
  input  logic            valid,
  input  logic            last,
  input  logic            hamming,
  input  logic [5:0]      slot,
  input  logic            hard,
  input  logic [6:0]      magnitude,
  input  logic            post_hard,

  // State after this slot
  output logic [5:0]      next_syndrome,
  output logic [1:0][5:0] next_least_slot,

  // Row summary, loaded with the last slot
  output logic            row_hamming,
  output logic            row_pass,
  output logic [3:0][5:0] row_least_slot,
  output logic [3:0][6:0] row_least_magnitude,
  output logic [3:0]      row_low,
  output logic [3:0]      row_high,
  output logic [5:0]      row_syndrome,
  output logic            row_parity
);

  // Four least reliable slots in order of increasing (magnitude, slot)
  logic [3:0][5:0] least_slot;
  logic [3:0][6:0] least_magnitude;
  logic [3:0]      least_low;
  logic [3:0]      least_high;
  logic [5:0]      syndrome;
  logic            parity;
  logic [5:0]      post_syndrome;
  logic            post_parity;

  logic [3:0][5:0] next_slot;
  logic [3:0][6:0] next_magnitude;
  logic [3:0]      next_low;
  logic [3:0]      next_high;
  logic            next_parity;
  logic [5:0]      next_post_syndrome;
  logic            next_post_parity;
  logic [3:0]      below;
  logic [3:0]      reduced;

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------
  // Entry i is still empty while slot <= i, so slot 0 restarts the list. A
  // later slot of equal magnitude is placed behind, which keeps ties in slot
  // order.
  always_comb begin
    for (int i = 0; i < 4; i++)
      below[i] = (slot <= 6'(i)) || (magnitude < least_magnitude[i]);
  end

  // Magnitude less one, clipped to 0 to 15
  assign reduced = (magnitude == 7'd0) ? 4'd0 :
                   (magnitude > 7'd16) ? 4'd15 : 4'(magnitude - 7'd1);

  always_comb begin
    next_slot[0]      = below[0] ? slot : least_slot[0];
    next_magnitude[0] = below[0] ? magnitude : least_magnitude[0];
    for (int i = 1; i < 4; i++) begin
      next_slot[i]      = below[i - 1] ? least_slot[i - 1] :
                          below[i]     ? slot : least_slot[i];
      next_magnitude[i] = below[i - 1] ? least_magnitude[i - 1] :
                          below[i]     ? magnitude : least_magnitude[i];
    end
    next_low  = below[0] ? reduced : least_low;
    next_high = below[0] ? least_low : below[1] ? reduced : least_high;
  end

  // --------------------------------------------------------------------------
  // Syndromes and parities
  // --------------------------------------------------------------------------
  assign next_syndrome      = ((slot == 6'd0) ? 6'd0 : syndrome) ^ (hard ? slot : 6'd0);
  assign next_parity        = ((slot == 6'd0) ? 1'b0 : parity) ^ hard;
  assign next_post_syndrome = ((slot == 6'd0) ? 6'd0 : post_syndrome) ^ (post_hard ? slot : 6'd0);
  assign next_post_parity   = ((slot == 6'd0) ? 1'b0 : post_parity) ^ post_hard;

  assign next_least_slot = next_slot[1:0];

  // --------------------------------------------------------------------------
  // Running state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (advance && valid) begin
      least_slot      <= next_slot;
      least_magnitude <= next_magnitude;
      least_low       <= next_low;
      least_high      <= next_high;
      syndrome        <= next_syndrome;
      parity          <= next_parity;
      post_syndrome   <= next_post_syndrome;
      post_parity     <= next_post_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Row summary
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (advance && valid && last) begin
      row_hamming         <= hamming;
      row_pass            <= !next_post_parity && (!hamming || next_post_syndrome == 6'd0);
      row_least_slot      <= next_slot;
      row_least_magnitude <= next_magnitude;
      row_low             <= next_low;
      row_high            <= next_high;
      row_syndrome        <= next_syndrome;
      row_parity          <= next_parity;
    end
  end

endmodule
