// ----------------------------------------------------------------------------
// lms_gradient.sv : snapshot window, error and gradient sums
// ----------------------------------------------------------------------------

module lms_gradient
  import dorsten_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    word_valid,
  input  logic                                    word_first,
  input  logic [PHASES-1:0][SNAP_W-1:0]           word,
  output logic [PHASES-1:0][TAPS-1:0][GRAD_W-1:0] grad,
  output logic [PHASES-1:0][ERRSUM_W-1:0]         error_sum
);

  localparam int WINDOW     = 3 * PHASES;
  localparam int TAP_FIRST  = PHASES - HALF_TAPS;
  localparam int TAP_COUNT  = PHASES + TAPS - 1;
  localparam int DIGIT      = 4;
  localparam int DIGITS     = CORR_W / DIGIT;
  localparam int PART_W     = ERROR_W + DIGIT + 1;
  localparam int PAIR_W     = PART_W + DIGIT + 1;
  localparam int PRODUCT_W  = ERROR_W + CORR_W;
  localparam int BLOCK_W    = 12;
  localparam int GRAD_TOP   = GRAD_W - 2 * BLOCK_W;
  localparam int ERROR_LOW  = ERRSUM_W / 2;
  localparam int ERROR_TOP  = ERRSUM_W - ERROR_LOW;

  logic                        window_clk;
  logic                        error_clk;
  logic                        part_clk;
  logic                        pair_clk;
  logic                        product_clk;
  logic                        sum_clk;
  logic                        error_sum_clk;

  logic [1:0]                  words_seen;
  logic signed [CORR_W-1:0]    window [WINDOW];
  logic                        window_valid;
  logic                        window_first;

  logic signed [ERROR_W-1:0]   error [PHASES];
  logic signed [CORR_W-1:0]    tap_sample [TAP_COUNT];
  logic                        error_valid;
  logic                        error_first;

  logic signed [PART_W-1:0]    part [PHASES][TAPS][DIGITS];
  logic                        part_valid;
  logic                        part_first;

  logic signed [PAIR_W-1:0]    pair_low [PHASES][TAPS];
  logic signed [PART_W-1:0]    pair_top [PHASES][TAPS];
  logic                        pair_valid;
  logic                        pair_first;

  logic signed [PRODUCT_W-1:0] product [PHASES][TAPS];
  logic                        product_valid;
  logic                        product_first;

  logic [BLOCK_W-1:0]          grad_low [PHASES][TAPS];
  logic [BLOCK_W-1:0]          grad_middle [PHASES][TAPS];
  logic [GRAD_TOP-1:0]         grad_high [PHASES][TAPS];
  logic                        grad_low_carry [PHASES][TAPS];
  logic                        grad_middle_carry [PHASES][TAPS];
  logic                        sum_valid;
  logic                        settle_valid;

  logic [ERROR_LOW-1:0]        error_low [PHASES];
  logic [ERROR_TOP-1:0]        error_high [PHASES];
  logic                        error_carry [PHASES];

  // ---------------------------------------------------------------------------
  // Stage valids and clock gates
  // ---------------------------------------------------------------------------

  // Each register stage is clocked only when its input is valid. The gates
  // replace about two thousand enable muxes, and they keep the valid flags,
  // which stay on the free-running clock, off the wide data fanout.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_seen    <= '0;
      window_valid  <= 1'b0;
      window_first  <= 1'b0;
      error_valid   <= 1'b0;
      error_first   <= 1'b0;
      part_valid    <= 1'b0;
      part_first    <= 1'b0;
      pair_valid    <= 1'b0;
      pair_first    <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      sum_valid     <= 1'b0;
      settle_valid  <= 1'b0;
    end else begin
      window_valid  <= word_valid && !word_first && words_seen >= 2'd2;
      window_first  <= word_valid && !word_first && words_seen == 2'd2;
      error_valid   <= window_valid;
      error_first   <= window_first;
      part_valid    <= error_valid;
      part_first    <= error_first;
      pair_valid    <= part_valid;
      pair_first    <= part_first;
      product_valid <= pair_valid;
      product_first <= pair_first;
      sum_valid     <= product_valid;
      settle_valid  <= sum_valid;
      if (word_valid && word_first) begin
        words_seen <= 2'd1;
      end else if (word_valid && words_seen != 2'd3) begin
        words_seen <= words_seen + 2'd1;
      end
    end
  end

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  clock_gate u_error_gate (
    .clk     (clk),
    .enable  (window_valid),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  clock_gate u_part_gate (
    .clk     (clk),
    .enable  (error_valid),
    .scan_en (scan_en),
    .gclk    (part_clk)
  );

  clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (part_valid),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // The sums stay clocked for the cycles that their block carries need to
  // settle after the last operand.
  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid | sum_valid | settle_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_error_sum_gate (
    .clk     (clk),
    .enable  (error_valid | part_valid),
    .scan_en (scan_en),
    .gclk    (error_sum_clk)
  );

  // ---------------------------------------------------------------------------
  // Three-address window
  // ---------------------------------------------------------------------------

  // window[0..3] is snapshot cycle a-1, [4..7] cycle a and [8..11] cycle a+1.
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 2 * PHASES; i++) begin
      window[i] <= window[i + PHASES];
    end
    for (int k = 0; k < PHASES; k++) begin
      window[2 * PHASES + k] <= $signed(word[k][21:10]);
    end
  end

  // ---------------------------------------------------------------------------
  // Error and tap samples
  // ---------------------------------------------------------------------------

  always_ff @(posedge error_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      error[p] <= 2 * ERROR_W'(window[PHASES + p])
                  - ERROR_W'(window[PHASES + p - 1])
                  - ERROR_W'(window[PHASES + p + 1]);
    end
    for (int i = 0; i < TAP_COUNT; i++) begin
      tap_sample[i] <= window[TAP_FIRST + i];
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // The 14 x 12 product is formed as three 14 x 4 products of the sample's
  // digits, which are summed over the next two stages, so that each stage
  // holds one carry chain. Only the top digit is signed.
  always_ff @(posedge part_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int j = 0; j < TAPS; j++) begin
        for (int d = 0; d < DIGITS - 1; d++) begin
          part[p][j][d] <= PART_W'(error[p]) * PART_W'($signed({1'b0, tap_sample[p + j][DIGIT * d +: DIGIT]}));
        end
        part[p][j][DIGITS-1] <= PART_W'(error[p]) * PART_W'($signed(tap_sample[p + j][CORR_W-1 -: DIGIT]));
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int j = 0; j < TAPS; j++) begin
        pair_low[p][j] <= PAIR_W'(part[p][j][0]) + (PAIR_W'(part[p][j][1]) <<< DIGIT);
        pair_top[p][j] <= part[p][j][2];
      end
    end
  end

  always_ff @(posedge product_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int j = 0; j < TAPS; j++) begin
        product[p][j] <= PRODUCT_W'(pair_low[p][j]) + (PRODUCT_W'(pair_top[p][j]) <<< (2 * DIGIT));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // Each sum is a loop through one register, so its add is cut into blocks of
  // at most BLOCK_W bits. Every block adds its slice of the operand and the
  // carry that the block below registered in the previous cycle. After the
  // last operand the blocks add zeros until the carries have settled, which
  // takes one cycle per block boundary: a gradient is complete two cycles
  // after its last operand and an error sum one cycle after. A carry enters
  // as the low bit of both operands of a block, so that each block is one
  // adder with a carry input rather than two adders.
  always_ff @(posedge sum_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int j = 0; j < TAPS; j++) begin
        logic [GRAD_W-1:0]   operand;
        logic [BLOCK_W:0]    low;
        logic [BLOCK_W+1:0]  middle;
        logic [GRAD_TOP:0]   high;
        operand = product_valid ? GRAD_W'($signed(product[p][j])) : '0;
        if (product_first) begin
          low    = (BLOCK_W + 1)'(operand[BLOCK_W-1:0]);
          middle = {1'b0, operand[2*BLOCK_W-1:BLOCK_W], 1'b0};
          high   = {operand[GRAD_W-1:2*BLOCK_W], 1'b0};
        end else begin
          low    = grad_low[p][j] + (BLOCK_W + 1)'(operand[BLOCK_W-1:0]);
          middle = {1'b0, grad_middle[p][j], grad_low_carry[p][j]}
                 + {1'b0, operand[2*BLOCK_W-1:BLOCK_W], grad_low_carry[p][j]};
          high   = {grad_high[p][j], grad_middle_carry[p][j]}
                 + {operand[GRAD_W-1:2*BLOCK_W], grad_middle_carry[p][j]};
        end
        grad_low[p][j]          <= low[BLOCK_W-1:0];
        grad_middle[p][j]       <= middle[BLOCK_W:1];
        grad_high[p][j]         <= high[GRAD_TOP:1];
        grad_low_carry[p][j]    <= low[BLOCK_W];
        grad_middle_carry[p][j] <= middle[BLOCK_W+1];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      for (int j = 0; j < TAPS; j++) begin
        grad[p][j] = {grad_high[p][j], grad_middle[p][j], grad_low[p][j]};
      end
    end
  end

  always_ff @(posedge error_sum_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      logic [ERRSUM_W-1:0]  operand;
      logic [ERROR_LOW:0]   low;
      logic [ERROR_TOP:0]   high;
      operand = error_valid ? ERRSUM_W'(error[p]) : '0;
      if (error_first) begin
        low  = (ERROR_LOW + 1)'(operand[ERROR_LOW-1:0]);
        high = {operand[ERRSUM_W-1:ERROR_LOW], 1'b0};
      end else begin
        low  = error_low[p] + (ERROR_LOW + 1)'(operand[ERROR_LOW-1:0]);
        high = {error_high[p], error_carry[p]} + {operand[ERRSUM_W-1:ERROR_LOW], error_carry[p]};
      end
      error_low[p]   <= low[ERROR_LOW-1:0];
      error_high[p]  <= high[ERROR_TOP:1];
      error_carry[p] <= low[ERROR_LOW];
    end
  end

  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      error_sum[p] = {error_high[p], error_low[p]};
    end
  end

endmodule
