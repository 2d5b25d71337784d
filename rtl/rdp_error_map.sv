// ----------------------------------------------------------------------------
// rdp_error_map.sv : training step and capture buffer of one device
// ----------------------------------------------------------------------------

module rdp_error_map (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  // training step
  input  logic         train_start,
  input  logic [32:0]  train_pattern,
  input  logic [19:0]  train_length,
  input  logic [7:0]   train_entry,
  input  logic [3:0]   rd_valid,
  input  logic [107:0] errors,
  output logic [32:0]  pattern,
  output logic         step_clear,
  output logic         step_active,
  output logic         running,

  // capture-buffer reads from csr_clk
  input  logic         capture_request,
  input  logic [11:2]  read_address,
  output logic         capture_ack,
  output logic [31:0]  capture_data
);

  // core reset, registered again next to this unit
  logic core_rst_q_n;

  always_ff @(posedge clk)
    core_rst_q_n <= core_reset_n;

  logic [19:0]  remaining_q;
  logic [7:0]   entry_q;
  logic         write_q;
  logic [19:0]  count;
  logic         request_q;
  logic [11:2]  address_q;
  logic         in_flight_q;
  logic         read_now;
  logic [127:0] entry_data;

  assign step_clear = train_start;
  assign running    = step_active | write_q;

  // ==========================================================================
  // Step
  // ==========================================================================
  // remaining_q counts the compare cycles left, this one included, and a
  // length of 0 ends after one cycle like a length of 1.
  // A start during a step abandons it without a write. A start in the
  // write cycle lets that write finish, because the SRAM samples the old
  // errors at the same edge that clears them.
  always_ff @(posedge clk) begin
    if (!core_rst_q_n) begin
      step_active <= 1'b0;
      write_q     <= 1'b0;
      remaining_q <= '0;
      entry_q     <= '0;
      pattern     <= '0;
    end else if (train_start) begin
      step_active <= 1'b1;
      write_q     <= 1'b0;
      remaining_q <= train_length;
      entry_q     <= train_entry;
      pattern     <= train_pattern;
    end else begin
      write_q <= 1'b0;
      if (step_active) begin
        if (remaining_q <= 20'd1) begin
          step_active <= 1'b0;
          write_q     <= 1'b1;
        end else begin
          remaining_q <= remaining_q - 20'd1;
        end
      end
    end
  end

  rdp_sat_counter #(
    .WIDTH (20)
  ) u_count (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (~core_rst_q_n | train_start),
    .increment (step_active & (&rd_valid)),
    .count     (count)
  );

  // ==========================================================================
  // Capture buffer
  // ==========================================================================
  // A read waits for a training write in the same cycle, so it returns the
  // new entry. During a core reset the acknowledge follows the request and
  // a pending read is answered on csr_clk with SLVERR.
  assign read_now = (request_q != capture_ack) & ~in_flight_q & ~write_q;

  always_ff @(posedge clk) begin
    request_q <= capture_request;
    address_q <= read_address;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_q_n) begin
      in_flight_q <= 1'b0;
      capture_ack <= request_q;
    end else begin
      in_flight_q <= read_now;
      if (in_flight_q)
        capture_ack <= ~capture_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight_q)
      capture_data <= entry_data[32*address_q[3:2] +: 32];
  end

  rdp_sram_1p_256x128 u_capture (
    .clk     (clk),
    .enable  (write_q | read_now),
    .write   (write_q),
    .address (write_q ? entry_q : address_q[11:4]),
    .wdata   ({count, errors}),
    .rdata   (entry_data)
  );

endmodule
