// ----------------------------------------------------------------------------
// rdp_fifo_write.sv : FIFO write pointer, sequence tag and overrun check
// ----------------------------------------------------------------------------

module rdp_fifo_write (
  input  logic       lane_clk,
  input  logic       hold,
  input  logic       status,
  input  logic       write,
  input  logic [6:0] read_gray,
  input  logic       read_active,
  output logic [5:0] address,
  output logic [3:0] tag_q,
  output logic [6:0] write_gray_q,
  output logic       overrun_q
);

  logic [6:0] write_q;
  logic [6:0] write_next;
  logic [6:0] read_gray_seen;
  logic [6:0] read_seen;
  logic       read_active_seen;
  logic       overrun_hit;
  logic       overrun_hit_q;

  // Write pointer
  // It clears at the edge after the status rises, so the core side has the
  // status before the pointer jumps.
  assign write_next = status ? 7'd0 : (write ? write_q + 7'd1 : write_q);

  always_ff @(posedge lane_clk) begin
    write_q      <= write_next;
    write_gray_q <= write_next ^ (write_next >> 1);
  end

  assign address = write_q[5:0];

  // Sequence tag
  always_ff @(posedge lane_clk) begin
    if (hold)
      tag_q <= '0;
    else
      tag_q <= tag_q + 4'd1;
  end

  // Read pointer from the core side
  rdp_sync #(
    .WIDTH (7)
  ) u_sync_read_gray (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  rdp_sync u_sync_read_active (
    .clk (lane_clk),
    .d   (read_active),
    .q   (read_active_seen)
  );

  always_comb begin
    for (int i = 0; i < 7; i++)
      read_seen[i] = ^(read_gray_seen >> i);
  end

  // Overrun: the write lands on an entry not yet read
  assign overrun_hit = write & read_active_seen & (7'(write_q - read_seen) >= 7'd64);

  // The flag is held for two cycles so that the core side cannot miss it.
  always_ff @(posedge lane_clk) begin
    if (hold) begin
      overrun_hit_q <= 1'b0;
      overrun_q     <= 1'b0;
    end else begin
      overrun_hit_q <= overrun_hit;
      overrun_q     <= overrun_hit | overrun_hit_q;
    end
  end

endmodule
