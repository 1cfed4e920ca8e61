// ----------------------------------------------------------------------------
// trigger.sv : hysteresis crossing, fraction divide and record
// ----------------------------------------------------------------------------

module trigger
  import dorsten_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  tb_clk,
  input  logic                                  tb_rst,

  input  logic                                  cfg_trig_enable,
  input  logic                                  cfg_trig_slope,
  input  logic [CORR_W-1:0]                     cfg_trig_level,
  input  logic [CORR_W-1:0]                     cfg_trig_hyst,

  input  logic [PHASES-1:0][CORR_W-1:0]         stream_y,
  input  logic                                  stream_valid,
  input  logic                                  previous_valid,

  output logic [PHASES-1:0][CORR_W-1:0]         lms_y,
  output logic [PHASES-1:0][CORR_W-1:0]         delayed_y,
  output logic                                  delayed_valid,

  output logic                                  table_read,
  output logic [4:0]                            table_addr,
  output logic                                  switch_valid,
  output logic [1:0]                            switch_sample,

  output logic                                  tb_locked,

  output logic                                  trig_valid,
  output logic [1:0]                            trig_slot,
  output logic [1:0]                            trig_sample,
  output logic [FRAC_W-1:0]                     trig_fraction,
  output logic                                  trig_lost
);

  localparam int OPERAND_W = CORR_W;
  localparam int THRESH_W  = CORR_W + 2;

  // Crossing information carried from edge +5 to edge +10
  typedef struct packed {
    logic       accept;
    logic [1:0] sample;
    logic [1:0] slot;
    logic       lost;
    logic       locked;
  } crossing_t;

  typedef struct packed {
    logic              valid;
    logic [1:0]        slot;
    logic [1:0]        sample;
    logic [FRAC_W-1:0] fraction;
    logic              lost;
    logic              locked;
  } record_t;

  logic                                 enable_used;
  logic                                 slope_used;
  logic signed [CORR_W-1:0]             level_used;
  logic signed [THRESH_W-1:0]           low_threshold;

  logic                                 tb_toggle;
  logic                                 toggle_seen;
  logic                                 toggle_prior;
  logic                                 toggle_changed;
  logic [1:0]                           slot_now;
  logic                                 locked;

  logic                                 searched;
  logic [PHASES-1:0]                    above;
  logic [PHASES-1:0]                    below;
  logic                                 armed_next;
  logic [PHASES-1:0]                    fire;
  logic                                 armed;
  logic                                 taken;
  logic                                 taken_before;
  logic [1:0]                           first_fire;
  logic                                 several_fires;

  crossing_t [10:5]                     crossing;

  logic signed [CORR_W-1:0]             value_after;
  logic signed [CORR_W-1:0]             value_before;
  logic [OPERAND_W-1:0]                 numerator_next;
  logic [OPERAND_W-1:0]                 denominator_next;
  logic [9:6][OPERAND_W-1:0]            remainder;
  logic [9:6][OPERAND_W-1:0]            denominator;
  logic [9:6][1:0]                      step_bits;
  logic [9:6][OPERAND_W-1:0]            step_rest;
  logic [1:0]                           quotient_high;
  logic [3:0]                           quotient_mid;
  logic [5:0]                           quotient_low;
  logic [FRAC_W-1:0]                    fraction;

  record_t                              collect;
  record_t                              merged;
  record_t                              complete;
  logic [FRAC_W+5:0]                    record;

  // Two restoring steps at once. The three trial differences 2r - d, 4r - d
  // and 4r - 3d are formed side by side and the signs pick the quotient bits,
  // so one carry chain sits in the step instead of two. The rests keep the
  // twelve-bit truncation of the single steps, which is why bit 12 of 2r - d
  // moves the second compare to 4r - 3d >= 8192.
  function automatic logic [OPERAND_W+1:0] divide_pair(input logic [OPERAND_W-1:0] remainder_in,
                                                       input logic [OPERAND_W-1:0] divisor);
    logic signed [OPERAND_W+3:0] once;
    logic signed [OPERAND_W+3:0] skip;
    logic signed [OPERAND_W+3:0] twice;
    logic                        first;
    logic                        second;
    once   = (OPERAND_W + 4)'({remainder_in, 1'b0})  - (OPERAND_W + 4)'(divisor);
    skip   = (OPERAND_W + 4)'({remainder_in, 2'b00}) - (OPERAND_W + 4)'(divisor);
    twice  = (OPERAND_W + 4)'({remainder_in, 2'b00}) - (OPERAND_W + 4)'(divisor)
           - (OPERAND_W + 4)'({divisor, 1'b0});
    first  = !once[OPERAND_W+3];
    if (first)
      second = once[OPERAND_W] ? !twice[OPERAND_W+3] && twice[OPERAND_W+1] : !twice[OPERAND_W+3];
    else
      second = !skip[OPERAND_W+3];
    unique case ({first, second})
      2'b00:   return {2'b00, remainder_in[OPERAND_W-3:0], 2'b00};
      2'b01:   return {2'b01, skip[OPERAND_W-1:0]};
      2'b10:   return {2'b10, once[OPERAND_W-2:0], 1'b0};
      default: return {2'b11, twice[OPERAND_W-1:0]};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Thresholds
  // --------------------------------------------------------------------------

  // A falling search compares the unnegated samples against L and L + H
  always_ff @(posedge clk) begin
    if (rst)
      enable_used <= 1'b0;
    else
      enable_used <= cfg_trig_enable;
    slope_used    <= cfg_trig_slope;
    level_used    <= cfg_trig_level;
    low_threshold <= cfg_trig_slope
                   ? THRESH_W'(signed'(cfg_trig_level)) + THRESH_W'(cfg_trig_hyst)
                   : THRESH_W'(signed'(cfg_trig_level)) - THRESH_W'(cfg_trig_hyst);
  end

  // --------------------------------------------------------------------------
  // tb_clk phase
  // --------------------------------------------------------------------------

  // The toggle is sampled on a timed path, not through a synchronizer: the
  // clocks are edge-aligned, so a change seen at an edge marks slot 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen  <= 1'b0;
      toggle_prior <= 1'b0;
      slot_now     <= '0;
      locked       <= 1'b0;
    end else begin
      toggle_seen  <= tb_toggle;
      toggle_prior <= toggle_seen;
      slot_now     <= toggle_changed ? 2'd2 : slot_now + 2'd1;
      locked       <= toggle_changed ? (slot_now == 2'd1) : (locked && slot_now != 2'd1);
    end
  end

  assign toggle_changed = toggle_seen ^ toggle_prior;
  assign tb_locked      = locked;

  // --------------------------------------------------------------------------
  // Edge +5: compares, hysteresis, first crossing
  // --------------------------------------------------------------------------

  assign searched = enable_used & stream_valid & previous_valid;

  always_comb begin
    logic state;
    state = armed;
    for (int k = 0; k < PHASES; k++) begin
      logic signed [CORR_W-1:0] sample;
      sample = stream_y[k];
      if (slope_used) begin
        above[k] = sample <= level_used;
        below[k] = THRESH_W'(sample) > low_threshold;
      end else begin
        above[k] = sample >= level_used;
        below[k] = THRESH_W'(sample) < low_threshold;
      end
      fire[k] = state & above[k];
      state   = below[k] | (state & ~above[k]);
    end
    armed_next = state;
  end

  always_comb begin
    first_fire = 2'd3;
    for (int k = PHASES - 1; k >= 0; k--)
      if (fire[k])
        first_fire = 2'(k);
  end

  assign several_fires = searched & ((fire & (fire - 1'b1)) != '0);
  assign taken_before  = taken & (slot_now != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      taken       <= 1'b0;
      crossing[5] <= '0;
    end else begin
      armed                <= searched & armed_next;
      taken                <= taken_before | (searched & |fire);
      crossing[5].accept   <= searched & |fire & ~taken_before;
      crossing[5].sample   <= first_fire;
      crossing[5].slot     <= slot_now;
      crossing[5].lost     <= searched & |fire & (taken_before | several_fires);
      crossing[5].locked   <= locked;
    end
  end

  always_ff @(posedge clk) begin
    lms_y     <= stream_y;
    delayed_y <= lms_y;
  end

  always_ff @(posedge clk) begin
    if (rst)
      delayed_valid <= 1'b0;
    else
      delayed_valid <= previous_valid;
  end

  // --------------------------------------------------------------------------
  // Edge +6: interpolation operands
  // --------------------------------------------------------------------------

  assign value_after  = lms_y[crossing[5].sample];
  assign value_before = (crossing[5].sample == 2'd0) ? delayed_y[PHASES-1]
                                                     : lms_y[crossing[5].sample - 2'd1];

  always_comb begin
    if (slope_used) begin
      numerator_next   = OPERAND_W'(level_used - value_after);
      denominator_next = OPERAND_W'(value_before - value_after);
    end else begin
      numerator_next   = OPERAND_W'(value_after - level_used);
      denominator_next = OPERAND_W'(value_after - value_before);
    end
  end

  always_ff @(posedge clk) begin
    remainder[6]   <= numerator_next;
    denominator[6] <= denominator_next;
  end

  // --------------------------------------------------------------------------
  // Edges +7 to +10: restoring divide, two quotient bits an edge
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 6; s <= 9; s++) begin
      logic [OPERAND_W+1:0] pair;
      pair            = divide_pair(remainder[s], denominator[s]);
      step_bits[s]    = pair[OPERAND_W+1:OPERAND_W];
      step_rest[s]    = pair[OPERAND_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 7; s <= 9; s++) begin
      remainder[s]   <= step_rest[s-1];
      denominator[s] <= denominator[s-1];
    end
    quotient_high <= step_bits[6];
    quotient_mid  <= {quotient_high, step_bits[7]};
    quotient_low  <= {quotient_mid, step_bits[8]};
    fraction      <= {quotient_low, step_bits[9]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crossing[10:6] <= '0;
    end else begin
      crossing[10:6] <= crossing[9:5];
    end
  end

  // Phase table address is f[7:3], ready at edge +9
  assign table_read    = crossing[9].accept;
  assign table_addr    = quotient_low[5:1];
  assign switch_valid  = crossing[10].accept;
  assign switch_sample = crossing[10].sample;

  // --------------------------------------------------------------------------
  // Record of each tb_clk period
  // --------------------------------------------------------------------------

  always_comb begin
    logic starting;
    starting        = crossing[10].slot == 2'd0;
    merged.valid    = crossing[10].accept | (~starting & collect.valid);
    merged.lost     = crossing[10].lost   | (~starting & collect.lost);
    merged.locked   = crossing[10].locked & (starting | collect.locked);
    if (crossing[10].accept) begin
      merged.slot     = crossing[10].slot;
      merged.sample   = crossing[10].sample;
      merged.fraction = fraction;
    end else if (starting) begin
      merged.slot     = '0;
      merged.sample   = '0;
      merged.fraction = '0;
    end else begin
      merged.slot     = collect.slot;
      merged.sample   = collect.sample;
      merged.fraction = collect.fraction;
    end
  end

  // A period is complete at the edge after its slot 3 cycle, and its record
  // is launched to tb_clk at the next slot 0 edge, four cycles before the
  // tb_clk edge that registers it.
  always_ff @(posedge clk) begin
    if (rst) begin
      collect  <= '0;
      complete <= '0;
      record   <= '0;
    end else begin
      collect <= merged;
      if (crossing[10].slot == 2'd3)
        complete <= merged;
      if (slot_now == 2'd3)
        record <= (complete.valid && complete.locked)
                ? {complete.valid, complete.slot, complete.sample, complete.fraction, complete.lost}
                : '0;
    end
  end

  trigger_record u_record (
    .clk            (tb_clk),
    .rst            (tb_rst),
    .record         (record),
    .tb_toggle      (tb_toggle),
    .trig_valid     (trig_valid),
    .trig_slot      (trig_slot),
    .trig_sample    (trig_sample),
    .trig_fraction  (trig_fraction),
    .trig_lost      (trig_lost)
  );

endmodule
