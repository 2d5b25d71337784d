// ----------------------------------------------------------------------------
// rdp_read_stage.sv : CRC check and output register C1
// ----------------------------------------------------------------------------

module rdp_read_stage (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         read_q,
  input  logic         read_stale_q,
  input  logic [310:0] entry,
  output logic [263:0] rd_data,
  output logic [32:0]  rd_edc,
  output logic [8:0]   rd_illegal,
  output logic         rd_valid,
  output logic [3:0]   rd_tag,
  output logic         rd_crc_err
);

  logic crc_error;
  logic gate_enable;
  logic c1_clk;

  rdp_crc_check u_crc (
    .data  (entry[263:0]),
    .edc   (entry[296:264]),
    .error (crc_error)
  );

  // Clock gate
  // The register loads after a read, and in core reset to clear.
  assign gate_enable = read_q | ~core_rst_n;

  rdp_clock_gate u_gate_c1 (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    if (!core_rst_n) begin
      rd_data    <= '0;
      rd_edc     <= '0;
      rd_illegal <= '0;
      rd_tag     <= '0;
      rd_crc_err <= 1'b0;
    end else begin
      rd_data    <= entry[263:0];
      rd_edc     <= entry[296:264];
      rd_illegal <= entry[305:297];
      rd_tag     <= entry[310:307];
      rd_crc_err <= crc_error;
    end
  end

  // A word that was not read, or is older than the lane start, is never valid.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= read_q & ~read_stale_q & entry[306];
  end

endmodule
