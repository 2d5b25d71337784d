// ----------------------------------------------------------------------------
// retime_pin.sv : one pin's shift and decode stages for the retiming proof
// ----------------------------------------------------------------------------

module retime_pin #(
  // the group setting is registered with the shifted word, a wrong retiming
  parameter bit GROUP_EARLY = 1'b0
) (
  input  logic        clk,
  input  logic        run,
  input  logic [41:0] symbols,
  input  logic [4:0]  shift,
  input  logic [1:0]  group_back,
  output logic [32:0] data_q,
  output logic        illegal_q
);

  logic [41:0] shifted;
  logic [1:0]  group_used;

  rdp_symbol_shift #(
    .FRAME_WINDOW (28),
    .SHIFT_BITS   (5)
  ) u_shift (
    .clk       (clk),
    .run       (run),
    .symbols   (symbols),
    .shift     (shift),
    .shifted_q (shifted)
  );

  if (GROUP_EARLY) begin : g_early
    logic [1:0] group_q;

    always_ff @(posedge clk)
      group_q <= run ? group_back : 2'd0;

    assign group_used = group_q;
  end else begin : g_direct
    assign group_used = group_back;
  end

  // by position, since the word's port is named for what it carries
  rdp_group_select u_group (clk, run, shifted, group_used, data_q, illegal_q);

endmodule
