// ============================================================================
// reg_block.sv
// cfg_clk registers and register port
// ============================================================================

module reg_block
  import gldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_seen,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing, cfg half
  output logic        transfer_start,
  output logic [49:0] transfer_request,
  input  logic        transfer_idle,
  input  logic        transfer_done,
  input  logic [31:0] transfer_response
);

  logic [5:0]  limit;
  logic [29:0] table_low;
  logic [4:0]  table_index;
  logic        ack_q;
  logic        access_pending;
  logic        transfer_for_access;
  logic        settings_due;

  // Access decode
  logic        new_access;
  logic        needs_core;
  logic        is_limit_write;
  logic [5:0]  limit_written;
  logic [31:0] local_rdata;

  assign new_access     = reg_req && !ack_q && !access_pending;
  assign is_limit_write = reg_write && (reg_addr == REG_LIMIT);
  assign limit_written  = (reg_wdata[5:0] == 6'd0) ? 6'd1 : reg_wdata[5:0];

  always_comb begin
    if (reg_write) begin
      needs_core = (reg_addr == REG_LIMIT) || (reg_addr == REG_TABLE_COMMIT);
    end else begin
      needs_core = (reg_addr == REG_STATUS)
                || (reg_addr == REG_DECODED)
                || (reg_addr == REG_FAILED)
                || (reg_addr == REG_TABLE_READ_LOW)
                || (reg_addr == REG_TABLE_READ_HIGH);
    end
  end

  always_comb begin
    case (reg_addr)
      REG_ID:          local_rdata = ID_VALUE;
      REG_LIMIT:       local_rdata = {26'd0, limit};
      REG_TABLE_LOW:   local_rdata = {2'd0, table_low};
      REG_TABLE_INDEX: local_rdata = {27'd0, table_index};
      default:         local_rdata = 32'd0;
    endcase
  end

  // Transfer word: register address, table index, invert, 40 data bits
  logic        start_settings;
  logic        start_access;
  logic [49:0] access_word;
  logic [49:0] settings_word;

  assign settings_word = {REG_LIMIT[3:0], 5'd0, 1'b0, 34'd0, limit};

  always_comb begin
    access_word = {reg_addr[3:0], 5'd0, 1'b0, 40'd0};
    if (is_limit_write) begin
      access_word[5:0] = limit_written;
    end else if (reg_write) begin
      access_word[45:41] = reg_wdata[20:16];
      access_word[40]    = reg_wdata[31];
      access_word[39:0]  = {reg_wdata[9:0], table_low};
    end else begin
      access_word[45:41] = table_index;
    end
  end

  // Settings go first, so the core copy is valid again as early as possible
  assign start_settings   = transfer_idle && settings_due;
  assign start_access     = transfer_idle && !settings_due && new_access && needs_core;
  assign transfer_start   = start_settings || start_access;
  assign transfer_request = start_settings ? settings_word : access_word;

  // Registers and access sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      limit               <= LIMIT_RESET;
      table_low           <= 30'd0;
      table_index         <= 5'd0;
      ack_q               <= 1'b0;
      access_pending      <= 1'b0;
      transfer_for_access <= 1'b0;
      settings_due        <= 1'b1;
    end else begin
      ack_q <= 1'b0;

      if (new_access && !needs_core) begin
        ack_q <= 1'b1;
        if (reg_write && reg_addr == REG_TABLE_LOW) begin
          table_low <= reg_wdata[29:0];
        end
        if (reg_write && reg_addr == REG_TABLE_INDEX) begin
          table_index <= reg_wdata[4:0];
        end
      end

      if (start_settings) begin
        settings_due        <= 1'b0;
        transfer_for_access <= 1'b0;
      end

      if (start_access) begin
        access_pending      <= 1'b1;
        transfer_for_access <= 1'b1;
        if (is_limit_write) begin
          limit <= limit_written;
        end
      end

      if (transfer_done && transfer_for_access) begin
        access_pending <= 1'b0;
        ack_q          <= 1'b1;
      end

      // A core reset invalidates the core copy, so it is sent again after
      if (core_rst_seen) begin
        settings_due <= 1'b1;
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (new_access && !needs_core) begin
      reg_rdata <= reg_write ? 32'd0 : local_rdata;
    end else if (transfer_done && transfer_for_access) begin
      reg_rdata <= reg_write ? 32'd0 : transfer_response;
    end
  end

  assign reg_ack = ack_q && !rst;

endmodule
