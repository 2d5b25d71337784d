// ----------------------------------------------------------------------------
// rdp_fifo_read.sv : FIFO read pointer, release, level and errors
// ----------------------------------------------------------------------------

module rdp_fifo_read (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       status_seen,
  input  logic [5:0] cfg_offset,
  input  logic       fifo_release,
  input  logic       fifo_rd_en,
  input  logic [6:0] write_gray,
  input  logic       overrun,
  output logic [5:0] address,
  output logic       read,
  output logic       read_q,
  output logic [6:0] read_gray_q,
  output logic       read_active_q,
  output logic [6:0] fifo_level,
  output logic       fifo_underrun,
  output logic       fifo_overrun
);

  logic [6:0] write_gray_seen;
  logic [6:0] write_seen;
  logic [6:0] read_ptr_q;
  logic [6:0] distance;
  logic [6:0] level;
  logic       released_q;
  logic [1:0] arm_q;
  logic       release_load;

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
    .q   (fifo_overrun)
  );

  // Release and read
  assign release_load = fifo_release & ~status_seen;
  assign read         = fifo_rd_en & released_q & ~status_seen;
  assign address      = read_ptr_q[5:0];

  // The load places the entries written offset to offset + 1 cycles ago at
  // the first read edge, with the two-cycle lag of the synchronizer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      read_ptr_q <= '0;
    else if (release_load)
      read_ptr_q <= write_seen - 7'(cfg_offset) + 7'd2;
    else if (read)
      read_ptr_q <= read_ptr_q + 7'd1;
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

  // Gray copy for the lane side
  // It follows the binary pointer one cycle late, so read-active has already
  // fallen when a pointer jump from a release or a core reset reaches the
  // lane side.
  always_ff @(posedge core_clk) begin
    read_gray_q <= read_ptr_q ^ (read_ptr_q >> 1);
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

  // Level and underrun
  assign distance = write_seen - read_ptr_q;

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
