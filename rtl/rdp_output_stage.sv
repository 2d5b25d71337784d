// ----------------------------------------------------------------------------
// rdp_output_stage.sv : C2 output register of one device
// ----------------------------------------------------------------------------

module rdp_output_stage (
  input  logic              clk,
  input  logic              core_rst_n,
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

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      mc_rvalid <= 1'b0;
    else
      mc_rvalid <= deliver;
  end

  // One gate per byte slice, each above its own partition. Every bit is
  // held inverted, so that the kit's flop, which has a QN output only,
  // drives its port without an inverter of its own.
  for (genvar k = 0; k < 4; k++) begin : g_byte
    logic         byte_clk;
    logic [263:0] data_n_q;
    logic         error_n_q;

    rdp_clock_gate u_gate (
      .clk       (clk),
      .enable    (deliver | ~core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!core_rst_n) begin
        data_n_q  <= '1;
        error_n_q <= 1'b1;
      end else begin
        data_n_q  <= ~rd_data[k];
        error_n_q <= ~(rd_crc_err[k] | (|rd_illegal[k]) | force_error);
      end
    end

    assign mc_rdata[264*k +: 264] = ~data_n_q;
    assign mc_rcrc_err[k]         = ~error_n_q;
  end

endmodule
