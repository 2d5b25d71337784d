// ----------------------------------------------------------------------------
// rdp_toggle_pulse.sv : register-clock toggle to one core-cycle pulse
// ----------------------------------------------------------------------------

module rdp_toggle_pulse #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             drop,
  input  logic [WIDTH-1:0] toggle,
  output logic [WIDTH-1:0] pulse
);

  logic [WIDTH-1:0] seen_q;
  logic [WIDTH-1:0] taken_q;

  // The toggle comes from csr_clk, which is phase-aligned with this clock,
  // so it is sampled on a timed path without a synchronizer. While drop is
  // high both flops follow the toggle and a change is absorbed unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q  <= '0;
      taken_q <= '0;
    end else if (drop) begin
      seen_q  <= toggle;
      taken_q <= toggle;
    end else begin
      seen_q  <= toggle;
      taken_q <= seen_q;
    end
  end

  assign pulse = seen_q ^ taken_q;

endmodule
