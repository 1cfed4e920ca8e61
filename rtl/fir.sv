// ----------------------------------------------------------------------------
// fir.sv : per-phase correction FIR
// ----------------------------------------------------------------------------

module fir
  import dorsten_pkg::*;
(
  input  logic                              clk,

  input  logic [TAPS-1:0][SAMPLE_W-1:0]     samples,
  input  logic [TAPS-1:0][COEF_W-1:0]       taps,
  input  logic [CORR_W-1:0]                 offset,
  input  logic                              offset_enable,

  output logic [CORR_W-1:0]                 y
);

  // Each product is split at bit 5 of the sample so that one stage holds
  // half of a 12x10 multiply.
  localparam int SPLIT      = 5;
  localparam int LOW_W      = COEF_W + SPLIT + 1;
  localparam int HIGH_W     = COEF_W + SAMPLE_W - SPLIT;
  localparam int SUM_LOW_W  = 22;
  localparam int SUM_HIGH_W = 20;
  localparam int ACC_W      = 26;
  localparam int SHIFT      = 8;
  localparam int LOW_BITS   = 10;
  localparam int UPPER_W    = ACC_W - SPLIT - LOW_BITS;
  localparam int SIGN_BIT   = SHIFT - SPLIT + CORR_W - 1 - LOW_BITS;

  logic [TAPS-1:0][LOW_W-1:0]           product_low;
  logic [TAPS-1:0][HIGH_W-1:0]          product_high;
  logic signed [CORR_W-1:0]             offset_used;

  // Bits below the split only carry into the kept part of each sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_LOW_W-1:0]          sum_low_next;
  logic [LOW_BITS:0]                    low_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SUM_HIGH_W-1:0]         sum_high_next;
  logic signed [SUM_LOW_W-SPLIT-1:0]    sum_low;
  logic signed [SUM_HIGH_W-1:0]         sum_high;
  logic signed [UPPER_W-1:0]            upper;
  logic signed [UPPER_W-1:0]            upper_carried;

  // --------------------------------------------------------------------------
  // Edge +2: partial products and offset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      product_low[j]  <= $signed(taps[j]) * $signed({1'b0, samples[j][SPLIT-1:0]});
      product_high[j] <= $signed(taps[j]) * $signed(samples[j][SAMPLE_W-1:SPLIT]);
    end
    offset_used <= offset_enable ? offset : '0;
  end

  // --------------------------------------------------------------------------
  // Edge +3: tap sums with offset and rounding constant
  // --------------------------------------------------------------------------

  always_comb begin
    sum_low_next  = SUM_LOW_W'(signed'(offset_used)) <<< SHIFT;
    sum_low_next  = sum_low_next + SUM_LOW_W'(1 << (SHIFT - 1));
    sum_high_next = '0;
    for (int j = 0; j < TAPS; j++) begin
      sum_low_next  = sum_low_next + SUM_LOW_W'($signed(product_low[j]));
      sum_high_next = sum_high_next + SUM_HIGH_W'($signed(product_high[j]));
    end
  end

  always_ff @(posedge clk) begin
    sum_low  <= sum_low_next[SUM_LOW_W-1:SPLIT];
    sum_high <= sum_high_next;
  end

  // --------------------------------------------------------------------------
  // Edge +4: final sum, shift and saturation
  // --------------------------------------------------------------------------

  // The add is split at bit 10. The upper part is formed for both values of
  // the lower carry and tested for overflow before the carry selects, so the
  // saturation does not wait for the whole carry chain.
  assign low_total     = (LOW_BITS + 1)'(sum_high[LOW_BITS-1:0]) + (LOW_BITS + 1)'(sum_low[LOW_BITS-1:0]);
  assign upper         = UPPER_W'($signed(sum_high[SUM_HIGH_W-1:LOW_BITS]))
                       + UPPER_W'($signed(sum_low[SUM_LOW_W-SPLIT-1:LOW_BITS]));
  assign upper_carried = UPPER_W'($signed(sum_high[SUM_HIGH_W-1:LOW_BITS]))
                       + UPPER_W'($signed(sum_low[SUM_LOW_W-SPLIT-1:LOW_BITS])) + UPPER_W'(1);

  always_ff @(posedge clk) begin
    y <= low_total[LOW_BITS] ? limit(upper_carried, low_total[LOW_BITS-1:0])
                             : limit(upper, low_total[LOW_BITS-1:0]);
  end

  // The kept result is 12 bits from 2^(SHIFT - SPLIT) up, and it overflows
  // when the bits above its sign differ from it.
  function automatic logic [CORR_W-1:0] limit(input logic signed [UPPER_W-1:0] high,
                                              input logic [LOW_BITS-1:0]       low);
    if (high[UPPER_W-1:SIGN_BIT] == '0 || high[UPPER_W-1:SIGN_BIT] == '1)
      return {high[SIGN_BIT:0], low[LOW_BITS-1:SHIFT-SPLIT]};
    else if (high[UPPER_W-1])
      return 12'h800;
    else
      return 12'h7ff;
  endfunction

endmodule
