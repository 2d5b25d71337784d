// ----------------------------------------------------------------------------
// xprop_unreset_bvalid.sv : register file with an unreset write response
// ----------------------------------------------------------------------------

module rdp_csr (
  input  logic              csr_clk,
  input  logic              csr_rst_n,
  input  logic              scan_en,

  // AXI4-Lite slave
  // verilator lint_off UNUSEDSIGNAL
  // bits [1:0] of both addresses are ignored
  input  logic [15:0]       axi_awaddr,
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  output logic [1:0]        axi_bresp,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  input  logic [15:0]       axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              axi_arvalid,
  output logic              axi_arready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic              axi_rvalid,
  input  logic              axi_rready,

  // register values
  output logic              csr_reset_n_q,
  output logic [7:0]        lane_en,
  output logic [1:0][32:0]  train_pattern,
  output logic [1:0][19:0]  train_length,
  output logic [1:0][7:0]   train_entry,

  // writes carried out on core_clk
  output logic              cmd_toggle,
  output logic              sticky_toggle,
  output logic [1:0]        ref_toggle,
  output logic [31:0]       write_data,
  output logic [31:0]       write_mask,

  // byte registers above the partitions
  output logic [7:0]        lane_write,
  output logic [1:0]        lane_write_index,
  output logic              read_lane,
  input  logic [31:0]       lane_read_data,

  // reads of core-domain values
  output logic [11:2]       read_address,
  output logic [1:0]        capture_request,
  input  logic [1:0]        capture_ack,
  input  logic [1:0][31:0]  capture_data,
  input  logic              core_reset_seen,
  input  logic [24:0]       status,
  input  logic [19:0]       sticky,
  input  logic [1:0][31:0]  align_ref,
  input  logic [1:0][31:0]  word_count
);

  localparam logic [31:0] ID_VALUE = 32'h5244_5001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_LOOKUP,
    READ_CAPTURE,
    READ_RESPOND
  } read_state_t;

  // ==========================================================================
  // Handshake state
  // ==========================================================================
  logic        aw_held_q;
  logic [15:2] aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        write_grant_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;

  read_state_t read_state_q;
  read_state_t read_state_next;
  logic [15:2] ar_addr_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic write_now;
  logic aw_held_next;
  logic w_held_next;
  logic b_valid_next;
  logic write_grant_next;
  logic idle_next;
  logic start_write;
  logic start_read;

  // Every handshake output comes from a flop. A request is granted in the
  // cycle after its valid is seen on an idle slave, and a write valid wins
  // over a read valid seen in the same cycle.
  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid  = b_valid_q;
  assign axi_bresp   = b_resp_q;
  assign axi_rvalid  = (read_state_q == READ_RESPOND);
  assign axi_rdata   = r_data_q;
  assign axi_rresp   = r_resp_q;

  assign aw_accept = axi_awvalid & awready_q;
  assign w_accept  = axi_wvalid & wready_q;
  assign ar_accept = axi_arvalid & arready_q;
  assign write_now = aw_held_q & w_held_q;

  assign aw_held_next = (aw_held_q & ~write_now) | aw_accept;
  assign w_held_next  = (w_held_q & ~write_now) | w_accept;
  assign b_valid_next = write_now | (b_valid_q & ~axi_bready);

  assign idle_next   = ~(write_grant_q & ~write_now) & ~b_valid_next
                     & (read_state_next == READ_IDLE) & ~(arready_q & ~ar_accept);
  assign start_write = idle_next & (axi_awvalid | axi_wvalid);
  assign start_read  = idle_next & ~axi_awvalid & ~axi_wvalid & axi_arvalid;

  assign write_grant_next = (write_grant_q & ~write_now) | start_write;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic       write_global;
  logic       write_train;
  logic       write_lane;
  logic       write_capture;
  logic [2:0] write_index;
  logic       write_mapped;
  logic [7:0] write_lane_bank;
  logic [1:0] write_train_bank;

  assign write_index   = aw_addr_q[4:2];
  assign write_global  = (aw_addr_q[15:5] == '0);
  assign write_train   = (aw_addr_q[15:6] == 10'd1);
  assign write_lane    = (aw_addr_q[15:8] == 8'd1);
  assign write_capture = (aw_addr_q[15:12] == 4'd1) | (aw_addr_q[15:12] == 4'd2);
  assign write_mapped  = (write_global & (write_index != 3'd7))
                       | (write_train & (write_index <= 3'd4))
                       | (write_lane & (write_index != 3'd7));

  always_comb begin
    for (int b = 0; b < 8; b++)
      write_lane_bank[b] = write_now & write_lane & (aw_addr_q[7:5] == 3'(b)) & (write_index <= 3'd3);
    for (int d = 0; d < 2; d++)
      write_train_bank[d] = write_now & write_train & (aw_addr_q[5] == 1'(d)) & (write_index <= 3'd3);
  end

  logic       read_global;
  logic       read_train;
  logic       read_capture;
  logic [2:0] read_index;
  logic       read_device;

  assign read_index       = ar_addr_q[4:2];
  assign read_global      = (ar_addr_q[15:5] == '0);
  assign read_train       = (ar_addr_q[15:6] == 10'd1);
  assign read_lane        = (ar_addr_q[15:8] == 8'd1);
  assign read_capture     = (ar_addr_q[15:12] == 4'd1) | (ar_addr_q[15:12] == 4'd2);
  assign read_device      = ar_addr_q[5];

  // ==========================================================================
  // AXI state
  // ==========================================================================
  always_comb begin
    read_state_next = read_state_q;
    case (read_state_q)
      READ_IDLE:
        if (ar_accept)
          read_state_next = READ_LOOKUP;
      READ_LOOKUP:
        if (read_capture && !core_reset_seen)
          read_state_next = READ_CAPTURE;
        else
          read_state_next = READ_RESPOND;
      READ_CAPTURE:
        if (core_reset_seen || (capture_ack[ar_addr_q[13]] == capture_request[ar_addr_q[13]]))
          read_state_next = READ_RESPOND;
      READ_RESPOND:
        if (axi_rready)
          read_state_next = READ_IDLE;
      default:
        read_state_next = READ_IDLE;
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      aw_held_q     <= 1'b0;
      w_held_q      <= 1'b0;
      b_resp_q      <= OKAY;
      write_grant_q <= 1'b0;
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      read_state_q  <= READ_IDLE;
    end else begin
      aw_held_q     <= aw_held_next;
      w_held_q      <= w_held_next;
      b_valid_q     <= b_valid_next;
      write_grant_q <= write_grant_next;
      awready_q     <= write_grant_next & ~aw_held_next;
      wready_q      <= write_grant_next & ~w_held_next;
      arready_q     <= (arready_q & ~ar_accept) | start_read;
      read_state_q  <= read_state_next;
      if (write_now)
        b_resp_q <= (write_mapped & ~write_capture) ? OKAY : SLVERR;
    end
  end

  // request registers, used only while their held flags are set
  always_ff @(posedge csr_clk) begin
    if (aw_accept)
      aw_addr_q <= axi_awaddr[15:2];
    if (w_accept) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
    if (ar_accept)
      ar_addr_q <= axi_araddr[15:2];
  end

  assign write_data   = w_data_q;
  assign read_address = ar_addr_q[11:2];

  // reset copy for the core domain
  always_ff @(posedge csr_clk)
    csr_reset_n_q <= csr_rst_n;

  // ==========================================================================
  // Register banks
  // ==========================================================================
  logic [31:0] strobe_mask;

  always_comb begin
    for (int i = 0; i < 32; i++)
      strobe_mask[i] = w_strb_q[i / 8];
  end

  assign write_mask = strobe_mask;

  // global
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      lane_en       <= '0;
      cmd_toggle    <= 1'b0;
      sticky_toggle <= 1'b0;
      ref_toggle    <= '0;
    end else if (write_now && write_global) begin
      case (write_index)
        3'd1: if (w_strb_q[0]) lane_en <= w_data_q[7:0];
        3'd2: cmd_toggle    <= ~cmd_toggle;
        3'd4: sticky_toggle <= ~sticky_toggle;
        3'd5: ref_toggle[0] <= ~ref_toggle[0];
        3'd6: ref_toggle[1] <= ~ref_toggle[1];
        default: ;
      endcase
    end
  end

  // write bus of the lane banks, which stand in rdp_lane_regs above each byte
  assign lane_write       = write_lane_bank;
  assign lane_write_index = write_index[1:0];

  // training banks
  for (genvar d = 0; d < 2; d++) begin : g_train_bank
    logic        bank_clk;
    logic [32:0] pattern_q;
    logic [19:0] length_q;
    logic [7:0]  entry_q;

    rdp_clock_gate u_gate (
      .clk       (csr_clk),
      .enable    (write_train_bank[d] | ~csr_rst_n),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!csr_rst_n) begin
        pattern_q <= '0;
        length_q  <= 20'd1024;
        entry_q   <= '0;
      end else if (write_train_bank[d]) begin
        case (write_index[1:0])
          2'd0: pattern_q[31:0] <= (pattern_q[31:0] & ~strobe_mask) | (w_data_q & strobe_mask);
          2'd1: if (w_strb_q[0]) pattern_q[32] <= w_data_q[0];
          2'd2: length_q <= (length_q & ~strobe_mask[19:0]) | (w_data_q[19:0] & strobe_mask[19:0]);
          default: if (w_strb_q[0]) entry_q <= w_data_q[7:0];
        endcase
      end
    end

    assign train_pattern[d] = pattern_q;
    assign train_length[d]  = length_q;
    assign train_entry[d]   = entry_q;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b0;
    if (read_global) begin
      read_mapped = (read_index != 3'd7);
      case (read_index)
        3'd0: read_value = ID_VALUE;
        3'd1: read_value = {24'b0, lane_en};
        3'd3: read_value = {7'b0, status};
        3'd4: read_value = {12'b0, sticky};
        3'd5: read_value = align_ref[0];
        3'd6: read_value = align_ref[1];
        default: read_value = '0;
      endcase
    end else if (read_train) begin
      read_mapped = (read_index <= 3'd4);
      case (read_index)
        3'd0: read_value = train_pattern[read_device][31:0];
        3'd1: read_value = {31'b0, train_pattern[read_device][32]};
        3'd2: read_value = {12'b0, train_length[read_device]};
        3'd3: read_value = {24'b0, train_entry[read_device]};
        3'd4: read_value = word_count[read_device];
        default: read_value = '0;
      endcase
    end else if (read_lane) begin
      read_mapped = (read_index != 3'd7);
      read_value  = lane_read_data;
    end
  end

  // response data
  always_ff @(posedge csr_clk) begin
    case (read_state_q)
      READ_LOOKUP: r_data_q <= read_capture ? '0 : read_value;
      READ_CAPTURE: r_data_q <= core_reset_seen ? '0 : capture_data[ar_addr_q[13]];
      default: ;
    endcase
  end

  // response code, known from reset on
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n)
      r_resp_q <= OKAY;
    else begin
      case (read_state_q)
        READ_LOOKUP: r_resp_q <= (read_mapped & ~read_capture) ? OKAY : SLVERR;
        READ_CAPTURE: r_resp_q <= core_reset_seen ? SLVERR : OKAY;
        default: ;
      endcase
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n)
      capture_request <= '0;
    else if (read_state_q == READ_LOOKUP && read_capture && !core_reset_seen)
      capture_request[ar_addr_q[13]] <= ~capture_request[ar_addr_q[13]];
  end

endmodule
