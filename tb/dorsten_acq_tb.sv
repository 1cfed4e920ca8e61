// ----------------------------------------------------------------------------
// dorsten_acq_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dorsten_acq_tb;

  import dorsten_pkg::*;
  import dorsten_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CONTROL      = 7'h01;
  localparam logic [6:0] REG_SET_SELECT   = 7'h02;
  localparam logic [6:0] REG_TRIG_LEVEL   = 7'h03;
  localparam logic [6:0] REG_TRIG_HYST    = 7'h04;
  localparam logic [6:0] REG_LMS_STEP     = 7'h05;
  localparam logic [6:0] REG_OFFSET0      = 7'h06;
  localparam logic [6:0] REG_OFFSET_LIMIT = 7'h07;
  localparam logic [6:0] REG_REQ_CMD      = 7'h08;
  localparam logic [6:0] REG_REQ_STATUS   = 7'h09;
  localparam logic [6:0] REG_REQ_WDATA0   = 7'h0A;
  localparam logic [6:0] REG_REQ_RDATA0   = 7'h0E;
  localparam int         REGS             = 18;

  localparam logic [15:0] CTRL_COEF     = 16'h0001;
  localparam logic [15:0] CTRL_LMS      = 16'h0002;
  localparam logic [15:0] CTRL_TRIG     = 16'h0004;
  localparam logic [15:0] CTRL_SLOPE    = 16'h0008;
  localparam logic [15:0] CTRL_RESAMPLE = 16'h0010;

  localparam int TARGET_COEF   = 0;
  localparam int TARGET_TABLE  = 1;
  localparam int TARGET_SNAP   = 2;
  localparam int TARGET_STATUS = 3;

  // Masks and reset values
  function automatic logic [15:0] reg_mask(input int address);
    case (address)
      1:       return 16'h001F;
      2:       return 16'h003F;
      3, 4, 6: return 16'h0FFF;
      5:       return 16'h007F;
      7:       return 16'h07FF;
      8:       return 16'hBCFF;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic logic [15:0] reg_reset(input int address);
    case (address)
      0:       return BLOCK_ID;
      4:       return 16'h0010;
      5:       return 16'h0047;
      7:       return 16'h0040;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit reg_read_only(input int address);
    return address == 0 || address == 9 || (address >= 14 && address <= 17);
  endfunction

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        smp_clk;
  logic        tb_clk;
  logic        ring_clk;
  logic        scan_clk;
  logic        smp_rst_n;
  logic        tb_rst_n;
  logic        ring_rst_n;
  logic [39:0] phy_sample;
  logic [3:0]  phy_overrange;
  logic        phy_valid;
  logic [47:0] acq_sample;
  logic        acq_valid;
  logic        trig_valid;
  logic [1:0]  trig_slot;
  logic [1:0]  trig_sample;
  logic [7:0]  trig_fraction;
  logic        trig_lost;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  dorsten_acq dut (
    .phy_sample     (phy_sample),
    .phy_overrange  (phy_overrange),
    .phy_valid      (phy_valid),
    .acq_sample     (acq_sample),
    .acq_valid      (acq_valid),
    .trig_valid     (trig_valid),
    .trig_slot      (trig_slot),
    .trig_sample    (trig_sample),
    .trig_fraction  (trig_fraction),
    .trig_lost      (trig_lost),
    .smp_clk        (smp_clk),
    .tb_clk         (tb_clk),
    .smp_rst_n      (smp_rst_n),
    .tb_rst_n       (tb_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.8;
  real    ring_half_ns = 10.001;
  real    ring_phase_ns = 7.313;
  int     errors = 0;
  int     checks = 0;
  bit     finished = 0;

  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.1f ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edge number of the last smp_clk rising edge; word m is captured at edge m
  longint edge_count = -1;
  bit     smp_running = 1;

  initial begin
    smp_clk = 0;
    tb_clk = 0;
    #(20.0);
    forever begin
      if (!smp_running)
        wait (smp_running);
      edge_count++;
      smp_clk = 1;
      if (edge_count % 4 == 0)
        tb_clk = 1;
      if (edge_count % 4 == 2)
        tb_clk = 0;
      #(period_ns / 2.0);
      smp_clk = 0;
      #(period_ns / 2.0);
    end
  end

  // The ring clock runs 2 ps slow against 20 ns, so its edges sweep the smp_clk cycle
  initial begin
    ring_clk = 0;
    #(ring_phase_ns);
    forever begin
      #(ring_half_ns);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 0;
    scan_en = 0;
    scan_in = '0;
    test_mode = 0;
  end

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic int ring_edges();
    return int'($ceil(2.0 * ring_half_ns / period_ns));
  endfunction

  // Held-register transfer bound plus filter reload, in smp_clk edges
  function automatic int settle_edges();
    return 5 * ring_edges() + 40;
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  // Three-valued flags, because Verilator has no X
  localparam byte T0 = 0;
  localparam byte T1 = 1;
  localparam byte TX = 2;

  function automatic byte and2(input byte a, input byte b);
    if (a == T0 || b == T0)
      return T0;
    if (a == TX || b == TX)
      return TX;
    return T1;
  endfunction

  function automatic byte and3(input byte a, input byte b, input byte c);
    return and2(and2(a, b), c);
  endfunction

  localparam int HIST = 16384;
  localparam int PERIODS = HIST / 4;

  function automatic int hist(input longint m);
    return int'(m & longint'(HIST - 1));
  endfunction

  function automatic int period_slot(input longint q);
    return int'(q & longint'(PERIODS - 1));
  endfunction

  // Stream history, by cycle
  int          x_hist [HIST][PHASES];
  logic [3:0]  r_hist [HIST];
  byte         v_hist [HIST];
  byte         u_hist [HIST];
  bit          ov_hist [HIST];
  int          y_hist [HIST][PHASES];
  bit          y_known [HIST];
  byte         resample_hist [HIST];

  // Expected output, by cycle
  byte         exp_valid [HIST];
  logic [47:0] exp_sample [HIST];
  logic [47:0] exp_alternate [HIST];
  byte         exp_mode [HIST];

  // Expected records, by tb_clk period
  bit          rec_valid [PERIODS];
  bit          rec_known [PERIODS];
  int          rec_slot [PERIODS];
  int          rec_sample [PERIODS];
  int          rec_fraction [PERIODS];
  bit          rec_lost [PERIODS];
  bit          rec_uncertain [PERIODS];
  longint      rec_quiet_from = 0;
  longint      rec_quiet_to = 0;
  longint      unknown_from [$];
  longint      unknown_to [$];

  // Ring-side registers and memories
  logic [15:0] reg_value [REGS];
  logic [63:0] coef_mem [PHASES][SETS];
  bit          coef_known [PHASES][SETS];
  logic [45:0] table_mem [TABLE_ENTRIES];
  bit          table_known [TABLE_ENTRIES];
  logic [45:0] table_next [TABLE_ENTRIES];
  bit          table_pending [TABLE_ENTRIES];
  logic [31:0] snap_mem [PHASES][SNAP_DEPTH];
  bit          snap_known [PHASES][SNAP_DEPTH];

  // Filter state
  phase_taps_t   fir_taps;
  bit            fir_known [PHASES];
  phase_values_t lms_offsets = '{0, 0, 0, 0};
  phase_values_t lms_offset_fractions = '{0, 0, 0, 0};
  longint        settle_until = -1;

  // Trigger and resampler state
  localparam byte RS_PASS = 0;
  localparam byte RS_ENTRY = 1;
  localparam byte RS_UNKNOWN = 2;

  byte         armed = T0;
  byte         rs_mode = RS_PASS;
  logic [45:0] rs_entry;
  logic [45:0] rs_alternate;
  bit          rs_has_alternate = 0;
  byte         rs_mode_hist [HIST][PHASES];
  logic [45:0] rs_entry_hist [HIST][PHASES];
  logic [45:0] rs_alternate_hist [HIST][PHASES];
  bit          rs_alternate_valid [HIST][PHASES];

  // LMS pass state
  typedef enum int {LMS_IDLE, LMS_FILL, LMS_WAIT, LMS_LOST, LMS_UNKNOWN} lms_state_t;

  lms_state_t    lms_state = LMS_IDLE;
  int            fill_count = 0;
  int            lost_eligible = 0;
  int            lost_fill_count = 0;
  bit            lost_new_pass = 1;
  bit            pass_discard = 0;
  bit            lms_hold = 0;
  bit            request_busy = 0;
  longint        fill_last = -1;
  longint        stored_last = -1;
  longint        lms_apply = -1;
  int            lms_set = 0;
  int            pass_field = 0;
  int            pass_step = 0;
  int            pass_snapshots = 1;
  int            snapshot_index = 0;
  bit            lms_final = 0;
  lms_sums_t     lms_sums;
  snapshot_t     fill_words;
  phase_words_t  update_words;
  phase_values_t update_offsets;
  logic [3:0]    update_skipped;
  int            pass_count = 0;
  int            passes_seen = 0;
  byte           flag_parity = T0;
  byte           flag_aborted = T0;
  byte           flag_skipped = T0;
  byte           flag_locked = TX;

  // Smp_clk-side reset bookkeeping, in edges
  longint smp_reset_from = -100;
  longint smp_reset_to = -1;
  longint tb_reset_from = -100;
  longint tb_reset_to = -1;

  // Figures
  longint marker_cycle = -1;
  logic [47:0] marker_value;
  int     latency_seen = -1;
  bit     window_open = 0;
  longint window_cycles = 0;
  longint window_valid = 0;
  longint samples_checked = 0;
  longint records_checked = 0;
  longint records_valid = 0;
  longint records_lost = 0;
  longint accepted_total = 0;

  // Held copies at their reset values after smp_rst_n, in cycles. The ring
  // side sees the release on its third ring_clk edge and sends the registers
  // only after that, so the copies cannot move for two ring_clk periods.
  longint held_reset_from = 0;
  longint held_reset_to = -1;
  bit     model_held_reset = 0;

  function automatic bit held_copies_reset(input longint m);
    return m >= held_reset_from && m <= held_reset_to;
  endfunction

  function automatic bit settling(input longint e);
    return e <= settle_until && !held_copies_reset(e);
  endfunction

  // Mark a configuration change made now by the ring side
  // The smp_clk side may take the change from the edge that received the last
  // byte on, which is several ring_clk cycles before the host sees the reply.
  longint ring_write_edge = 0;

  function automatic void settle();
    longint e;
    e = edge_count;
    if (e + settle_edges() > settle_until)
      settle_until = e + settle_edges();
    for (longint m = ring_write_edge - LATENCY - 2; m <= e; m++)
      exp_mode[hist(m)] = 0;
    for (longint q = (ring_write_edge - 12) >> 2; q <= (e >> 2) + 1; q++)
      rec_known[period_slot(q)] = 0;
  endfunction

  function automatic void mark_records_unknown(input longint from_edge, input longint to_edge);
    unknown_from.push_back(from_edge >>> 2);
    unknown_to.push_back(to_edge >>> 2);
  endfunction

  function automatic bit record_unknown(input longint q);
    foreach (unknown_from[i])
      if (q >= unknown_from[i] && q <= unknown_to[i])
        return 1;
    return 0;
  endfunction

  // Held configuration as the smp_clk side sees it after settling
  function automatic logic [15:0] held_value(input int address);
    return model_held_reset ? reg_reset(address) : reg_value[address];
  endfunction

  function automatic bit cfg_coef();
    return held_value(REG_CONTROL)[0];
  endfunction

  function automatic bit cfg_lms();
    return held_value(REG_CONTROL)[1];
  endfunction

  function automatic bit cfg_trig();
    return held_value(REG_CONTROL)[2];
  endfunction

  function automatic bit cfg_slope();
    return held_value(REG_CONTROL)[3];
  endfunction

  function automatic bit cfg_resample();
    return held_value(REG_CONTROL)[4];
  endfunction

  function automatic int cfg_set();
    return int'(held_value(REG_SET_SELECT)[5:0]);
  endfunction

  function automatic int cfg_level();
    return sign_extend(64'(held_value(REG_TRIG_LEVEL)), 12);
  endfunction

  function automatic int cfg_hyst();
    return int'(held_value(REG_TRIG_HYST)[11:0]);
  endfunction

  // Filter taps reload from the active set
  function automatic void reload_taps();
    for (int p = 0; p < PHASES; p++) begin
      taps_t taps;
      taps = unpack_set(coef_mem[p][cfg_set()]);
      for (int j = 0; j < TAPS; j++)
        fir_taps[p][j] = taps[j];
      fir_known[p] = coef_known[p][cfg_set()];
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [3:0]  overrange;
    logic [39:0] sample;
  } word_t;

  typedef enum int {STIM_IDLE, STIM_ZERO, STIM_TONE, STIM_COUNT} stim_t;

  word_t  word_queue [$];
  stim_t  stim_mode = STIM_IDLE;
  real    tone_amplitude = 400.0;
  real    tone_cycles = 0.0391;
  real    tone_phase = 0.3;
  int     noise_amplitude = 6;
  int     dc_offset [PHASES] = '{0, 0, 0, 0};
  real    phase_gain [PHASES] = '{1.0, 1.0, 1.0, 1.0};
  real    phase_skew [PHASES] = '{0.0, 0.0, 0.0, 0.0};
  int     tone_count = 1;
  real    tone_list_cycles [12];
  real    tone_list_phase [12];
  int     overrange_rate = 0;
  bit     overrange_hold = 0;
  longint overrange_from = longint'(1) <<< 62;
  longint driven_word = 0;
  event   cycle_done;

  function automatic int clip10(input int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic int noise();
    int total;
    total = 0;
    for (int i = 0; i < 4; i++)
      total += rand_range(-noise_amplitude, noise_amplitude);
    return total / 2;
  endfunction

  function automatic word_t make_word(input int s0, input int s1, input int s2, input int s3);
    word_t word;
    word.valid = 1;
    word.overrange = '0;
    word.sample = {10'(s3), 10'(s2), 10'(s1), 10'(s0)};
    return word;
  endfunction

  function automatic word_t idle_word();
    word_t word;
    word.valid = 0;
    word.overrange = 4'(rand32());
    word.sample = {8'(rand32()), rand32()};
    return word;
  endfunction

  function automatic word_t tone_word(input longint m);
    word_t word;
    word.valid = 1;
    word.overrange = '0;
    for (int k = 0; k < PHASES; k++) begin
      real instant;
      real signal;
      int value;
      instant = real'(4 * m + k) + phase_skew[k];
      if (tone_count > 1) begin
        signal = 0.0;
        for (int i = 0; i < tone_count; i++)
          signal += $sin(6.283185307179586 * tone_list_cycles[i] * instant + tone_list_phase[i]);
        signal = signal / $sqrt(real'(tone_count));
      end else begin
        signal = $sin(6.283185307179586 * tone_cycles * instant + tone_phase);
      end
      value = int'($rtoi(phase_gain[k] * tone_amplitude * signal + 1000.5)) - 1000;
      value = clip10(value + dc_offset[k] + noise());
      word.sample[10*k +: 10] = 10'(value);
    end
    if (overrange_hold)
      word.overrange = '1;
    else if (overrange_rate > 0 && int'(rand32() % 1000) < overrange_rate)
      word.overrange[rand32() % 4] = 1'b1;
    return word;
  endfunction

  // Every phase carries the cycle number modulo 1024, so the raw field of a
  // snapshot word tells which cycle it holds
  function automatic int count_value(input longint m);
    return int'(m % 1024) - 512;
  endfunction

  function automatic word_t count_word(input longint m);
    word_t word;
    word = make_word(count_value(m), count_value(m), count_value(m), count_value(m));
    if (overrange_hold || m >= overrange_from)
      word.overrange = '1;
    return word;
  endfunction

  // Cycle within 512 of a reference whose count value is the raw sample
  function automatic longint count_cycle(input int x, input longint reference);
    longint offset;
    offset = longint'(x - count_value(reference)) & 1023;
    if (offset >= 512)
      offset -= 1024;
    return reference + offset;
  endfunction

  function automatic void push_word(input word_t word);
    word_queue.push_back(word);
  endfunction

  function automatic void push_gap(input int count);
    repeat (count)
      word_queue.push_back(idle_word());
  endfunction

  // Index of the first word after those queued now
  function automatic longint queue_end();
    return driven_word + 1 + longint'(word_queue.size());
  endfunction

  task automatic drain_queue();
    while (word_queue.size() > 0)
      @(cycle_done);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic void drive(input longint m);
    word_t word;
    int s;
    if (word_queue.size() > 0)
      word = word_queue.pop_front();
    else if (stim_mode == STIM_TONE)
      word = tone_word(m);
    else if (stim_mode == STIM_ZERO)
      word = make_word(0, 0, 0, 0);
    else if (stim_mode == STIM_COUNT)
      word = count_word(m);
    else
      word = idle_word();
    phy_valid = word.valid;
    phy_sample = word.sample;
    phy_overrange = word.overrange;

    s = hist(m);
    for (int k = 0; k < PHASES; k++)
      x_hist[s][k] = sign_extend(64'(word.sample[10*k +: 10]), SAMPLE_W);
    r_hist[s] = word.overrange;
    v_hist[s] = word.valid ? T1 : T0;

    // Words met by the smp_clk reset are ignored. Release reaches the capture
    // register on the third edge, so the word of the fourth edge is the first
    // one taken.
    if (!smp_rst_n)
      v_hist[s] = (m <= smp_reset_from + 4 && word.valid) ? TX : T0;
    else if (smp_reset_to >= smp_reset_from && m <= smp_reset_to + 3)
      v_hist[s] = T0;
    driven_word = m;
  endfunction

  // ==========================================================================
  // Reference pipeline
  // ==========================================================================

  function automatic void model_cycle(input longint m);
    int s;
    int sp;
    int sn;
    phase_taps_t taps;
    phase_values_t offsets;
    phase_values_t x_prev;
    phase_values_t x_cur;
    phase_values_t x_next;
    phase_values_t y;
    bit known;

    s = hist(m);
    sp = hist(m - 1);
    sn = hist(m + 1);
    model_held_reset = held_copies_reset(m);

    // Valid windows
    u_hist[s] = and3(v_hist[sp], v_hist[s], v_hist[sn]);
    ov_hist[s] = |{r_hist[sp], r_hist[s], r_hist[sn]};

    // End of a gradient
    if (lms_state == LMS_WAIT && m == lms_apply)
      lms_gradient_end();

    // Resampler and trigger restart after the smp_clk reset
    if (m == smp_reset_to + 6) begin
      rs_mode = RS_PASS;
      rs_has_alternate = 0;
    end

    // Corrected samples
    known = !settling(m) && !fir_uncertain && !(cfg_coef() && (lms_state == LMS_UNKNOWN || outcome_uncertain));
    for (int p = 0; p < PHASES; p++) begin
      if (cfg_coef()) begin
        for (int j = 0; j < TAPS; j++)
          taps[p][j] = fir_taps[p][j];
        offsets[p] = (p == 0) ? sign_extend(64'(held_value(REG_OFFSET0)), 12) : lms_offsets[p];
        known &= fir_known[p];
      end else begin
        taps_t identity;
        identity = identity_taps();
        for (int j = 0; j < TAPS; j++)
          taps[p][j] = identity[j];
        offsets[p] = 0;
      end
      x_prev[p] = x_hist[sp][p];
      x_cur[p] = x_hist[s][p];
      x_next[p] = x_hist[sn][p];
    end
    fir_cycle(taps, offsets, x_prev, x_cur, x_next, y);
    for (int k = 0; k < PHASES; k++)
      y_hist[s][k] = y[k];
    y_known[s] = known;

    trigger_model(m);
    lms_model(m - 1);
    expect_output(m - 1);
    model_held_reset = 0;
  endfunction

  function automatic void trigger_model(input longint m);
    int s;
    int qs;
    byte searched;
    byte fires [PHASES];
    phase_values_t y;

    s = hist(m);
    qs = period_slot(m >>> 2);
    if ((m & 3) == 0) begin
      rec_valid[qs] = 0;
      rec_known[qs] = 1;
      rec_slot[qs] = 0;
      rec_sample[qs] = 0;
      rec_fraction[qs] = 0;
      rec_lost[qs] = 0;
      rec_uncertain[qs] = 0;
    end
    for (int k = 0; k < PHASES; k++)
      y[k] = y_hist[s][k];
    resample_hist[s] = settling(m) ? TX : (cfg_resample() ? T1 : T0);

    // Crossings, trying every value of what is unknown
    searched = and2(u_hist[hist(m - 1)], u_hist[s]);
    if (searched == T0 || (!settling(m) && !cfg_trig())) begin
      foreach (fires[k])
        fires[k] = T0;
      armed = T0;
    end else if (settling(m) || !y_known[s]) begin
      foreach (fires[k])
        fires[k] = TX;
      armed = TX;
    end else begin
      bit first;
      byte armed_in;
      first = 1;
      armed_in = armed;
      for (int sv = 0; sv < 2; sv++) begin
        for (int av = 0; av < 2; av++) begin
          logic [3:0] step_fires;
          bit step_armed;
          if ((searched != TX && sv == 0) || (armed_in != TX && av != int'(armed_in)))
            continue;
          trigger_step(y, cfg_level(), cfg_hyst(), cfg_slope(), bit'(sv), 1'b1, bit'(av),
                       step_fires, step_armed);
          for (int k = 0; k < PHASES; k++) begin
            byte value;
            value = step_fires[k] ? T1 : T0;
            if (first)
              fires[k] = value;
            else if (fires[k] != value)
              fires[k] = TX;
          end
          if (first)
            armed = step_armed ? T1 : T0;
          else if (armed != (step_armed ? T1 : T0))
            armed = TX;
          first = 0;
        end
      end
    end

    // Acceptance, first crossing of the period
    for (int k = 0; k < PHASES; k++) begin
      if (fires[k] == TX) begin
        rec_uncertain[qs] = 1;
        rec_known[qs] = 0;
        rs_mode = RS_UNKNOWN;
      end else if (fires[k] == T1) begin
        if (rec_uncertain[qs]) begin
          rec_known[qs] = 0;
          rs_mode = RS_UNKNOWN;
        end else if (!rec_valid[qs]) begin
          accept(m, k);
        end else begin
          rec_lost[qs] = 1;
        end
      end
      rs_mode_hist[s][k] = rs_mode;
      rs_entry_hist[s][k] = rs_entry;
      rs_alternate_hist[s][k] = rs_alternate;
      rs_alternate_valid[s][k] = rs_has_alternate;
    end
  endfunction

  function automatic void accept(input longint m, input int k);
    int s;
    int qs;
    int y_before;
    int fraction;
    int index;

    s = hist(m);
    qs = period_slot(m >>> 2);
    rec_valid[qs] = 1;
    accepted_total++;
    rec_slot[qs] = int'(m & 3);
    rec_sample[qs] = k;
    if (k == 0 && !y_known[hist(m - 1)]) begin
      rec_known[qs] = 0;
      rs_mode = RS_UNKNOWN;
      return;
    end
    y_before = (k == 0) ? y_hist[hist(m - 1)][3] : y_hist[s][k - 1];
    fraction = trigger_fraction(y_before, y_hist[s][k], cfg_level(), cfg_slope());
    rec_fraction[qs] = fraction;

    // Table entry of the shift, with the pending ring write as the other outcome
    index = fraction >> 3;
    if (!entry_parity_ok(table_mem[index]) || (table_pending[index] && !entry_parity_ok(table_next[index])))
      flag_parity = (flag_parity == T1 || (!table_pending[index] && cfg_resample())) ? T1 : TX;
    if (!cfg_resample() || !table_known[index]) begin
      rs_mode = RS_UNKNOWN;
      return;
    end
    rs_mode = RS_ENTRY;
    rs_entry = table_mem[index];
    rs_has_alternate = table_pending[index];
    rs_alternate = table_next[index];
  endfunction

  function automatic void expect_output(input longint m);
    int s;
    int sp;
    int sn;
    bit known;
    bit two;

    s = hist(m);
    sp = hist(m - 1);
    sn = hist(m + 1);
    exp_valid[s] = and3(u_hist[sp], u_hist[s], u_hist[sn]);
    exp_mode[s] = 1;
    exp_sample[s] = '0;
    exp_alternate[s] = '0;
    if (exp_valid[s] != T1)
      return;

    known = y_known[s] && resample_hist[s] != TX && !settling(m + 1);
    two = 0;
    for (int k = 0; k < PHASES; k++) begin
      int y_prev;
      int y_cur;
      int y_next;
      int z;
      int z_other;
      y_prev = (k == 0) ? y_hist[sp][3] : y_hist[s][k - 1];
      y_cur = y_hist[s][k];
      y_next = (k == 3) ? y_hist[sn][0] : y_hist[s][k + 1];
      z = y_cur;
      z_other = y_cur;
      if (resample_hist[s] == T1) begin
        if ((k == 0 && !y_known[sp]) || (k == 3 && !y_known[sn]))
          known = 0;
        if (rs_mode_hist[s][k] == RS_UNKNOWN) begin
          known = 0;
        end else if (rs_mode_hist[s][k] == RS_ENTRY) begin
          z = resample_sample(rs_entry_hist[s][k], y_prev, y_cur, y_next);
          z_other = z;
          if (rs_alternate_valid[s][k]) begin
            z_other = resample_sample(rs_alternate_hist[s][k], y_prev, y_cur, y_next);
            two = 1;
          end
        end
      end
      exp_sample[s][12*k +: 12] = 12'(z);
      exp_alternate[s][12*k +: 12] = 12'(z_other);
    end
    exp_mode[s] = !known ? 0 : (two ? 2 : 1);
  endfunction

  // ==========================================================================
  // LMS pass schedule
  // ==========================================================================

  longint lms_settle_until = -1;
  longint fill_start = 0;
  bit     offsets_known = 1;

  // Update statistics, read by the LMS tests
  longint tap_delta [PHASES][TAPS];
  longint update_step_max = 0;
  int     fraction_only_moves = 0;
  int     carry_moves = 0;
  int     step_clamps = 0;
  int     offset_clamps = 0;

  // A pass latches its set and LMS_STEP when it starts
  function automatic void start_pass();
    lms_sums_clear(lms_sums);
    snapshot_index = 0;
    pass_step = int'(held_value(REG_LMS_STEP)[3:0]);
    pass_field = int'(held_value(REG_LMS_STEP)[6:4]);
    pass_snapshots = lms_snapshots(pass_field);
    lms_set = cfg_set();
    pass_discard = 0;
  endfunction

  function automatic void enter_lost(input bit new_pass);
    if (lms_state == LMS_FILL)
      lost_fill_count = fill_count;
    else if (lms_state != LMS_LOST)
      lost_fill_count = 0;
    lost_new_pass = new_pass || lms_state == LMS_IDLE || (lms_state == LMS_LOST && lost_new_pass);
    lms_state = LMS_LOST;
    lost_eligible = 0;
  endfunction

  // Resumes at an ineligible cycle, where the design restarts the fill too
  function automatic void leave_lost(input longint m, input bit active);
    if (!active) begin
      lms_state = LMS_IDLE;
      return;
    end
    if (lost_new_pass || pass_discard)
      start_pass();
    lms_state = LMS_FILL;
    fill_count = 0;
    fill_start = m + 1;
  endfunction

  // Clamped steps, recomputed from the sums for the statistics only
  function automatic void count_clamps(input int step_field);
    int  lead_power;
    int  step;
    longint limit;
    step = (step_field < 2) ? 2 : step_field;
    limit = (longint'(1) <<< 20) - 1;
    lead_power = lead(lms_sums.power[0]);
    for (int p = 1; p < PHASES; p++) begin
      int gain_shift;
      int diff_lead;
      int timing_shift;
      longint gain_step;
      longint timing_step;
      gain_shift = (lead_power + step - GAIN_SHIFT > 0) ? lead_power + step - GAIN_SHIFT : 0;
      diff_lead = lead(lms_sums.diff[p]);
      timing_shift = (diff_lead + step - TIMING_SHIFT > 0) ? diff_lead + step - TIMING_SHIFT : 0;
      gain_step = rne(lms_sums.power[p] - lms_sums.power[0], gain_shift);
      timing_step = (diff_lead >= lead_power - DIFF_CAP) ? rne(lms_sums.asym[p], timing_shift) : 0;
      step_clamps += int'(gain_step > limit || gain_step < -limit);
      step_clamps += int'(timing_step > limit || timing_step < -limit);
    end
  endfunction

  function automatic void lms_model(input longint m);
    int s;
    int sn;
    byte eligible;
    bit active;

    s = hist(m);
    sn = hist(m + 1);
    active = cfg_lms() && cfg_coef() && !lms_hold;
    eligible = and2(u_hist[s], u_hist[sn]);
    if (ov_hist[s])
      eligible = T0;

    // A held-register change reaches the pass at an unknown edge
    if (m <= lms_settle_until && (lms_state == LMS_IDLE || lms_state == LMS_FILL || lms_state == LMS_LOST)) begin
      if (eligible == T0 && !lms_hold) begin
        enter_lost(lms_state == LMS_IDLE);
        leave_lost(m, active);
      end else if (eligible != T0 && (active || lms_state != LMS_IDLE)) begin
        enter_lost(pass_discard);
      end
      return;
    end

    case (lms_state)
      LMS_IDLE: begin
        if (active) begin
          start_pass();
          lms_state = LMS_FILL;
          fill_count = 0;
          fill_start = m;
        end
      end
      LMS_LOST: begin
        if (!lms_hold && eligible == T0) begin
          leave_lost(m, active);
        end else if (eligible != T0) begin
          lost_eligible++;
          if (lost_eligible > 200 || (!lost_new_pass && lost_fill_count + lost_eligible >= SNAP_DEPTH - 8)) begin
            fail("bench lost the LMS fill position (no gap after a request or held write)");
            lms_state = LMS_UNKNOWN;
          end
        end
        return;
      end
      default: ;
    endcase

    if (lms_state != LMS_FILL || m < fill_start)
      return;
    if (!active) begin
      lms_state = LMS_IDLE;
      return;
    end
    if (eligible == TX || (eligible == T1 && !y_known[s])) begin
      enter_lost(pass_discard);
      return;
    end
    if (eligible == T0) begin
      fill_count = 0;
      return;
    end

    // Store one cycle of all four phases
    for (int p = 0; p < PHASES; p++) begin
      int y_prev;
      int y_next;
      y_prev = (p == 0) ? y_hist[hist(m - 1)][3] : y_hist[s][p - 1];
      y_next = (p == 3) ? y_hist[sn][0] : y_hist[s][p + 1];
      fill_words[p][fill_count] = pack_snapshot(x_hist[s][p], y_hist[s][p], lms_error(y_prev, y_hist[s][p], y_next));
      snap_mem[p][fill_count] = fill_words[p][fill_count];
      snap_known[p][fill_count] = (p != 0 || u_hist[hist(m - 1)] == T1) && y_known[hist(m - 1)];
    end
    fill_count++;
    stored_last = m;
    if (fill_count < SNAP_DEPTH)
      return;

    // Statistics of this snapshot, and after the K-th the update of the latched set
    lms_accumulate(fill_words, lms_sums);
    fill_last = m;
    lms_apply = m + UPDATE_DELAY;
    lms_state = LMS_WAIT;
    lms_final = snapshot_index == pass_snapshots - 1;
    if (lms_final) begin
      phase_words_t words;
      for (int p = 0; p < PHASES; p++)
        words[p] = coef_mem[p][lms_set];
      count_clamps(pass_step);
      lms_update(lms_sums, words, lms_offset_fractions, pass_step, pass_field,
                 int'(reg_value[REG_OFFSET_LIMIT][10:0]), update_words, update_offsets, update_skipped);
    end
  endfunction

  bit            lms_trace = 0;
  longint        last_apply_edge = -1000;
  int            applied_set = 0;
  logic [63:0]   applied_old_words [PHASES];
  phase_values_t applied_old_offsets;
  bit            outcome_uncertain = 0;
  int            taps_at_max = 0;
  int            taps_at_min = 0;

  // Integer and fraction fields of tap j, and the saturated values (integer
  // 0x7ff with fraction 0x0ff, integer 0x800 with fraction 0x100)
  localparam logic [TAP_W-1:0] TAP_HIGH = {12'h7ff, 9'h0ff};
  localparam logic [TAP_W-1:0] TAP_LOW  = {12'h800, 9'h100};

  function automatic logic [TAP_W-1:0] tap_field(input logic [63:0] word, input int j);
    return {word[COEF_W*j +: COEF_W], word[COEF_W*TAPS + TAP_FRAC_W*j +: TAP_FRAC_W]};
  endfunction

  // Moves of each tap, whole and fraction. The outer taps move as an
  // antisymmetric pair unless one of them saturates.
  function automatic void note_moves(input logic [63:0] old_word, input logic [63:0] new_word, input int p);
    if (tap_field(new_word, 0) != TAP_HIGH && tap_field(new_word, 0) != TAP_LOW &&
        tap_field(new_word, TAPS - 1) != TAP_HIGH && tap_field(new_word, TAPS - 1) != TAP_LOW)
      check(set_tap(new_word, 0) + set_tap(new_word, TAPS - 1) == set_tap(old_word, 0) + set_tap(old_word, TAPS - 1),
            $sformatf("reference update of phase %0d changed the sum of the outer taps", p));
    for (int j = 0; j < TAPS; j++) begin
      longint delta;
      delta = set_tap(new_word, j) - set_tap(old_word, j);
      tap_delta[p][j] = delta;
      if (delta > update_step_max)
        update_step_max = delta;
      if (-delta > update_step_max)
        update_step_max = -delta;
      if (delta != 0 && delta < 512 && delta > -512) begin
        if (new_word[COEF_W*j +: COEF_W] == old_word[COEF_W*j +: COEF_W])
          fraction_only_moves++;
        else
          carry_moves++;
      end
    end
  endfunction

  // End of a gradient: the next snapshot, or the update and the next pass
  function automatic void lms_gradient_end();
    if (!lms_final) begin
      if (lms_hold) begin
        enter_lost(1);
      end else begin
        snapshot_index++;
        lms_state = LMS_FILL;
        fill_count = 0;
        fill_start = lms_apply;
      end
      return;
    end

    last_apply_edge = lms_apply;
    applied_set = lms_set;
    applied_old_offsets = lms_offset_fractions;
    for (int p = 1; p < PHASES; p++)
      applied_old_words[p] = coef_mem[p][lms_set];
    for (int p = 1; p < PHASES; p++) begin
      taps_t taps;
      note_moves(coef_mem[p][lms_set], update_words[p], p);
      taps = unpack_set(update_words[p]);
      for (int j = 0; j < TAPS; j++) begin
        taps_at_max += int'(tap_field(update_words[p], j) == TAP_HIGH);
        taps_at_min += int'(tap_field(update_words[p], j) == TAP_LOW);
      end
      coef_mem[p][lms_set] = update_words[p];
      if (cfg_coef() && cfg_set() == lms_set) begin
        for (int j = 0; j < TAPS; j++)
          fir_taps[p][j] = taps[j];
        fir_known[p] = coef_known[p][lms_set];
      end
      offset_clamps += int'(update_offsets[p] == 64 * int'(reg_value[REG_OFFSET_LIMIT]) ||
                            update_offsets[p] == -64 * int'(reg_value[REG_OFFSET_LIMIT]));
      lms_offset_fractions[p] = update_offsets[p];
      lms_offsets[p] = offset_integer(update_offsets[p]);
    end
    pass_count++;
    passes_seen++;
    if (|update_skipped)
      flag_skipped = T1;
    if (lms_trace)
      $display("trace: update %0d of set %0d at cycle %0d, K %0d: words %h %h %h, offsets %0d %0d %0d",
               pass_count, lms_set, lms_apply, pass_snapshots, coef_mem[1][lms_set], coef_mem[2][lms_set],
               coef_mem[3][lms_set], lms_offsets[1], lms_offsets[2], lms_offsets[3]);
    if (lms_hold) begin
      enter_lost(1);
    end else begin
      start_pass();
      lms_state = LMS_FILL;
      fill_count = 0;
      fill_start = lms_apply;
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  logic [14:0] trig_last;

  // Start-up resets are asserted before the first edge, so acq_* is defined
  // from the third smp_clk edge and trig_* from the third tb_clk edge
  localparam longint ACQ_FROM  = 2;
  localparam longint TRIG_FROM = 8;

  function automatic void observe(input longint e);
    longint m;
    int s;
    bit zero;
    bit skip;

    m = e - LATENCY;
    s = hist(m);

    // Latency marker and throughput window
    if (marker_cycle >= 0 && latency_seen < 0 && acq_valid && acq_sample == marker_value) begin
      latency_seen = int'(e - marker_cycle);
      $display("FIGURE latency_cycles %0d", latency_seen);
    end
    if (window_open) begin
      window_cycles++;
      if (acq_valid)
        window_valid++;
    end

    // Samples, with the smp_clk reset forcing zeros
    skip = e < ACQ_FROM || (e >= smp_reset_from + 1 && e <= smp_reset_from + 4);
    zero = e >= smp_reset_from + 5 && (smp_reset_to < smp_reset_from || e <= smp_reset_to + LATENCY + 4);
    if (!skip && zero) begin
      check(acq_valid == 0 && acq_sample == '0,
            $sformatf("acq_* not idle in smp_clk reset: valid %0d sample %h", acq_valid, acq_sample));
    end else if (!skip && exp_valid[s] != TX) begin
      if (acq_valid != (exp_valid[s] == T1))
        fail($sformatf("cycle %0d: acq_valid %0d, expected %0d", m, acq_valid, exp_valid[s]));
      else if (exp_mode[s] == 1 && acq_sample != exp_sample[s])
        fail($sformatf("cycle %0d: acq_sample %h, expected %h (y %0d %0d %0d %0d)", m, acq_sample,
                       exp_sample[s], y_hist[s][0], y_hist[s][1], y_hist[s][2], y_hist[s][3]));
      else if (exp_mode[s] == 2 && acq_sample != exp_sample[s] && acq_sample != exp_alternate[s])
        fail($sformatf("cycle %0d: acq_sample %h, expected %h or %h", m, acq_sample, exp_sample[s],
                       exp_alternate[s]));
      checks++;
      if (exp_mode[s] != 0 && exp_valid[s] == T1)
        samples_checked++;
    end

    // Records, launched on tb_clk edges
    if (e % 4 != 0) begin
      if (e >= TRIG_FROM && {trig_valid, trig_slot, trig_sample, trig_fraction, trig_lost} != trig_last)
        fail("trig_* changed between tb_clk edges");
    end else begin
      trig_last = {trig_valid, trig_slot, trig_sample, trig_fraction, trig_lost};
      observe_record(e);
    end
  endfunction

  function automatic void observe_record(input longint e);
    longint q;
    int qs;
    bit in_reset;

    q = (e >>> 2) - RECORD_DELAY;
    qs = period_slot(q);
    in_reset = e >= tb_reset_from + 12 && (tb_reset_to < tb_reset_from || e <= tb_reset_to + 8);
    if (e < TRIG_FROM)
      return;
    if (trig_valid == 0 && trig_lost == 0 && (trig_slot != 0 || trig_sample != 0 || trig_fraction != 0))
      fail($sformatf("record of period %0d: fields not zero without trig_valid", q));
    if (in_reset) begin
      check(trig_last == '0, "trig_* not zero during tb_clk reset");
      return;
    end
    if (!rec_known[qs] || record_unknown(q) || (e >= tb_reset_from && e <= tb_reset_to + 8))
      return;
    records_checked++;
    if (rec_valid[qs]) begin
      records_valid++;
      if (rec_lost[qs])
        records_lost++;
    end
    if (trig_valid != rec_valid[qs] || (rec_valid[qs] &&
        (int'(trig_slot) != rec_slot[qs] || int'(trig_sample) != rec_sample[qs] ||
         int'(trig_fraction) != rec_fraction[qs] || trig_lost != rec_lost[qs])) ||
        (!rec_valid[qs] && trig_lost))
      fail($sformatf("record of period %0d: valid %0d slot %0d sample %0d fraction %0d lost %0d, expected %0d %0d %0d %0d %0d",
                     q, trig_valid, trig_slot, trig_sample, trig_fraction, trig_lost, rec_valid[qs],
                     rec_slot[qs], rec_sample[qs], rec_fraction[qs], rec_lost[qs]));
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  always @(negedge smp_clk) begin
    if (edge_count >= 0) begin
      observe(edge_count);
      drive(edge_count + 1);
      model_cycle(edge_count);
    end
    -> cycle_done;
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================

  logic [7:0] rx_bytes [$];
  int         rx_lengths [$];
  int         rx_partial = 0;
  bit         fir_uncertain = 0;
  bit         header_sweep = 0;
  longint     ring_packets = 0;

  int ring_reset_cycles = 0;
  int ring_reset_edges = 0;
  bit ring_out_defined = 0;

  // Power-up state stays on ring_out_* until the third ring_clk edge of the
  // first ring_rst_n, because the node's registers take the reset only there
  always @(posedge ring_clk) begin
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
    if (ring_reset_edges >= 3)
      ring_out_defined = 1;
  end

  // Assertion reaches the node on the second ring_clk edge
  always @(negedge ring_clk) begin
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_out_defined) begin
      if (ring_reset_cycles > 3 && ring_out_frame)
        fail("ring_out_frame set during ring_clk reset");
      if (ring_out_frame) begin
        rx_bytes.push_back(ring_out_data);
        rx_partial++;
      end else begin
        if (ring_out_data != 8'h00)
          fail($sformatf("ring_out_data %h while ring_out_frame is 0", ring_out_data));
        if (rx_partial > 0)
          rx_lengths.push_back(rx_partial);
        rx_partial = 0;
      end
    end
  end

  event   command_taken;
  event   write_taken;
  longint command_edge = -1;

  task automatic ring_send(input logic [7:0] frame [8], input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1;
      ring_in_data = frame[i];
      if (i == 3) begin
        ring_write_edge = edge_count;
        -> write_taken;
        if (frame[0][3:0] == 0 && frame[1] == {1'b1, REG_REQ_CMD}) begin
          command_edge = edge_count;
          -> command_taken;
        end
        if (frame[0][7] == 0 && frame[0][3:0] == 0 && frame[1][7] && frame[1][6:0] >= REG_CONTROL &&
            frame[1][6:0] <= REG_OFFSET_LIMIT)
          settle();
      end
    end
    @(negedge ring_clk);
    ring_in_frame = 0;
    ring_in_data = 8'(rand32());
    ring_packets++;
  endtask

  task automatic ring_receive(output logic [7:0] frame [8], output int length);
    int waited;
    waited = 0;
    while (rx_lengths.size() == 0 && waited < 12) begin
      @(negedge ring_clk);
      waited++;
    end
    length = 0;
    if (rx_lengths.size() == 0)
      return;
    length = rx_lengths.pop_front();
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      value = rx_bytes.pop_front();
      if (i < 8)
        frame[i] = value;
    end
  endtask

  task automatic ring_flush();
    wait_ring(3);
    rx_bytes.delete();
    rx_lengths.delete();
  endtask

  // One register access, hop 0
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                             output logic [15:0] data_back, output bit error_back);
    logic [7:0] frame [8];
    logic [7:0] back [8];
    logic [1:0] forwarded;
    int length;

    forwarded = header_sweep ? 2'(rand32()) : 2'b00;
    frame = '{default: 8'h00};
    back = '{default: 8'h00};
    frame[0] = {2'b00, forwarded, 4'h0};
    frame[1] = {write, address};
    frame[2] = data[15:8];
    frame[3] = data[7:0];
    ring_send(frame, 4);
    ring_receive(back, length);
    if (length != 4 || !back[0][7] || back[0][5:0] != {forwarded, 4'h0} || back[1] != frame[1] ||
        (write && {back[2], back[3]} != data))
      fail($sformatf("ring %s of %h: returned %0d bytes %h %h %h %h", write ? "write" : "read", address,
                     length, back[0], back[1], back[2], back[3]));
    error_back = back[0][6];
    data_back = {back[2], back[3]};
  endtask

  // Held-register side effects on the reference pipeline
  function automatic void held_change(input int address, input logic [15:0] old_value,
                                      input logic [15:0] new_value);
    bit pass_affected;
    if (old_value == new_value)
      return;
    settle();
    pass_affected = (address == REG_SET_SELECT) ||
                    (address == REG_CONTROL && (old_value[1:0] & ~new_value[1:0]) != 0);
    if (address == REG_CONTROL || address == REG_SET_SELECT)
      lms_settle_until = edge_count + settle_edges();
    if (cfg_coef() && (address == REG_SET_SELECT || (address == REG_CONTROL && !old_value[0])))
      reload_taps();

    // A pass in progress ends without an update; one that updated just before
    // the write edge leaves the outcome to readback
    if (!pass_affected)
      return;

    // Words that the model stored after the write edge may belong to a start
    // with the new set in the design
    if (lms_state == LMS_FILL)
      for (int a = 0; a < fill_count; a++)
        if (stored_last - longint'(fill_count - 1 - a) >= ring_write_edge)
          for (int p = 0; p < PHASES; p++)
            snap_known[p][a] = 0;

    if (last_apply_edge + 16 >= ring_write_edge && lms_state != LMS_WAIT) begin
      outcome_uncertain = 1;
      offsets_known = 0;
      $display("note: held write meets the update of set %0d; outcome resolved by readback", lms_set);
    end
    if (lms_state == LMS_FILL || (lms_state == LMS_LOST && !lost_new_pass))
      flag_aborted = T1;
    else if (lms_state == LMS_LOST && flag_aborted != T1)
      flag_aborted = TX;
    if (lms_state != LMS_IDLE)
      pass_discard = 1;
    if (lms_state == LMS_WAIT && !lms_final) begin
      flag_aborted = T1;
      enter_lost(1);
    end else if (lms_state == LMS_WAIT) begin
      if (ring_write_edge + 4 * ring_edges() + 16 < lms_apply) begin
        flag_aborted = T1;
        enter_lost(1);
      end else begin
        lms_state = LMS_UNKNOWN;
        offsets_known = 0;
        $display("note: held write meets the update of set %0d; outcome resolved by readback", lms_set);
      end
    end
  endfunction

  task automatic reg_write_body(input int address, input logic [15:0] data);
    logic [15:0] back;
    logic [15:0] old_value;
    bit error;
    bit expect_error;

    expect_error = address >= REGS || reg_read_only(address) ||
                   (address == REG_REQ_CMD && request_busy);
    ring_access(1, 7'(address), data, back, error);
    if (error != expect_error)
      fail($sformatf("write of register %h: error %0d, expected %0d", address, error, expect_error));
    if (expect_error || address >= REGS)
      return;
    old_value = reg_value[address];
    reg_value[address] = data & reg_mask(address);
    if (address >= REG_CONTROL && address <= REG_OFFSET_LIMIT)
      held_change(address, old_value, reg_value[address]);
  endtask

  task automatic reg_read_body(input int address, output logic [15:0] value);
    bit error;
    bit expect_error;
    expect_error = address >= REGS;
    ring_access(0, 7'(address), 16'(rand32()), value, error);
    if (error != expect_error)
      fail($sformatf("read of register %h: error %0d, expected %0d", address, error, expect_error));
    if (address < REGS && address != REG_REQ_STATUS && (address < REG_REQ_RDATA0 || address > REG_REQ_RDATA0 + 3))
      check(value == reg_value[address],
            $sformatf("read of register %h: %h, expected %h", address, value, reg_value[address]));
  endtask

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  int     max_polls = 0;
  bit     second_command = 0;
  int     request_expect = 0;
  int     last_polls = 0;
  longint request_edges_max = 0;

  function automatic bit lms_active();
    return cfg_lms() && cfg_coef();
  endfunction

  function automatic bit active_set_write(input int target, input int phase, input int address);
    return target == TARGET_COEF && cfg_coef() && address == cfg_set();
  endfunction

  // Posted request; status is polled until ready
  task automatic mem_request_body(input bit write, input int target, input int phase, input int address,
                             input logic [63:0] wdata, output logic [63:0] rdata, output bit error);
    logic [15:0] status;
    logic [15:0] command;
    int polls;
    longint issued;
    bit lms_blocked;

    if (write)
      for (int i = 0; i < 4; i++)
        if (reg_value[REG_REQ_WDATA0 + i] != wdata[16*i +: 16])
          reg_write_body(REG_REQ_WDATA0 + i, wdata[16*i +: 16]);

    // Model side: the request cancels a fill or waits for the update
    lms_blocked = (target == TARGET_COEF || target == TARGET_SNAP) && lms_active();
    if (lms_blocked) begin
      if (lms_state == LMS_FILL && fill_count > SNAP_DEPTH - settle_edges() - 16)
        $display("note: request meets the end of a fill; the pass outcome is resolved by readback");
      lms_hold = 1;
      if (lms_state == LMS_FILL && flag_aborted != T1)
        flag_aborted = TX;
      if (lms_state == LMS_FILL || lms_state == LMS_IDLE || lms_state == LMS_LOST)
        enter_lost(1);
    end
    if (write && active_set_write(target, phase, address)) begin
      fir_uncertain = 1;
      settle();
    end
    if (write && target == TARGET_TABLE) begin
      table_pending[address % TABLE_ENTRIES] = 1;
      table_next[address % TABLE_ENTRIES] = wdata[45:0];
    end

    command = {write, 1'b0, 2'(target), 2'(phase), 2'b00, 8'(address)};
    reg_write_body(REG_REQ_CMD, command);
    issued = edge_count;
    request_busy = 1;
    if (second_command) begin
      logic [15:0] readback;
      reg_write_body(REG_REQ_CMD, command ^ 16'h0001);
      reg_read_body(REG_REQ_CMD, readback);
      second_command = 0;
    end
    polls = 0;
    status = '0;
    while (!status[0] && polls < 300) begin
      reg_read_body(REG_REQ_STATUS, status);
      polls++;
      if (status[2:0] != 3'b100 && !(status[0] && !status[2]))
        fail($sformatf("REQ_STATUS %h while a request is outstanding", status));
    end
    request_busy = 0;
    if (!status[0])
      fail($sformatf("request %h never completed", command));
    last_polls = polls;
    if (polls > max_polls)
      max_polls = polls;
    if (edge_count - issued > request_edges_max)
      request_edges_max = edge_count - issued;
    error = status[1];
    if (request_expect == 0)
      check(error == (write && target == TARGET_SNAP),
            $sformatf("request %h completed with error %0d", command, error));
    else if (request_expect == 1)
      check(error == 1, $sformatf("request %h in reset completed without error", command));

    rdata = '0;
    if (!write)
      for (int i = 0; i < 4; i++) begin
        logic [15:0] word;
        reg_read_body(REG_REQ_RDATA0 + i, word);
        rdata[16*i +: 16] = word;
      end

    // Model side: the write has landed
    if (write && target == TARGET_COEF) begin
      coef_mem[phase][address % SETS] = {1'b0, wdata[62:0]};
      coef_known[phase][address % SETS] = 1;
      if (active_set_write(target, phase, address)) begin
        taps_t taps;
        taps = unpack_set(wdata);
        for (int j = 0; j < TAPS; j++)
          fir_taps[phase][j] = taps[j];
        fir_known[phase] = 1;
        settle();
        fir_uncertain = 0;
      end
    end
    if (write && target == TARGET_TABLE) begin
      table_mem[address % TABLE_ENTRIES] = wdata[45:0];
      table_known[address % TABLE_ENTRIES] = 1;
      table_pending[address % TABLE_ENTRIES] = 0;
    end
    if (lms_blocked)
      lms_hold = 0;
  endtask

  task automatic coef_write(input int phase, input int set, input logic [63:0] word);
    logic [63:0] rdata;
    bit error;
    mem_request(1, TARGET_COEF, phase, set, word, rdata, error);
  endtask

  task automatic coef_check_body(input int phase, input int set);
    logic [63:0] rdata;
    logic [63:0] expected;
    bit error;
    mem_request_body(0, TARGET_COEF, phase, set, '0, rdata, error);
    expected = coef_mem[phase][set];
    if (coef_known[phase][set])
      check(rdata == expected, $sformatf("coefficient set %0d phase %0d: read %h, expected %h",
                                         set, phase, rdata, expected));
  endtask

  task automatic table_write(input int index, input logic [45:0] entry);
    logic [63:0] rdata;
    bit error;
    mem_request(1, TARGET_TABLE, 0, index, 64'(entry), rdata, error);
  endtask

  task automatic table_check_body(input int index);
    logic [63:0] rdata;
    bit error;
    mem_request_body(0, TARGET_TABLE, rand_range(0, 3), index, '0, rdata, error);
    if (table_known[index])
      check(rdata[45:0] == table_mem[index], $sformatf("table entry %0d: read %h, expected %h",
                                                        index, rdata[45:0], table_mem[index]));
  endtask

  task automatic snapshot_check_body(input int phase, input int address);
    logic [63:0] rdata;
    bit error;
    logic [31:0] expected;
    expected = snap_mem[phase][address];
    mem_request_body(0, TARGET_SNAP, phase, address, '0, rdata, error);
    if (snap_known[phase][address])
      check(rdata[31:0] == expected, $sformatf("snapshot %0d phase %0d: read %h, expected %h (x %0d y %0d e %0d)",
                                               address, phase, rdata[31:0], expected, snapshot_x(expected),
                                               snapshot_y(expected), snapshot_error(expected)));
  endtask

  // Status word, checked where the reference pipeline knows it
  task automatic status_check_body(input int address, output logic [15:0] value);
    logic [63:0] rdata;
    bit error;
    int count_before;
    phase_values_t offsets_before;
    byte flags_before [3];

    count_before = pass_count;
    offsets_before = lms_offsets;
    flags_before = '{flag_parity, flag_aborted, flag_skipped};
    mem_request_body(0, TARGET_STATUS, rand_range(0, 3), address, '0, rdata, error);
    value = rdata[15:0];
    case (address)
      0: check(value == 16'(count_before) || value == 16'(pass_count),
               $sformatf("status pass_count %0d, expected %0d", value, pass_count));
      1: begin
        if (flag_parity != TX && flags_before[0] == flag_parity)
          check(value[1] == (flag_parity == T1), $sformatf("status parity_error %0d", value[1]));
        if (flag_locked != TX)
          check(value[2] == (flag_locked == T1), $sformatf("status tb_locked %0d", value[2]));
        if (flag_aborted != TX && flags_before[1] == flag_aborted)
          check(value[3] == (flag_aborted == T1), $sformatf("status pass_aborted %0d", value[3]));
        if (flag_skipped != TX && flags_before[2] == flag_skipped)
          check(value[4] == (flag_skipped == T1), $sformatf("status offset_skipped %0d", value[4]));
        if (!lms_active() && lms_state == LMS_IDLE)
          check(value[0] == 0, "status pass_busy set with the LMS off");
        check(value[15:5] == '0, $sformatf("status word 1 unused bits %h", value));
      end
      2, 3, 4: begin
        int p;
        p = address - 1;
        if (offsets_known)
          check(sign_extend(64'(value), 12) == offsets_before[p] || sign_extend(64'(value), 12) == lms_offsets[p],
                $sformatf("status offset o_%0d %0d, expected %0d", p, sign_extend(64'(value), 12), lms_offsets[p]));
      end
      default: check(value == '0, $sformatf("status word %0d reads %h", address, value));
    endcase
  endtask

  task automatic status_clear_body(input logic [15:0] bits);
    logic [63:0] rdata;
    bit error;
    mem_request_body(1, TARGET_STATUS, 0, 1, 64'(bits), rdata, error);
    if (bits[1] && flag_parity != TX)
      flag_parity = T0;
    if (bits[3])
      flag_aborted = T0;
    if (bits[4])
      flag_skipped = T0;
  endtask

  // Configuration writes inside a phy_valid gap, so no valid cycle sees the change
  stim_t saved_mode;


  // ==========================================================================
  // Ring operations, served by one process
  // ==========================================================================

  // Every ring operation runs in the server below, so each access sequence
  // is elaborated once rather than at every call site.
  typedef enum int {OP_WRITE, OP_READ, OP_MEM, OP_COEF_CHECK, OP_TABLE_CHECK, OP_SNAP_CHECK,
                    OP_STATUS_CHECK, OP_STATUS_CLEAR} op_t;

  op_t         op_kind;
  int          op_a;
  int          op_b;
  int          op_c;
  int          op_d;
  logic [63:0] op_data;
  logic [63:0] op_result;
  bit          op_error;
  bit          op_pending = 0;

  task automatic ring_op(input op_t kind, input int a, input int b, input int c, input int d,
                         input logic [63:0] data);
    op_kind = kind;
    op_a = a;
    op_b = b;
    op_c = c;
    op_d = d;
    op_data = data;
    op_pending = 1;
    wait (!op_pending);
  endtask

  initial begin
    forever begin
      logic [15:0] value;
      wait (op_pending);
      case (op_kind)
        OP_WRITE:        reg_write_body(op_a, op_data[15:0]);
        OP_READ: begin
          reg_read_body(op_a, value);
          op_result = 64'(value);
        end
        OP_MEM:          mem_request_body(op_a[0], op_b, op_c, op_d, op_data, op_result, op_error);
        OP_COEF_CHECK:   coef_check_body(op_a, op_b);
        OP_TABLE_CHECK:  table_check_body(op_a);
        OP_SNAP_CHECK:   snapshot_check_body(op_a, op_b);
        OP_STATUS_CHECK: begin
          status_check_body(op_a, value);
          op_result = 64'(value);
        end
        OP_STATUS_CLEAR: status_clear_body(op_data[15:0]);
        default: ;
      endcase
      op_pending = 0;
    end
  end

  task automatic reg_write(input int address, input logic [15:0] data);
    ring_op(OP_WRITE, address, 0, 0, 0, 64'(data));
  endtask

  task automatic reg_read(input int address, output logic [15:0] value);
    ring_op(OP_READ, address, 0, 0, 0, '0);
    value = op_result[15:0];
  endtask

  task automatic mem_request(input bit write, input int target, input int phase, input int address,
                             input logic [63:0] wdata, output logic [63:0] rdata, output bit error);
    ring_op(OP_MEM, int'(write), target, phase, address, wdata);
    rdata = op_result;
    error = op_error;
  endtask

  task automatic coef_check(input int phase, input int set);
    ring_op(OP_COEF_CHECK, phase, set, 0, 0, '0);
  endtask

  task automatic table_check(input int index);
    ring_op(OP_TABLE_CHECK, index, 0, 0, 0, '0);
  endtask

  task automatic snapshot_check(input int phase, input int address);
    ring_op(OP_SNAP_CHECK, phase, address, 0, 0, '0);
  endtask

  task automatic status_check(input int address, output logic [15:0] value);
    ring_op(OP_STATUS_CHECK, address, 0, 0, 0, '0);
    value = op_result[15:0];
  endtask

  task automatic status_clear(input logic [15:0] bits);
    ring_op(OP_STATUS_CLEAR, 0, 0, 0, 0, 64'(bits));
  endtask

  int    quiet_depth = 0;

  task automatic quiet_begin();
    drain_queue();
    if (quiet_depth == 0)
      saved_mode = stim_mode;
    quiet_depth++;
    stim_mode = STIM_IDLE;
    wait_edges(4);
  endtask

  task automatic quiet_end();
    wait_edges(settle_edges());
    quiet_depth--;
    if (quiet_depth == 0)
      stim_mode = saved_mode;
  endtask

  task automatic quiet_write(input int address, input logic [15:0] data);
    quiet_begin();
    reg_write(address, data);
    quiet_end();
  endtask

  task automatic load_table();
    for (int k = 0; k < TABLE_ENTRIES; k++)
      table_write(k, phase_entry(k));
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  task automatic model_reset_values();
    for (int a = 0; a < REGS; a++)
      reg_value[a] = reg_reset(a);
    for (int p = 0; p < PHASES; p++) begin
      taps_t identity;
      identity = identity_taps();
      for (int j = 0; j < TAPS; j++)
        fir_taps[p][j] = identity[j];
      fir_known[p] = 1;
    end
  endtask

  task automatic start_up();
    smp_rst_n = 0;
    tb_rst_n = 0;
    ring_rst_n = 0;
    ring_in_frame = 0;
    ring_in_data = 0;
    phy_valid = 0;
    phy_sample = '0;
    phy_overrange = '0;
    model_reset_values();
    foreach (exp_valid[i])
      exp_valid[i] = TX;
    foreach (rec_known[i])
      rec_known[i] = 0;
    foreach (coef_known[p, s])
      coef_known[p][s] = 0;
    foreach (table_known[k]) begin
      table_known[k] = 0;
      table_pending[k] = 0;
    end
    foreach (snap_known[p, a])
      snap_known[p][a] = 0;

    wait_ring(6);
    ring_rst_n = 1;
    @(cycle_done);
    smp_rst_n = 1;
    tb_rst_n = 1;
    smp_reset_to = edge_count;
    tb_reset_to = edge_count;
    mark_records_unknown(0, edge_count + 80);
    flag_locked = T1;
    wait_ring(3);
    measure_latency();
  endtask

  // A marker word in zeros finds the latency with identity taps
  task automatic measure_latency();
    int marker [PHASES] = '{165, -346, 451, -126};
    quiet_begin();
    repeat (8)
      push_word(make_word(0, 0, 0, 0));
    marker_cycle = queue_end();
    for (int k = 0; k < PHASES; k++)
      marker_value[12*k +: 12] = 12'(4 * marker[k]);
    push_word(make_word(marker[0], marker[1], marker[2], marker[3]));
    repeat (24)
      push_word(make_word(0, 0, 0, 0));
    drain_queue();
    wait_edges(8);
    if (latency_seen < 0)
      fail("latency marker never seen on acq_sample");
    quiet_depth = 0;
    stim_mode = saved_mode;
  endtask

  task automatic finish_run();
    drain_queue();
    wait_edges(2 * LATENCY + 4 * (RECORD_DELAY + 3));
    finished = 1;
    $display("summary: test %s, %0d checks, %0d samples, %0d records (%0d valid, %0d lost), %0d LMS passes, %0d ring packets, max %0d polls",
             test_name, checks, samples_checked, records_checked, records_valid, records_lost, passes_seen,
             ring_packets, max_polls);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  real watchdog_us = 400.0;

  // Run selection sets the limit at time 0, before the first delay ends
  initial begin
    #(1.0);
    #(watchdog_us * 1000.0 - 1.0);
    if (!finished) begin
      $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, test_name);
      $finish;
    end
  end

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    logic [15:0] value;

    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 420.0;
    tone_cycles = 0.0391;
    noise_amplitude = 6;
    phase_gain = '{1.0, 0.985, 1.012, 0.993};
    dc_offset = '{0, 2, -1, 1};

    // Table and sets are loaded with traffic running through identity taps
    load_table();
    load_set(5, 0);
    load_set(9, 1);
    coef_check(1, 5);
    table_check(31);

    quiet_begin();
    reg_write(REG_SET_SELECT, 5);
    reg_write(REG_OFFSET0, 16'(-3));
    reg_write(REG_TRIG_LEVEL, 100);
    reg_write(REG_TRIG_HYST, 40);
    reg_write(REG_LMS_STEP, 10);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_TRIG | CTRL_RESAMPLE | CTRL_LMS);
    quiet_end();

    // Sustained window
    wait_edges(LATENCY + 8);
    window_open = 1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_edges(12000);
    status_check(2, value);
    status_check(1, value);
    wait_edges(6000);
    window_open = 0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE samples_per_cycle %0.3f", 4.0 * real'(window_valid) / real'(window_cycles));
    check(window_valid == window_cycles, "gaps in acq_valid during the sustained window");
    status_check(0, value);
    check(passes_seen >= 3, $sformatf("only %0d LMS passes in the workload", passes_seen));

    // A coefficient read cancels the fill, so it goes in a gap
    quiet_begin();
    for (int p = 0; p < PHASES; p++)
      coef_check(p, 5);
    quiet_end();
    wait_edges(400);
    finish_run();
  endtask

  // ==========================================================================
  // Test: triggers
  // ==========================================================================

  int trig_stream [$];
  int trig_level_raw = 0;
  bit trig_falling = 0;

  // Raw samples around the level, with identity taps (y = 4x)
  function automatic int raw_high();
    return trig_falling ? trig_level_raw - rand_range(30, 200) : trig_level_raw + rand_range(30, 200);
  endfunction

  function automatic int raw_low();
    return trig_falling ? trig_level_raw + rand_range(60, 250) : trig_level_raw - rand_range(60, 250);
  endfunction

  // Places a crossing with fraction f at stream sample n: an arming sample, then 256 raw LSB across
  function automatic void place_crossing(input int n, input int fraction);
    while (trig_stream.size() <= n)
      trig_stream.push_back(raw_high());
    trig_stream[n - 2] = raw_low();
    if (trig_falling) begin
      trig_stream[n] = trig_level_raw - fraction;
      trig_stream[n - 1] = trig_level_raw - fraction + 256;
    end else begin
      trig_stream[n] = trig_level_raw + fraction;
      trig_stream[n - 1] = trig_level_raw + fraction - 256;
    end
  endfunction

  // Starts a stream at a word boundary whose slot is known
  function automatic longint stream_begin();
    longint first;
    trig_stream.delete();
    first = queue_end();
    while ((first & 3) != 0) begin
      push_word(make_word(raw_high(), raw_high(), raw_high(), raw_high()));
      first++;
    end
    return first;
  endfunction

  function automatic void stream_end();
    while (trig_stream.size() % 4 != 0)
      trig_stream.push_back(raw_high());
    for (int i = 0; i < trig_stream.size(); i += 4)
      push_word(make_word(trig_stream[i], trig_stream[i + 1], trig_stream[i + 2], trig_stream[i + 3]));
    trig_stream.delete();
  endfunction

  task automatic trigger_setup(input int level_raw, input int hyst, input bit falling);
    quiet_begin();
    trig_level_raw = level_raw;
    trig_falling = falling;
    reg_write(REG_TRIG_LEVEL, 16'(4 * level_raw));
    reg_write(REG_TRIG_HYST, 16'(hyst));
    reg_write(REG_CONTROL, CTRL_TRIG | CTRL_RESAMPLE | (falling ? CTRL_SLOPE : 16'h0));
    quiet_end();
  endtask

  task automatic test_triggers();
    int fractions [8] = '{252, 253, 254, 255, 0, 1, 2, 3};
    int n;

    start_up();
    load_table();

    // Fractions at the table ends, every sample position and both slopes
    for (int falling = 0; falling < 2; falling++) begin
      trigger_setup(falling ? -20 : 12, 16, bit'(falling));
      void'(stream_begin());
      n = 16;
      for (int k = 0; k < PHASES; k++)
        for (int i = 0; i < 8; i++) begin
          n = ((n >> 2) + 2 + rand_range(0, 3)) * 4 + k;
          place_crossing(n, fractions[i]);
          n += 8;
        end
      stream_end();
      drain_queue();
    end

    // Every slot and sample position, random fractions
    trigger_setup(-40, 24, 0);
    void'(stream_begin());
    for (int slot = 0; slot < 4; slot++)
      for (int k = 0; k < PHASES; k++)
        place_crossing((4 * (8 * (4 * slot + k) + 4 + slot)) + k, rand_range(0, 255));
    stream_end();

    // Two crossings in one cycle, in one period, and one cycle apart across a period edge
    void'(stream_begin());
    place_crossing(4 * 8 + 1, rand_range(0, 255));
    place_crossing(4 * 8 + 3, rand_range(0, 255));
    place_crossing(4 * 17 + 2, rand_range(0, 255));
    place_crossing(4 * 18 + 2, rand_range(0, 255));
    place_crossing(4 * 19 + 3, rand_range(0, 255));
    place_crossing(4 * 20 + 1, rand_range(0, 255));
    place_crossing(4 * 27 + 3, rand_range(0, 255));
    place_crossing(4 * 28 + 2, rand_range(0, 255));
    place_crossing(4 * 29 + 0, rand_range(0, 255));
    place_crossing(4 * 30 + 2, rand_range(0, 255));
    stream_end();

    // One crossing in every period, then several
    void'(stream_begin());
    for (int q = 2; q < 42; q++)
      place_crossing(16 * q + 4 * (q % 4) + rand_range(2, 3), rand_range(0, 255));
    for (int q = 44; q < 84; q++) begin
      place_crossing(16 * q + rand_range(2, 5), rand_range(0, 255));
      if (q % 3 == 0)
        place_crossing(16 * q + 9 + rand_range(0, 5), rand_range(0, 255));
    end
    stream_end();
    drain_queue();

    // Level and hysteresis corners, and the trigger disabled
    trigger_setup(100, 0, 1);
    void'(stream_begin());
    for (int q = 2; q < 30; q++)
      place_crossing(16 * q + rand_range(2, 13), rand_range(0, 255));
    stream_end();
    trigger_setup(-110, 600, 0);
    void'(stream_begin());
    for (int q = 2; q < 20; q++) begin
      place_crossing(16 * q + rand_range(2, 13), rand_range(0, 255));
      if (q % 2 == 0)
        trig_stream[16 * q - 3] = trig_level_raw - 120;
    end
    stream_end();
    quiet_write(REG_CONTROL, CTRL_RESAMPLE);
    void'(stream_begin());
    for (int q = 2; q < 12; q++)
      place_crossing(16 * q + rand_range(2, 13), rand_range(0, 255));
    stream_end();

    // Taps after smp_rst_n, with the trigger disabled and with the first
    // crossing at each sample position
    taps_after_smp_reset(0, 0);
    for (int k = 0; k < PHASES; k++)
      taps_after_smp_reset(1, k);
    finish_run();
  endtask

  // The taps of a crossing taken before smp_rst_n must not reach the output
  // after it (block specification, section 6): with resample_enable = 1 the
  // output is z = y until the first crossing after the reset, and the
  // samples before that crossing in its cycle pass unchanged. A crossing
  // with resample_enable = 1 first loads an entry, and the words after the
  // reset vary by up to 170 raw LSB from sample to sample, so those taps
  // would move most of them. The reset leaves CONTROL on the ring side, and
  // the smp_clk side takes it again with the held registers.
  task automatic taps_after_smp_reset(input bit trigger_on, input int k);
    longint checked;
    int n;

    if (trigger_on)
      $display("section taps after smp_rst_n, first crossing at sample %0d at %0.1f ns", k, $realtime);
    else
      $display("section taps after smp_rst_n, trigger disabled at %0.1f ns", $realtime);
    trigger_setup(-40, 24, 0);
    void'(stream_begin());
    place_crossing(4 * 4 + rand_range(0, 3), rand_range(0, 255));
    stream_end();
    drain_queue();
    if (!trigger_on)
      quiet_write(REG_CONTROL, CTRL_RESAMPLE);

    smp_reset_pulse();
    wait_edges(2 * settle_edges());
    checked = samples_checked;
    void'(stream_begin());
    n = 4 * 24 + k;
    if (trigger_on)
      place_crossing(n, rand_range(0, 255));
    while (trig_stream.size() < n + 16)
      trig_stream.push_back(raw_high());
    stream_end();
    drain_queue();
    wait_edges(LATENCY + 4);
    check(samples_checked - checked >= 20,
          $sformatf("taps after smp_rst_n: %0d words compared, expected at least 20",
                    samples_checked - checked));
  endtask

  // ==========================================================================
  // Shared sequences
  // ==========================================================================

  // Near-identity correction taps of the workload set
  function automatic taps_t workload_set(input int phase);
    int wide [5];
    taps_t taps;
    case (phase)
      1:       wide = '{-6, 14, 1040, -9, 3};
      2:       wide = '{4, -11, 1012, 16, -5};
      3:       wide = '{-2, 7, 1031, -12, 2};
      default: wide = '{0, 0, 1024, 0, 0};
    endcase
    for (int j = 0; j < TAPS; j++)
      taps[j] = wide[j + 2 - HALF_TAPS];
    return taps;
  endfunction

  // Taps off identity on every phase, phase 0 included
  function automatic taps_t tilted_set(input int phase);
    int wide [5];
    taps_t taps;
    wide = '{5 - phase, -17 + 3 * phase, 1000 + 9 * phase, 23 - 5 * phase, -4};
    for (int j = 0; j < TAPS; j++)
      taps[j] = wide[j + 2 - HALF_TAPS];
    return taps;
  endfunction

  // Data pattern i of a word: all zeros, all ones, then each bit of the bit
  // index and its complement, so every bit is seen at 0 and at 1 and no two
  // bits carry the same sequence.
  localparam int PATTERNS = 14;

  function automatic logic [63:0] data_pattern(input int index, input int width);
    logic [63:0] word;
    word = '0;
    for (int i = 0; i < width; i++)
      word[i] = (index < 2) ? index[0] : ((i >> ((index - 2) / 2)) & 1) != index[0];
    return word;
  endfunction

  task automatic load_set(input int set, input bit identity);
    for (int p = 0; p < PHASES; p++) begin
      taps_t set_taps;
      set_taps = identity ? identity_taps() : workload_set(p);
      coef_write(p, set, pack_set(set_taps));
    end
  endtask

  task automatic wait_state(input lms_state_t state, input int limit);
    int waited;
    waited = 0;
    while (lms_state != state && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (lms_state != state)
      fail($sformatf("LMS state %s not reached in %0d cycles", state.name(), limit));
  endtask

  // Waits for the gradient of a pass's last snapshot (final = 1) or of an earlier one
  task automatic wait_gradient(input bit final_one, input int limit);
    int waited;
    waited = 0;
    while (!(lms_state == LMS_WAIT && lms_final == final_one) && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no %s gradient in %0d cycles", final_one ? "last" : "first", limit));
  endtask

  task automatic wait_fill(input int count, input int limit);
    int waited;
    waited = 0;
    while (!(lms_state == LMS_FILL && fill_count >= count) && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("fill did not reach %0d cycles", count));
  endtask

  task automatic wait_passes(input int count, input int limit);
    int waited;
    waited = 0;
    while (passes_seen < count && waited < limit) begin
      wait_edges(16);
      waited += 16;
    end
    if (passes_seen < count)
      fail($sformatf("only %0d LMS passes, %0d expected", passes_seen, count));
  endtask

  // Ends a complete fill without its update, then reads the snapshot back
  task automatic snapshot_after_abort(input logic [15:0] control);
    logic [15:0] value;
    int addresses [6] = '{0, 1, 2, 128, 254, 255};
    wait_state(LMS_WAIT, 4000);
    reg_write(REG_CONTROL, control & ~CTRL_LMS);
    quiet_begin();
    for (int p = 0; p < PHASES; p++)
      foreach (addresses[i])
        snapshot_check(p, addresses[i]);
    status_check(1, value);
    check(value[3] == 1, "pass_aborted not set after lms_enable fell during a pass");
    status_clear(16'h001A);
    status_check(1, value);
    quiet_end();
  endtask

  // Checks the phases 1 to 3 of a set, and the offsets, by readback
  task automatic lms_readback(input int set);
    logic [15:0] value;
    quiet_begin();
    for (int p = 0; p < PHASES; p++)
      coef_check(p, set);
    for (int a = 0; a < 5; a++)
      status_check(a, value);
    quiet_end();
  endtask

  // ==========================================================================
  // Test: gaps
  // ==========================================================================

  task automatic armed_across_gap(input int gap);
    longint start_count;
    stim_t mode;
    drain_queue();
    mode = stim_mode;
    stim_mode = STIM_IDLE;
    wait_edges(4);
    start_count = accepted_total;
    push_word(make_word(-200, -210, -190, -205));
    push_word(make_word(-200, -210, -190, -205));
    push_gap(gap);
    push_word(make_word(200, 210, 190, 220));
    push_word(make_word(200, 210, 190, 220));
    push_word(make_word(200, 210, 190, 220));
    push_word(make_word(200, 210, 190, 220));
    push_word(make_word(-200, -210, -190, -205));
    push_word(make_word(-200, 30, 190, 205));
    push_word(make_word(200, 210, 190, 220));
    drain_queue();
    wait_edges(4);
    stim_mode = mode;
    check(accepted_total - start_count == 1,
          $sformatf("armed-across-gap case gave %0d accepted crossings in the reference", accepted_total - start_count));
  endtask

  task automatic test_gaps();
    logic [15:0] value;
    word_t word;

    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 300.0;
    noise_amplitude = 4;
    phase_gain = '{1.0, 0.99, 1.01, 0.995};
    load_table();
    load_set(2, 0);
    quiet_begin();
    reg_write(REG_SET_SELECT, 2);
    reg_write(REG_TRIG_LEVEL, 40);
    reg_write(REG_TRIG_HYST, 30);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_TRIG | CTRL_RESAMPLE);
    quiet_end();

    // Gaps of one to three cycles at every slot
    for (int i = 0; i < 60; i++) begin
      wait_edges(rand_range(6, 40));
      push_gap(1 + i % 3);
    end

    // A trigger armed before a gap fires only after a new arming sample
    for (int gap = 1; gap <= 3; gap++)
      armed_across_gap(gap);

    // Overrange and gaps during snapshot fills
    quiet_begin();
    reg_write(REG_LMS_STEP, 10);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_TRIG | CTRL_RESAMPLE | CTRL_LMS);
    quiet_end();
    overrange_rate = 2;
    wait_passes(2, 20000);
    for (int i = 0; i < 3; i++) begin
      wait_fill(100 + 40 * i, 4000);
      word = tone_word(queue_end());
      word.overrange[i] = 1'b1;
      push_word(word);
      wait_fill(60, 4000);
      push_gap(1 + i);
    end
    wait_passes(passes_seen + 2, 20000);
    overrange_rate = 0;
    wait_fill(150, 4000);
    word = tone_word(queue_end());
    word.overrange[3] = 1'b1;
    push_word(word);
    snapshot_after_abort(CTRL_COEF | CTRL_TRIG | CTRL_RESAMPLE | CTRL_LMS);
    status_check(0, value);
    lms_readback(2);
    finish_run();
  endtask

  // ==========================================================================
  // Test: lms
  // ==========================================================================

  // Whether constant levels per phase put the gain step (kind 0) or the timing
  // step (kind 1) of some phase within a few units of a rounding tie
  function automatic bit near_boundary(input int levels [PHASES], input int kind, input int step,
                                       input int snapshots_field);
    longint y [PHASES];
    longint count;
    longint power [PHASES];
    int     lead_power;
    count = longint'(SNAP_DEPTH - 2) * longint'(lms_snapshots(snapshots_field));
    for (int p = 0; p < PHASES; p++) begin
      y[p] = 4 * levels[p] + ((p == 0) ? sign_extend(64'(reg_value[REG_OFFSET0]), 12) : lms_offsets[p]);
      power[p] = count * y[p] * y[p];
    end
    lead_power = lead(power[0]);
    for (int p = 1; p < PHASES; p++) begin
      longint value;
      longint remainder;
      int shift;
      if (kind == 0) begin
        value = power[p] - power[0];
        shift = lead_power + step - GAIN_SHIFT;
      end else begin
        longint difference;
        int diff_lead;
        difference = y[(p + 1) % PHASES] - y[p - 1];
        value = count * y[p] * difference;
        diff_lead = lead(count * difference * difference);
        if (diff_lead < lead_power - DIFF_CAP)
          continue;
        shift = diff_lead + step - TIMING_SHIFT;
      end
      if (shift < 8)
        continue;
      remainder = value - ((value >>> shift) <<< shift);
      if (remainder - (longint'(1) <<< (shift - 1)) <= 4 && (longint'(1) <<< (shift - 1)) - remainder <= 4 &&
          rne(value, shift) < 100000 && rne(value, shift) > -100000)
        return 1;
    end
    return 0;
  endfunction

  // Set word of identity taps with the given fraction on every tap
  function automatic logic [63:0] identity_word(input int fraction);
    int fractions [TAPS];
    foreach (fractions[j])
      fractions[j] = fraction;
    return pack_set_word(identity_taps(), fractions);
  endfunction

  // Loads a set, phase 0 with random fractions, which the filter must ignore
  task automatic load_fraction_set(input int set, input int fraction);
    for (int p = 0; p < PHASES; p++)
      coef_write(p, set, identity_word((p == 0) ? rand_range(0, 511) : fraction));
  endtask

  // Starts passes on a set with the LMS off while the register changes
  task automatic lms_configure(input int set, input logic [15:0] step);
    quiet_begin();
    while (lms_state == LMS_WAIT)
      wait_edges(1);
    reg_write(REG_CONTROL, CTRL_COEF);
    reg_write(REG_SET_SELECT, 16'(set));
    reg_write(REG_LMS_STEP, step);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
    quiet_end();
  endtask

  // A held write outside any gradient, because the update reads OFFSET_LIMIT
  task automatic lms_quiet_write(input int address, input logic [15:0] data);
    quiet_begin();
    while (lms_state == LMS_WAIT)
      wait_edges(1);
    reg_write(address, data);
    quiet_end();
  endtask

  task automatic lms_stop();
    quiet_begin();
    while (lms_state == LMS_WAIT)
      wait_edges(1);
    reg_write(REG_CONTROL, CTRL_COEF);
    quiet_end();
  endtask

  // Whole-code move of a tap since a reference word
  function automatic longint tap_move(input int phase, input int set, input int j, input logic [63:0] reference);
    return set_tap(coef_mem[phase][set], j) - set_tap(reference, j);
  endfunction

  // Every tap of the phases from the first one within a bound of the reference words, in 2^-9 code
  task automatic check_unmoved(input int set, input logic [63:0] reference [PHASES], input int first,
                               input longint bound, input string name);
    for (int p = first; p < PHASES; p++)
      for (int j = 0; j < TAPS; j++)
        check(tap_move(p, set, j, reference[p]) < bound && tap_move(p, set, j, reference[p]) > -bound,
              $sformatf("%s: phase %0d tap %0d moved by %0d/512 code", name, p, j, tap_move(p, set, j, reference[p])));
  endtask

  // Status reads against a chained start. The REQ_CMD byte 3 of each trial
  // is sent a set number of cycles (the lead) before the start, which the
  // wait before the pass ahead of it adjusts. The leads are stepped over a
  // window, and ring_clk drifts against smp_clk from trial to trial, so every
  // lead of the window meets the start at several phases.
  task automatic status_at_chained_start(input int lead_low, input int lead_count, input int trials);
    logic [15:0] value;
    logic [63:0] rdata;
    bit          error;
    longint      start_cycle;
    longint      stored;
    int          lead;
    int          target;
    int          wait_cycles;
    int          ring_period;

    $display("section %s at %0.1f ns", "status read at a chained start", $realtime);
    ring_period = int'(2.0 * ring_half_ns / period_ns);
    wait_cycles = 1;
    load_fraction_set(24, 0);
    quiet_write(REG_OFFSET0, 0);
    lms_configure(24, 16'h0002);
    for (int trial = 0; trial < trials; trial++) begin
      wait_gradient(1, 4000);
      start_cycle = lms_apply;

      // Status read answered near the end of the gradient, then overrange
      // stops the next fill after 40 cycles
      while (edge_count + 4 * ring_edges() < start_cycle - lead_low - ring_period / 2)
        @(negedge ring_clk);
      overrange_from = start_cycle + 40;
      status_check(0, value);
      lead = int'(start_cycle - command_edge);

      // First word of the stopped fill
      mem_request(0, TARGET_SNAP, 0, 0, '0, rdata, error);
      stored = count_cycle(snapshot_x(rdata[31:0]), start_cycle);
      if (lms_trace)
        $display("trace: status read %0d cycles before the start at cycle %0d, first stored cycle %0d",
                 lead, start_cycle, stored);
      check(stored == start_cycle,
            $sformatf("status request %0d cycles before a chained start: the next pass stored from m_f + %0d, the pass schedule gives m_f + 302",
                      lead, 302 + stored - start_cycle));
      if (snap_known[0][0])
        check(rdata[31:0] == snap_mem[0][0], $sformatf("snapshot 0 phase 0: read %h, expected %h", rdata[31:0],
                                                       snap_mem[0][0]));

      // The next pass starts when overrange ends
      target = lead_low + (trial + 1) % lead_count;
      wait_cycles = 1 + ((wait_cycles + target - lead - 1) % ring_period + ring_period) % ring_period;
      @(negedge ring_clk);
      wait_edges(wait_cycles);
      overrange_from = longint'(1) <<< 62;
    end
    lms_stop();
  endtask

  // Phase 0 of the snapshot read back from address 0, after a pass start. The
  // words must be consecutive cycles, each filtered with the active set. Only
  // the first word that breaks each rule is reported.
  localparam int START_WORDS = 8;

  task automatic read_start_words(input string name, input longint reference, output longint first);
    logic [63:0]   rdata;
    bit            error;
    longint        cycle;
    phase_taps_t   taps;
    phase_values_t offsets;
    int            misses [3] = '{0, 0, 0};

    for (int p = 0; p < PHASES; p++) begin
      taps_t set_taps;
      set_taps = unpack_set(coef_mem[p][cfg_set()]);
      for (int j = 0; j < TAPS; j++)
        taps[p][j] = set_taps[j];
      offsets[p] = (p == 0) ? sign_extend(64'(held_value(REG_OFFSET0)), 12) : lms_offsets[p];
    end

    for (int a = 0; a < START_WORDS; a++) begin
      phase_values_t x_before;
      phase_values_t x_at;
      phase_values_t x_after;
      phase_values_t x_next;
      phase_values_t y_before;
      phase_values_t y_at;
      logic [31:0]   expected;

      mem_request(0, TARGET_SNAP, 0, a, '0, rdata, error);
      cycle = count_cycle(snapshot_x(rdata[31:0]), reference);
      if (a == 0)
        first = cycle;
      else
        check(misses[0] > 0 || cycle == first + a,
              $sformatf("%s: address %0d holds cycle %0d, not the consecutive cycle %0d", name, a, cycle, first + a));
      misses[0] += int'(a > 0 && cycle != first + a);

      foreach (x_at[k]) begin
        x_before[k] = count_value(cycle - 2);
        x_at[k] = count_value(cycle - 1);
        x_after[k] = count_value(cycle);
        x_next[k] = count_value(cycle + 1);
      end
      fir_cycle(taps, offsets, x_before, x_at, x_after, y_before);
      fir_cycle(taps, offsets, x_at, x_after, x_next, y_at);
      check(misses[1] > 0 || snapshot_y(rdata[31:0]) == y_at[0],
            $sformatf("%s: address %0d holds y %0d of cycle %0d, set %0d gives %0d (every word of a pass is filtered with its set)",
                      name, a, snapshot_y(rdata[31:0]), cycle, cfg_set(), y_at[0]));
      misses[1] += int'(snapshot_y(rdata[31:0]) != y_at[0]);

      // The error of the first word also reads the cycle before it
      expected = pack_snapshot(count_value(cycle), y_at[0], lms_error(y_before[3], y_at[0], y_at[1]));
      if (a > 0)
        check(misses[2] > 0 || rdata[31:0] == expected,
              $sformatf("%s: address %0d reads %h, set %0d gives %h", name, a, rdata[31:0], cfg_set(), expected));
      misses[2] += int'(a > 0 && rdata[31:0] != expected);
    end
    if (misses[1] > 1)
      $display("note: %s: %0d of %0d words filtered with another set", name, misses[1], START_WORDS);
  endtask

  // Byte 3 of a held write is taken half a ring_clk period after it is sent,
  // and the copies change at most 4 ring_clk and 4 smp_clk cycles later
  function automatic int held_earliest();
    return int'($floor(ring_half_ns / period_ns));
  endfunction

  function automatic int held_latest();
    return int'($ceil(9.0 * ring_half_ns / period_ns)) + 4;
  endfunction

  // A pass started by one held write in live traffic, whose first fill
  // overrange stops. It starts at the edge after the copies change and
  // stores from the cycle captured after that edge.
  task automatic held_start_case(input string name, input int address, input logic [15:0] data);
    longint write_edge;
    longint first;

    $display("section %s at %0.1f ns", name, $realtime);
    reg_write(address, data);
    write_edge = ring_write_edge;
    overrange_from = write_edge + settle_edges();
    read_start_words(name, write_edge + 64, first);
    $display("note: %s: first stored cycle captured %0d edges after byte 3 was sent", name, first - write_edge);
    check(first > write_edge + held_earliest(),
          $sformatf("%s: address 0 holds the cycle captured %0d edges after byte 3 of the write was sent, before the change reached the smp_clk side (a pass stores only cycles captured after its start)",
                    name, first - write_edge));
    check(first <= write_edge + held_latest() + 2,
          $sformatf("%s: the new pass first stored the cycle captured %0d edges after byte 3 of the write was sent, later than the held transfer allows",
                    name, first - write_edge));
  endtask

  // A set change that reaches the smp_clk side between the update's edge N
  // and the chained start leaves the update and starts the next pass with the
  // new set, whose first fill stores from m_f + 310, the first cycle captured
  // after the start edge. A change before edge N aborts the update, and one
  // after the start aborts the new pass (pass_aborted). The write is swept
  // over a window of leads as in the status case.
  task automatic set_change_at_chained_start(input int lead_low, input int lead_count, input int trials);
    logic [63:0] rdata;
    bit          error;
    longint      start_cycle;
    longint      write_edge;
    longint      first;
    int          count_before;
    int          lead;
    int          target;
    int          wait_cycles;
    int          ring_period;
    int          reached;
    bit          updated;
    bit          aborted;

    $display("section %s at %0.1f ns", "set change at a chained start", $realtime);
    ring_period = int'(2.0 * ring_half_ns / period_ns);
    wait_cycles = 1;
    reached = 0;
    quiet_begin();
    reg_write(REG_CONTROL, CTRL_COEF);
    reg_write(REG_SET_SELECT, 25);
    reg_write(REG_LMS_STEP, 16'h000F);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
    overrange_from = longint'(1) <<< 62;
    quiet_end();
    for (int trial = 0; trial < trials; trial++) begin
      status_clear(16'h0008);
      wait_gradient(1, 4000);
      start_cycle = lms_apply;
      count_before = pass_count;

      while (edge_count + 4 * ring_edges() < start_cycle - lead_low - ring_period / 2)
        @(negedge ring_clk);
      overrange_from = start_cycle + 60;
      reg_write(REG_SET_SELECT, 26);
      write_edge = ring_write_edge;
      lead = int'(start_cycle - write_edge);
      lms_resolve();
      mem_request(0, TARGET_STATUS, 0, 1, '0, rdata, error);
      updated = pass_count == count_before + 1;
      aborted = rdata[3];
      read_start_words("set change at a chained start", start_cycle + 64, first);
      if (lms_trace)
        $display("trace: set change %0d cycles before the start at cycle %0d: update %0d, aborted %0d, first stored cycle %0d",
                 lead, start_cycle, updated, aborted, first);
      check(first > write_edge + held_earliest(),
            $sformatf("set change %0d cycles before a chained start: address 0 holds a cycle captured before the change reached the smp_clk side",
                      lead));
      if (updated && !aborted) begin
        reached++;
        check(first == start_cycle + 8,
              $sformatf("set change %0d cycles before a chained start: the pass of the new set stored from m_f + %0d, the first cycle captured after its start is m_f + 310",
                        lead, 302 + first - start_cycle));
      end

      // Back to the first set, with the next pass moved against ring_clk
      target = lead_low + (trial + 1) % lead_count;
      wait_cycles = 1 + ((wait_cycles + target - lead - 1) % ring_period + ring_period) % ring_period;
      quiet_begin();
      reg_write(REG_SET_SELECT, 25);
      overrange_from = longint'(1) <<< 62;
      wait_edges(wait_cycles);
      quiet_end();
    end
    check(reached > 0, "no set change reached the smp_clk side between an update and the chained start");
    lms_stop();
  endtask

  // Held writes that start a pass: lms_enable rising, coef_enable rising and a
  // set change in a fill. Set 25 and set 26 differ in the centre tap of
  // phase 0 only, so y tells which set filtered a word.
  task automatic held_start_cases();
    for (int p = 0; p < PHASES; p++) begin
      taps_t taps;
      taps = identity_taps();
      if (p == 0)
        taps[HALF_TAPS] = 980;
      coef_write(p, 25, pack_set(taps));
      if (p == 0)
        taps[HALF_TAPS] = 1100;
      coef_write(p, 26, pack_set(taps));
    end

    quiet_begin();
    reg_write(REG_OFFSET0, 0);
    reg_write(REG_LMS_STEP, 16'h0047);
    reg_write(REG_SET_SELECT, 26);
    reg_write(REG_CONTROL, CTRL_COEF);
    quiet_end();
    held_start_case("pass start on lms_enable rising", REG_CONTROL, CTRL_COEF | CTRL_LMS);

    quiet_begin();
    reg_write(REG_CONTROL, CTRL_LMS);
    overrange_from = longint'(1) <<< 62;
    quiet_end();
    held_start_case("pass start on coef_enable rising", REG_CONTROL, CTRL_COEF | CTRL_LMS);

    quiet_begin();
    reg_write(REG_CONTROL, CTRL_COEF);
    reg_write(REG_SET_SELECT, 25);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
    overrange_from = longint'(1) <<< 62;
    quiet_end();
    wait_fill(20, 2000);
    held_start_case("pass start after a set change in a fill", REG_SET_SELECT, 26);

    set_change_at_chained_start(9, 8, 8);

    quiet_begin();
    reg_write(REG_CONTROL, CTRL_COEF);
    overrange_from = longint'(1) <<< 62;
    quiet_end();
  endtask

  task automatic test_lms();
    logic [15:0] value;
    logic [63:0] start_words [PHASES];
    int target;
    int count;

    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 250.0;
    tone_cycles = 0.0613;
    noise_amplitude = 8;

    // Matched converter at the reset value of LMS_STEP, taps started
    // mid-code: no tap may move by half a code
    load_fraction_set(3, 0);
    for (int p = 0; p < PHASES; p++)
      start_words[p] = coef_mem[p][3];
    quiet_begin();
    reg_write(REG_SET_SELECT, 3);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
    quiet_end();
    wait_passes(3, 40000);
    check_unmoved(3, start_words, 1, 256, "matched converter");
    lms_readback(3);

    // Sub-converter offsets: phases 1 to 3 follow phase 0, which OFFSET0 anchors
    dc_offset = '{0, 3, -2, 5};
    quiet_write(REG_OFFSET0, 8);
    lms_configure(3, 16'h0022);
    count = passes_seen;
    wait_passes(count + 10, 30000);
    for (int p = 1; p < PHASES; p++) begin
      target = 8 + 4 * (dc_offset[0] - dc_offset[p]);
      check(lms_offsets[p] - target <= 2 && target - lms_offsets[p] <= 2,
            $sformatf("offset of phase %0d at %0d, phase 0 needs %0d", p, lms_offsets[p], target));
    end
    lms_readback(3);

    // A mean difference above OFFSET_LIMIT leaves the offsets alone
    dc_offset = '{0, 12, 0, 0};
    lms_quiet_write(REG_OFFSET_LIMIT, 4);
    count = passes_seen;
    wait_passes(count + 2, 8000);
    check(flag_skipped == T1, "offset_skipped case not reached in the reference");
    lms_readback(3);

    // A limit below the offset of phase 2, whose mean difference is within
    // it, clamps that offset. Phases 1 and 3 are skipped.
    dc_offset = '{0, 0, 0, 0};
    lms_quiet_write(REG_OFFSET_LIMIT, 10);
    offset_clamps = 0;
    count = passes_seen;
    wait_passes(count + 3, 8000);
    check(offset_clamps > 0, "no offset reached OFFSET_LIMIT in the reference");
    check(lms_offsets[2] <= 10 && lms_offsets[2] >= -10, $sformatf("offset of phase 2 at %0d", lms_offsets[2]));
    lms_readback(3);

    // Full-scale tone at 1.03 GHz clips the stored error only
    dc_offset = '{0, 0, 0, 0};
    lms_quiet_write(REG_OFFSET_LIMIT, 64);
    tone_amplitude = 509.0;
    tone_cycles = 0.206;
    noise_amplitude = 2;
    phase_gain = '{1.0, 1.008, 0.994, 1.0};
    count = passes_seen;
    wait_passes(count + 2, 8000);
    snapshot_after_abort(CTRL_COEF | CTRL_LMS);
    begin
      int clipped;
      clipped = 0;
      for (int p = 0; p < PHASES; p++)
        for (int a = 0; a < SNAP_DEPTH; a++)
          if (snapshot_error(snap_mem[p][a]) == 511 || snapshot_error(snap_mem[p][a]) == -512)
            clipped++;
      check(clipped > 0, "full-scale tone left no clipped stored error");
    end
    lms_readback(3);

    // Set 3 adapts at two snapshots per update, and set 19, which differs in
    // bit 4 only, keeps its words. Set 19 is written with bit 63 set, which
    // the memory drops. Set 3 starts at identity again, because a gain
    // difference between the neighbours of phase 3 would move its outer taps
    // too.
    load_fraction_set(3, 0);
    for (int p = 0; p < PHASES; p++) begin
      int fractions [TAPS];
      foreach (fractions[j])
        fractions[j] = rand_range(0, 511);
      coef_write(p, 19, pack_set_word(tilted_set(p), fractions) | (64'd1 << 63));
    end
    tone_amplitude = 400.0;
    tone_cycles = 0.0391;
    noise_amplitude = 4;
    phase_gain = '{1.0, 0.98, 1.0, 1.03};
    phase_skew = '{0.0, 0.0, 0.0, 0.02};
    for (int p = 0; p < PHASES; p++)
      start_words[p] = coef_mem[p][3];
    lms_configure(3, 16'h0016);
    count = passes_seen;
    wait_passes(count + 3, 12000);
    lms_stop();
    check(coef_mem[1][3] != start_words[1] && coef_mem[3][3] != start_words[3],
          "phase 1 and 3 taps did not move in the reference");
    check(tap_move(3, 3, 0, start_words[3]) > 0 && tap_move(1, 3, 1, start_words[1]) > 0,
          "late phase 3 or weak phase 1 moved the wrong way");
    lms_readback(3);
    lms_readback(19);
    phase_skew = '{0.0, 0.0, 0.0, 0.0};

    // Centre taps started near the limits are driven into them at step 0,
    // which counts as 2, the upper one with phase gains of 0.45 and -0.45 and the lower one with
    // phase 0 weak, so the write-back saturates both ways and the steps clamp
    tone_amplitude = 400.0;
    tone_cycles = 0.0613;
    noise_amplitude = 4;
    taps_at_max = 0;
    taps_at_min = 0;
    step_clamps = 0;
    for (int run = 0; run < 2; run++) begin
      for (int p = 0; p < PHASES; p++) begin
        taps_t start_taps;
        int fractions [TAPS];
        start_taps = identity_taps();
        if (p == 1)
          start_taps[HALF_TAPS] = 2000;
        if (p == 2)
          start_taps[HALF_TAPS] = -2000;
        foreach (fractions[j])
          fractions[j] = rand_range(0, 511);
        coef_write(p, 21, pack_set_word(start_taps, fractions));
      end
      phase_gain = (run == 0) ? '{1.0, 0.45, -0.45, 1.0} : '{0.3, 1.0, 1.0, 1.0};
      lms_configure(21, 16'h0000);
      count = passes_seen;
      wait_passes(count + 4, 8000);
      lms_stop();
      lms_readback(21);
    end
    $display("note: %0d tap updates at 0x7ff/0x0ff, %0d at 0x800/0x100, %0d clamped steps",
             taps_at_max, taps_at_min, step_clamps);
    check(taps_at_max > 0 && taps_at_min > 0,
          $sformatf("taps reached the limits %0d and %0d times in the reference, both needed",
                    taps_at_max, taps_at_min));
    check(step_clamps > 0, "no step reached the 21-bit clamp in the reference");
    phase_gain = '{1.0, 1.0, 1.0, 1.0};

    // No coefficient changes while no pass runs
    wait_edges(3000);
    lms_readback(3);
    lms_readback(19);

    // A constant level per phase makes every sum exact. Levels are drawn until
    // the gain step, then the timing step, of some phase lies within four
    // units of a rounding tie, so that an error in the low bits of a sum
    // changes a written tap. The timing case uses a snapshots field of 5,
    // which counts as 4 (16 snapshots).
    tone_amplitude = 0.0;
    noise_amplitude = 0;
    for (int kind = 0; kind < 2; kind++) begin
      int levels [PHASES];
      int draws;
      int field;
      field = (kind == 0) ? 0 : 5;
      draws = 0;
      do begin
        foreach (levels[p])
          levels[p] = rand_range(-200, 200);
        draws++;
      end while (!near_boundary(levels, kind, 4, field) && draws < 1000000);
      check(draws < 1000000, $sformatf("no levels near a rounding tie for step kind %0d (offsets %0d %0d %0d %0d)",
                                       kind, reg_value[REG_OFFSET0], lms_offsets[1], lms_offsets[2], lms_offsets[3]));
      load_fraction_set(22, rand_range(0, 511));
      dc_offset = levels;
      wait_edges(50);
      lms_configure(22, 16'(field << 4 | 4));
      count = passes_seen;
      wait_passes(count + 1, 12000);
      lms_stop();
      lms_readback(22);
    end

    // Phase 0 at one output LSB, from OFFSET0 on a zero input, puts the
    // leading one of its power at bit 7 (254 per snapshot). At step 15 the
    // gain shift is then above zero, so it depends on every bit of that
    // position, which no larger signal reaches.
    dc_offset = '{0, 20, -30, 50};
    load_fraction_set(23, 0);
    quiet_write(REG_OFFSET0, 1);
    lms_configure(23, 16'h000F);
    count = passes_seen;
    wait_passes(count + 2, 4000);
    lms_stop();
    lms_readback(23);
    dc_offset = '{0, 0, 0, 0};

    // Pass starts against a status answer and after held writes
    stim_mode = STIM_COUNT;
    status_at_chained_start(33, 6, 18);
    held_start_cases();
    finish_run();
  endtask

  // ==========================================================================
  // Test: lms_skew
  // ==========================================================================

  // Distance of a frequency from the nearest multiple of 1/divisor cycle per sample
  function automatic real grid_distance(input real cycles, input real divisor);
    real distance;
    distance = cycles * divisor - $floor(cycles * divisor + 0.5);
    return (distance < 0.0) ? -distance : distance;
  endfunction

  // Noise-like input: tones at random frequencies. Each tone lies at least
  // 30 MHz from a multiple of fs/8, and the sum and difference of every pair
  // at least 60 MHz from a multiple of fs/4, because the per-phase sums alias
  // those products to DC.
  function automatic void draw_tones(input int count);
    tone_count = count;
    for (int i = 0; i < count; i++) begin
      real cycles;
      bit clear;
      do begin
        cycles = 0.01 + 0.48 * real'(rand32() % 100000) / 100000.0;
        clear = grid_distance(cycles, 8.0) >= 0.048;
        for (int j = 0; j < i; j++)
          clear &= grid_distance(cycles + tone_list_cycles[j], 4.0) >= 0.048 &&
                   grid_distance(cycles - tone_list_cycles[j], 4.0) >= 0.048;
      end while (!clear);
      tone_list_cycles[i] = cycles;
      tone_list_phase[i] = 6.283185307179586 * real'(rand32() % 1000) / 1000.0;
    end
  endfunction

  // Image of a tone through the interleave, from the corrected samples of the
  // reference with a Hann window, in dB against the tone. The bench compares
  // those samples with acq_sample in every cycle.
  function automatic real image_db(input longint last, input int cycles, input real tone);
    real tone_power;
    real image_power;
    tone_power = 0.0;
    image_power = 0.0;
    for (int k = 0; k < PHASES; k++) begin
      real frequency;
      real in_phase;
      real quadrature;
      frequency = tone + 0.25 * real'(k);
      in_phase = 0.0;
      quadrature = 0.0;
      for (longint m = last - cycles + 1; m <= last; m++)
        for (int q = 0; q < PHASES; q++) begin
          real angle;
          real weight;
          angle = 6.283185307179586 * frequency * real'(4 * m + q);
          weight = 0.5 - 0.5 * $cos(6.283185307179586 * real'(4 * (m - last + cycles - 1) + q) / real'(4 * cycles));
          in_phase += weight * real'(y_hist[hist(m)][q]) * $cos(angle);
          quadrature += weight * real'(y_hist[hist(m)][q]) * $sin(angle);
        end
      if (k == 0)
        tone_power = in_phase * in_phase + quadrature * quadrature;
      else
        image_power += in_phase * in_phase + quadrature * quadrature;
    end
    return 10.0 * $log10(image_power / tone_power);
  endfunction

  task automatic test_lms_skew();
    logic [63:0] start_words [PHASES];
    longint transient;
    real image_start;
    real image_end;
    int count;

    start_up();
    stim_mode = STIM_TONE;

    // Phase 1 samples 5 ps late on a noise-like input. Its outer taps move as
    // an antisymmetric pair, and phases 2 and 3, whose taps start mid-code,
    // settle within 2 codes of where they started. The coupled timing loops
    // move phase 2 further on the way, so that bound holds at the end only.
    draw_tones(6);
    tone_amplitude = 150.0;
    noise_amplitude = 2;
    phase_skew = '{0.0, 0.025, 0.0, 0.0};
    load_fraction_set(8, 0);
    transient = 0;
    for (int p = 0; p < PHASES; p++)
      start_words[p] = coef_mem[p][8];
    lms_configure(8, 16'h0023);
    count = passes_seen;
    for (int i = 0; i < 48; i++) begin
      wait_passes(count + i + 1, 12000);
      for (int p = 2; p < PHASES; p++)
        for (int j = 0; j < TAPS; j++)
          if (tap_move(p, 8, j, start_words[p]) > transient || -tap_move(p, 8, j, start_words[p]) > transient)
            transient = (tap_move(p, 8, j, start_words[p]) > 0) ? tap_move(p, 8, j, start_words[p]) : -tap_move(p, 8, j, start_words[p]);
      if (i % 8 == 7)
        $display("note: skew pass %0d: phase 1 taps %0d %0d %0d, phase 2 %0d %0d %0d, phase 3 %0d %0d %0d", i + 1,
                 tap_move(1, 8, 0, start_words[1]), tap_move(1, 8, 1, start_words[1]), tap_move(1, 8, 2, start_words[1]),
                 tap_move(2, 8, 0, start_words[2]), tap_move(2, 8, 1, start_words[2]), tap_move(2, 8, 2, start_words[2]),
                 tap_move(3, 8, 0, start_words[3]), tap_move(3, 8, 1, start_words[3]), tap_move(3, 8, 2, start_words[3]));
    end
    lms_stop();
    $display("note: skew on phase 1: largest move of phases 2 and 3 on the way %0d/512 code", transient);
    check(tap_move(1, 8, 0, start_words[1]) >= 6 * 512 && tap_move(1, 8, 2, start_words[1]) <= -6 * 512,
          "skew on phase 1: its outer taps did not move towards the late sample");
    check_unmoved(8, start_words, 2, 1024, "skew on phase 1 alone");
    lms_readback(8);

    // Phase 1 2 ps late on full-scale tones at 2.40, 2.43 and 2.46 GHz. The
    // image must not end more than 1 dB above its start, and at 2.40 GHz,
    // where the difference power is well above the hold limit, the timing
    // loop must move.
    tone_count = 1;
    tone_amplitude = 494.0;
    noise_amplitude = 2;
    phase_skew = '{0.0, 0.01, 0.0, 0.0};
    for (int i = 0; i < 3; i++) begin
      int set;
      set = 25 + i;
      tone_cycles = 0.48 + 0.006 * real'(i);
      load_fraction_set(set, 0);
      for (int p = 0; p < PHASES; p++)
        start_words[p] = coef_mem[p][set];
      quiet_begin();
      reg_write(REG_CONTROL, CTRL_COEF);
      reg_write(REG_SET_SELECT, 16'(set));
      reg_write(REG_LMS_STEP, 16'h0023);
      quiet_end();
      wait_edges(1200);
      image_start = image_db(edge_count - 20, 1024, tone_cycles);
      quiet_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
      count = passes_seen;
      wait_passes(count + 12, 40000);
      lms_stop();
      wait_edges(1200);
      image_end = image_db(edge_count - 20, 1024, tone_cycles);
      $display("note: tone at %0.3f fs: image %0.1f dBc at the start, %0.1f dBc after %0d updates, phase 1 outer taps %0d %0d",
               tone_cycles, image_start, image_end, passes_seen - count, tap_move(1, set, 0, start_words[1]),
               tap_move(1, set, 2, start_words[1]));
      if (i == 0)
        check(tap_move(1, set, 0, start_words[1]) > 0 && tap_move(1, set, 2, start_words[1]) < 0,
              "tone at 2.40 GHz: phase 1 outer taps did not move towards the late sample");
      check(image_end <= image_start + 1.0, $sformatf("tone at %0.3f fs: image rose by more than 1 dB", tone_cycles));
      lms_readback(set);
    end
    phase_skew = '{0.0, 0.0, 0.0, 0.0};
    finish_run();
  endtask

  // ==========================================================================
  // Test: lms_tones
  // ==========================================================================

  task automatic test_lms_tones();
    real levels_dbfs [3] = '{-0.3, -6.0, -20.3};
    real near_eighths [4] = '{0.129, 0.246, 0.254, 0.379};
    logic [63:0] start_words [PHASES];
    int count;

    start_up();
    stim_mode = STIM_TONE;
    tone_cycles = 0.06;
    noise_amplitude = 1;

    // Small mismatch at three levels: updates below a code stay in the
    // fraction and carry into the integer part
    phase_gain = '{1.0, 1.004, 0.997, 1.0};
    phase_skew = '{0.0, 0.0, 0.0, 0.004};
    for (int level = 0; level < 3; level++) begin
      int fraction_moves;
      int carries;
      tone_amplitude = 512.0 * $pow(10.0, levels_dbfs[level] / 20.0);
      load_fraction_set(10 + level, rand_range(0, 511));
      for (int p = 0; p < PHASES; p++)
        start_words[p] = coef_mem[p][10 + level];
      fraction_moves = fraction_only_moves;
      carries = carry_moves;
      lms_configure(10 + level, 16'h0015);
      count = passes_seen;
      wait_passes(count + 10, 20000);
      lms_stop();
      $display("note: %0.1f dBFS: %0d moves within the fraction, %0d carries, phase 1 centre %0d, phase 2 centre %0d",
               levels_dbfs[level], fraction_only_moves - fraction_moves, carry_moves - carries,
               tap_move(1, 10 + level, 1, start_words[1]), tap_move(2, 10 + level, 1, start_words[2]));
      check(fraction_only_moves > fraction_moves && carry_moves > carries,
            $sformatf("%0.1f dBFS: sub-code updates did not both stay in the fraction and carry", levels_dbfs[level]));
      check(tap_move(1, 10 + level, 1, start_words[1]) < 0 && tap_move(2, 10 + level, 1, start_words[2]) > 0,
            $sformatf("%0.1f dBFS: centre taps moved the wrong way", levels_dbfs[level]));
      lms_readback(10 + level);
    end
    phase_gain = '{1.0, 1.0, 1.0, 1.0};
    phase_skew = '{0.0, 0.0, 0.0, 0.0};

    // Matched converters, full-scale tones 20 MHz from multiples of fs/8, at
    // the reset value of LMS_STEP (16 snapshots) and with a snapshots field
    // of 6, used as 4: no update moves a tap by half a code
    tone_amplitude = 494.0;
    noise_amplitude = 2;
    for (int i = 0; i < 5; i++) begin
      int field;
      int set;
      field = (i < 4) ? 4 : 6;
      set = 14 + i;
      tone_cycles = near_eighths[i % 4];
      load_fraction_set(set, 0);
      update_step_max = 0;
      lms_configure(set, 16'(field << 4 | 7));
      count = passes_seen;
      wait_passes(count + 2, 40000);
      lms_stop();
      $display("note: matched, tone at %0.3f fs, K = %0d: largest step %0d/512 code", tone_cycles,
               lms_snapshots(field), update_step_max);
      check(update_step_max < 256, $sformatf("matched, tone at %0.3f fs: a tap moved %0d/512 code in one update",
                                             tone_cycles, update_step_max));
      lms_readback(set);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  // Outcome of a pass that met a held write, decided by readback
  task automatic lms_resolve();
    logic [63:0] rdata;
    bit error;
    bit updated;

    // The pass count tells whether the met update took place
    mem_request(0, TARGET_STATUS, 0, 0, '0, rdata, error);
    if (lms_state == LMS_UNKNOWN) begin
      updated = rdata[15:0] == 16'(pass_count + 1);
      if (updated) begin
        for (int p = 1; p < PHASES; p++) begin
          coef_mem[p][lms_set] = update_words[p];
          lms_offset_fractions[p] = update_offsets[p];
          lms_offsets[p] = offset_integer(update_offsets[p]);
        end
        pass_count++;
        passes_seen++;
      end
    end else begin
      updated = rdata[15:0] == 16'(pass_count);
      if (!updated) begin
        for (int p = 1; p < PHASES; p++) begin
          coef_mem[p][applied_set] = applied_old_words[p];
          lms_offset_fractions[p] = applied_old_offsets[p];
          lms_offsets[p] = offset_integer(applied_old_offsets[p]);
        end
        pass_count--;
        passes_seen--;
      end
    end
    check(rdata[15:0] == 16'(pass_count), $sformatf("pass_count %0d after the met update, expected %0d",
                                                    rdata[15:0], pass_count));
    $display("note: the met update of set %0d %s", lms_set, updated ? "took place" : "was aborted");
    outcome_uncertain = 0;
    offsets_known = 1;
    flag_aborted = TX;
    reload_taps();
    lms_state = LMS_LOST;
    lost_new_pass = 1;
    lost_eligible = 0;
    for (int p = 1; p < PHASES; p++)
      coef_check(p, lms_set);
  endtask

  task automatic frame_case(input logic [7:0] frame [8], input int length, input int expect_length,
                            input logic [7:0] expect_header, input string name);
    logic [7:0] back [8];
    int back_length;
    ring_send(frame, length);
    ring_receive(back, back_length);
    check(back_length == expect_length && back[0] == expect_header,
          $sformatf("%s: returned %0d bytes, header %h", name, back_length, back[0]));
    for (int i = 1; i < back_length && i < 8; i++)
      check(back[i] == frame[i], $sformatf("%s: byte %0d changed to %h", name, i, back[i]));
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [63:0] rdata;
    logic [7:0] frame [8];
    bit error;

    header_sweep = 1;
    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 300.0;
    noise_amplitude = 4;

    // Every register: reset value, read-only, unmapped, write and read back
    for (int a = 0; a < REGS; a++) begin
      reg_read(a, value);
      if (a == REG_REQ_STATUS || a >= REG_REQ_RDATA0)
        check(value == '0, $sformatf("register %h reads %h after reset", a, value));
    end
    foreach (frame[i])
      frame[i] = 8'(rand32());
    reg_read(8'h12, value);
    reg_read(8'h7F, value);
    reg_write(8'h12, 16'h1234);
    reg_write(8'h5A, 16'h1234);
    reg_write(REG_ID, 16'hFFFF);
    reg_write(REG_REQ_STATUS, 16'hFFFF);
    for (int a = REG_REQ_RDATA0; a < REGS; a++)
      reg_write(a, 16'(rand32()));
    reg_read(REG_ID, value);
    quiet_begin();
    for (int a = REG_SET_SELECT; a <= REG_OFFSET_LIMIT; a++)
      reg_write(a, 16'(rand32()));
    for (int a = REG_REQ_WDATA0; a < REG_REQ_RDATA0; a++)
      reg_write(a, 16'(rand32()));
    reg_write(REG_CONTROL, 16'hFFE0);
    for (int a = 0; a < REGS; a++)
      reg_read(a, value);
    for (int a = REG_CONTROL; a <= REG_OFFSET_LIMIT; a++)
      reg_write(a, reg_reset(a));
    quiet_end();

    // Hop above zero, done already set, short and long frames
    frame = '{8'h03, 8'h83, 8'h05, 8'h5A, 8'hC3, 8'h3C, 8'h00, 8'h00};
    frame_case(frame, 4, 4, 8'h02, "hop 3");
    frame[0] = 8'hB0;
    frame_case(frame, 4, 4, 8'hB0, "done set");
    frame[0] = 8'h10;
    for (int length = 1; length < 4; length++)
      frame_case(frame, length, length, 8'h90, "short frame");
    reg_read(REG_TRIG_LEVEL, value);
    frame_case(frame, 6, 6, 8'h90, "long frame");
    reg_value[REG_TRIG_LEVEL] = 16'h055A;
    settle();
    reg_read(REG_TRIG_LEVEL, value);
    quiet_write(REG_TRIG_LEVEL, 0);

    // Every request target
    for (int p = 0; p < PHASES; p++)
      for (int set = 40; set < 43; set++)
        coef_write(p, set, {rand32(), rand32()});
    for (int p = 0; p < PHASES; p++)
      for (int set = 40; set < 43; set++)
        coef_check(p, set);
    for (int i = 0; i < PATTERNS; i++)
      table_write(i, data_pattern(i, ENTRY_W));
    for (int i = 0; i < PATTERNS; i++)
      table_check(i);
    load_table();
    table_write(17, 46'(longint'({rand32(), rand32()})));
    table_check(17);
    table_write(17, phase_entry(17));
    table_check(17);
    table_check(0);
    mem_request(1, TARGET_SNAP, 1, 7, 64'h1234, rdata, error);
    mem_request(0, TARGET_SNAP, 2, 255, '0, rdata, error);
    for (int a = 0; a < 8; a++)
      status_check(a, value);
    status_clear(16'h001F);

    // Filter reload against a ring read, and a ring write of the active set
    $display("section %s at %0.1f ns", "filter reload against ring read", $realtime);
    load_set(5, 0);
    load_set(6, 1);
    quiet_begin();
    reg_write(REG_SET_SELECT, 6);
    reg_write(REG_CONTROL, CTRL_COEF);
    quiet_end();
    reg_write(REG_SET_SELECT, 5);
    coef_check(2, 41);
    wait_edges(settle_edges());
    reg_write(REG_SET_SELECT, 6);
    coef_check(1, 6);
    wait_edges(settle_edges());
    begin
      taps_t taps;
      taps = unpack_set(coef_mem[3][6]);
      taps[1] += 9;
      coef_write(3, 6, pack_set(taps));
    end
    wait_edges(settle_edges());
    coef_check(3, 6);

    // Reloads of a set whose phase 0 is off identity, on set changes and on coef_enable rising
    $display("section %s at %0.1f ns", "filter reload of every phase", $realtime);
    for (int p = 0; p < PHASES; p++)
      coef_write(p, 7, pack_set(tilted_set(p)));
    reg_write(REG_SET_SELECT, 7);
    wait_edges(settle_edges() + 200);
    reg_write(REG_SET_SELECT, 6);
    wait_edges(settle_edges() + 200);
    reg_write(REG_SET_SELECT, 7);
    wait_edges(settle_edges() + 200);
    quiet_write(REG_CONTROL, 16'h0000);
    reg_write(REG_CONTROL, CTRL_COEF);
    wait_edges(settle_edges() + 200);
    quiet_write(REG_SET_SELECT, 6);

    // Set-select writes during fill, gradient and update
    $display("section %s at %0.1f ns", "set-select writes during a pass", $realtime);
    quiet_begin();
    reg_write(REG_SET_SELECT, 5);
    reg_write(REG_LMS_STEP, 10);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
    quiet_end();
    wait_passes(1, 4000);
    wait_fill(10, 4000);
    reg_write(REG_SET_SELECT, 6);
    quiet_begin();
    lms_readback(5);
    lms_readback(6);
    status_check(1, value);
    check(value[3] == 1, "pass_aborted not set by a set change during the fill");
    status_clear(16'h0008);
    quiet_end();
    wait_state(LMS_WAIT, 4000);
    reg_write(REG_SET_SELECT, 5);
    quiet_begin();
    lms_readback(5);
    lms_readback(6);
    quiet_end();
    wait_state(LMS_WAIT, 4000);
    while (edge_count < lms_apply - 4 * ring_edges() - 30)
      wait_edges(1);
    reg_write(REG_SET_SELECT, 6);
    quiet_begin();
    lms_resolve();
    lms_readback(5);
    lms_readback(6);
    quiet_end();

    // Two requests: the second is refused while the first waits for the update
    $display("section %s at %0.1f ns", "two requests", $realtime);
    wait_state(LMS_WAIT, 4000);
    quiet_begin();
    second_command = 1;
    coef_check(1, 6);
    quiet_end();

    // Coefficient writes issued during the gradient wait for the pass to end,
    // so the request data must hold for a random number of cycles
    $display("section %s at %0.1f ns", "coefficient patterns held by a pass", $realtime);
    for (int i = 0; i < PATTERNS; i++) begin
      logic [63:0] word;
      word = data_pattern(i, SET_W);
      for (int r = 0; r < 4; r++)
        if (reg_value[REG_REQ_WDATA0 + r] != word[16*r +: 16])
          reg_write(REG_REQ_WDATA0 + r, word[16*r +: 16]);
      wait_state(LMS_WAIT, 4000);
      quiet_begin();
      check(lms_state == LMS_WAIT, "coefficient pattern write missed the gradient in the reference");
      coef_write(i % PHASES, 44 + i, word);
      quiet_end();
    end
    quiet_begin();
    for (int i = 0; i < PATTERNS; i++)
      coef_check(i % PHASES, 44 + i);
    quiet_end();

    // Two snapshots per update: a set-select write in the first gradient
    // aborts the pass, a request in the first gradient cancels it when that
    // gradient ends, and a request in the last gradient waits for the update
    $display("section %s at %0.1f ns", "requests and set changes at two snapshots per update", $realtime);
    lms_configure(5, 16'h001A);
    wait_gradient(0, 8000);
    reg_write(REG_SET_SELECT, 6);
    quiet_begin();
    lms_readback(5);
    lms_readback(6);
    status_check(1, value);
    check(value[3] == 1, "pass_aborted not set by a set change in the first gradient");
    status_clear(16'h0008);
    quiet_end();
    begin
      int count;
      count = pass_count;
      wait_gradient(0, 8000);
      quiet_begin();
      coef_check(1, 6);
      status_check(0, value);
      check(value == 16'(count), "a request in the first gradient let the pass update");
      status_check(1, value);
      check(value[3] == 0, "a request in the first gradient set pass_aborted");
      quiet_end();
      wait_gradient(1, 8000);
      quiet_begin();
      coef_check(2, 6);
      check(pass_count == count + 1, "the update before a request in the last gradient is missing in the reference");
      lms_readback(6);
      quiet_end();
    end
    wait_passes(passes_seen + 1, 8000);
    lms_stop();
    lms_readback(6);

    // A request during a fill that never completes is still served
    $display("section %s at %0.1f ns", "request under constant overrange", $realtime);
    overrange_hold = 1;
    wait_edges(600);
    coef_check(2, 6);
    check(last_polls <= 2, $sformatf("request under constant overrange took %0d status polls", last_polls));
    overrange_hold = 0;
    quiet_begin();
    reg_write(REG_CONTROL, 16'h0000);
    quiet_end();

    // Phase-table accesses against trigger reads
    $display("section %s at %0.1f ns", "table accesses against trigger reads", $realtime);
    trigger_setup(8, 16, 0);
    void'(stream_begin());
    for (int q = 2; q < 1800; q++)
      place_crossing(16 * q + rand_range(2, 13), rand_range(0, 255));
    stream_end();
    for (int i = 0; i < 12; i++) begin
      int index;
      index = rand_range(0, 31);
      if (i % 3 == 2) begin
        logic [45:0] entry;
        entry = phase_entry(index);
        entry = pack_entry(entry_tap(entry, 0) + 40, entry_tap(entry, 1) - 80, entry_tap(entry, 2) + 40);
        table_write(index, entry);
      end
      table_check(index);
      table_write(index, phase_entry(index));
    end
    drain_queue();

    // An entry with bad parity is used as read and sets the sticky parity_error
    $display("section %s at %0.1f ns", "phase-table parity", $realtime);
    begin
      int index;
      index = rand_range(1, 30);
      quiet_begin();
      status_clear(16'h0002);
      status_check(1, value);
      check(value[1] == 0, "parity_error still set after a status clear");
      table_write(index, phase_entry(index) ^ (46'd1 << rand_range(0, 45)));
      quiet_end();
      void'(stream_begin());
      for (int q = 2; q < 10; q++)
        place_crossing(16 * q + rand_range(2, 13), 8 * index + rand_range(0, 7));
      stream_end();
      quiet_begin();
      check(flag_parity == T1, "bad-parity case not reached in the reference");
      status_check(1, value);
      check(value[1] == 1, "parity_error not set by a trigger read of a bad entry");
      table_write(index, phase_entry(index));
      quiet_end();
      void'(stream_begin());
      for (int q = 2; q < 6; q++)
        place_crossing(16 * q + rand_range(2, 13), 8 * index + rand_range(0, 7));
      stream_end();
      quiet_begin();
      status_check(1, value);
      check(value[1] == 1, "parity_error not sticky");
      status_clear(16'h0002);
      status_check(1, value);
      check(value[1] == 0, "parity_error not cleared by a status write");
      quiet_end();
    end

    // Ring reset at each byte of a passing frame, with the held registers
    // already at their reset values, so the datapath never changes
    $display("section %s at %0.1f ns", "ring reset at each byte of a frame", $realtime);
    quiet_begin();
    for (int a = REG_CONTROL; a <= REG_OFFSET_LIMIT; a++)
      reg_write(a, reg_reset(a));
    quiet_end();
    ring_reset_sweep();
    finish_run();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Holds a reset for its minimum length: counts rising edges of both clocks
  task automatic hold_reset(input int smp_edges, input int ring_cycles);
    fork
      repeat (smp_edges) @(posedge smp_clk);
      repeat (ring_cycles) @(posedge ring_clk);
    join

    // Release away from an smp_clk edge, so the first word taken is known
    if (smp_running)
      @(negedge smp_clk);
    #(0.1);
  endtask

  task automatic smp_reset_begin();
    smp_rst_n = 0;
    smp_reset_from = edge_count;
    mark_records_unknown(edge_count - 28, edge_count + 20);
    lms_state = LMS_IDLE;
    fill_count = 0;
    pass_discard = 0;
    lms_offsets = '{0, 0, 0, 0};
    lms_offset_fractions = '{0, 0, 0, 0};
    pass_count = 0;
    flag_parity = T0;
    flag_aborted = T0;
    flag_skipped = T0;
    outcome_uncertain = 0;
    offsets_known = 1;
  endtask

  task automatic smp_reset_end();
    smp_rst_n = 1;
    smp_reset_to = edge_count;
    mark_records_unknown(edge_count - 8, edge_count + 80);
    reload_taps();
    ring_write_edge = edge_count;
    settle();
    settle_until = edge_count + 2 * settle_edges();
    lms_settle_until = settle_until;
    held_reset_from = edge_count + 9;
    held_reset_to = edge_count + 2 * ring_edges() - 12;
  endtask

  task automatic smp_reset_pulse();
    smp_reset_begin();
    hold_reset(4, 4);
    smp_reset_end();
  endtask

  task automatic tb_reset_pulse();
    tb_rst_n = 0;
    tb_reset_from = edge_count;
    hold_reset(16, 0);
    tb_rst_n = 1;
    tb_reset_to = edge_count;
    mark_records_unknown(tb_reset_from - 28, tb_reset_to + 48);
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 0;
    hold_reset(4, 4);
    ring_rst_n = 1;
    ring_reset_model();
  endtask

  // Ring registers return to their reset values and are sent again
  task automatic ring_reset_model();
    for (int a = REG_CONTROL; a <= REG_OFFSET_LIMIT; a++) begin
      logic [15:0] old_value;
      old_value = reg_value[a];
      reg_value[a] = reg_reset(a);
      ring_write_edge = edge_count;
      held_change(a, old_value, reg_value[a]);
    end
    for (int a = REG_REQ_CMD; a < REGS; a++)
      reg_value[a] = reg_reset(a);
    request_busy = 0;

    // The node leaves reset on the third ring_clk edge and then needs one idle cycle
    wait_ring(5);
    rx_bytes.delete();
    rx_lengths.delete();
    rx_partial = 0;
  endtask

  // Requests and held writes, an even or odd number of each
  task automatic exercise(input int count);
    for (int i = 0; i < count; i++) begin
      coef_check(i % 4, 20 + i);
      reg_write(REG_TRIG_HYST, 16'(20 + i));
    end
  endtask

  task automatic configure_traffic();
    quiet_begin();
    reg_write(REG_SET_SELECT, 5);
    reg_write(REG_TRIG_LEVEL, 60);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_TRIG);
    quiet_end();
  endtask

  // Ring reset whose release meets a stopped smp_clk, k edges after it. The
  // smp_clk side must take the reset values once its clock runs again.
  task automatic ring_reset_stopped(input int k);
    $display("section ring reset released with smp_clk stopped %0d edges later at %0.1f ns", k, $realtime);
    configure_traffic();
    wait_edges(200);
    ring_rst_n = 0;
    hold_reset(4, 4);
    @(negedge smp_clk);
    if (k == 0)
      smp_running = 0;
    ring_rst_n = 1;
    repeat (k)
      @(posedge smp_clk);
    smp_running = 0;
    ring_reset_model();
    wait_ring(6);
    smp_running = 1;
    wait_edges(settle_edges() + 400);
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [63:0] rdata;
    bit error;

    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 350.0;
    load_set(5, 0);
    for (int set = 20; set < 24; set++)
      coef_write(set % 4, set, pack_set(workload_set(3 - set % 4)));
    configure_traffic();

    for (int parity = 1; parity <= 2; parity++) begin
      // smp_clk side alone, mid-traffic, then an access in its first cycle
      exercise(parity);
      smp_reset_begin();
      request_expect = 1;
      mem_request(0, TARGET_COEF, 1, 5, '0, rdata, error);
      request_expect = 0;
      hold_reset(4, 4);
      smp_reset_end();
      request_expect = 2;
      mem_request(0, TARGET_STATUS, 0, 0, '0, rdata, error);
      request_expect = 0;
      wait_edges(2 * settle_edges());
      coef_check(2, 22);
      status_check(0, value);
      wait_edges(400);

      // tb_clk side alone
      exercise(parity);
      tb_reset_pulse();
      wait_edges(400);

      // Ring side alone, with a request outstanding
      exercise(parity);
      begin
        logic [15:0] command;
        command = {1'b0, 1'b0, 2'(TARGET_COEF), 2'd3, 2'b00, 8'd23};
        reg_write(REG_REQ_CMD, command);
        ring_reset_pulse();
        reg_read(REG_REQ_STATUS, value);
        check(value == 16'h0000, $sformatf("REQ_STATUS %h after ring_clk reset", value));
        wait_ring(20);
        reg_read(REG_REQ_STATUS, value);
        check(value == 16'h0000, $sformatf("REQ_STATUS %h, a discarded answer arrived", value));
      end
      reg_read(REG_ID, value);
      coef_check(3, 23);
      wait_edges(400);
      configure_traffic();
    end

    // All three together at minimum length from a random start
    wait_edges(rand_range(0, 50));
    smp_reset_begin();
    tb_rst_n = 0;
    tb_reset_from = edge_count;
    ring_rst_n = 0;
    hold_reset(16, 4);
    ring_rst_n = 1;
    wait_edges(rand_range(0, 3));
    smp_reset_end();
    tb_rst_n = 1;
    tb_reset_to = edge_count;
    mark_records_unknown(tb_reset_from - 28, tb_reset_to + 48);
    ring_reset_model();
    coef_check(0, 20);
    configure_traffic();
    wait_edges(400);

    // smp_clk stopped during its reset: the ring side answers at once
    smp_reset_begin();
    hold_reset(4, 4);
    @(negedge smp_clk);
    smp_running = 0;
    wait_ring(2);
    request_expect = 1;
    mem_request(0, TARGET_COEF, 0, 5, '0, rdata, error);
    mem_request(1, TARGET_COEF, 0, 33, 64'h1, rdata, error);
    request_expect = 0;
    coef_known[0][33] = 0;
    smp_running = 1;
    hold_reset(4, 0);
    smp_reset_end();
    wait_edges(2 * settle_edges());
    coef_check(1, 21);
    wait_edges(400);

    // Ring resets after an even and an odd number of held writes. After the
    // first the count is known, so the later two cover both toggle values.
    for (int i = 0; i < 3; i++) begin
      configure_traffic();
      if (i == 2)
        reg_write(REG_TRIG_HYST, reg_value[REG_TRIG_HYST]);
      wait_edges(200);
      ring_reset_pulse();
      wait_edges(settle_edges() + 400);
    end

    // Ring reset released with smp_clk stopped zero to three edges later
    for (int k = 0; k < 4; k++)
      ring_reset_stopped(k);

    // Successive held writes after the reset
    configure_traffic();
    reg_write(REG_TRIG_LEVEL, 16'(-200));
    wait_edges(settle_edges() + 300);
    reg_write(REG_TRIG_LEVEL, 16'(240));
    wait_edges(settle_edges() + 300);
    reg_write(REG_SET_SELECT, 20);
    wait_edges(settle_edges() + 300);
    reg_write(REG_SET_SELECT, 5);
    wait_edges(settle_edges() + 300);
    finish_run();
  endtask

  // ==========================================================================
  // Test: ring_stopped
  // ==========================================================================

  // Ring reset released in the same cycle as smp_clk stops
  task automatic test_ring_stopped();
    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 350.0;
    load_set(5, 0);
    ring_reset_stopped(0);
    configure_traffic();
    wait_edges(400);
    finish_run();
  endtask

  // ==========================================================================
  // Test: reset_matrix
  // ==========================================================================

  // A coefficient read whose transfer meets smp_rst_n, asserted a given number
  // of smp_clk edges after the ring edge that takes REQ_CMD. The request ends
  // with error, or with the right word if it was served first.
  task automatic request_meets_smp_reset(input int delay);
    logic [63:0] rdata;
    bit error;
    int set;
    set = 20 + delay % 4;
    request_expect = 3;
    fork
      mem_request(0, TARGET_COEF, set % 4, set, '0, rdata, error);
      begin
        @(command_taken);
        wait_edges(delay);
        smp_reset_begin();
        hold_reset(4, 4);
        smp_reset_end();
      end
    join
    request_expect = 0;
    if (!error)
      check(rdata == coef_mem[set % 4][set],
            $sformatf("request met by smp_rst_n %0d edges in: read %h, expected %h", delay, rdata,
                      coef_mem[set % 4][set]));
    wait_edges(2 * settle_edges());
    coef_check((set + 1) % 4, 20 + (set + 1) % 4);
  endtask

  // A held write whose transfer meets smp_rst_n: the copies take the written
  // value, either from the transfer or from the resend after the reset.
  task automatic held_meets_smp_reset(input int delay);
    fork
      reg_write(REG_TRIG_LEVEL, 16'(delay % 2 ? 90 : 60));
      begin
        @(write_taken);
        wait_edges(delay);
        smp_reset_begin();
        hold_reset(4, 4);
        smp_reset_end();
      end
    join
    wait_edges(2 * settle_edges() + 100);
  endtask

  // The LMS_STEP copy on the smp_clk side sets K and the step of the
  // passes, so bit-exact updates after each reset show which value it took.
  // smp_rst_n alone must end with the ring value sent again, tb_rst_n must
  // leave it alone, and ring_rst_n must give the reset value 0x0047. Each
  // reset is applied early in a fill, so no update can meet it.
  task automatic lms_step_across_resets();
    logic [15:0] value;
    $display("section %s at %0.1f ns", "LMS_STEP copy across each reset", $realtime);
    phase_gain = '{1.0, 1.01, 0.99, 1.0};
    phase_skew = '{0.0, 0.0, 0.01, 0.0};
    load_fraction_set(24, 128);
    lms_configure(24, 16'h0013);
    wait_passes(passes_seen + 1, 8000);

    // smp_clk side alone. The fill position is found again in a gap after
    // the held registers have been sent.
    wait_fill(20, 4000);
    smp_reset_pulse();
    quiet_begin();
    wait_edges(2 * settle_edges());
    quiet_end();
    wait_passes(passes_seen + 2, 12000);
    lms_readback(24);

    // tb_clk side alone
    wait_fill(20, 4000);
    tb_reset_pulse();
    wait_passes(passes_seen + 1, 8000);
    lms_readback(24);

    // Ring side alone, then the LMS on again without an LMS_STEP write
    wait_fill(20, 4000);
    ring_reset_pulse();
    quiet_begin();
    reg_read(REG_LMS_STEP, value);
    check(value == 16'h0047, $sformatf("LMS_STEP reads %h after ring_rst_n", value));
    reg_write(REG_SET_SELECT, 24);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
    quiet_end();
    wait_passes(passes_seen + 1, 20000);
    lms_readback(24);

    // All three together
    lms_configure(24, 16'h0004);
    wait_passes(passes_seen + 1, 8000);
    wait_fill(20, 4000);
    smp_reset_begin();
    tb_rst_n = 0;
    tb_reset_from = edge_count;
    ring_rst_n = 0;
    hold_reset(16, 4);
    ring_rst_n = 1;
    smp_reset_end();
    tb_rst_n = 1;
    tb_reset_to = edge_count;
    mark_records_unknown(tb_reset_from - 28, tb_reset_to + 48);
    ring_reset_model();
    quiet_begin();
    wait_edges(2 * settle_edges());
    reg_read(REG_LMS_STEP, value);
    reg_write(REG_SET_SELECT, 24);
    reg_write(REG_CONTROL, CTRL_COEF | CTRL_LMS);
    quiet_end();
    wait_passes(passes_seen + 1, 20000);
    lms_stop();
    lms_readback(24);
    phase_gain = '{1.0, 1.0, 1.0, 1.0};
    phase_skew = '{0.0, 0.0, 0.0, 0.0};
  endtask

  task automatic test_reset_matrix();
    logic [15:0] value;

    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 350.0;
    load_set(5, 0);
    for (int set = 20; set < 24; set++)
      coef_write(set % 4, set, pack_set(workload_set(3 - set % 4)));
    configure_traffic();

    // Each reset at its minimum length in each smp_clk cycle of a trigger
    // record transfer, from a random start
    $display("section %s at %0.1f ns", "resets across the record transfer", $realtime);
    for (int slot = 0; slot < 4; slot++) begin
      wait_edges(rand_range(40, 120));
      while (edge_count % 4 != slot)
        wait_edges(1);
      smp_reset_pulse();
      wait_edges(2 * settle_edges());
      configure_traffic();
      while (edge_count % 4 != slot)
        wait_edges(1);
      tb_reset_pulse();
      wait_edges(200);
      while (edge_count % 4 != slot)
        wait_edges(1);
      ring_reset_pulse();
      wait_edges(settle_edges() + 100);
      configure_traffic();
    end

    // All three at their minimum lengths together, each from a random edge
    $display("section %s at %0.1f ns", "all resets together at minimum length", $realtime);
    for (int i = 0; i < 4; i++) begin
      wait_edges(rand_range(0, 200));
      exercise(i % 2 + 1);
      smp_reset_begin();
      tb_rst_n = 0;
      tb_reset_from = edge_count;
      ring_rst_n = 0;
      hold_reset(16, 4);
      ring_rst_n = 1;
      smp_reset_end();
      tb_rst_n = 1;
      tb_reset_to = edge_count;
      mark_records_unknown(tb_reset_from - 28, tb_reset_to + 48);
      ring_reset_model();
      reg_read(REG_ID, value);
      coef_check(i % 4, 20 + i % 4);
      wait_edges(2 * settle_edges());
      configure_traffic();
    end

    // smp_rst_n in each smp_clk cycle of a request handshake, from the ring
    // edge that takes REQ_CMD until the answer is back on the ring side
    $display("section %s at %0.1f ns", "smp_rst_n across a request handshake", $realtime);
    for (int delay = 0; delay < 3 * ring_edges(); delay++)
      request_meets_smp_reset(delay);

    // smp_rst_n in each smp_clk cycle of a held-register transfer
    $display("section %s at %0.1f ns", "smp_rst_n across a held transfer", $realtime);
    for (int delay = 0; delay < 8; delay++)
      held_meets_smp_reset(delay);
    configure_traffic();
    wait_edges(400);
    lms_step_across_resets();
    finish_run();
  endtask

  // ==========================================================================
  // Test: held_stopped
  // ==========================================================================

  // Ring reset asserted and released while smp_clk is stopped, so smp_clk
  // does not run for the minimum length. The smp_clk side sees the reset only
  // when its clock restarts, and no toggle marks the ring side's resend.
  task automatic stopped_ring_reset(input int kind, input int round);
    logic [63:0] word;
    $display("section ring reset with smp_clk stopped, case %0d round %0d at %0.1f ns", kind, round, $realtime);
    configure_traffic();
    if (round == 1)
      reg_write(REG_TRIG_HYST, 16'h0020);
    wait_edges(200);
    @(negedge smp_clk);
    smp_running = 0;
    wait_ring(2);
    ring_rst_n = 0;
    wait_ring(4);
    ring_rst_n = 1;
    ring_reset_model();
    wait_ring(2);
    if (kind == 1) begin
      reg_write(REG_SET_SELECT, 5);
      reg_write(REG_CONTROL, CTRL_COEF | CTRL_TRIG);
    end
    if (kind == 2) begin
      word = pack_set(tilted_set(round + 1));
      fork
        coef_write(1, 40, word);
        begin
          @(command_taken);
          wait_ring(4);
          smp_running = 1;
        end
      join
      coef_check(1, 40);
    end
    smp_running = 1;
    wait_edges(settle_edges() + 400);
  endtask

  task automatic test_held_stopped();
    start_up();
    stim_mode = STIM_TONE;
    tone_amplitude = 350.0;
    load_set(5, 0);
    coef_write(1, 40, pack_set(identity_taps()));
    for (int kind = 0; kind < 3; kind++)
      for (int round = 0; round < 2; round++)
        stopped_ring_reset(kind, round);
    configure_traffic();
    wait_edges(400);
    finish_run();
  endtask

  // ==========================================================================
  // Test: ring_reset
  // ==========================================================================

  // Releases or asserts ring_rst_n at each byte of a passing frame whose
  // payload would read as a write of TRIG_LEVEL if taken as a header
  task automatic ring_reset_sweep();
    logic [7:0] frame [8];
    logic [15:0] value;

    frame = '{8'h01, 8'h83, 8'h00, 8'h83, 8'h00, 8'h83, 8'h00, 8'h83};
    for (int assert_case = 0; assert_case < 2; assert_case++)
      for (int position = 0; position < 8; position++) begin
        ring_flush();
        if (assert_case == 0) begin
          ring_rst_n = 0;
          hold_reset(4, 4);
        end
        fork
          ring_send(frame, 8);
          begin
            wait_ring(position + 1);
            if (assert_case == 0) begin
              ring_rst_n = 1;
            end else begin
              ring_rst_n = 0;
              hold_reset(4, 4);
              ring_rst_n = 1;
            end
          end
        join
        wait_ring(8);

        // Only a prefix of the forwarded frame may come out
        while (rx_lengths.size() > 0) begin
          int length;
          logic [7:0] first;
          length = rx_lengths.pop_front();
          for (int i = 0; i < length; i++) begin
            logic [7:0] value_byte;
            value_byte = rx_bytes.pop_front();
            if (i == 0)
              first = value_byte;
            check(i < 8 && value_byte == (i == 0 ? 8'h00 : frame[i]),
                  $sformatf("ring reset at byte %0d: output byte %0d is %h", position, i, value_byte));
          end
          check(assert_case == 1, $sformatf("released at byte %0d: the node forwarded a frame", position));
        end
        ring_reset_model();
        reg_read(REG_TRIG_LEVEL, value);
        reg_read(REG_ID, value);
      end
  endtask

  task automatic test_ring_reset();
    start_up();
    stim_mode = STIM_TONE;
    ring_reset_sweep();
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    lms_trace = $test$plusargs("lms_trace");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0)
      rng_state = 1;
    $display("test %s, seed %0d, smp_clk period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "lms" || test_name == "lms_skew" || test_name == "lms_tones" || test_name == "reset_matrix")
      watchdog_us = 1000.0;
    case (test_name)
      "workload": test_workload();
      "triggers": test_triggers();
      "gaps":     test_gaps();
      "lms":      test_lms();
      "lms_skew": test_lms_skew();
      "lms_tones": test_lms_tones();
      "ring":     test_ring();
      "resets":   test_resets();
      "ring_reset": test_ring_reset();
      "ring_stopped": test_ring_stopped();
      "reset_matrix": test_reset_matrix();
      "held_stopped": test_held_stopped();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
