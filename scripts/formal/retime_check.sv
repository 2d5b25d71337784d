// ----------------------------------------------------------------------------
// retime_check.sv : release 1.2's pin stages against the retimed ones
// ----------------------------------------------------------------------------

module retime_check (
  input logic        clk,
  input logic        run,
  input logic [41:0] symbols,
  input logic [4:0]  shift,
  input logic [1:0]  group_back
);

  logic [32:0] before_data;
  logic        before_illegal;
  logic [32:0] after_data;
  logic        after_illegal;

  retime_before u_before (
    .clk        (clk),
    .run        (run),
    .symbols    (symbols),
    .shift      (shift),
    .group_back (group_back),
    .data_q     (before_data),
    .illegal_q  (before_illegal)
  );

  retime_after u_after (
    .clk        (clk),
    .run        (run),
    .symbols    (symbols),
    .shift      (shift),
    .group_back (group_back),
    .data_q     (after_data),
    .illegal_q  (after_illegal)
  );

  // Reset at the first edge
  logic started_q = 1'b0;

  always_ff @(posedge clk)
    started_q <= 1'b1;

  always_comb begin
    if (!started_q)
      assume (!run);
    else
      assert ((before_data == after_data) && (before_illegal == after_illegal));
  end

endmodule
