// ----------------------------------------------------------------------------
// resampler.sv : three-tap fractional resampler and phase table
// ----------------------------------------------------------------------------

module resampler
  import dorsten_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  cfg_resample_enable,

  input  logic [PHASES-1:0][CORR_W-1:0]         stream_y,
  input  logic                                  stream_valid,

  input  logic                                  table_read,
  input  logic [4:0]                            table_addr,
  input  logic                                  switch_valid,
  input  logic [1:0]                            switch_sample,

  input  logic                                  req_pending,
  input  logic                                  req_write,
  input  logic [1:0]                            req_target,
  input  logic [4:0]                            req_addr,
  input  logic [ENTRY_W-1:0]                    req_wdata,
  output logic                                  done,
  output logic [ENTRY_W-1:0]                    rdata,

  output logic                                  parity_error_pulse,

  output logic [PHASES-1:0][CORR_W-1:0]         z,
  output logic                                  z_valid
);

  localparam int TAP_W   = TABLE_W;
  localparam int TRIPLE  = 3 * TABLE_W;
  localparam int DIGIT   = 4;
  localparam int DIGITS  = CORR_W / DIGIT;
  localparam int TERMS   = 3 * DIGITS;
  localparam int PART_W  = TAP_W + DIGIT + 1;
  localparam int SUM_W   = TAP_W + CORR_W + 3;
  localparam int KEEP_W  = SUM_W - TABLE_FRAC;

  logic                                 read_enable;
  logic [4:0]                           read_addr;
  logic [ENTRY_W-1:0]                   entry;
  logic                                 served;
  logic                                 ring_request;
  logic                                 ring_read;
  logic                                 ring_write;
  logic                                 ring_data;

  logic [14:7][PHASES-1:0][CORR_W-1:0]  y_pipe;
  logic [14:7]                          valid_pipe;
  logic                                 window_valid;

  logic [TRIPLE-1:0]                    current_taps;
  logic                                 have_taps;
  logic                                 switching;
  logic [PHASES-1:0][TRIPLE-1:0]        sample_taps;
  logic [14:11][PHASES-1:0]             bypass;

  logic [PHASES-1:0][2:0][CORR_W-1:0]   neighbour;
  logic signed [PART_W-1:0]             part [PHASES][3][DIGITS];
  logic [SUM_W-1:0]                     saved_sum [PHASES];
  logic [SUM_W-1:0]                     saved_carry [PHASES];
  logic signed [KEEP_W-1:0]             rounded [PHASES];

  // --------------------------------------------------------------------------
  // Phase table and ring access
  // --------------------------------------------------------------------------

  // The trigger's read has the port; a ring read takes a cycle without one
  assign ring_request = ~rst & req_pending & ~served & (req_target == 2'd1);
  assign ring_read    = ring_request & ~req_write & ~table_read;
  assign ring_write   = ring_request &  req_write;

  assign read_enable  = table_read | ring_read;
  assign read_addr    = table_read ? table_addr : req_addr;

  phase_table u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (entry),
    .write_enable (ring_write),
    .write_addr   (req_addr),
    .write_data   (req_wdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      served    <= 1'b0;
      ring_data <= 1'b0;
      done      <= 1'b0;
      rdata     <= '0;
    end else begin
      served    <= req_pending & (served | ring_read | ring_write);
      ring_data <= ring_read;
      done      <= ring_write | ring_data;
      rdata     <= ring_data ? entry : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Sample and valid delay
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    y_pipe <= {y_pipe[13:7], stream_y};
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[13:7], stream_valid};
  end

  // --------------------------------------------------------------------------
  // Edge +11: taps for each sample
  // --------------------------------------------------------------------------

  // Samples from the crossing on take the new entry, earlier ones keep the
  // taps of the previous crossing or pass unchanged if there was none.
  assign switching = switch_valid & cfg_resample_enable;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PHASES; k++) begin
      if (switching && 2'(k) >= switch_sample) begin
        sample_taps[k] <= entry[TRIPLE-1:0];
        bypass[11][k]  <= 1'b0;
      end else begin
        sample_taps[k] <= current_taps;
        bypass[11][k]  <= ~(cfg_resample_enable & have_taps);
      end
    end
    if (switching)
      current_taps <= entry[TRIPLE-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      have_taps          <= 1'b0;
      parity_error_pulse <= 1'b0;
    end else begin
      have_taps          <= have_taps | switching;
      parity_error_pulse <= switch_valid & ^entry;
    end
  end

  // --------------------------------------------------------------------------
  // Edge +12: digit products
  // --------------------------------------------------------------------------

  // Neighbours y[i-1], y[i], y[i+1] of sample k of the cycle at edge +11
  always_comb begin
    for (int k = 0; k < PHASES; k++) begin
      neighbour[k][0] = (k == 0)          ? y_pipe[12][PHASES-1] : y_pipe[11][(k+PHASES-1)%PHASES];
      neighbour[k][1] = y_pipe[11][k];
      neighbour[k][2] = (k == PHASES - 1) ? y_pipe[10][0]        : y_pipe[11][(k+1)%PHASES];
    end
  end

  // Each tap is multiplied by the three 4-bit digits of its sample. Only the
  // top digit is signed.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PHASES; k++) begin
      for (int t = 0; t < 3; t++) begin
        for (int d = 0; d < DIGITS - 1; d++) begin
          part[k][t][d] <= PART_W'($signed(sample_taps[k][TAP_W*t +: TAP_W]))
                         * PART_W'($signed({1'b0, neighbour[k][t][DIGIT*d +: DIGIT]}));
        end
        part[k][t][DIGITS-1] <= PART_W'($signed(sample_taps[k][TAP_W*t +: TAP_W]))
                              * PART_W'($signed(neighbour[k][t][CORR_W-1 -: DIGIT]));
      end
    end
    bypass[12] <= bypass[11];
  end

  // --------------------------------------------------------------------------
  // Edge +13: carry-save sum of the nine products
  // --------------------------------------------------------------------------

  // Five levels of 3:2 compressors reduce the nine products and the rounding
  // constant to a sum and a carry word, so no carry chain runs in this stage.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PHASES; k++) begin
      logic [SUM_W-1:0] row [TERMS + 1];
      logic [SUM_W-1:0] level1 [7];
      logic [SUM_W-1:0] level2 [5];
      logic [SUM_W-1:0] level3 [4];
      logic [SUM_W-1:0] level4 [3];
      for (int t = 0; t < 3; t++) begin
        for (int d = 0; d < DIGITS; d++) begin
          row[DIGITS * t + d] = SUM_W'(part[k][t][d]) << (DIGIT * d);
        end
      end
      row[TERMS] = SUM_W'(1 << (TABLE_FRAC - 1));

      {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
      {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
      {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
      level1[6]              = row[9];

      {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
      {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
      level2[4]              = level1[6];

      {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
      level3[2]              = level2[3];
      level3[3]              = level2[4];

      {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
      level4[2]              = level3[3];

      {saved_sum[k], saved_carry[k]} <= compress(level4[0], level4[1], level4[2]);
    end
    bypass[13] <= bypass[12];
  end

  // --------------------------------------------------------------------------
  // Edge +14: final add and rounding
  // --------------------------------------------------------------------------

  // Only the bits from 2^-14 up are kept. The upper part is added for both
  // values of the carry out of the discarded bits, and that carry selects.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PHASES; k++) begin
      logic [TABLE_FRAC:0] low;
      logic [KEEP_W-1:0]   upper;
      logic [KEEP_W-1:0]   upper_carried;
      low           = (TABLE_FRAC + 1)'(saved_sum[k][TABLE_FRAC-1:0])
                    + (TABLE_FRAC + 1)'(saved_carry[k][TABLE_FRAC-1:0]);
      upper         = saved_sum[k][SUM_W-1:TABLE_FRAC] + saved_carry[k][SUM_W-1:TABLE_FRAC];
      upper_carried = saved_sum[k][SUM_W-1:TABLE_FRAC] + saved_carry[k][SUM_W-1:TABLE_FRAC] + KEEP_W'(1);
      rounded[k]    <= low[TABLE_FRAC] ? upper_carried : upper;
    end
    bypass[14] <= bypass[13];
  end

  always_ff @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else
      window_valid <= valid_pipe[12] & valid_pipe[13] & valid_pipe[14];
  end

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < PHASES; k++) begin
      if (bypass[14][k])
        z[k] = y_pipe[14][k];
      else if (rounded[k] > KEEP_W'(2047))
        z[k] = 12'h7ff;
      else if (rounded[k] < -KEEP_W'(2048))
        z[k] = 12'h800;
      else
        z[k] = rounded[k][CORR_W-1:0];
    end
  end

  assign z_valid = window_valid;

  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a,
                                                  input logic [SUM_W-1:0] b,
                                                  input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

endmodule
