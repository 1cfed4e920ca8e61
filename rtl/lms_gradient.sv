// ----------------------------------------------------------------------------
// lms_gradient.sv : snapshot window and per-phase statistics
// ----------------------------------------------------------------------------

module lms_gradient
  import dorsten_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    word_valid,
  input  logic                                    word_first,
  input  logic                                    word_clear,
  input  logic [PHASES-1:0][SNAP_W-1:0]           word,
  output logic [PHASES-1:0][POWER_W-1:0]          power,
  output logic [PHASES-1:1][ASYM_W-1:0]           asymmetry,
  output logic [PHASES-1:1][DIFF_POWER_W-1:0]     difference_power,
  output logic [PHASES-1:0][MEAN_W-1:0]           mean
);

  localparam int WINDOW       = 2 * PHASES;
  localparam int DIFF_W       = CORR_W + 1;
  localparam int DIGIT        = 4;
  localparam int SAMPLE_TOP   = CORR_W - 2 * DIGIT;
  localparam int DIFF_TOP     = DIFF_W - 2 * DIGIT;
  localparam int SQUARE_W     = 2 * CORR_W - 1;
  localparam int ASYM_PROD_W  = CORR_W + DIFF_W - 1;
  localparam int DIFF_SQ_W    = 2 * DIFF_W - 2;
  localparam int BLOCK_W      = 12;
  localparam int SUM_W        = 3 * BLOCK_W;

  // Partial products: multiplicand width plus the digit's
  localparam int SQUARE_PART_W = CORR_W + DIGIT;
  localparam int ASYM_PART_W   = DIFF_W + DIGIT;
  localparam int DIFF_PART_W   = DIFF_W + DIFF_TOP;

  if (POWER_W > SUM_W || ASYM_W > SUM_W || DIFF_POWER_W > SUM_W || MEAN_W > 2 * BLOCK_W) begin : g_width_check
    $error("a statistic is wider than its accumulator blocks");
  end

  logic                               window_clk;
  logic                               operand_clk;
  logic                               part_clk;
  logic                               pair_clk;
  logic                               product_clk;
  logic                               sum_clk;
  logic                               mean_clk;

  logic [1:0]                         words_seen;
  logic                               snapshot_clear;
  logic signed [CORR_W-1:0]           window [WINDOW];
  logic                               window_valid;
  logic                               window_load;

  logic signed [CORR_W-1:0]           sample [PHASES];
  logic signed [DIFF_W-1:0]           difference [PHASES-1:1];
  logic                               operand_valid;
  logic                               operand_load;

  logic signed [SQUARE_PART_W-1:0]    square_part [PHASES][3];
  logic signed [ASYM_PART_W-1:0]      asym_part [PHASES-1:1][3];
  logic signed [DIFF_PART_W-1:0]      diff_part [PHASES-1:1][3];
  logic                               part_valid;
  logic                               part_load;

  logic signed [SQUARE_PART_W+DIGIT:0] square_low [PHASES];
  logic signed [SQUARE_PART_W-1:0]    square_top [PHASES];
  logic signed [ASYM_PART_W+DIGIT:0]  asym_low [PHASES-1:1];
  logic signed [ASYM_PART_W-1:0]      asym_top [PHASES-1:1];
  logic signed [DIFF_PART_W+DIGIT:0]  diff_low [PHASES-1:1];
  logic signed [DIFF_PART_W-1:0]      diff_top [PHASES-1:1];
  logic                               pair_valid;
  logic                               pair_load;

  logic [SQUARE_W-1:0]                square [PHASES];
  logic signed [ASYM_PROD_W-1:0]      asym_product [PHASES-1:1];
  logic [DIFF_SQ_W-1:0]               diff_square [PHASES-1:1];
  logic                               product_valid;
  logic                               product_load;

  logic [1:0]                         power_carry [PHASES];
  logic [1:0]                         asym_carry [PHASES-1:1];
  logic [1:0]                         diff_carry [PHASES-1:1];
  logic                               mean_carry [PHASES];
  logic                               sum_valid;
  logic                               settle_valid;

  // ---------------------------------------------------------------------------
  // Stage valids and clock gates
  // ---------------------------------------------------------------------------

  // Each register stage is clocked only when its input is valid, which keeps
  // the valid flags on the free-running clock and off the wide data fanout.
  // The first window of the first snapshot of a pass carries a load flag that
  // restarts the sums, so later snapshots add to them.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_seen     <= '0;
      snapshot_clear <= 1'b0;
      window_valid   <= 1'b0;
      window_load    <= 1'b0;
      operand_valid  <= 1'b0;
      operand_load   <= 1'b0;
      part_valid     <= 1'b0;
      part_load      <= 1'b0;
      pair_valid     <= 1'b0;
      pair_load      <= 1'b0;
      product_valid  <= 1'b0;
      product_load   <= 1'b0;
      sum_valid      <= 1'b0;
      settle_valid   <= 1'b0;
    end else begin
      window_valid  <= word_valid && !word_first && words_seen >= 2'd2;
      window_load   <= word_valid && !word_first && words_seen == 2'd2 && snapshot_clear;
      operand_valid <= window_valid;
      operand_load  <= window_load;
      part_valid    <= operand_valid;
      part_load     <= operand_load;
      pair_valid    <= part_valid;
      pair_load     <= part_load;
      product_valid <= pair_valid;
      product_load  <= pair_load;
      sum_valid     <= product_valid;
      settle_valid  <= sum_valid;
      if (word_valid && word_first) begin
        words_seen     <= 2'd1;
        snapshot_clear <= word_clear;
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

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (window_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_part_gate (
    .clk     (clk),
    .enable  (operand_valid),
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

  clock_gate u_mean_gate (
    .clk     (clk),
    .enable  (operand_valid | part_valid),
    .scan_en (scan_en),
    .gclk    (mean_clk)
  );

  // ---------------------------------------------------------------------------
  // Two-cycle window
  // ---------------------------------------------------------------------------

  // window[0..3] is snapshot cycle a and [4..7] cycle a+1. Phase 0 needs no
  // left neighbour, so cycle a-1 is not kept, but the first window still
  // waits for three words because the sums start at a = 1.
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < PHASES; i++) begin
      window[i] <= window[i + PHASES];
    end
    for (int k = 0; k < PHASES; k++) begin
      window[PHASES + k] <= $signed(word[k][21:10]);
    end
  end

  // ---------------------------------------------------------------------------
  // Samples and neighbour differences
  // ---------------------------------------------------------------------------

  always_ff @(posedge operand_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      sample[p] <= window[p];
    end
    for (int p = 1; p < PHASES; p++) begin
      difference[p] <= DIFF_W'(window[p + 1]) - DIFF_W'(window[p - 1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // Each product is formed from three digit products of its second operand,
  // which are summed over the next two stages, so that each stage holds one
  // carry chain. Only the top digit is signed.
  always_ff @(posedge part_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int d = 0; d < 2; d++) begin
        square_part[p][d] <= SQUARE_PART_W'(sample[p]) * SQUARE_PART_W'($signed({1'b0, sample[p][DIGIT * d +: DIGIT]}));
      end
      square_part[p][2] <= SQUARE_PART_W'(sample[p]) * SQUARE_PART_W'($signed(sample[p][CORR_W-1 -: SAMPLE_TOP]));
    end
    for (int p = 1; p < PHASES; p++) begin
      for (int d = 0; d < 2; d++) begin
        asym_part[p][d] <= ASYM_PART_W'(difference[p]) * ASYM_PART_W'($signed({1'b0, sample[p][DIGIT * d +: DIGIT]}));
        diff_part[p][d] <= DIFF_PART_W'(difference[p]) * DIFF_PART_W'($signed({1'b0, difference[p][DIGIT * d +: DIGIT]}));
      end
      asym_part[p][2] <= ASYM_PART_W'(difference[p]) * ASYM_PART_W'($signed(sample[p][CORR_W-1 -: SAMPLE_TOP]));
      diff_part[p][2] <= DIFF_PART_W'(difference[p]) * DIFF_PART_W'($signed(difference[p][DIFF_W-1 -: DIFF_TOP]));
    end
  end

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      square_low[p] <= (SQUARE_PART_W + DIGIT + 1)'(square_part[p][0])
                     + ((SQUARE_PART_W + DIGIT + 1)'(square_part[p][1]) <<< DIGIT);
      square_top[p] <= square_part[p][2];
    end
    for (int p = 1; p < PHASES; p++) begin
      asym_low[p] <= (ASYM_PART_W + DIGIT + 1)'(asym_part[p][0])
                   + ((ASYM_PART_W + DIGIT + 1)'(asym_part[p][1]) <<< DIGIT);
      asym_top[p] <= asym_part[p][2];
      diff_low[p] <= (DIFF_PART_W + DIGIT + 1)'(diff_part[p][0])
                   + ((DIFF_PART_W + DIGIT + 1)'(diff_part[p][1]) <<< DIGIT);
      diff_top[p] <= diff_part[p][2];
    end
  end

  // A difference of two 12-bit samples never reaches -4096, so the asymmetry
  // product fits in 24 bits and the squares are kept without their sign.
  always_ff @(posedge product_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      square[p] <= SQUARE_W'(square_low[p]) + (SQUARE_W'(square_top[p]) << (2 * DIGIT));
    end
    for (int p = 1; p < PHASES; p++) begin
      asym_product[p] <= ASYM_PROD_W'(asym_low[p]) + (ASYM_PROD_W'(asym_top[p]) << (2 * DIGIT));
      diff_square[p]  <= DIFF_SQ_W'(diff_low[p]) + (DIFF_SQ_W'(diff_top[p]) << (2 * DIGIT));
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // Each sum is a loop through one register, so its add is cut into blocks of
  // BLOCK_W bits. After the last operand the blocks add zeros until the
  // carries have settled, one cycle per block boundary: the power, asymmetry
  // and difference sums are complete two cycles after their last operand and
  // the means one cycle after.
  always_ff @(posedge sum_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      // The power sum keeps the low POWER_W bits of its top block
      /* verilator lint_off UNUSEDSIGNAL */
      logic [SUM_W+1:0] next;
      /* verilator lint_on UNUSEDSIGNAL */
      next           = accumulate(SUM_W'(power[p]), power_carry[p],
                                  product_valid ? SUM_W'(square[p]) : '0, product_load);
      power[p]       <= next[POWER_W-1:0];
      power_carry[p] <= next[SUM_W+1:SUM_W];
    end
    for (int p = 1; p < PHASES; p++) begin
      logic [SUM_W+1:0] next_asym;
      logic [SUM_W+1:0] next_diff;
      next_asym           = accumulate(SUM_W'(asymmetry[p]), asym_carry[p],
                                       product_valid ? SUM_W'(asym_product[p]) : '0, product_load);
      next_diff           = accumulate(SUM_W'(difference_power[p]), diff_carry[p],
                                       product_valid ? SUM_W'(diff_square[p]) : '0, product_load);
      asymmetry[p]        <= next_asym[ASYM_W-1:0];
      asym_carry[p]       <= next_asym[SUM_W+1:SUM_W];
      difference_power[p] <= next_diff[DIFF_POWER_W-1:0];
      diff_carry[p]       <= next_diff[SUM_W+1:SUM_W];
    end
  end

  always_ff @(posedge mean_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      logic [SUM_W+1:0] next;
      next          = accumulate(SUM_W'(mean[p]), {1'b0, mean_carry[p]},
                                 operand_valid ? SUM_W'(sample[p]) : '0, operand_load);
      mean[p]       <= next[MEAN_W-1:0];
      mean_carry[p] <= next[SUM_W];
    end
  end

  // Three blocks, each adding its slice of the operand and the carry that the
  // block below registered in the previous cycle. A load starts from zero. The
  // carry enters as the low bit of both operands, so that each block is one
  // adder with a carry input rather than two adders. The result holds the
  // carries out of the low and middle blocks above the sum.
  function automatic logic [SUM_W+1:0] accumulate(input logic [SUM_W-1:0] sum,
                                                  input logic [1:0]       carry,
                                                  input logic [SUM_W-1:0] operand,
                                                  input logic             load);
    logic [SUM_W-1:0]   base;
    logic [1:0]         carry_in;
    logic [BLOCK_W:0]   low;
    logic [BLOCK_W+1:0] middle;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BLOCK_W+1:0] high;
    /* verilator lint_on UNUSEDSIGNAL */
    base     = load ? '0 : sum;
    carry_in = load ? '0 : carry;
    low      = {1'b0, base[BLOCK_W-1:0]} + {1'b0, operand[BLOCK_W-1:0]};
    middle   = {1'b0, base[2*BLOCK_W-1:BLOCK_W], carry_in[0]}
             + {1'b0, operand[2*BLOCK_W-1:BLOCK_W], carry_in[0]};
    high     = {1'b0, base[SUM_W-1:2*BLOCK_W], carry_in[1]}
             + {1'b0, operand[SUM_W-1:2*BLOCK_W], carry_in[1]};
    return {middle[BLOCK_W+1], low[BLOCK_W], high[BLOCK_W:1], middle[BLOCK_W:1], low[BLOCK_W-1:0]};
  endfunction

endmodule
