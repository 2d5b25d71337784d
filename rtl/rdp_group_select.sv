// ----------------------------------------------------------------------------
// rdp_group_select.sv : decoders and group select of one pin
// ----------------------------------------------------------------------------

module rdp_group_select (
  input  logic        clk,
  input  logic        run,
  input  logic [41:0] digits,
  input  logic [1:0]  group_back,
  output logic [32:0] data_q,
  output logic        illegal_q
);

  logic [2:0][10:0] value;
  logic [2:0]       illegal;

  // G[3n-2] and G[3n-1], from the previous word
  logic [1:0][10:0] value_history_q;
  logic [1:0]       illegal_history_q;

  logic [4:0][10:0] value_sequence;
  logic [4:0]       illegal_sequence;
  logic [2:0][10:0] value_selected;
  logic [2:0]       illegal_selected;

  // three decoders
  for (genvar g = 0; g < 3; g++) begin : g_decode
    rdp_decode_11b7s u_decode (
      .digits  (digits[14*g +: 14]),
      .value   (value[g]),
      .illegal (illegal[g])
    );
  end

  // G[3n-2] to G[3n+2]
  assign value_sequence   = {value, value_history_q};
  assign illegal_sequence = {illegal, illegal_history_q};

  // Z[n][g] = G[3n + g - b]
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      case (group_back)
        2'd0:    value_selected[g] = value_sequence[g+2];
        2'd1:    value_selected[g] = value_sequence[g+1];
        default: value_selected[g] = value_sequence[g];
      endcase
      case (group_back)
        2'd0:    illegal_selected[g] = illegal_sequence[g+2];
        2'd1:    illegal_selected[g] = illegal_sequence[g+1];
        default: illegal_selected[g] = illegal_sequence[g];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      data_q            <= '0;
      illegal_q         <= 1'b0;
      value_history_q   <= '0;
      illegal_history_q <= '0;
    end else begin
      data_q            <= value_selected;
      illegal_q         <= |illegal_selected;
      value_history_q   <= value[2:1];
      illegal_history_q <= illegal[2:1];
    end
  end

endmodule
