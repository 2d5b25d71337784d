// ----------------------------------------------------------------------------
// rdp_decode_11b7s.sv : seven PAM3 digit codes to eleven bits
// ----------------------------------------------------------------------------

module rdp_decode_11b7s (
  input  logic [13:0] digits,
  output logic [10:0] value,
  output logic        illegal
);

  logic [6:0][1:0] digit;
  logic [6:0]      slicer_error;
  logic [11:0]     group_value;

  // code 11 is a slicer error, which counts as 1
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      digit[k][1]     = digits[2*k+1] & ~digits[2*k];
      digit[k][0]     = digits[2*k];
      slicer_error[k] = digits[2*k+1] & digits[2*k];
    end
  end

  // base-3 value, c0 least significant
  assign group_value = 12'(digit[0])
                     + 12'(digit[1]) * 12'd3
                     + 12'(digit[2]) * 12'd9
                     + 12'(digit[3]) * 12'd27
                     + 12'(digit[4]) * 12'd81
                     + 12'(digit[5]) * 12'd243
                     + 12'(digit[6]) * 12'd729;

  assign value   = group_value[10:0];
  assign illegal = group_value[11] | (|slicer_error);

endmodule
