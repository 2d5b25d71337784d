// ----------------------------------------------------------------------------
// rdp_compare_slice.sv : training compare of one byte
// ----------------------------------------------------------------------------

module rdp_compare_slice (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [263:0] rd_data,
  input  logic [32:0]  rd_edc,
  input  logic [8:0]   rd_illegal,
  input  logic         rd_valid,
  input  logic [32:0]  pattern,
  input  logic         step_clear,
  input  logic         step_active,
  output logic [26:0]  errors
);

  // core reset, registered again next to this unit
  logic core_rst_q_n;

  always_ff @(posedge clk)
    core_rst_q_n <= core_reset_n;

  logic [296:0] pins;
  logic [26:0]  mismatch;
  logic         compare;
  logic         slice_clk;

  assign pins    = {rd_edc, rd_data};
  assign compare = step_active & rd_valid;

  // error bit 3p + g: group g of pin p differs, or pin p is illegal
  always_comb begin
    for (int p = 0; p < 9; p++)
      for (int g = 0; g < 3; g++)
        mismatch[3*p + g] = (pins[33*p + 11*g +: 11] != pattern[11*g +: 11]) | rd_illegal[p];
  end

  rdp_clock_gate u_gate (
    .clk       (clk),
    .enable    (step_clear | compare | ~core_rst_q_n),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (!core_rst_q_n || step_clear)
      errors <= '0;
    else if (compare)
      errors <= errors | mismatch;
  end

endmodule
