// ----------------------------------------------------------------------------
// rdp_lane_regs.sv : one byte's configuration registers and read-back
// ----------------------------------------------------------------------------

module rdp_lane_regs #(
  parameter int BYTE = 0
) (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        scan_en,

  // write bus
  // verilator lint_off UNUSEDSIGNAL
  // no lane register takes bits 31 and 30
  input  logic        write_strobe,
  input  logic [1:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  // verilator lint_on UNUSEDSIGNAL

  // read select
  input  logic        read_lane,
  input  logic [2:0]  read_number,
  input  logic [2:0]  read_index,

  // byte status
  input  logic [6:0]  fifo_level,
  input  logic [31:0] illegal_count,
  input  logic [31:0] crc_count,

  // register values
  output logic [5:0]  lane_offset,
  output logic [1:0]  lane_vld_delay,
  output logic [44:0] lane_shift,
  output logic [17:0] lane_group,
  output logic        lane_cfg_toggle,

  // read word of this byte
  output logic [31:0] read_data
);

  // ==========================================================================
  // Bank
  // ==========================================================================
  logic        bank_clk;
  logic [5:0]  offset_q;
  logic [1:0]  vld_delay_q;
  logic [44:0] shift_q;
  logic [17:0] group_q;
  logic        toggle_q;

  rdp_clock_gate u_gate (
    .clk       (csr_clk),
    .enable    (write_strobe | ~csr_rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!csr_rst_n) begin
      offset_q    <= 6'd16;
      vld_delay_q <= 2'd0;
      shift_q     <= '0;
      group_q     <= '0;
      toggle_q    <= 1'b0;
    end else if (write_strobe) begin
      toggle_q <= ~toggle_q;
      case (write_index)
        2'd0: begin
          if (write_mask[0])
            offset_q <= write_data[5:0];
          if (write_mask[8])
            vld_delay_q <= write_data[9:8];
        end
        2'd1: shift_q[29:0]  <= (shift_q[29:0] & ~write_mask[29:0]) | (write_data[29:0] & write_mask[29:0]);
        2'd2: shift_q[44:30] <= (shift_q[44:30] & ~write_mask[14:0]) | (write_data[14:0] & write_mask[14:0]);
        default: group_q <= (group_q & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
      endcase
    end
  end

  assign lane_offset     = offset_q;
  assign lane_vld_delay  = vld_delay_q;
  assign lane_shift      = shift_q;
  assign lane_group      = group_q;
  assign lane_cfg_toggle = toggle_q;

  // ==========================================================================
  // Read data
  // ==========================================================================
  // Zero unless this byte is addressed, so the bytes' words can be ORed
  // along the strip
  always_comb begin
    read_data = '0;
    if (read_lane && read_number == 3'(BYTE)) begin
      case (read_index)
        3'd0: read_data = {22'b0, vld_delay_q, 2'b0, offset_q};
        3'd1: read_data = {2'b0, shift_q[29:0]};
        3'd2: read_data = {17'b0, shift_q[44:30]};
        3'd3: read_data = {14'b0, group_q};
        3'd4: read_data = {25'b0, fifo_level};
        3'd5: read_data = illegal_count;
        3'd6: read_data = crc_count;
        default: read_data = '0;
      endcase
    end
  end

endmodule
