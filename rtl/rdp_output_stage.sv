// ----------------------------------------------------------------------------
// rdp_output_stage.sv : C2 output register of one device
// ----------------------------------------------------------------------------

module rdp_output_stage (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              core_reset_n,
  input  logic              scan_en,
  input  logic [3:0][263:0] rd_data,
  input  logic [3:0][8:0]   rd_illegal,
  input  logic [3:0]        rd_crc_err,
  input  logic              deliver,
  input  logic              force_error,
  output logic [1055:0]     mc_rdata,
  output logic              mc_rvalid,
  output logic [3:0]        mc_rcrc_err
);

  logic       core_rst_q_n;
  logic       load;
  logic [3:0] error;

  // mc_rvalid takes the raw reset at its first edge. The alignment units
  // take it two edges later, so their words are also refused while either
  // registered copy is low, and the data register holds its word through
  // the reset instead of changing after it.
  always_ff @(posedge clk)
    core_rst_q_n <= core_reset_n;

  assign load = deliver & core_reset_n & core_rst_q_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      mc_rvalid <= 1'b0;
    else
      mc_rvalid <= load;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      error[k] = rd_crc_err[k] | (|rd_illegal[k]) | force_error;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_q_n)
      mc_rcrc_err <= '0;
    else if (load)
      mc_rcrc_err <= error;
  end

  // data, one gate per byte slice above its own partition
  for (genvar k = 0; k < 4; k++) begin : g_byte
    logic         byte_clk;
    logic [263:0] data_q;

    rdp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk)
      data_q <= rd_data[k];

    assign mc_rdata[264*k +: 264] = data_q;
  end

endmodule
