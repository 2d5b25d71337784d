// ----------------------------------------------------------------------------
// rdp_align.sv : alignment unit of one device
// ----------------------------------------------------------------------------

module rdp_align (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             csr_reset_n,
  input  logic             scan_en,

  // commands
  input  logic             release_cmd,
  input  logic             save_cmd,
  input  logic             clear_cmd,
  input  logic [3:0]       slip_cmd,
  input  logic             ref_write,
  input  logic [11:0]      ref_wdata,
  input  logic             ref_wvalid,
  input  logic [11:0]      ref_wmask,
  input  logic             ref_wvalid_mask,
  input  logic             clear_align_error,
  input  logic             clear_release_error,
  input  logic             clear_counters,

  // bytes of the device
  input  logic [3:0]       lane_enabled,
  input  logic [3:0]       lane_en_change,
  input  logic [3:0]       lane_reset,
  input  logic [3:0][3:0]  rd_tag,
  input  logic [3:0]       rd_valid,
  output logic [3:0]       fifo_release,
  output logic [3:0]       fifo_rd_en,

  // output stage
  output logic             deliver,
  output logic             force_error,

  // status
  output logic             released,
  output logic             report_overrun,
  output logic             aligned,
  output logic             ref_valid,
  output logic             align_error,
  output logic             release_error,
  output logic [31:0]      align_ref,
  output logic [31:0]      word_count
);

  // core reset, registered again next to this unit
  logic core_rst_q_n;

  always_ff @(posedge clk)
    core_rst_q_n <= core_reset_n;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    MEASURE,
    HOLD,
    WAIT,
    ALIGNED
  } state_t;

  state_t          state_q;
  logic            csr_rst_q_n;
  logic [3:1][3:0] expected_q;
  logic [3:1][3:0] error_q;
  logic [3:1][3:0] ref_q;
  logic [3:0][1:0] hold_q;
  logic            first_q;
  logic            first_d1;
  logic            first_d2;
  logic            first_seen_q;
  logic            armed_q;
  logic            armed_d1;
  logic            armed_d2;
  logic [3:0]      read_d1;
  logic [3:0]      read_d2;
  logic [3:0]      slip_q;
  logic [3:0]      slip_d1;
  logic [3:0]      slip_d2;
  logic            word_event_q;

  always_ff @(posedge clk)
    csr_rst_q_n <= csr_reset_n;

  // ==========================================================================
  // Tag check of the word on rd_*
  // ==========================================================================
  logic [3:1][3:0] tag_diff;
  logic            match;
  logic            match_q;
  logic            check_q;
  logic            force_q;
  logic            all_read;
  logic            all_valid;
  logic            unrelease;
  logic            release_ok;
  logic            first_word;
  logic            wait_word;
  logic            aligned_word;

  always_comb begin
    match = 1'b1;
    for (int k = 1; k < 4; k++) begin
      tag_diff[k] = rd_tag[k] - rd_tag[0];
      match       = match & (tag_diff[k] == expected_q[k]);
    end
  end

  assign all_read     = &read_d2;
  assign all_valid    = &rd_valid;
  assign unrelease    = (|lane_reset) | (|lane_en_change) | ~csr_rst_q_n;
  assign release_ok   = (&lane_enabled) & ~(|lane_reset);
  // The words that set and check e must be valid in all four bytes: the
  // first reads after a release can be stale entries from before a lane
  // restart, whose tags say nothing of the alignment.
  assign first_word   = (state_q == FIRST) & (first_d2 | first_seen_q) & all_read & all_valid;
  assign wait_word    = (state_q == WAIT) & armed_d2 & all_read & all_valid;
  assign aligned_word = (state_q == ALIGNED) & all_read;

  // Only the forced error flags of a word wait for its tag compare. The
  // load enable of the 1,056-bit output register carries the four rd_valid
  // bits and registered state, and every state change that follows a
  // compare takes the registered result, so a release with a reference is
  // checked on one word and delivers from a later one.
  assign deliver = ~unrelease & all_valid
                 & (aligned_word | (first_word & ~ref_valid));
  assign force_error = aligned_word & ~match;

  // ==========================================================================
  // Holds from the reference
  // ==========================================================================
  // f_k is the error against the reference, taken from -8 to 7 with f_0 = 0,
  // and byte k is held for f_k - min(f) cycles. The minimum is registered
  // in MEASURE and the holds are loaded in HOLD.
  logic signed [3:0][4:0] error;
  logic signed [4:0]      low_01;
  logic signed [4:0]      low_23;
  logic signed [4:0]      error_min;
  logic signed [4:0]      error_min_q;
  logic [3:0][4:0]        hold_need;
  logic                   hold_fail;

  always_comb begin
    error[0] = '0;
    for (int k = 1; k < 4; k++)
      error[k] = {error_q[k][3], error_q[k]};
    low_01    = ($signed(error[1]) < 0) ? error[1] : '0;
    low_23    = ($signed(error[2]) < $signed(error[3])) ? error[2] : error[3];
    error_min = ($signed(low_01) < $signed(low_23)) ? low_01 : low_23;
    hold_fail = 1'b0;
    for (int k = 0; k < 4; k++) begin
      hold_need[k] = 5'($signed(error[k]) - $signed(error_min_q));
      hold_fail    = hold_fail | (hold_need[k] > 5'd3);
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!core_rst_q_n) begin
      state_q      <= IDLE;
      fifo_release <= '0;
      fifo_rd_en   <= '0;
      hold_q       <= '0;
      expected_q   <= '0;
      error_q      <= '0;
      error_min_q  <= '0;
      first_q      <= 1'b0;
      armed_q      <= 1'b0;
      slip_q       <= '0;
    end else begin
      fifo_release <= '0;
      first_q      <= 1'b0;
      armed_q      <= 1'b0;
      slip_q       <= '0;

      if (unrelease) begin
        state_q    <= IDLE;
        fifo_rd_en <= '0;
        hold_q     <= '0;
      end else if (release_cmd && release_ok) begin
        state_q      <= FIRST;
        fifo_release <= '1;
        fifo_rd_en   <= '0;
        hold_q       <= '0;
      end else begin
        case (state_q)
          FIRST: begin
            fifo_rd_en <= '1;
            first_q    <= fifo_release[0];
            if (first_word) begin
              expected_q <= tag_diff;
              for (int k = 1; k < 4; k++)
                error_q[k] <= tag_diff[k] - ref_q[k];
              state_q <= ref_valid ? MEASURE : ALIGNED;
            end
          end

          // no error against the reference needs no hold
          MEASURE: begin
            expected_q  <= ref_q;
            error_min_q <= error_min;
            state_q     <= (error_q == '0) ? ALIGNED : HOLD;
          end

          HOLD: begin
            if (hold_fail) begin
              state_q    <= IDLE;
              fifo_rd_en <= '0;
            end else begin
              state_q <= WAIT;
              armed_q <= 1'b1;
              for (int k = 0; k < 4; k++) begin
                fifo_rd_en[k] <= (hold_need[k] == 5'd0);
                hold_q[k]     <= (hold_need[k] == 5'd0) ? 2'd0 : 2'(hold_need[k] - 5'd1);
              end
            end
          end

          WAIT: begin
            armed_q <= 1'b1;
            for (int k = 0; k < 4; k++) begin
              fifo_rd_en[k] <= (hold_q[k] == 2'd0);
              if (hold_q[k] != 2'd0)
                hold_q[k] <= hold_q[k] - 2'd1;
            end
            if (check_q)
              state_q <= match_q ? ALIGNED : IDLE;
          end

          ALIGNED: begin
            fifo_rd_en <= ~slip_cmd;
            slip_q     <= slip_cmd;
          end

          default: begin
            fifo_rd_en <= '0;
          end
        endcase
      end

      // e follows a slip from the first word read after the hold
      if (|slip_d2) begin
        for (int k = 1; k < 4; k++)
          expected_q[k] <= expected_q[k] + {3'b0, slip_d2[0]} - {3'b0, slip_d2[k]};
      end
    end
  end

  // compare results, a cycle after their word
  always_ff @(posedge clk) begin
    if (!core_rst_q_n) begin
      check_q <= 1'b0;
      match_q <= 1'b0;
      force_q <= 1'b0;
    end else begin
      check_q <= wait_word & ~unrelease;
      match_q <= match;
      force_q <= force_error;
    end
  end

  // ==========================================================================
  // Read pipeline, level with rd_*
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!core_rst_q_n) begin
      read_d1  <= '0;
      read_d2  <= '0;
      first_d1 <= 1'b0;
      first_d2 <= 1'b0;
      armed_d1 <= 1'b0;
      armed_d2 <= 1'b0;
      slip_d1  <= '0;
      slip_d2  <= '0;
    end else begin
      read_d1  <= fifo_rd_en;
      read_d2  <= read_d1;
      first_d1 <= first_q;
      first_d2 <= first_d1;
      armed_d1 <= armed_q;
      armed_d2 <= armed_d1;
      slip_d1  <= slip_q;
      slip_d2  <= slip_d1;
    end
  end

  // the first read word has arrived, and e waits for a valid one
  always_ff @(posedge clk) begin
    if (!core_rst_q_n || state_q != FIRST || (release_cmd && release_ok))
      first_seen_q <= 1'b0;
    else if (first_d2)
      first_seen_q <= 1'b1;
  end

  assign released = (state_q != IDLE);
  assign aligned  = (state_q == ALIGNED);

  // Overrun report
  // The bytes' FIFOs keep read-active high when the device stops reading
  // without a release or a core reset, so their lanes go on comparing with a
  // read pointer that no longer moves. Their overruns are reported only
  // while the device has been released at each of the last three edges: a
  // flag raised while the device was not released is still in flight in the
  // two cycles after the next release, and from then on the byte's FIFO
  // holds its own report back until read-active has stood for eight cycles.
  logic [1:0] released_hist;

  always_ff @(posedge clk) begin
    if (!core_rst_q_n)
      released_hist <= '0;
    else
      released_hist <= {released_hist[0], released};
  end

  assign report_overrun = released & (&released_hist);

  // ==========================================================================
  // Reference, kept through a core reset
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!csr_rst_q_n || (|lane_reset)) begin
      ref_q     <= '0;
      ref_valid <= 1'b0;
    end else if (clear_cmd) begin
      ref_q     <= '0;
      ref_valid <= 1'b0;
    end else if (save_cmd) begin
      ref_q     <= expected_q;
      ref_valid <= 1'b1;
    end else if (ref_write) begin
      ref_q     <= (ref_q & ~ref_wmask) | (ref_wdata & ref_wmask);
      if (ref_wvalid_mask)
        ref_valid <= ref_wvalid;
    end
  end

  assign align_ref = {ref_valid, 19'b0, ref_q[3], ref_q[2], ref_q[1]};

  // ==========================================================================
  // Sticky errors and word count
  // ==========================================================================
  logic release_fail;
  logic align_fail;

  assign release_fail = (state_q == HOLD) & hold_fail | (state_q == WAIT) & check_q & ~match_q;
  assign align_fail   = release_fail & ~unrelease & ~(release_cmd & release_ok) | force_q;

  always_ff @(posedge clk) begin
    if (!core_rst_q_n || !csr_rst_q_n) begin
      align_error   <= 1'b0;
      release_error <= 1'b0;
    end else begin
      align_error   <= (align_error & ~clear_align_error) | align_fail;
      release_error <= (release_error & ~clear_release_error) | (release_cmd & ~release_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_q_n)
      word_event_q <= 1'b0;
    else
      word_event_q <= deliver;
  end

  rdp_sat_counter u_word_count (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (~core_rst_q_n | ~csr_rst_q_n | clear_counters),
    .increment (word_event_q),
    .count     (word_count)
  );

endmodule
