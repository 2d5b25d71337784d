// ----------------------------------------------------------------------------
// rdp_crc_check.sv : CRC-11 check of the three groups of a word
// ----------------------------------------------------------------------------

module rdp_crc_check (
  input  logic [263:0] data,
  input  logic [32:0]  edc,
  output logic         error
);

  // P(x) = x^11 + x^9 + x^8 + x^7 + x^2 + 1, x^11 implied
  localparam logic [10:0] POLY = 11'b011_1000_0101;

  // x^exponent mod P(x)
  function automatic logic [10:0] x_power(int exponent);
    logic [10:0] remainder;
    logic        carry;
    remainder = 11'd1;
    for (int e = 0; e < exponent; e++) begin
      carry     = remainder[10];
      remainder = {remainder[9:0], 1'b0};
      if (carry)
        remainder = remainder ^ POLY;
    end
    return remainder;
  endfunction

  // data bits m_j that enter check bit i: coefficient of x^i in x^(11+j)
  function automatic logic [87:0] data_mask(logic [3:0] bit_index);
    logic [87:0] mask;
    logic [10:0] term;
    for (int j = 0; j < 88; j++) begin
      term    = x_power(11 + j);
      mask[j] = term[bit_index];
    end
    return mask;
  endfunction

  // all-ones preset: x^88 (1 + x + ... + x^10) mod P(x)
  function automatic logic [10:0] preset_term();
    logic [10:0] sum;
    sum = '0;
    for (int t = 0; t < 11; t++)
      sum = sum ^ x_power(88 + t);
    return sum;
  endfunction

  localparam logic [10:0] PRESET = preset_term();

  logic [2:0] group_error;

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic [87:0] message;
    logic [10:0] check;

    // m_j = bit i of group g of DQ pin p, j = 11p + i
    for (genvar p = 0; p < 8; p++) begin : g_pin
      assign message[11*p +: 11] = data[33*p + 11*g +: 11];
    end

    for (genvar i = 0; i < 11; i++) begin : g_bit
      localparam logic [87:0] MASK = data_mask(4'(i));
      assign check[i] = (^(message & MASK)) ^ PRESET[i];
    end

    assign group_error[g] = (check != edc[11*g +: 11]);
  end

  assign error = |group_error;

endmodule
