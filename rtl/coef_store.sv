// ----------------------------------------------------------------------------
// coef_store.sv : coefficient sets, update loop and FIR taps
// ----------------------------------------------------------------------------

module coef_store
  import dorsten_pkg::*;
#(
  parameter int PHASE = 0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              cfg_coef_enable,
  input  logic [5:0]                        cfg_set_select,

  input  logic                              upd_valid,
  input  logic [5:0]                        upd_set,
  input  logic [TAPS-1:0][TAP_W-1:0]        upd_tap,
  input  logic                              lms_ring_grant,

  input  logic                              req_pending,
  input  logic                              req_write,
  input  logic [1:0]                        req_target,
  input  logic [1:0]                        req_phase,
  input  logic [5:0]                        req_addr,
  input  logic [TAPS*TAP_W-1:0]             req_wdata,
  output logic                              done,
  output logic [SET_W-1:0]                  rdata,

  output logic [TAPS-1:0][COEF_W-1:0]       taps,
  output logic                              taps_live
);

  localparam int WORD_W    = TAPS * TAP_W;
  localparam logic [TAP_FRAC_W-1:0] FRACTION_BIAS = TAP_FRAC_W'(1 << (TAP_FRAC_W - 1));
  localparam int INTEGER_W = TAPS * COEF_W;

  logic                             read_enable;
  logic [5:0]                       read_addr;
  logic [SET_W-1:0]                 read_data;
  logic                             write_enable;
  logic [5:0]                       write_addr;
  logic [WORD_W-1:0]                write_word;

  logic                             enable_seen;
  logic [5:0]                       select_seen;
  logic                             reload_pending;
  logic                             reload_wanted;
  logic                             reload_read;
  logic                             reload_data;

  logic                             update_write;
  logic [5:0]                       update_set;
  logic [TAPS-1:0][TAP_W-1:0]       update_tap;
  logic [TAPS-1:0][TAP_FRAC_W:0]    fraction_sum;
  (* keep *)
  logic [TAPS-1:0][COEF_W:0]        sum_no_carry;
  // The low bit only brings in the carry
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  logic [TAPS-1:0][COEF_W+1:0]      sum_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAPS-1:0][COEF_W-1:0]      updated_integer;
  logic [TAPS-1:0][TAP_FRAC_W-1:0]  updated_fraction;
  logic [WORD_W-1:0]                updated;
  logic                             tap_update;

  logic                             served;
  logic                             ring_request;
  logic                             port_free;
  logic                             ring_read;
  logic                             ring_write;
  logic                             ring_data;

  // --------------------------------------------------------------------------
  // Read port arbitration
  // --------------------------------------------------------------------------

  // Reload on enable and on a new set
  assign reload_wanted = cfg_coef_enable
                       & (reload_pending | ~enable_seen | (select_seen != cfg_set_select));

  // The update owns the read port at edge N and the write port at edge N+1.
  // Nothing else is issued in either cycle, so no read sees a word that is
  // being written.
  assign reload_read  = reload_wanted & ~upd_valid & ~update_write;
  assign port_free    = ~upd_valid & ~update_write & ~reload_wanted;

  assign ring_request = ~rst & req_pending & ~served & lms_ring_grant
                      & (req_target == 2'd0) & (req_phase == 2'(PHASE));
  assign ring_read    = ring_request & ~req_write & port_free;
  assign ring_write   = ring_request &  req_write & port_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen    <= 1'b0;
      select_seen    <= '0;
      reload_pending <= 1'b0;
      reload_data    <= 1'b0;
      update_write   <= 1'b0;
      ring_data      <= 1'b0;
      served         <= 1'b0;
    end else begin
      enable_seen    <= cfg_coef_enable;
      select_seen    <= cfg_set_select;
      reload_pending <= reload_wanted & ~reload_read;
      reload_data    <= reload_read;
      update_write   <= upd_valid;
      ring_data      <= ring_read;
      served         <= req_pending & (served | ring_read | ring_write);
    end
  end

  // --------------------------------------------------------------------------
  // Update loop
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      update_set <= upd_set;
      update_tap <= upd_tap;
    end
  end

  // The signed fraction is added as an offset one, so its top bit is
  // inverted on the way in and out. Both integer sums, for a carry out of the
  // fraction and for none, are saturated in full before the carry picks one,
  // so the carry meets a single mux. The sums are kept apart because
  // synthesis would otherwise merge them into one adder behind the carry.
  // A 13-bit integer sum cannot wrap, so it is out of range exactly when its
  // top two bits differ, and its sign bit then picks the limit of the tap.
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      logic [COEF_W-1:0]     integer_part;
      logic [TAP_FRAC_W-1:0] fraction_part;
      integer_part     = read_data[COEF_W*j +: COEF_W];
      fraction_part    = read_data[INTEGER_W + TAP_FRAC_W*j +: TAP_FRAC_W] ^ FRACTION_BIAS;
      fraction_sum[j]  = {1'b0, fraction_part} + {1'b0, update_tap[j][TAP_FRAC_W-1:0]};
      sum_no_carry[j]  = {integer_part[COEF_W-1], integer_part}
                       + {update_tap[j][TAP_W-1], update_tap[j][TAP_W-1:TAP_FRAC_W]};
      sum_carry[j]     = {integer_part[COEF_W-1], integer_part, 1'b1}
                       + {update_tap[j][TAP_W-1], update_tap[j][TAP_W-1:TAP_FRAC_W], 1'b1};
    end
  end

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      logic [COEF_W:0]       sum_high;
      logic                  overflow_low;
      logic                  overflow_high;
      logic [COEF_W-1:0]     integer_low;
      logic [COEF_W-1:0]     integer_high;
      logic [TAP_FRAC_W-1:0] fraction_low;
      logic [TAP_FRAC_W-1:0] fraction_high;
      sum_high      = sum_carry[j][COEF_W+1:1];
      overflow_low  = sum_no_carry[j][COEF_W] ^ sum_no_carry[j][COEF_W-1];
      overflow_high = sum_high[COEF_W] ^ sum_high[COEF_W-1];
      integer_low   = overflow_low ? {sum_no_carry[j][COEF_W], {(COEF_W-1){~sum_no_carry[j][COEF_W]}}}
                                   : sum_no_carry[j][COEF_W-1:0];
      integer_high  = overflow_high ? {sum_high[COEF_W], {(COEF_W-1){~sum_high[COEF_W]}}}
                                    : sum_high[COEF_W-1:0];
      fraction_low  = overflow_low ? {TAP_FRAC_W{~sum_no_carry[j][COEF_W]}}
                                   : fraction_sum[j][TAP_FRAC_W-1:0];
      fraction_high = overflow_high ? {TAP_FRAC_W{~sum_high[COEF_W]}}
                                    : fraction_sum[j][TAP_FRAC_W-1:0];
      updated_integer[j]  = fraction_sum[j][TAP_FRAC_W] ? integer_high : integer_low;
      updated_fraction[j] = FRACTION_BIAS ^ (fraction_sum[j][TAP_FRAC_W] ? fraction_high : fraction_low);
    end
  end

  assign updated = {updated_fraction, updated_integer};

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  assign read_enable  = upd_valid | reload_read | ring_read;
  assign read_addr    = upd_valid   ? upd_set
                      : reload_read ? cfg_set_select
                      :               req_addr;

  assign write_enable = update_write | ring_write;
  assign write_addr   = update_write ? update_set : req_addr;
  assign write_word   = update_write ? updated    : req_wdata;

  coef_ram u_mem (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (SET_W'(write_word))
  );

  // --------------------------------------------------------------------------
  // FIR taps
  // --------------------------------------------------------------------------

  // The taps take the integer parts of the written word at the write edge,
  // never a later read of it. The update comes first, with its select formed
  // from registers, so that the saturated word passes a single mux on its way
  // to the taps.
  assign tap_update = ~rst & cfg_coef_enable & update_write & (update_set == cfg_set_select);

  always_ff @(posedge clk) begin
    if (tap_update) begin
      taps      <= updated_integer;
      taps_live <= 1'b1;
    end else if (rst || !cfg_coef_enable) begin
      for (int j = 0; j < TAPS; j++)
        taps[j] <= (j == HALF_TAPS) ? COEF_W'(1 << COEF_FRAC) : '0;
      taps_live <= 1'b0;
    end else if (ring_write && req_addr == cfg_set_select) begin
      taps      <= req_wdata[INTEGER_W-1:0];
      taps_live <= 1'b1;
    end else if (reload_data) begin
      taps      <= read_data[INTEGER_W-1:0];
      taps_live <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring answer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      done  <= 1'b0;
      rdata <= '0;
    end else begin
      done  <= ring_write | ring_data;
      rdata <= ring_data ? SET_W'(read_data[WORD_W-1:0]) : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Update loop checks
  // --------------------------------------------------------------------------

  // Write exactly one cycle after the update read, to the word that it read
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!update_write || (write_enable && write_addr == update_set));
      assert (!upd_valid || (read_enable && read_addr == upd_set));
      assert (!(upd_valid && update_write && upd_set == update_set));
    end
  end

endmodule
