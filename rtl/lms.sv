// ----------------------------------------------------------------------------
// lms.sv : background LMS pass control and snapshot fill
// ----------------------------------------------------------------------------

module lms
  import dorsten_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    cfg_coef_enable,
  input  logic                                    cfg_lms_enable,
  input  logic [5:0]                              cfg_set_select,
  input  logic [3:0]                              cfg_lms_step,
  input  logic [2:0]                              cfg_lms_snapshots,
  input  logic [10:0]                             cfg_offset_limit,

  input  logic [PHASES-1:0][CORR_W-1:0]           lms_y,
  input  logic [PHASES-1:0][SAMPLE_W-1:0]         lms_x,
  input  logic                                    lms_u,
  input  logic                                    lms_ov,
  input  logic                                    parity_error_pulse,
  input  logic                                    tb_locked,

  input  logic                                    req_pending,
  input  logic                                    req_write,
  input  logic [1:0]                              req_target,
  input  logic [1:0]                              req_phase,
  input  logic [7:0]                              req_addr,
  // Only the flag bits of a status write are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                             req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                    lms_done,
  output logic                                    lms_error,
  output logic [63:0]                             lms_rdata,
  output logic                                    lms_ring_grant,

  output logic [PHASES-1:1]                       upd_valid,
  output logic [5:0]                              upd_set,
  output logic [PHASES-1:1][TAPS-1:0][TAP_W-1:0]  upd_tap,
  output logic [PHASES-1:1][COEF_W-1:0]           lms_offset
);

  // ---------------------------------------------------------------------------
  // Pass schedule
  // ---------------------------------------------------------------------------

  // Cycle m reaches the inputs after edge E(m)+5 and is written at E(m)+8. The
  // slot counter starts at the last fill write, so slot s ends at edge
  // E(m_f)+9+s. The update pulse of the last snapshot ends at E(m_f+300), and
  // the next fill may write cycle m_f+300 at E(m_f)+308, in the slot after
  // LAST_SLOT.
  localparam int FILL_WRITE_EDGE = 8;
  localparam int READ_SLOTS      = SNAP_DEPTH;
  localparam int SUMS_SLOT       = READ_SLOTS + 8;
  localparam int UPDATE_SLOT     = UPDATE_DELAY - FILL_WRITE_EDGE - 1;
  localparam int LAST_SLOT       = UPDATE_DELAY - 2;

  // A pass that starts from IDLE, or with another set than the pass before,
  // skips the words already in the fill pipeline, because they were captured
  // before the start and filtered with the taps of that time. The first word
  // that it may store was captured at the edge after its start.
  localparam int START_HOLD      = FILL_WRITE_EDGE;

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    FILL     = 2'd1,
    GRADIENT = 2'd2
  } pass_state_t;

  localparam int OFFSET_W = COEF_W + OFFSET_FRAC_W;

  localparam logic [1:0] TARGET_COEF     = 2'd0;
  localparam logic [1:0] TARGET_SNAPSHOT = 2'd2;
  localparam logic [1:0] TARGET_STATUS   = 2'd3;

  pass_state_t                               state;
  logic [8:0]                                slot;
  logic [7:0]                                fill_addr;
  logic [5:0]                                pass_set;
  logic [3:0]                                pass_step;
  logic [2:0]                                pass_snapshots;
  logic [SNAPSHOTS_LOG_MAX-1:0]              snapshot_count;
  logic [SNAPSHOTS_LOG_MAX-1:0]              snapshot_last;
  logic [3:0]                                start_step;
  logic [2:0]                                start_snapshots;
  logic                                      last_snapshot;
  logic                                      update_slot;
  logic                                      update_issued;
  logic [3:0]                                start_hold;
  logic                                      fill_ready;

  logic                                      memory_request;
  logic                                      pass_allowed;
  logic                                      pass_broken;
  logic                                      fill_write;
  logic                                      gradient_read;
  logic                                      snapshot_read;

  logic signed [CORR_W-1:0]                  current_y [PHASES];
  logic [SAMPLE_W-1:0]                       current_x [PHASES];
  logic                                      current_u;
  logic                                      current_ov;
  logic signed [CORR_W-1:0]                  previous_y;
  logic signed [ERROR_W-1:0]                 fill_error [PHASES];
  logic                                      fill_eligible;
  logic [PHASES-1:0][SNAP_W-1:0]             fill_word;

  logic [PHASES-1:0][SNAP_W-1:0]             snapshot_rdata;
  logic                                      word_valid;
  logic                                      word_first;
  logic                                      word_clear;
  logic [PHASES-1:0][POWER_W-1:0]            power;
  logic [PHASES-1:1][ASYM_W-1:0]             asymmetry;
  logic [PHASES-1:1][DIFF_POWER_W-1:0]       difference_power;
  logic [PHASES-1:0][MEAN_W-1:0]             mean;
  logic [PHASES-1:1][OFFSET_W-1:0]           offset_accumulator;
  logic [PHASES-1:1][OFFSET_W-1:0]           offset_next;
  logic [PHASES-1:1]                         offset_skip;

  logic                                      serving;
  logic                                      snapshot_wait;
  logic [1:0]                                read_phase;
  logic [15:0]                               pass_count;
  logic                                      parity_flag;
  logic                                      aborted_flag;
  logic                                      skipped_flag;
  logic [2:0]                                clear_flags;
  logic [15:0]                               status_word;

  assign memory_request = req_pending && (req_target == TARGET_COEF || req_target == TARGET_SNAPSHOT);
  assign pass_allowed   = cfg_lms_enable && cfg_coef_enable && !memory_request;
  assign pass_broken    = !cfg_lms_enable || !cfg_coef_enable || cfg_set_select != pass_set;

  // LMS_STEP is taken at the start of a pass, with K = 2^snapshots
  assign start_step      = (cfg_lms_step < 4'(STEP_MIN)) ? 4'(STEP_MIN) : cfg_lms_step;
  assign start_snapshots = (cfg_lms_snapshots > 3'(SNAPSHOTS_LOG_MAX)) ? 3'(SNAPSHOTS_LOG_MAX) : cfg_lms_snapshots;
  assign snapshot_last   = SNAPSHOTS_LOG_MAX'((1 << pass_snapshots) - 1);
  assign last_snapshot   = snapshot_count == snapshot_last;

  // ---------------------------------------------------------------------------
  // Fill words
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int k = 0; k < PHASES; k++) begin
      current_y[k] <= $signed(lms_y[k]);
      current_x[k] <= lms_x[k];
    end
    previous_y <= current_y[PHASES-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_u     <= 1'b0;
      current_ov    <= 1'b0;
      fill_eligible <= 1'b0;
    end else begin
      current_u     <= lms_u;
      current_ov    <= lms_ov;
      fill_eligible <= current_u && lms_u && !current_ov;
    end
  end

  // The neighbours of phases 0 and 3 come from the previous cycle and from the
  // cycle now on the inputs.
  always_comb begin
    for (int k = 0; k < PHASES; k++) begin
      logic signed [ERROR_W-1:0] left;
      logic signed [ERROR_W-1:0] right;
      left          = (k == 0) ? ERROR_W'(previous_y) : ERROR_W'(current_y[(k + PHASES - 1) % PHASES]);
      right         = (k == PHASES - 1) ? ERROR_W'($signed(lms_y[0])) : ERROR_W'(current_y[(k + 1) % PHASES]);
      fill_error[k] = 2 * ERROR_W'(current_y[k]) - left - right;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PHASES; k++) begin
      fill_word[k] <= {saturate_error(fill_error[k]), current_y[k], current_x[k]};
    end
  end

  // ---------------------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      slot           <= '0;
      fill_addr      <= '0;
      pass_set       <= '0;
      pass_step      <= '0;
      pass_snapshots <= '0;
      snapshot_count <= '0;
      update_slot    <= 1'b0;
      update_issued  <= 1'b0;
      start_hold     <= '0;
      aborted_flag   <= 1'b0;
    end else begin
      update_slot   <= 1'b0;
      update_issued <= |upd_valid;
      if (start_hold != '0) begin
        start_hold <= start_hold - 4'd1;
      end
      if (clear_flags[1]) begin
        aborted_flag <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (pass_allowed) begin
            state          <= FILL;
            start_hold     <= 4'(START_HOLD);
            fill_addr      <= '0;
            pass_set       <= cfg_set_select;
            pass_step      <= start_step;
            pass_snapshots <= start_snapshots;
            snapshot_count <= '0;
          end
        end

        FILL: begin
          if (pass_broken) begin
            state        <= IDLE;
            aborted_flag <= 1'b1;
          end else if (memory_request) begin
            state <= IDLE;
          end else if (!fill_ready) begin
            fill_addr <= '0;
          end else if (fill_addr == 8'(SNAP_DEPTH - 1)) begin
            state <= GRADIENT;
            slot  <= '0;
          end else begin
            fill_addr <= fill_addr + 8'd1;
          end
        end

        // A snapshot before the last goes on to the next fill of the same
        // pass, unless a memory request has waited for its gradient to end.
        // The last one issues the update and starts the next pass.
        GRADIENT: begin
          slot        <= slot + 9'd1;
          update_slot <= last_snapshot && slot == 9'(UPDATE_SLOT - 1);
          if (pass_broken && (!last_snapshot || slot <= 9'(UPDATE_SLOT))) begin
            state        <= IDLE;
            aborted_flag <= 1'b1;
          end else if (slot == 9'(LAST_SLOT) && !last_snapshot) begin
            state          <= memory_request ? IDLE : FILL;
            fill_addr      <= '0;
            snapshot_count <= snapshot_count + 1'b1;
          end else if (slot == 9'(LAST_SLOT)) begin
            state          <= pass_allowed ? FILL : IDLE;
            start_hold     <= (cfg_set_select != pass_set) ? 4'(START_HOLD) : 4'd0;
            fill_addr      <= '0;
            pass_set       <= cfg_set_select;
            pass_step      <= start_step;
            pass_snapshots <= start_snapshots;
            snapshot_count <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign lms_ring_grant = state != GRADIENT;

  // ---------------------------------------------------------------------------
  // Snapshot memories
  // ---------------------------------------------------------------------------

  assign fill_ready    = fill_eligible && start_hold == '0;
  assign fill_write    = state == FILL && fill_ready && !pass_broken && !memory_request;
  assign gradient_read = state == GRADIENT && slot < 9'(READ_SLOTS);
  assign snapshot_read = state == IDLE && req_pending && req_target == TARGET_SNAPSHOT && !req_write && !serving;

  for (genvar p = 0; p < PHASES; p++) begin : g_snapshot
    snapshot_ram u_snapshot (
      .clk    (clk),
      .enable (fill_write || gradient_read || (snapshot_read && req_phase == 2'(p))),
      .write  (fill_write),
      .addr   (fill_write ? fill_addr : gradient_read ? slot[7:0] : req_addr),
      .wdata  (fill_word[p]),
      .rdata  (snapshot_rdata[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Gradient and update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_clear <= 1'b0;
    end else begin
      word_valid <= gradient_read;
      word_first <= gradient_read && slot == '0;
      word_clear <= gradient_read && slot == '0 && snapshot_count == '0;
    end
  end

  lms_gradient u_gradient (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .word_clear       (word_clear),
    .word             (snapshot_rdata),
    .power            (power),
    .asymmetry        (asymmetry),
    .difference_power (difference_power),
    .mean             (mean)
  );

  lms_update u_update (
    .clk              (clk),
    .rst              (rst),
    .start            (state == GRADIENT && last_snapshot && slot == 9'(SUMS_SLOT)),
    .step             (pass_step),
    .snapshots        (pass_snapshots),
    .offset_limit     (cfg_offset_limit),
    .power            (power),
    .asymmetry        (asymmetry),
    .difference_power (difference_power),
    .mean             (mean),
    .offset           (offset_accumulator),
    .tap_step         (upd_tap),
    .offset_next      (offset_next),
    .offset_skip      (offset_skip)
  );

  // The pulse is qualified with the live abort conditions, so that it never
  // meets a set change or the filter reload that follows it.
  assign upd_valid = {(PHASES - 1){update_slot && state == GRADIENT && !pass_broken}};
  assign upd_set   = pass_set;

  // Offsets move at the same edge as the coefficient store writes the taps.
  // The filter and the status words take them rounded to whole LSB, which
  // are registered here so that no adder sits in front of the filter.
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_accumulator <= '0;
      lms_offset         <= '0;
      pass_count         <= '0;
      skipped_flag       <= 1'b0;
    end else begin
      if (clear_flags[2]) begin
        skipped_flag <= 1'b0;
      end
      if (update_issued) begin
        for (int p = 1; p < PHASES; p++) begin
          if (!offset_skip[p]) begin
            offset_accumulator[p] <= offset_next[p];
            lms_offset[p]         <= round_offset(offset_next[p]);
          end
        end
        pass_count <= pass_count + 16'd1;
        if (|offset_skip) begin
          skipped_flag <= 1'b1;
        end
      end
    end
  end

  function automatic logic [COEF_W-1:0] round_offset(input logic [OFFSET_W-1:0] value);
    logic [OFFSET_W-1:0] biased;
    biased = value + OFFSET_W'(1 << (OFFSET_FRAC_W - 1));
    return biased[OFFSET_FRAC_W +: COEF_W];
  endfunction

  // ---------------------------------------------------------------------------
  // Status and snapshot requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_flag <= 1'b0;
    end else if (parity_error_pulse) begin
      parity_flag <= 1'b1;
    end else if (clear_flags[0]) begin
      parity_flag <= 1'b0;
    end
  end

  // A status write of 1 clears a sticky flag, unless the flag is set again in
  // the same cycle.
  assign clear_flags = (req_pending && req_target == TARGET_STATUS && req_write && !serving && req_addr[2:0] == 3'd1)
                       ? {req_wdata[4], req_wdata[3], req_wdata[1]} : 3'b000;

  always_comb begin
    unique case (req_addr[2:0])
      3'd0:    status_word = pass_count;
      3'd1:    status_word = {11'd0, skipped_flag, aborted_flag, tb_locked, parity_flag, state != IDLE};
      3'd2:    status_word = 16'($signed(lms_offset[1]));
      3'd3:    status_word = 16'($signed(lms_offset[2]));
      3'd4:    status_word = 16'($signed(lms_offset[3]));
      default: status_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serving       <= 1'b0;
      snapshot_wait <= 1'b0;
      read_phase    <= '0;
      lms_done      <= 1'b0;
      lms_error     <= 1'b0;
      lms_rdata     <= '0;
    end else begin
      lms_done      <= 1'b0;
      lms_error     <= 1'b0;
      lms_rdata     <= '0;
      snapshot_wait <= 1'b0;
      if (lms_done) begin
        serving <= 1'b0;
      end else if (snapshot_wait) begin
        lms_done  <= 1'b1;
        lms_rdata <= 64'(snapshot_rdata[read_phase]);
      end else if (req_pending && !serving && req_target == TARGET_STATUS) begin
        serving   <= 1'b1;
        lms_done  <= 1'b1;
        lms_rdata <= req_write ? 64'd0 : 64'(status_word);
      end else if (req_pending && !serving && req_target == TARGET_SNAPSHOT && state == IDLE) begin
        serving <= 1'b1;
        if (req_write) begin
          lms_done  <= 1'b1;
          lms_error <= 1'b1;
        end else begin
          snapshot_wait <= 1'b1;
          read_phase    <= req_phase;
        end
      end
    end
  end

  function automatic logic [9:0] saturate_error(input logic signed [ERROR_W-1:0] error);
    logic signed [ERROR_W-1:0] quarter;
    quarter = error >>> 2;
    if (quarter > 511) begin
      return 10'sd511;
    end else if (quarter < -512) begin
      return -10'sd512;
    end
    return quarter[9:0];
  endfunction

endmodule
