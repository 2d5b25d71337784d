// ----------------------------------------------------------------------------
// rdp_symbol_shift.sv : symbol shifter, history and digit codes of one pin
// ----------------------------------------------------------------------------

module rdp_symbol_shift #(
  parameter int FRAME_WINDOW = 21,
  parameter int SHIFT_BITS   = (FRAME_WINDOW > 16) ? 5 : 4
) (
  input  logic                  clk,
  input  logic                  run,
  input  logic [41:0]           symbols,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [41:0]           shifted_q
);

  localparam int HISTORY = FRAME_WINDOW - 1;
  localparam int WINDOW  = HISTORY + 21;

  logic [2*HISTORY-1:0] history_q;
  logic [2*WINDOW-1:0]  window;
  logic [41:0]          selected;
  logic [41:0]          digits;

  // symbol j of the window is S[21n - HISTORY + j]
  assign window = {symbols, history_q};

  // Y[k] = S[21n + k - s] is window symbol k + HISTORY - s
  assign selected = 42'(window >> (2 * (HISTORY - int'(shift))));

  // Digit codes
  // The decoders' symbol conversion is done here, ahead of the register,
  // since it does not depend on the setting. Codes 00, 01 and 11 become the
  // digits 0, 1 and 2, and a slicer error (10) becomes 11.
  for (genvar k = 0; k < 21; k++) begin : g_digit
    assign digits[2*k+1] = selected[2*k+1];
    assign digits[2*k]   = selected[2*k+1] ^ selected[2*k];
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      shifted_q <= '0;
      history_q <= '0;
    end else begin
      shifted_q <= digits;
      history_q <= window[2*WINDOW-1 -: 2*HISTORY];
    end
  end

endmodule
