// ----------------------------------------------------------------------------
// rdp_sat_counter.sv : saturating event counter with clock gate
// ----------------------------------------------------------------------------

module rdp_sat_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic gated_clk;

  rdp_clock_gate u_gate (
    .clk       (clk),
    .enable    (clear | increment),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (clear)
      count <= '0;
    else if (increment && !(&count))
      count <= count + 1'b1;
  end

endmodule
