// ----------------------------------------------------------------------------
// dorsten_model_pkg.sv : bit-exact reference model functions
// ----------------------------------------------------------------------------

package dorsten_model_pkg;

  import dorsten_pkg::*;

  typedef int taps_t [TAPS];
  typedef int phase_taps_t [PHASES][TAPS];
  typedef int phase_values_t [PHASES];
  typedef int window_t [TAPS];
  typedef logic [SNAP_W-1:0] snapshot_t [PHASES][SNAP_DEPTH];

  // Half a code, the offset of the signed tap fraction
  localparam longint FRACTION_HALF = longint'(1) <<< (TAP_FRAC_W - 1);

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // Clamp to a signed width
  function automatic longint sat(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Clamp to a symmetric limit
  function automatic longint clamp(input longint value, input longint limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // Divide by 2^shift, nearest, ties to even
  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0) return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  // Sign-extend a field
  function automatic int sign_extend(input logic [63:0] field, input int width);
    longint value;
    value = longint'(field & ((64'd1 << width) - 64'd1));
    if (field[width-1])
      value = value - (longint'(1) <<< width);
    return int'(value);
  endfunction

  // ==========================================================================
  // Correction filter
  // ==========================================================================

  // Identity taps
  function automatic taps_t identity_taps();
    taps_t taps;
    foreach (taps[j])
      taps[j] = (j == HALF_TAPS) ? (1 << COEF_FRAC) : 0;
    return taps;
  endfunction

  // Corrected sample from its window
  function automatic int fir_sample(input taps_t taps, input int offset, input window_t window);
    longint acc;
    acc = 0;
    foreach (taps[j])
      acc += longint'(taps[j]) * longint'(window[j]);
    return int'(sat((acc + longint'(offset) * 256 + 128) >>> 8, CORR_W));
  endfunction

  // Corrected cycle from three raw cycles
  function automatic void fir_cycle(input phase_taps_t taps, input phase_values_t offsets,
                                    input phase_values_t x_prev, input phase_values_t x_cur,
                                    input phase_values_t x_next, output phase_values_t y);
    int stream [3*PHASES];
    window_t window;
    foreach (x_cur[k]) begin
      stream[k] = x_prev[k];
      stream[PHASES + k] = x_cur[k];
      stream[2*PHASES + k] = x_next[k];
    end
    for (int p = 0; p < PHASES; p++) begin
      taps_t phase_taps;
      for (int j = 0; j < TAPS; j++) begin
        window[j] = stream[PHASES + p + j - HALF_TAPS];
        phase_taps[j] = taps[p][j];
      end
      y[p] = fir_sample(phase_taps, offsets[p], window);
    end
  endfunction

  // ==========================================================================
  // Valid windows
  // ==========================================================================

  // Corrected cycle valid u[m]
  function automatic bit window_valid(input bit v_prev, input bit v_cur, input bit v_next);
    return v_prev && v_cur && v_next;
  endfunction

  // Window overrange ov[m]
  function automatic bit window_overrange(input logic [PHASES-1:0] r_prev,
                                          input logic [PHASES-1:0] r_cur,
                                          input logic [PHASES-1:0] r_next);
    return |{r_prev, r_cur, r_next};
  endfunction

  // Output valid acq_valid[m]
  function automatic bit output_valid(input bit u_prev, input bit u_cur, input bit u_next);
    return u_prev && u_cur && u_next;
  endfunction

  // Trigger search enable
  function automatic bit trigger_searched(input bit u_prev, input bit u_cur);
    return u_prev && u_cur;
  endfunction

  // Snapshot fill eligibility
  function automatic bit fill_eligible(input bit u_cur, input bit u_next, input bit ov_cur);
    return u_cur && u_next && !ov_cur;
  endfunction

  // ==========================================================================
  // LMS estimator
  // ==========================================================================

  // Second-difference error
  function automatic int lms_error(input int y_prev, input int y_cur, input int y_next);
    return 2 * y_cur - y_prev - y_next;
  endfunction

  // Snapshot word
  function automatic logic [SNAP_W-1:0] pack_snapshot(input int x, input int y, input int error);
    logic [SNAP_W-1:0] word;
    word[9:0] = x[9:0];
    word[21:10] = y[11:0];
    word[31:22] = 10'(sat(longint'(error) >>> 2, 10));
    return word;
  endfunction

  // Snapshot word raw sample
  function automatic int snapshot_x(input logic [SNAP_W-1:0] word);
    return sign_extend(64'(word[9:0]), SAMPLE_W);
  endfunction

  // Snapshot word corrected sample
  function automatic int snapshot_y(input logic [SNAP_W-1:0] word);
    return sign_extend(64'(word[21:10]), CORR_W);
  endfunction

  // Snapshot word stored error
  function automatic int snapshot_error(input logic [SNAP_W-1:0] word);
    return sign_extend(64'(word[31:22]), 10);
  endfunction

  // Pass sums, exact (phase 0 asym and diff unused)
  typedef struct {
    longint power [PHASES];
    longint asym [PHASES];
    longint diff [PHASES];
    longint mean [PHASES];
  } lms_sums_t;

  typedef logic [SET_W-1:0] phase_words_t [PHASES];

  // Snapshots per update, K
  function automatic int lms_snapshots(input int snapshots_field);
    int field;
    field = (snapshots_field > SNAPSHOTS_LOG_MAX) ? SNAPSHOTS_LOG_MAX : snapshots_field;
    return 1 << field;
  endfunction

  function automatic void lms_sums_clear(output lms_sums_t sums);
    foreach (sums.power[p]) begin
      sums.power[p] = 0;
      sums.asym[p] = 0;
      sums.diff[p] = 0;
      sums.mean[p] = 0;
    end
  endfunction

  // Add one snapshot to the sums
  function automatic void lms_accumulate(input snapshot_t snapshot, inout lms_sums_t sums);
    longint stream [PHASES*SNAP_DEPTH];

    for (int a = 0; a < SNAP_DEPTH; a++)
      for (int k = 0; k < PHASES; k++)
        stream[PHASES*a + k] = longint'(snapshot_y(snapshot[k][a]));

    for (int a = 1; a <= SNAP_DEPTH - 2; a++) begin
      for (int p = 0; p < PHASES; p++) begin
        int n;
        longint difference;
        n = PHASES*a + p;
        difference = stream[n+1] - stream[n-1];
        sums.power[p] += stream[n] * stream[n];
        sums.mean[p] += stream[n];
        if (p != 0) begin
          sums.asym[p] += stream[n] * difference;
          sums.diff[p] += difference * difference;
        end
      end
    end
  endfunction

  // Position of the leading one, 0 for 0
  function automatic int lead(input longint value);
    int position;
    position = 0;
    for (int i = 0; i < 63; i++)
      if (value >= (longint'(1) <<< i))
        position = i;
    return position;
  endfunction

  // Fraction of tap j
  function automatic int set_fraction(input logic [SET_W-1:0] word, input int j);
    return sign_extend(64'(word[COEF_W*TAPS + TAP_FRAC_W*j +: TAP_FRAC_W]), TAP_FRAC_W);
  endfunction

  // Tap j with its fraction, in 2^-TAP_FRAC_W code
  function automatic longint set_tap(input logic [SET_W-1:0] word, input int j);
    longint integer_part;
    integer_part = longint'(sign_extend(64'(word[COEF_W*j +: COEF_W]), COEF_W));
    return (integer_part <<< TAP_FRAC_W) + longint'(set_fraction(word, j));
  endfunction

  // Store tap j with its fraction
  function automatic void set_tap_store(inout logic [SET_W-1:0] word, input int j,
                                        input longint value);
    longint whole;
    longint part;
    whole = (value + FRACTION_HALF) >>> TAP_FRAC_W;
    part = value - (whole <<< TAP_FRAC_W);
    word[COEF_W*j +: COEF_W] = COEF_W'(whole);
    word[COEF_W*TAPS + TAP_FRAC_W*j +: TAP_FRAC_W] = TAP_FRAC_W'(part);
  endfunction

  // Offset o_p that the filter uses, Q_p rounded to whole LSB
  function automatic int offset_integer(input int offset_fraction);
    return (offset_fraction + (1 <<< (OFFSET_FRAC_W - 1))) >>> OFFSET_FRAC_W;
  endfunction

  // Tap value limits, c = 2047 with f = 255 and c = -2048 with f = -256
  function automatic longint sat_tap(input longint value);
    longint high;
    longint low;
    high = (longint'(1) <<< (TAP_W - 1)) - 1 - FRACTION_HALF;
    low  = -(longint'(1) <<< (TAP_W - 1)) - FRACTION_HALF;
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // One update from the sums of K snapshots
  //
  // offsets and new_offsets hold Q_p = 64 o_p + g_p for phases 1 to 3, and the
  // filter takes offset_integer() of them. Phase 0 word and offsets[0] are
  // copied through unchanged. skipped[p] is set for each phase 1 to 3 whose
  // offset was left alone by the limit.
  function automatic void lms_update(input lms_sums_t sums, input phase_words_t words,
                                     input phase_values_t offsets, input int step,
                                     input int snapshots_field, input int offset_limit,
                                     output phase_words_t new_words,
                                     output phase_values_t new_offsets,
                                     output logic [PHASES-1:0] skipped);
    longint tap_limit;
    longint offset_range;
    int s;
    int k;
    int lead_power;
    int gain_shift;

    tap_limit = (longint'(1) <<< (TAP_W - 1)) - 1;
    offset_range = longint'(offset_limit) <<< OFFSET_FRAC_W;
    s = (step < STEP_MIN) ? STEP_MIN : step;
    k = (snapshots_field > SNAPSHOTS_LOG_MAX) ? SNAPSHOTS_LOG_MAX : snapshots_field;
    lead_power = lead(sums.power[0]);
    gain_shift = lead_power + s - GAIN_SHIFT;
    if (gain_shift < 0)
      gain_shift = 0;

    new_words = words;
    new_offsets = offsets;
    skipped = '0;
    for (int p = 1; p < PHASES; p++) begin
      longint gain_step;
      longint timing_step;
      longint mean_difference;
      longint mean_output;
      int lead_diff;
      int timing_shift;
      logic [SET_W-1:0] word;

      // Steps
      gain_step = clamp(rne(sums.power[p] - sums.power[0], gain_shift), tap_limit);
      lead_diff = lead(sums.diff[p]);
      timing_shift = lead_diff + s - TIMING_SHIFT;
      if (timing_shift < 0)
        timing_shift = 0;
      if (lead_diff >= lead_power - DIFF_CAP)
        timing_step = clamp(rne(sums.asym[p], timing_shift), tap_limit);
      else
        timing_step = 0;

      // Taps
      word = words[p];
      set_tap_store(word, HALF_TAPS, sat_tap(set_tap(words[p], HALF_TAPS) - gain_step));
      set_tap_store(word, HALF_TAPS - 1, sat_tap(set_tap(words[p], HALF_TAPS - 1) + timing_step));
      set_tap_store(word, HALF_TAPS + 1, sat_tap(set_tap(words[p], HALF_TAPS + 1) - timing_step));
      word[SET_W-1:(COEF_W + TAP_FRAC_W)*TAPS] = '0;
      new_words[p] = word;

      // Offset
      mean_difference = sums.mean[p] - sums.mean[0];
      mean_output = mean_difference >>> (8 + k);
      if (mean_output < 0)
        mean_output = -mean_output;
      if (mean_output <= longint'(offset_limit))
        new_offsets[p] = int'(clamp(longint'(offsets[p])
                                    - rne(mean_difference, k + s + OFFSET_SHIFT),
                                    offset_range));
      else
        skipped[p] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Coefficient set word
  // ==========================================================================

  // Pack taps into a set word
  function automatic logic [SET_W-1:0] pack_set(input taps_t taps);
    logic [SET_W-1:0] word;
    word = '0;
    foreach (taps[j])
      word[COEF_W*j +: COEF_W] = taps[j][COEF_W-1:0];
    return word;
  endfunction

  // Pack taps and fractions into a set word
  function automatic logic [SET_W-1:0] pack_set_word(input taps_t taps, input int fractions [TAPS]);
    logic [SET_W-1:0] word;
    word = pack_set(taps);
    foreach (fractions[j])
      word[COEF_W*TAPS + TAP_FRAC_W*j +: TAP_FRAC_W] = fractions[j][TAP_FRAC_W-1:0];
    return word;
  endfunction

  // Integer taps of a set word
  function automatic taps_t unpack_set(input logic [SET_W-1:0] word);
    taps_t taps;
    foreach (taps[j])
      taps[j] = sign_extend(64'(word[COEF_W*j +: COEF_W]), COEF_W);
    return taps;
  endfunction

  // ==========================================================================
  // Fine trigger
  // ==========================================================================

  // Trigger over one cycle
  //
  // fires[k] marks a crossing at sample k. A cycle that is not searched, or
  // one with the trigger disabled, fires nothing and leaves it disarmed.
  function automatic void trigger_step(input phase_values_t y, input int level, input int hyst,
                                       input bit slope, input bit searched, input bit enable,
                                       input bit armed_in, output logic [PHASES-1:0] fires,
                                       output bit armed_out);
    int level_signed;
    bit armed;
    fires = '0;
    if (!searched || !enable) begin
      armed_out = 1'b0;
      return;
    end
    level_signed = slope ? -level : level;
    armed = armed_in;
    for (int k = 0; k < PHASES; k++) begin
      int s;
      bit hi;
      bit lo;
      s = slope ? -y[k] : y[k];
      hi = s >= level_signed;
      lo = s < level_signed - hyst;
      fires[k] = armed && hi;
      armed = lo || (armed && !hi);
    end
    armed_out = armed;
  endfunction

  // Crossing fraction
  //
  // y_before and y_at are the corrected samples n-1 and n as they leave the
  // filter; the slope negation is applied here.
  function automatic int trigger_fraction(input int y_before, input int y_at, input int level,
                                          input bit slope);
    int a;
    int b;
    int level_signed;
    a = slope ? -y_before : y_before;
    b = slope ? -y_at : y_at;
    level_signed = slope ? -level : level;
    return (256 * (b - level_signed)) / (b - a);
  endfunction

  // ==========================================================================
  // Resampler
  // ==========================================================================

  // Phase-table entry with parity
  function automatic logic [ENTRY_W-1:0] pack_entry(input int hm, input int h0, input int hp);
    logic [ENTRY_W-1:0] entry;
    entry[14:0] = hm[14:0];
    entry[29:15] = h0[14:0];
    entry[44:30] = hp[14:0];
    entry[45] = ^entry[44:0];
    return entry;
  endfunction

  // Phase-table entry k
  //
  // u = (2k+1)/64 makes every Lagrange weight times 2^14 an integer, so no
  // rounding is left to the table.
  function automatic logic [ENTRY_W-1:0] phase_entry(input int k);
    int odd;
    odd = 2 * k + 1;
    return pack_entry(2 * odd * (odd + 64), 16384 - 4 * odd * odd, 2 * odd * (odd - 64));
  endfunction

  // Entry tap i (0 hm, 1 h0, 2 hp)
  function automatic int entry_tap(input logic [ENTRY_W-1:0] entry, input int i);
    return sign_extend(64'(entry[TABLE_W*i +: TABLE_W]), TABLE_W);
  endfunction

  // Entry parity check
  function automatic bit entry_parity_ok(input logic [ENTRY_W-1:0] entry);
    return ^entry == 1'b0;
  endfunction

  // Resampled sample
  function automatic int resample_sample(input logic [ENTRY_W-1:0] entry, input int y_prev,
                                         input int y_cur, input int y_next);
    longint acc;
    acc = longint'(entry_tap(entry, 0)) * y_prev
        + longint'(entry_tap(entry, 1)) * y_cur
        + longint'(entry_tap(entry, 2)) * y_next;
    return int'(sat((acc + 8192) >>> 14, CORR_W));
  endfunction

endpackage
