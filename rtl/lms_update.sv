// ----------------------------------------------------------------------------
// lms_update.sv : normalised tap steps and offset candidates
// ----------------------------------------------------------------------------

module lms_update
  import dorsten_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          start,
  input  logic [3:0]                                    step,
  input  logic [2:0]                                    snapshots,
  input  logic [10:0]                                   offset_limit,
  input  logic [PHASES-1:0][POWER_W-1:0]                power,
  input  logic [PHASES-1:1][ASYM_W-1:0]                 asymmetry,
  input  logic [PHASES-1:1][DIFF_POWER_W-1:0]           difference_power,
  input  logic [PHASES-1:0][MEAN_W-1:0]                 mean,
  input  logic [PHASES-1:1][COEF_W+OFFSET_FRAC_W-1:0]   offset,
  output logic [PHASES-1:1][TAPS-1:0][TAP_W-1:0]        tap_step,
  output logic [PHASES-1:1][COEF_W+OFFSET_FRAC_W-1:0]   offset_next,
  output logic [PHASES-1:1]                             offset_skip
);

  localparam int OFFSET_W   = COEF_W + OFFSET_FRAC_W;
  localparam int DIFF_W     = ASYM_W + 1;
  localparam int LEAD_W     = $clog2(DIFF_W);
  localparam int SHIFT_W    = 5;
  localparam int MEAN_SHIFT = $clog2(SNAP_DEPTH);
  localparam int ROUND_W    = MEAN_W + 1;
  localparam int STAGES     = 4;
  localparam int STEP_MAX   = 2 ** 4 - 1;

  localparam logic signed [DIFF_W-1:0] STEP_LIMIT = DIFF_W'(2 ** (TAP_W - 1) - 1);

  // Item kinds: the step of tap 0, 1 or 2, then the offset
  localparam logic [1:0] KIND_EARLY  = 2'(HALF_TAPS - 1);
  localparam logic [1:0] KIND_CENTRE = 2'(HALF_TAPS);
  localparam logic [1:0] KIND_LATE   = 2'(HALF_TAPS + 1);
  localparam logic [1:0] KIND_OFFSET = 2'd3;

  if (TAPS != 3) begin : g_taps_check
    $error("the tap fractions fit the set word for three taps only");
  end

  if (POWER_W - 1 + STEP_MAX - GAIN_SHIFT >= 2 ** SHIFT_W
      || DIFF_POWER_W - 1 + STEP_MAX - TIMING_SHIFT >= 2 ** SHIFT_W
      || SNAPSHOTS_LOG_MAX + STEP_MAX + OFFSET_SHIFT >= 2 ** SHIFT_W) begin : g_shift_check
    $error("a step shift does not fit its field");
  end

  typedef struct packed {
    logic [1:0] phase;
    logic [1:0] kind;
  } item_t;

  // The items run through the stages one per cycle, four for each of phases
  // 1 to 3. The late tap's step is the early tap's negated, formed by the
  // subtraction from the opposite operand order. Round to nearest even and
  // the clamp are both symmetric, so that equals the negated step exactly.
  logic                         running;
  item_t                        item;
  logic [STAGES-1:0]            valid;
  item_t                        stage_item [STAGES];

  logic [LEAD_W-1:0]            power_lead;

  logic signed [DIFF_W-1:0]     minuend;
  logic signed [DIFF_W-1:0]     subtrahend;
  logic [LEAD_W-1:0]            difference_lead;

  logic [LEAD_W:0]              gain_total;
  logic [LEAD_W:0]              timing_total;
  logic                         timing_held;
  logic [SHIFT_W-1:0]           select_shift;
  logic signed [DIFF_W-1:0]     diff;
  logic [SHIFT_W-1:0]           diff_shift;

  logic signed [DIFF_W:0]       shifted;
  logic                         sticky;
  logic signed [ROUND_W-1:0]    mean_floor;
  logic signed [ROUND_W-1:0]    limit;
  logic                         mean_over;

  logic                         round_up;
  logic signed [DIFF_W-1:0]     rounded;
  logic                         rounded_over;

  logic signed [OFFSET_W:0]     limit_fine;
  logic signed [ROUND_W-1:0]    offset_round [PHASES-1:1];
  logic signed [ROUND_W:0]      offset_sum [PHASES-1:1];

  // ---------------------------------------------------------------------------
  // Item sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      item    <= '{phase: 2'd1, kind: 2'd0};
    end else if (start) begin
      running <= 1'b1;
      item    <= '{phase: 2'd1, kind: 2'd0};
    end else if (running) begin
      item.kind <= item.kind + 2'd1;
      if (item.kind == KIND_OFFSET && item.phase == 2'(PHASES - 1)) begin
        item.phase <= 2'd1;
        running    <= 1'b0;
      end else if (item.kind == KIND_OFFSET) begin
        item.phase <= item.phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], running};
    end
  end

  always_ff @(posedge clk) begin
    stage_item[0] <= item;
    for (int s = 1; s < STAGES; s++) begin
      stage_item[s] <= stage_item[s - 1];
    end
  end

  // The power of phase 0 normalises every step of the pass
  always_ff @(posedge clk) begin
    if (start) begin
      power_lead <= lead(DIFF_W'(power[0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    difference_lead <= lead(DIFF_W'(difference_power[item.phase]));
    unique case (item.kind)
      KIND_EARLY: begin
        minuend    <= DIFF_W'($signed(asymmetry[item.phase]));
        subtrahend <= '0;
      end
      KIND_CENTRE: begin
        minuend    <= DIFF_W'(power[0]);
        subtrahend <= DIFF_W'(power[item.phase]);
      end
      KIND_LATE: begin
        minuend    <= '0;
        subtrahend <= DIFF_W'($signed(asymmetry[item.phase]));
      end
      default: begin
        minuend    <= DIFF_W'($signed(mean[item.phase]));
        subtrahend <= DIFF_W'($signed(mean[0]));
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Difference and shift
  // ---------------------------------------------------------------------------

  // A timing step whose difference power lies more than DIFF_CAP places below
  // the power of phase 0 is held at zero, by clearing its difference.
  assign gain_total   = 7'(power_lead) + 7'(step);
  assign timing_total = 7'(difference_lead) + 7'(step);
  assign timing_held  = 7'(difference_lead) + 7'(DIFF_CAP) < 7'(power_lead);

  always_comb begin
    unique case (stage_item[0].kind)
      KIND_CENTRE: select_shift = (gain_total > 7'(GAIN_SHIFT)) ? SHIFT_W'(gain_total - 7'(GAIN_SHIFT)) : '0;
      KIND_OFFSET: select_shift = SHIFT_W'(snapshots) + SHIFT_W'(step) + SHIFT_W'(OFFSET_SHIFT);
      default:     select_shift = (timing_total > 7'(TIMING_SHIFT)) ? SHIFT_W'(timing_total - 7'(TIMING_SHIFT)) : '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage_item[0].kind != KIND_CENTRE && stage_item[0].kind != KIND_OFFSET && timing_held) begin
      diff <= '0;
    end else begin
      diff <= minuend - subtrahend;
    end
    diff_shift <= select_shift;
  end

  // ---------------------------------------------------------------------------
  // Shift with round and sticky bits, offset limit
  // ---------------------------------------------------------------------------

  // One bit below the shifted value is kept as the round bit, so that a shift
  // of zero passes the value through unrounded. For an offset item the mean
  // difference in output LSB, rounded towards minus infinity, is checked
  // against the limit beside it.
  assign mean_floor = ROUND_W'((diff >>> MEAN_SHIFT) >>> snapshots);
  assign limit      = ROUND_W'({1'b0, offset_limit});

  always_ff @(posedge clk) begin
    shifted   <= $signed({diff, 1'b0}) >>> diff_shift;
    sticky    <= |({diff, 1'b0} & ((DIFF_W + 1)'(1) << diff_shift) - (DIFF_W + 1)'(1));
    mean_over <= mean_floor > limit || mean_floor < -limit;
  end

  // ---------------------------------------------------------------------------
  // Round to nearest even
  // ---------------------------------------------------------------------------

  assign round_up = shifted[0] & (sticky | shifted[1]);

  always_ff @(posedge clk) begin
    rounded      <= DIFF_W'(shifted >>> 1) + DIFF_W'(round_up);
    rounded_over <= mean_over;
  end

  // ---------------------------------------------------------------------------
  // Tap steps
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (valid[STAGES-1] && stage_item[STAGES-1].kind != KIND_OFFSET) begin
      tap_step[stage_item[STAGES-1].phase][stage_item[STAGES-1].kind] <= clamp_step(rounded);
    end
    if (valid[STAGES-1] && stage_item[STAGES-1].kind == KIND_OFFSET) begin
      offset_round[stage_item[STAGES-1].phase] <= ROUND_W'(rounded);
      offset_skip[stage_item[STAGES-1].phase]  <= rounded_over;
    end
  end

  // ---------------------------------------------------------------------------
  // Offset candidates
  // ---------------------------------------------------------------------------

  // The offsets hold OFFSET_FRAC_W fraction bits and are clamped to the limit
  // at that scale. They do not change while a pass runs, so the candidates are
  // formed once the rounding is through and held until the update.
  assign limit_fine = (OFFSET_W + 1)'({1'b0, offset_limit, OFFSET_FRAC_W'(0)});

  always_ff @(posedge clk) begin
    for (int p = 1; p < PHASES; p++) begin
      offset_sum[p] <= (ROUND_W + 1)'($signed(offset[p])) - (ROUND_W + 1)'(offset_round[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 1; p < PHASES; p++) begin
      if (offset_sum[p] > (ROUND_W + 1)'(limit_fine)) begin
        offset_next[p] <= OFFSET_W'(limit_fine);
      end else if (offset_sum[p] < -(ROUND_W + 1)'(limit_fine)) begin
        offset_next[p] <= OFFSET_W'(-limit_fine);
      end else begin
        offset_next[p] <= OFFSET_W'(offset_sum[p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Position of the highest one, 0 for a zero value. Each result bit is an OR
  // over the one-hot leading bit, which keeps the encoder shallow.
  function automatic logic [LEAD_W-1:0] lead(input logic [DIFF_W-1:0] value);
    logic [DIFF_W-1:0] above;
    logic [LEAD_W-1:0] position;
    above[DIFF_W-1] = 1'b0;
    for (int i = DIFF_W - 2; i >= 0; i--) begin
      above[i] = above[i + 1] | value[i + 1];
    end
    position = '0;
    for (int i = 1; i < DIFF_W; i++) begin
      if (value[i] && !above[i]) begin
        position = position | LEAD_W'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [TAP_W-1:0] clamp_step(input logic signed [DIFF_W-1:0] value);
    if (value > STEP_LIMIT) begin
      return TAP_W'(STEP_LIMIT);
    end else if (value < -STEP_LIMIT) begin
      return TAP_W'(-STEP_LIMIT);
    end
    return TAP_W'(value);
  endfunction

endmodule
