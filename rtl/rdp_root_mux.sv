// ----------------------------------------------------------------------------
// rdp_root_mux.sv : top clock root multiplexer for scan shift
// ----------------------------------------------------------------------------

module rdp_root_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  // The kit's AO22 is instantiated because synthesis maps the plain mux to
  // OA222x2 with the clock on two inputs, 39 ps from clock to output at SS
  // in front of the whole core tree. test_mode is static, so the AND-OR
  // form needs no hazard cover.
  assign functional = ~test_mode;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
