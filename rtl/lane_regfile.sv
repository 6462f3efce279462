// ============================================================================
// lane_regfile.sv
// Lane register file of v values
// ============================================================================

module lane_regfile (
  input  logic            clk,
  input  logic            advance,

  // Write port, one entry per slot
  input  logic            write_enable,
  input  logic [5:0]      write_address,
  input  logic [7:0]      write_data,
  input  logic            save,

  // Read ports
  input  logic [3:0][5:0] chase_address,
  output logic [3:0][6:0] chase_magnitude,
  input  logic [5:0]      output_address,
  output logic [7:0]      output_data,
  output logic [63:0]     hard
);

  // An entry is {hard decision, magnitude} of one v value.
  logic [63:0][7:0] entry;
  logic [2:1][6:0]  saved;

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < 64; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (advance && write_enable && write_address == 6'(e))
        entry[e] <= write_data;
    end
    assign hard[e] = entry[e][7];
  end

  // --------------------------------------------------------------------------
  // Saved entries
  // --------------------------------------------------------------------------
  // A row's entry j is read for its output in the cycle in which the next
  // row may overwrite it, so one word serves both rows. The Chase reads of
  // group c come c cycles after the row, when entries 1 to c - 1 can already
  // hold the next row; entries 1 and 2 are saved for them at the row's end.
  always_ff @(posedge clk) begin
    if (advance && save) begin
      saved[1] <= entry[1][6:0];
      saved[2] <= entry[2][6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  logic [63:0][6:0] chase_entry;

  always_comb begin
    for (int e = 0; e < 64; e++)
      chase_entry[e] = entry[e][6:0];
    chase_entry[1] = saved[1];
    chase_entry[2] = saved[2];
  end

  // One-hot selection, which maps to AND-OR trees rather than a shifter
  always_comb begin
    chase_magnitude = '0;
    output_data     = '0;
    for (int e = 0; e < 64; e++) begin
      for (int p = 0; p < 4; p++)
        if (chase_address[p] == 6'(e))
          chase_magnitude[p] = chase_magnitude[p] | chase_entry[e];
      if (output_address == 6'(e))
        output_data = output_data | entry[e];
    end
  end

endmodule
