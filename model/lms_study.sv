// ----------------------------------------------------------------------------
// lms_study.sv : LMS convergence on a modelled four-way front end
// ----------------------------------------------------------------------------

module lms_study;

  import dorsten_pkg::*;
  import dorsten_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam real SAMPLE_RATE = 5.0e9;
  localparam real FULL_SCALE = 2048.0;
  localparam int NOISE_TONES = 64;
  localparam int MEASURE_CYCLES = 4096;
  localparam int MEASURE_SAMPLES = PHASES * MEASURE_CYCLES;
  localparam int PROBES = 3;

  int trace_updates = 0;
  int fraction_preset = 0;
  int seed_offset = 0;

  // ==========================================================================
  // Front end: four sub-converters and their input
  // ==========================================================================

  class front_end;
    real gain [PHASES];
    real offset [PHASES];
    real skew_ps [PHASES];
    real tone_hz;
    real tone_amplitude;
    real tone_phase;
    real dc;
    real noise_amplitude;
    real noise_hz [NOISE_TONES];
    real noise_phase [NOISE_TONES];
    real thermal_rms;
    longint unsigned state;

    // Scramble the seed, because xorshift stays at zero from a zero state
    function new(longint unsigned seed);
      state = (seed + 1) * 64'h9E3779B97F4A7C15;
      foreach (gain[k]) begin
        gain[k] = 1.0;
        offset[k] = 0.0;
        skew_ps[k] = 0.0;
      end
      tone_hz = 0.0;
      tone_amplitude = 0.0;
      tone_phase = 0.3;
      dc = 0.0;
      noise_amplitude = 0.0;
      thermal_rms = 0.3;
      // Keep noise tones 20 MHz clear of multiples of fs/8, which the
      // estimator cannot tell from a phase mismatch.
      foreach (noise_hz[i]) begin
        real distance;
        do begin
          noise_hz[i] = (0.002 + 0.496 * uniform()) * SAMPLE_RATE;
          distance = noise_hz[i] - $floor(noise_hz[i] / (SAMPLE_RATE / 8.0) + 0.5) * (SAMPLE_RATE / 8.0);
        end while (distance < 20.0e6 && distance > -20.0e6);
        noise_phase[i] = 2.0 * PI * uniform();
      end
    endfunction

    function void mismatch();
      gain = '{1.00, 1.02, 0.985, 1.01};
      offset = '{0.0, 3.0, -2.0, 1.0};
      add_skew();
    endfunction

    function void add_skew();
      skew_ps = '{0.0, 1.5, -1.0, 0.5};
    endfunction

    function void set_tone(real hz, real amplitude);
      tone_hz = hz;
      tone_amplitude = amplitude;
      noise_amplitude = 0.0;
    endfunction

    // Noise of a given rms from the tone bank
    function void set_noise(real rms);
      tone_amplitude = 0.0;
      noise_amplitude = rms * $sqrt(2.0 / NOISE_TONES);
    endfunction

    // xorshift64*
    function real uniform();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return real'((state * 64'h2545F4914F6CDD1D) >> 11) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real first;
      real second;
      first = uniform();
      second = uniform();
      if (first < 1.0e-300)
        first = 1.0e-300;
      return $sqrt(-2.0 * $ln(first)) * $cos(2.0 * PI * second);
    endfunction

    function void sample_cycle(longint m, output phase_values_t x, output logic [PHASES-1:0] over);
      for (int k = 0; k < PHASES; k++) begin
        real t;
        real s;
        real v;
        longint q;
        t = real'(PHASES * m + k) / SAMPLE_RATE + skew_ps[k] * 1.0e-12;
        s = dc + tone_amplitude * $sin(2.0 * PI * tone_hz * t + tone_phase);
        if (noise_amplitude != 0.0)
          for (int i = 0; i < NOISE_TONES; i++)
            s += noise_amplitude * $sin(2.0 * PI * noise_hz[i] * t + noise_phase[i]);
        v = gain[k] * s + offset[k] + thermal_rms * gaussian();
        q = longint'($floor(v + 0.5));
        over[k] = (q > 511) || (q < -512);
        x[k] = int'(sat(q, SAMPLE_W));
      end
    endfunction
  endclass

  // ==========================================================================
  // Spectrum of the corrected stream
  // ==========================================================================

  real window [MEASURE_SAMPLES];
  real window_sum;

  function automatic void make_window();
    window_sum = 0.0;
    for (int n = 0; n < MEASURE_SAMPLES; n++) begin
      real w;
      w = 2.0 * PI * real'(n) / real'(MEASURE_SAMPLES);
      window[n] = 0.35875 - 0.48829 * $cos(w) + 0.14128 * $cos(2.0 * w) - 0.01168 * $cos(3.0 * w);
      window_sum += window[n];
    end
  endfunction

  // Fold to 0..0.5 cycles per sample
  function automatic real fold(real frequency);
    real f;
    f = frequency - $floor(frequency);
    if (f > 0.5)
      f = 1.0 - f;
    return f;
  endfunction

  // Sine amplitude at one frequency
  function automatic real amplitude(ref real data [MEASURE_SAMPLES], input real frequency);
    real f;
    real step_re;
    real step_im;
    real rot_re;
    real rot_im;
    real sum_re;
    real sum_im;
    f = fold(frequency);
    step_re = $cos(2.0 * PI * f);
    step_im = -$sin(2.0 * PI * f);
    rot_re = 1.0;
    rot_im = 0.0;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int n = 0; n < MEASURE_SAMPLES; n++) begin
      real next_re;
      sum_re += data[n] * rot_re;
      sum_im += data[n] * rot_im;
      next_re = rot_re * step_re - rot_im * step_im;
      rot_im = rot_re * step_im + rot_im * step_re;
      rot_re = next_re;
    end
    if (f < 1.0e-9 || f > 0.5 - 1.0e-9)
      return $sqrt(sum_re * sum_re + sum_im * sum_im) / window_sum;
    return 2.0 * $sqrt(sum_re * sum_re + sum_im * sum_im) / window_sum;
  endfunction

  function automatic real db(real ratio);
    if (ratio < 1.0e-12)
      return -240.0;
    return 20.0 * $log10(ratio);
  endfunction

  typedef struct {
    real image_dbc;
    real quarter_dbfs;
    real half_dbfs;
  } spurs_t;

  // Interleave and offset spurs of one tone
  function automatic spurs_t measure(front_end source, real tone_hz, longint start,
                                     phase_taps_t taps, phase_values_t offsets);
    real data [MEASURE_SAMPLES];
    phase_values_t x_prev;
    phase_values_t x_cur;
    phase_values_t x_next;
    phase_values_t y;
    logic [PHASES-1:0] over;
    real f;
    real tone;
    real image;
    spurs_t result;

    source.sample_cycle(start - 1, x_prev, over);
    source.sample_cycle(start, x_cur, over);
    for (int c = 0; c < MEASURE_CYCLES; c++) begin
      source.sample_cycle(start + c + 1, x_next, over);
      fir_cycle(taps, offsets, x_prev, x_cur, x_next, y);
      for (int k = 0; k < PHASES; k++)
        data[PHASES * c + k] = real'(y[k]) * window[PHASES * c + k];
      x_prev = x_cur;
      x_cur = x_next;
    end

    f = tone_hz / SAMPLE_RATE;
    tone = amplitude(data, f);
    image = amplitude(data, 0.25 - f);
    if (amplitude(data, 0.25 + f) > image)
      image = amplitude(data, 0.25 + f);
    if (amplitude(data, 0.5 - f) > image)
      image = amplitude(data, 0.5 - f);
    result.image_dbc = db(image / tone);
    result.quarter_dbfs = db(amplitude(data, 0.25) / FULL_SCALE);
    result.half_dbfs = db(amplitude(data, 0.5) / FULL_SCALE);
    return result;
  endfunction

  // ==========================================================================
  // Estimator: K fills, one update
  // ==========================================================================

  class estimator;
    phase_words_t words;
    phase_values_t offsets;
    int step;
    int snapshots_field;
    int offset_limit;
    longint next_cycle;
    int updates;
    int skipped_updates;
    int restarts;
    int max_tap_move [PHASES];
    int max_offset;
    longint largest_sum [4];

    function new(int lms_step, int field);
      int fractions [TAPS];
      foreach (fractions[j])
        fractions[j] = fraction_preset;
      words[0] = pack_set(identity_taps());
      for (int p = 1; p < PHASES; p++)
        words[p] = pack_set_word(identity_taps(), fractions);
      offsets = '{0, 0, 0, 0};
      step = lms_step;
      snapshots_field = field;
      offset_limit = 64;
      next_cycle = 1000;
      updates = 0;
      skipped_updates = 0;
      restarts = 0;
      foreach (max_tap_move[p])
        max_tap_move[p] = 0;
      max_offset = 0;
      foreach (largest_sum[i])
        largest_sum[i] = 0;
    endfunction

    // Integer offsets that the filter uses
    function phase_values_t filter_offsets();
      phase_values_t result;
      foreach (offsets[p])
        result[p] = offset_integer(offsets[p]);
      return result;
    endfunction

    function phase_taps_t taps();
      phase_taps_t result;
      foreach (words[p])
        result[p] = unpack_set(words[p]);
      return result;
    endfunction

    // One snapshot from next_cycle on, returns the last stored cycle
    function longint fill(front_end source, phase_taps_t taps, output snapshot_t snapshot);
      phase_values_t x [4];
      logic [PHASES-1:0] over [4];
      phase_values_t y_prev;
      phase_values_t y_cur;
      phase_values_t y_next;
      phase_values_t used_offsets;
      longint m;
      int address;

      // Window of cycles m-1 to m+2
      used_offsets = filter_offsets();
      m = next_cycle;
      for (int i = 0; i < 4; i++)
        source.sample_cycle(m - 1 + i, x[i], over[i]);
      y_prev = '{0, 0, 0, 0};
      fir_cycle(taps, used_offsets, x[0], x[1], x[2], y_cur);
      fir_cycle(taps, used_offsets, x[1], x[2], x[3], y_next);

      address = 0;
      forever begin
        if (fill_eligible(1'b1, 1'b1, window_overrange(over[0], over[1], over[2]))) begin
          for (int k = 0; k < PHASES; k++) begin
            int error;
            error = lms_error(k == 0 ? y_prev[PHASES-1] : y_cur[k-1], y_cur[k],
                              k == PHASES - 1 ? y_next[0] : y_cur[k+1]);
            snapshot[k][address] = pack_snapshot(x[1][k], y_cur[k], error);
          end
          address++;
        end
        else begin
          if (address != 0)
            restarts++;
          address = 0;
        end
        if (address == SNAP_DEPTH)
          return m;

        m++;
        for (int i = 0; i < 3; i++) begin
          x[i] = x[i+1];
          over[i] = over[i+1];
        end
        source.sample_cycle(m + 2, x[3], over[3]);
        y_prev = y_cur;
        y_cur = y_next;
        fir_cycle(taps, used_offsets, x[1], x[2], x[3], y_next);
      end
    endfunction

    // K snapshots and the update, applied from m_f + 300 of the last fill
    function void pass(front_end source);
      snapshot_t snapshot;
      lms_sums_t sums;
      phase_taps_t taps_now;
      phase_words_t new_words;
      phase_values_t new_offsets;
      logic [PHASES-1:0] skipped;
      taps_t identity;
      taps_t moved;

      taps_now = taps();
      lms_sums_clear(sums);
      repeat (lms_snapshots(snapshots_field)) begin
        next_cycle = fill(source, taps_now, snapshot) + UPDATE_DELAY;
        lms_accumulate(snapshot, sums);
      end

      // Largest magnitude of power, asymmetry, difference power and mean sums
      foreach (sums.power[p]) begin
        longint magnitude [4];
        magnitude[0] = sums.power[p];
        magnitude[1] = sums.asym[p];
        magnitude[2] = sums.diff[p];
        magnitude[3] = sums.mean[p];
        foreach (magnitude[i]) begin
          if (magnitude[i] < 0)
            magnitude[i] = -magnitude[i];
          if (magnitude[i] > largest_sum[i])
            largest_sum[i] = magnitude[i];
        end
      end

      lms_update(sums, words, offsets, step, snapshots_field, offset_limit, new_words,
                 new_offsets, skipped);
      words = new_words;
      offsets = new_offsets;
      updates++;
      if (|skipped)
        skipped_updates++;

      // Excursions from identity, integer part
      identity = identity_taps();
      for (int p = 1; p < PHASES; p++) begin
        moved = unpack_set(words[p]);
        for (int j = 0; j < TAPS; j++) begin
          int distance;
          distance = moved[j] - identity[j];
          if (distance < 0)
            distance = -distance;
          if (distance > max_tap_move[p])
            max_tap_move[p] = distance;
        end
        if (offset_integer(offsets[p]) > max_offset || -offset_integer(offsets[p]) > max_offset)
          max_offset = (offset_integer(offsets[p]) > 0) ? offset_integer(offsets[p]) : -offset_integer(offsets[p]);
      end
    endfunction

    function void run(front_end source, int count);
      repeat (count) begin
        pass(source);
        if (updates <= trace_updates)
          $display("  TRACE %4d p1 %9.3f %9.3f %9.3f p2 %9.3f %9.3f %9.3f p3 %9.3f %9.3f %9.3f o %3d %3d %3d",
                   updates,
                   real'(set_tap(words[1], 0)) / 512.0, real'(set_tap(words[1], 1)) / 512.0, real'(set_tap(words[1], 2)) / 512.0,
                   real'(set_tap(words[2], 0)) / 512.0, real'(set_tap(words[2], 1)) / 512.0, real'(set_tap(words[2], 2)) / 512.0,
                   real'(set_tap(words[3], 0)) / 512.0, real'(set_tap(words[3], 1)) / 512.0, real'(set_tap(words[3], 2)) / 512.0,
                   offset_integer(offsets[1]), offset_integer(offsets[2]), offset_integer(offsets[3]));
      end
    endfunction

    function int largest_move();
      int largest;
      largest = 0;
      foreach (max_tap_move[p])
        if (max_tap_move[p] > largest)
          largest = max_tap_move[p];
      return largest;
    endfunction
  endclass

  // ==========================================================================
  // Cases
  // ==========================================================================

  int lms_step;
  int snapshots_field;
  int total_updates;
  real probes [PROBES] = '{100.0e6, 1100.0e6, 2300.0e6};

  // Image of each probe tone through the trained taps
  function automatic void probe(front_end trained, estimator lms, output real image [PROBES]);
    foreach (probes[i]) begin
      front_end source;
      spurs_t s;
      source = new(64'h1234 + 64'(i));
      source.gain = trained.gain;
      source.offset = trained.offset;
      source.skew_ps = trained.skew_ps;
      source.dc = trained.dc;
      source.set_tone(probes[i], 495.0);
      s = measure(source, probes[i], lms.next_cycle, lms.taps(), lms.filter_offsets());
      image[i] = s.image_dbc;
    end
  endfunction

  function automatic string tap_text(estimator lms, int p);
    string text;
    text = "";
    for (int j = 0; j < TAPS; j++)
      text = {text, $sformatf(" %9.3f", real'(set_tap(lms.words[p], j)) / real'(1 << TAP_FRAC_W))};
    return text;
  endfunction

  // One case: image at checkpoints, then excursions and final state
  //
  // A tone case is judged on its own tone. A noise case is judged on probe
  // tones through the same converters, and the 100 MHz probe comes first.
  function automatic void run_case(string group, string front, string name, front_end source);
    estimator lms;
    int checkpoints [5] = '{10, 30, 100, 300, 1000};
    real start_image [PROBES];
    real end_image [PROBES];
    string line;
    spurs_t first;
    spurs_t last;
    bit noise;

    noise = (source.tone_amplitude == 0.0);
    lms = new(lms_step, snapshots_field);
    if (noise)
      probe(source, lms, start_image);
    else begin
      first = measure(source, source.tone_hz, lms.next_cycle, lms.taps(), lms.filter_offsets());
      start_image[0] = first.image_dbc;
    end
    line = "";
    foreach (checkpoints[i]) begin
      if (checkpoints[i] < total_updates) begin
        spurs_t s;
        lms.run(source, checkpoints[i] - lms.updates);
        if (noise)
          probe(source, lms, end_image);
        else begin
          s = measure(source, source.tone_hz, lms.next_cycle, lms.taps(), lms.filter_offsets());
          end_image[0] = s.image_dbc;
        end
        line = {line, $sformatf(" %6.1f", end_image[0])};
      end
    end
    lms.run(source, total_updates - lms.updates);
    if (noise)
      probe(source, lms, end_image);
    else begin
      last = measure(source, source.tone_hz, lms.next_cycle, lms.taps(), lms.filter_offsets());
      end_image[0] = last.image_dbc;
    end

    $display("CASE %-9s %-10s %-22s s %2d k %0d | before %6.1f after %6.1f | path%s | move %4d %4d %4d | omax %3d o %4d %4d %4d | skip %4d restart %3d",
             group, front, name, lms_step, snapshots_field, start_image[0], end_image[0], line,
             lms.max_tap_move[1], lms.max_tap_move[2], lms.max_tap_move[3], lms.max_offset,
             offset_integer(lms.offsets[1]), offset_integer(lms.offsets[2]), offset_integer(lms.offsets[3]),
             lms.skipped_updates, lms.restarts);
    if (noise)
      $display("  PROBES %-9s %-10s %-22s 100 MHz %6.1f -> %6.1f  1100 MHz %6.1f -> %6.1f  2300 MHz %6.1f -> %6.1f",
               group, front, name, start_image[0], end_image[0], start_image[1], end_image[1], start_image[2], end_image[2]);
    else begin
      real probed [PROBES];
      probe(source, lms, probed);
      $display("  SPURS  %-9s %-10s %-22s fs/4 %7.1f -> %7.1f  fs/2 %7.1f -> %7.1f  probes after %6.1f %6.1f %6.1f",
               group, front, name, first.quarter_dbfs, last.quarter_dbfs, first.half_dbfs,
               last.half_dbfs, probed[0], probed[1], probed[2]);
    end
    $display("  TAPS   p1 [%s ] p2 [%s ] p3 [%s ]", tap_text(lms, 1), tap_text(lms, 2), tap_text(lms, 3));
    $display("  SUMS   largest |P| %0d |A| %0d |D| %0d |M| %0d, bits %0d %0d %0d %0d",
             lms.largest_sum[0], lms.largest_sum[1], lms.largest_sum[2], lms.largest_sum[3],
             lead(lms.largest_sum[0]) + 1, lead(lms.largest_sum[1]) + 2,
             lead(lms.largest_sum[2]) + 1, lead(lms.largest_sum[3]) + 2);
  endfunction

  // Front ends by name, seeds fixed per case so that split runs agree
  function automatic front_end source_for(string front, int seed);
    front_end source;
    source = new(64'(seed));
    if (front == "mismatched")
      source.mismatch();
    else if (front == "skew")
      source.add_skew();
    else if (front == "phase1")
      source.skew_ps = '{0.0, 5.0, 0.0, 0.0};
    return source;
  endfunction

  function automatic string tone_name(real hz, real level);
    return $sformatf("%0.0f MHz %0.1f dBFS", hz / 1.0e6, 20.0 * $log10(4.0 * level / FULL_SCALE));
  endfunction

  function automatic void tone_case(string group, string front, int mhz, real level);
    front_end source;
    source = source_for(front, mhz * 16 + int'(level) + seed_offset);
    source.set_tone(real'(mhz) * 1.0e6, level);
    run_case(group, front, tone_name(real'(mhz) * 1.0e6, level), source);
  endfunction

  function automatic void noise_case(string group, string front, real rms);
    front_end source;
    source = source_for(front, 77 + int'(rms * 10.0) + seed_offset);
    source.set_noise(rms);
    run_case(group, front, $sformatf("noise %0.1f rms", rms), source);
  endfunction

  // Sweep tones, skipping those nearer than 20 MHz to a multiple of fs/8
  function automatic void sweep(string group, string front, real level, int first_mhz,
                                int last_mhz, int step_mhz);
    for (int mhz = first_mhz; mhz <= last_mhz; mhz += step_mhz) begin
      int distance;
      distance = mhz % 625;
      if (distance > 312)
        distance = 625 - distance;
      if (distance >= 20)
        tone_case(group, front, mhz, level);
    end
  endfunction

  real full_level = 495.0;
  real mid_level = 256.6;
  real small_level = 49.5;
  int near_eighth [6] = '{605, 645, 1230, 1270, 1855, 1895};

  initial begin
    string group;
    string front;
    int first_mhz;
    int last_mhz;
    int step_mhz;
    int levels;

    make_window();
    if (!$value$plusargs("step=%d", lms_step))
      lms_step = int'(LMS_STEP_RESET);
    if (!$value$plusargs("snapshots=%d", snapshots_field))
      snapshots_field = int'(LMS_SNAPSHOTS_RESET);
    if (!$value$plusargs("updates=%d", total_updates))
      total_updates = 1000;
    if (!$value$plusargs("group=%s", group))
      group = "sweep";
    if (!$value$plusargs("front=%s", front))
      front = "matched";
    if (!$value$plusargs("first=%d", first_mhz))
      first_mhz = 100;
    if (!$value$plusargs("last=%d", last_mhz))
      last_mhz = 2450;
    if (!$value$plusargs("fstep=%d", step_mhz))
      step_mhz = 50;
    void'($value$plusargs("trace=%d", trace_updates));
    void'($value$plusargs("preset=%d", fraction_preset));
    void'($value$plusargs("seed=%d", seed_offset));
    if (!$value$plusargs("levels=%d", levels))
      levels = 3;
    $display("== group %s front %s, step %0d, snapshots field %0d (K = %0d), %0d updates, GAIN_SHIFT %0d TIMING_SHIFT %0d DIFF_CAP %0d OFFSET_SHIFT %0d TAP_FRAC_W %0d UPDATE_DELAY %0d preset %0d ==",
             group, front, lms_step, snapshots_field, lms_snapshots(snapshots_field), total_updates,
             GAIN_SHIFT, TIMING_SHIFT, DIFF_CAP, OFFSET_SHIFT, TAP_FRAC_W, UPDATE_DELAY, fraction_preset);

    // Tone sweep at the selected levels (1 full, 2 -20.3 dBFS, 4 -6 dBFS)
    if (group == "sweep") begin
      if (levels[0])
        sweep(group, front, full_level, first_mhz, last_mhz, step_mhz);
      if (levels[1])
        sweep(group, front, small_level, first_mhz, last_mhz, step_mhz);
      if (levels[2])
        sweep(group, front, mid_level, first_mhz, last_mhz, step_mhz);
    end

    // Noise at both levels
    if (group == "noise") begin
      noise_case(group, front, 128.0);
      noise_case(group, front, 12.8);
    end

    // Tones 20 MHz from multiples of fs/8
    if (group == "eighth") begin
      foreach (near_eighth[i]) begin
        if (levels[0])
          tone_case(group, front, near_eighth[i], full_level);
        if (levels[1])
          tone_case(group, front, near_eighth[i], small_level);
      end
    end

    $finish;
  end

endmodule
