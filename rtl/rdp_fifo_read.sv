// ----------------------------------------------------------------------------
// rdp_fifo_read.sv : FIFO read pointer, release, level and errors
// ----------------------------------------------------------------------------

module rdp_fifo_read (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       status_seen,
  input  logic       lane_enabled,
  input  logic [5:0] cfg_offset,
  input  logic       fifo_release,
  input  logic       fifo_rd_en,
  input  logic [6:0] write_gray,
  input  logic       overrun,
  output logic [5:0] address,
  output logic       read,
  output logic       read_q,
  output logic       read_stale_q,
  output logic [6:0] read_gray_q,
  output logic       read_active_q,
  output logic [6:0] fifo_level,
  output logic       fifo_underrun,
  output logic       fifo_overrun
);

  logic [6:0] write_gray_seen;
  logic [6:0] write_seen;
  logic [6:0] read_base_q;
  logic       advance_q;
  logic [6:0] read_ptr;
  logic [6:0] load_value;
  logic [5:0] offset_q;
  logic [6:0] write_last_q;
  logic [6:0] fresh_q;
  logic [6:0] fresh_sum;
  logic [5:0] stale_start;
  logic [5:0] stale_q;
  logic [6:0] distance;
  logic [6:0] level;
  logic       released_q;
  logic [1:0] arm_q;
  logic       release_load;
  logic       overrun_seen;
  logic [2:0] settle_q;

  // Write pointer from the lane side
  rdp_sync #(
    .WIDTH (7)
  ) u_sync_write_gray (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 7; i++)
      write_seen[i] = ^(write_gray_seen >> i);
  end

  rdp_sync u_sync_overrun (
    .clk (core_clk),
    .d   (overrun),
    .q   (overrun_seen)
  );

  // Release and read
  assign release_load = fifo_release & ~status_seen;
  assign read         = fifo_rd_en & released_q & ~status_seen;

  // Read pointer
  // A read advances the pointer one cycle later, through advance_q, so that
  // the late fifo_rd_en reaches only the SRAM enables and two flops.
  assign read_ptr = read_base_q + 7'(advance_q);
  assign address  = read_ptr[5:0];

  // The load places the entries written offset to offset + 1 cycles ago at
  // the first read edge, with the two-cycle lag of the synchronizer. The
  // offset is registered because the port arrives late in the cycle, and a
  // register write always precedes the release by several cycles.
  always_ff @(posedge core_clk) begin
    offset_q <= cfg_offset;
  end

  assign load_value = write_seen - 7'(offset_q) + 7'd2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_base_q <= '0;
      advance_q   <= 1'b0;
    end else begin
      read_base_q <= release_load ? load_value : read_ptr;
      advance_q   <= read & ~release_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      released_q <= 1'b0;
      read_q     <= 1'b0;
    end else begin
      released_q <= release_load | (released_q & ~status_seen);
      read_q     <= read;
    end
  end

  // Entries older than the lane start
  // fresh_q counts the writes seen since the lane reset status, the lane
  // enable or the end of a core reset, up to a full FIFO. The lanes write
  // through a core reset, and core_rst_n comes two edges after the top's
  // port, so the writes counted after it were made after the port's reset. A release that reaches back past them would
  // read entries left from before the restart, or never written, so that
  // many first reads are marked stale and never come out valid.
  assign fresh_sum   = fresh_q + (write_seen - write_last_q);
  assign stale_start = (7'(offset_q) > fresh_q + 7'd2) ? 6'(7'(offset_q) - fresh_q - 7'd2) : 6'd0;

  always_ff @(posedge core_clk) begin
    write_last_q <= write_seen;
    if (!core_rst_n || status_seen || !lane_enabled)
      fresh_q <= '0;
    else if (fresh_sum > 7'd64)
      fresh_q <= 7'd64;
    else
      fresh_q <= fresh_sum;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale_q      <= '0;
      read_stale_q <= 1'b0;
    end else begin
      if (release_load)
        stale_q <= stale_start;
      else if (read && (stale_q != 6'd0))
        stale_q <= stale_q - 6'd1;
      read_stale_q <= read & (stale_q != 6'd0);
    end
  end

  // Gray copy for the lane side
  // It follows the binary pointer one cycle late, so read-active has already
  // fallen when a pointer jump from a release or a core reset reaches the
  // lane side.
  always_ff @(posedge core_clk) begin
    read_gray_q <= read_ptr ^ (read_ptr >> 1);
  end

  // Read-active flag, two cycles after the load
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || status_seen) begin
      arm_q         <= '0;
      read_active_q <= 1'b0;
    end else begin
      arm_q         <= {arm_q[0], release_load};
      read_active_q <= ~release_load & (read_active_q | arm_q[1]);
    end
  end

  // Overrun report
  // A lane flag raised before a release or a core reset is still in flight
  // for up to seven cycles after read-active falls and rises again, so the
  // flag is reported only once read-active has stood for eight cycles.
  always_ff @(posedge core_clk) begin
    if (!read_active_q)
      settle_q <= '0;
    else if (settle_q != 3'd7)
      settle_q <= settle_q + 3'd1;
  end

  assign fifo_overrun = overrun_seen & (settle_q == 3'd7);

  // Level and underrun
  assign distance = write_seen - read_ptr;

  always_comb begin
    if (status_seen)
      level = '0;
    else if (distance <= 7'd64)
      level = distance;
    else if (distance < 7'd96)
      level = 7'd64;
    else
      level = '0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_level    <= '0;
      fifo_underrun <= 1'b0;
    end else begin
      fifo_level    <= level;
      fifo_underrun <= read & ((distance == 7'd0) | (distance >= 7'd96));
    end
  end

endmodule
