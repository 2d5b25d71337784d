// ----------------------------------------------------------------------------
// rdp_sync.sv : two-flop synchronizer
// ----------------------------------------------------------------------------

module rdp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Every bit is its own chain. A bus passed through here must change one
  // bit at a time (Gray code) or be held stable by a handshake.
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
