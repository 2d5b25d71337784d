// ----------------------------------------------------------------------------
// rdp_cmd_pulse.sv : register writes as core pulses, reset status and hold
// ----------------------------------------------------------------------------

module rdp_cmd_pulse (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        csr_reset_n,

  // register writes on csr_clk
  input  logic        cmd_toggle,
  input  logic        sticky_toggle,
  input  logic [1:0]  ref_toggle,
  input  logic [19:0] write_data,
  input  logic [19:0] write_mask,

  // one-cycle commands
  output logic [1:0]  release_cmd,
  output logic [1:0]  save_cmd,
  output logic [1:0]  clear_cmd,
  output logic [1:0]  train_start,
  output logic [7:0]  slip_cmd,
  output logic        clear_counters,
  output logic [19:0] sticky_clear,
  output logic [1:0]  ref_write,

  // core reset toward the strip and as seen from csr_clk
  output logic        core_reset_n,
  output logic        core_reset_status,
  output logic        core_reset_seen,

  // configuration reset toward the partitions' slices
  output logic        cfg_reset_n
);

  logic        csr_rst_q_n;
  logic        cmd_pulse;
  logic        sticky_pulse;
  logic [1:0]  ref_pulse;
  logic [19:0] write_bits;

  logic [3:1]  core_rst_hist;

  always_ff @(posedge clk)
    csr_rst_q_n <= csr_reset_n;

  // Commands and sticky clears written during a core reset are dropped. A
  // toggle reaches this clock three edges after the write's handshakes, so
  // it is dropped when core_rst_n is low at the edge that samples it or at
  // any of the three before: a write whose handshakes complete at edge w is
  // lost when core_rst_n is low at any edge from w to w + 3.
  always_ff @(posedge clk)
    core_rst_hist <= {core_rst_hist[2:1], ~core_rst_n};

  rdp_toggle_pulse #(
    .WIDTH (2)
  ) u_cmd_pulse (
    .clk    (clk),
    .rst_n  (csr_rst_q_n),
    .drop   (~core_rst_n | (|core_rst_hist)),
    .toggle ({sticky_toggle, cmd_toggle}),
    .pulse  ({sticky_pulse, cmd_pulse})
  );

  // The references are kept through a core reset, and so are their writes
  rdp_toggle_pulse #(
    .WIDTH (2)
  ) u_ref_pulse (
    .clk    (clk),
    .rst_n  (csr_rst_q_n),
    .drop   (1'b0),
    .toggle (ref_toggle),
    .pulse  (ref_pulse)
  );

  assign write_bits = write_data & write_mask;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !csr_rst_q_n) begin
      release_cmd    <= '0;
      save_cmd       <= '0;
      clear_cmd      <= '0;
      train_start    <= '0;
      slip_cmd       <= '0;
      clear_counters <= 1'b0;
      sticky_clear   <= '0;
    end else begin
      release_cmd    <= cmd_pulse ? write_bits[1:0] : 2'b0;
      save_cmd       <= cmd_pulse ? write_bits[3:2] : 2'b0;
      clear_cmd      <= cmd_pulse ? write_bits[5:4] : 2'b0;
      train_start    <= cmd_pulse ? write_bits[7:6] : 2'b0;
      slip_cmd       <= cmd_pulse ? write_bits[15:8] : 8'b0;
      clear_counters <= cmd_pulse & write_bits[16];
      sticky_clear   <= sticky_pulse ? write_bits[19:0] : 20'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!csr_rst_q_n)
      ref_write <= '0;
    else
      ref_write <= ref_pulse;
  end

  // The core reset is registered here at the west port and again next to
  // each unit, so that it crosses the strip in full cycles, and the top's
  // flops take it two edges after the port. The status for the capture
  // window is stretched over those two edges, so that a capture read is
  // answered with SLVERR until the error maps have left their reset, and a
  // reset of one core cycle is seen by a csr_clk edge.
  logic core_reset_d1;
  logic core_reset_d2;

  always_ff @(posedge clk) begin
    core_reset_n      <= core_rst_n;
    core_reset_status <= ~core_rst_n;
    core_reset_d1     <= core_reset_status;
    core_reset_d2     <= core_reset_d1;
  end

  assign core_reset_seen = core_reset_status | core_reset_d1 | core_reset_d2;

  // A CSR reset can be one csr_clk cycle, and a partition needs cfg_rst_n
  // low for eight core cycles. The hold follows csr_reset_n down at once and
  // rises eight core cycles after it, one through csr_rst_q_n and seven of
  // the count.
  logic [2:0] cfg_hold_count;

  always_ff @(posedge clk) begin
    if (!csr_rst_q_n)
      cfg_hold_count <= '0;
    else if (cfg_hold_count != 3'd7)
      cfg_hold_count <= cfg_hold_count + 3'd1;
  end

  assign cfg_reset_n = csr_reset_n & (&cfg_hold_count);

endmodule
