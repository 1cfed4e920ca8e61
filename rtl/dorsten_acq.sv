// ----------------------------------------------------------------------------
// dorsten_acq.sv : interleave correction and fine trigger, top level
// ----------------------------------------------------------------------------

module dorsten_acq
  import dorsten_pkg::*;
(
  input  logic [39:0]   phy_sample,
  input  logic [3:0]    phy_overrange,
  input  logic          phy_valid,

  output logic [47:0]   acq_sample,
  output logic          acq_valid,

  output logic          trig_valid,
  output logic [1:0]    trig_slot,
  output logic [1:0]    trig_sample,
  output logic [7:0]    trig_fraction,
  output logic          trig_lost,

  input  logic          smp_clk,
  input  logic          tb_clk,
  input  logic          smp_rst_n,
  input  logic          tb_rst_n,

  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // Scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,
  input  logic          scan_en,
  input  logic          scan_clk,
  input  logic          test_mode
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_smp;
  logic clk_tb;
  logic clk_ring;
  logic smp_rst;
  logic tb_rst;
  logic ring_rst;
  logic ring_sees_smp_rst;
  logic smp_sees_ring_rst;

  clock_reset u_clocking (
    .smp_clk            (smp_clk),
    .tb_clk             (tb_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .smp_rst_n          (smp_rst_n),
    .tb_rst_n           (tb_rst_n),
    .ring_rst_n         (ring_rst_n),
    .clk_smp            (clk_smp),
    .clk_tb             (clk_tb),
    .clk_ring           (clk_ring),
    .smp_rst            (smp_rst),
    .tb_rst             (tb_rst),
    .ring_rst           (ring_rst),
    .ring_sees_smp_rst  (ring_sees_smp_rst),
    .smp_sees_ring_rst  (smp_sees_ring_rst),
    /* verilator lint_off PINCONNECTEMPTY */
    .smp_sees_tb_rst    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic [6:0]                           access_addr;
  logic                                 access_write;
  logic [15:0]                          access_rdata;
  logic                                 access_error;
  logic                                 write_strobe;
  logic [6:0]                           write_addr;
  logic [15:0]                          write_data;

  logic                                 status_busy;
  logic                                 status_ready;
  logic                                 status_error;
  logic [63:0]                          status_rdata;
  logic                                 req_issue;
  logic                                 held_write;
  logic [4:0]                           ring_control;
  logic [5:0]                           ring_set_select;
  logic [11:0]                          ring_trig_level;
  logic [11:0]                          ring_trig_hyst;
  logic [3:0]                           ring_lms_step;
  logic [2:0]                           ring_lms_snapshots;
  logic [11:0]                          ring_offset0;
  logic [10:0]                          ring_offset_limit;
  logic [15:0]                          ring_req_cmd;
  logic [63:0]                          ring_req_wdata;

  logic                                 cfg_coef_enable;
  logic                                 cfg_lms_enable;
  logic                                 cfg_trig_enable;
  logic                                 cfg_trig_slope;
  logic                                 cfg_resample_enable;
  logic [5:0]                           cfg_set_select;
  logic [11:0]                          cfg_trig_level;
  logic [11:0]                          cfg_trig_hyst;
  logic [3:0]                           cfg_lms_step;
  logic [2:0]                           cfg_lms_snapshots;
  logic [11:0]                          cfg_offset0;
  logic [10:0]                          cfg_offset_limit;

  logic                                 req_pending;
  logic                                 req_write;
  logic [1:0]                           req_target;
  logic [1:0]                           req_phase;
  logic [7:0]                           req_addr;
  logic [63:0]                          req_wdata;

  logic [3:0]                           coef_done;
  logic [3:0][63:0]                     coef_rdata;
  logic                                 table_done;
  logic [ENTRY_W-1:0]                   table_rdata;
  logic                                 lms_done;
  logic                                 lms_error;
  logic [63:0]                          lms_rdata;

  ring_node u_ring_node (
    .clk                (clk_ring),
    .rst                (ring_rst),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .access_addr        (access_addr),
    .access_write       (access_write),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .write_strobe       (write_strobe),
    .write_addr         (write_addr),
    .write_data         (write_data)
  );

  ring_regs u_ring_regs (
    .clk                (clk_ring),
    .rst                (ring_rst),
    .access_addr        (access_addr),
    .access_write       (access_write),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .write_strobe       (write_strobe),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .status_busy        (status_busy),
    .status_ready       (status_ready),
    .status_error       (status_error),
    .status_rdata       (status_rdata),
    .req_issue          (req_issue),
    .held_write         (held_write),
    .ring_control       (ring_control),
    .ring_set_select    (ring_set_select),
    .ring_trig_level    (ring_trig_level),
    .ring_trig_hyst     (ring_trig_hyst),
    .ring_lms_step      (ring_lms_step),
    .ring_lms_snapshots (ring_lms_snapshots),
    .ring_offset0       (ring_offset0),
    .ring_offset_limit  (ring_offset_limit),
    .ring_req_cmd       (ring_req_cmd),
    .ring_req_wdata     (ring_req_wdata)
  );

  // Coefficient and phase-table requests never end in error
  ring_bridge u_ring_bridge (
    .clk_ring           (clk_ring),
    .ring_rst           (ring_rst),
    .ring_sees_smp_rst  (ring_sees_smp_rst),
    .clk_smp            (clk_smp),
    .smp_rst            (smp_rst),
    .smp_sees_ring_rst  (smp_sees_ring_rst),
    .req_issue          (req_issue),
    .held_write         (held_write),
    .ring_control       (ring_control),
    .ring_set_select    (ring_set_select),
    .ring_trig_level    (ring_trig_level),
    .ring_trig_hyst     (ring_trig_hyst),
    .ring_lms_step      (ring_lms_step),
    .ring_lms_snapshots (ring_lms_snapshots),
    .ring_offset0       (ring_offset0),
    .ring_offset_limit  (ring_offset_limit),
    .ring_req_cmd       (ring_req_cmd),
    .ring_req_wdata     (ring_req_wdata),
    .status_busy        (status_busy),
    .status_ready       (status_ready),
    .status_error       (status_error),
    .status_rdata       (status_rdata),
    .cfg_coef_enable    (cfg_coef_enable),
    .cfg_lms_enable     (cfg_lms_enable),
    .cfg_trig_enable    (cfg_trig_enable),
    .cfg_trig_slope     (cfg_trig_slope),
    .cfg_resample_enable(cfg_resample_enable),
    .cfg_set_select     (cfg_set_select),
    .cfg_trig_level     (cfg_trig_level),
    .cfg_trig_hyst      (cfg_trig_hyst),
    .cfg_lms_step       (cfg_lms_step),
    .cfg_lms_snapshots  (cfg_lms_snapshots),
    .cfg_offset0        (cfg_offset0),
    .cfg_offset_limit   (cfg_offset_limit),
    .req_pending        (req_pending),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_phase          (req_phase),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .coef_done          (coef_done),
    .coef_error         (4'b0000),
    .coef_rdata         (coef_rdata),
    .table_done         (table_done),
    .table_error        (1'b0),
    .table_rdata        (64'(table_rdata)),
    .lms_done           (lms_done),
    .lms_error          (lms_error),
    .lms_rdata          (lms_rdata)
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic [PHASES+2*HALF_TAPS-1:0][SAMPLE_W-1:0]  window;
  logic                                         stream_valid;
  logic                                         lms_u;
  logic                                         lms_ov;
  logic [PHASES-1:0][SAMPLE_W-1:0]              lms_x;

  capture u_capture (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .phy_sample         (phy_sample),
    .phy_overrange      (phy_overrange),
    .phy_valid          (phy_valid),
    .window             (window),
    .stream_valid       (stream_valid),
    .lms_u              (lms_u),
    .lms_ov             (lms_ov),
    .lms_x              (lms_x)
  );

  // --------------------------------------------------------------------------
  // LMS estimator
  // --------------------------------------------------------------------------

  logic [PHASES-1:0][CORR_W-1:0]                lms_y;
  logic                                         parity_error_pulse;
  logic                                         tb_locked;
  logic                                         lms_ring_grant;
  logic [3:1]                                   upd_valid;
  logic [5:0]                                   upd_set;
  logic [3:1][TAPS-1:0][TAP_W-1:0]              upd_tap;
  logic [3:1][CORR_W-1:0]                       lms_offset;

  lms u_lms (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .scan_en            (scan_en),
    .cfg_coef_enable    (cfg_coef_enable),
    .cfg_lms_enable     (cfg_lms_enable),
    .cfg_set_select     (cfg_set_select),
    .cfg_lms_step       (cfg_lms_step),
    .cfg_lms_snapshots  (cfg_lms_snapshots),
    .cfg_offset_limit   (cfg_offset_limit),
    .lms_y              (lms_y),
    .lms_x              (lms_x),
    .lms_u              (lms_u),
    .lms_ov             (lms_ov),
    .parity_error_pulse (parity_error_pulse),
    .tb_locked          (tb_locked),
    .req_pending        (req_pending),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_phase          (req_phase),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .lms_done           (lms_done),
    .lms_error          (lms_error),
    .lms_rdata          (lms_rdata),
    .lms_ring_grant     (lms_ring_grant),
    .upd_valid          (upd_valid),
    .upd_set            (upd_set),
    .upd_tap            (upd_tap),
    .lms_offset         (lms_offset)
  );

  // --------------------------------------------------------------------------
  // Coefficient stores and FIRs, one per phase
  // --------------------------------------------------------------------------

  logic [PHASES-1:0][TAPS-1:0][COEF_W-1:0]      taps;
  logic [PHASES-1:0]                            taps_live;
  logic [PHASES-1:0][CORR_W-1:0]                offset;
  logic [PHASES-1:0][CORR_W-1:0]                corrected;

  assign offset = {lms_offset, cfg_offset0};

  coef_store #(.PHASE(0)) u_coef0 (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .scan_en            (scan_en),
    .cfg_coef_enable    (cfg_coef_enable),
    .cfg_set_select     (cfg_set_select),
    .upd_valid          (1'b0),
    .upd_set            (upd_set),
    .upd_tap            ('0),
    .lms_ring_grant     (lms_ring_grant),
    .req_pending        (req_pending),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_phase          (req_phase),
    .req_addr           (req_addr[5:0]),
    .req_wdata          (req_wdata[TAPS*TAP_W-1:0]),
    .done               (coef_done[0]),
    .rdata              (coef_rdata[0]),
    .taps               (taps[0]),
    .taps_live          (taps_live[0])
  );

  coef_store #(.PHASE(1)) u_coef1 (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .scan_en            (scan_en),
    .cfg_coef_enable    (cfg_coef_enable),
    .cfg_set_select     (cfg_set_select),
    .upd_valid          (upd_valid[1]),
    .upd_set            (upd_set),
    .upd_tap            (upd_tap[1]),
    .lms_ring_grant     (lms_ring_grant),
    .req_pending        (req_pending),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_phase          (req_phase),
    .req_addr           (req_addr[5:0]),
    .req_wdata          (req_wdata[TAPS*TAP_W-1:0]),
    .done               (coef_done[1]),
    .rdata              (coef_rdata[1]),
    .taps               (taps[1]),
    .taps_live          (taps_live[1])
  );

  coef_store #(.PHASE(2)) u_coef2 (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .scan_en            (scan_en),
    .cfg_coef_enable    (cfg_coef_enable),
    .cfg_set_select     (cfg_set_select),
    .upd_valid          (upd_valid[2]),
    .upd_set            (upd_set),
    .upd_tap            (upd_tap[2]),
    .lms_ring_grant     (lms_ring_grant),
    .req_pending        (req_pending),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_phase          (req_phase),
    .req_addr           (req_addr[5:0]),
    .req_wdata          (req_wdata[TAPS*TAP_W-1:0]),
    .done               (coef_done[2]),
    .rdata              (coef_rdata[2]),
    .taps               (taps[2]),
    .taps_live          (taps_live[2])
  );

  coef_store #(.PHASE(3)) u_coef3 (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .scan_en            (scan_en),
    .cfg_coef_enable    (cfg_coef_enable),
    .cfg_set_select     (cfg_set_select),
    .upd_valid          (upd_valid[3]),
    .upd_set            (upd_set),
    .upd_tap            (upd_tap[3]),
    .lms_ring_grant     (lms_ring_grant),
    .req_pending        (req_pending),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_phase          (req_phase),
    .req_addr           (req_addr[5:0]),
    .req_wdata          (req_wdata[TAPS*TAP_W-1:0]),
    .done               (coef_done[3]),
    .rdata              (coef_rdata[3]),
    .taps               (taps[3]),
    .taps_live          (taps_live[3])
  );

  // Phase p filters window samples p .. p+TAPS-1
  fir u_fir0 (
    .clk                (clk_smp),
    .samples            (window[0 +: TAPS]),
    .taps               (taps[0]),
    .offset             (offset[0]),
    .offset_enable      (taps_live[0]),
    .y                  (corrected[0])
  );

  fir u_fir1 (
    .clk                (clk_smp),
    .samples            (window[1 +: TAPS]),
    .taps               (taps[1]),
    .offset             (offset[1]),
    .offset_enable      (taps_live[1]),
    .y                  (corrected[1])
  );

  fir u_fir2 (
    .clk                (clk_smp),
    .samples            (window[2 +: TAPS]),
    .taps               (taps[2]),
    .offset             (offset[2]),
    .offset_enable      (taps_live[2]),
    .y                  (corrected[2])
  );

  fir u_fir3 (
    .clk                (clk_smp),
    .samples            (window[3 +: TAPS]),
    .taps               (taps[3]),
    .offset             (offset[3]),
    .offset_enable      (taps_live[3]),
    .y                  (corrected[3])
  );

  // --------------------------------------------------------------------------
  // Trigger
  // --------------------------------------------------------------------------

  logic [PHASES-1:0][CORR_W-1:0]                delayed_y;
  logic                                         delayed_valid;
  logic                                         table_read;
  logic [4:0]                                   table_addr;
  logic                                         switch_valid;
  logic [1:0]                                   switch_sample;

  trigger u_trigger (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .tb_clk             (clk_tb),
    .tb_rst             (tb_rst),
    .cfg_trig_enable    (cfg_trig_enable),
    .cfg_trig_slope     (cfg_trig_slope),
    .cfg_trig_level     (cfg_trig_level),
    .cfg_trig_hyst      (cfg_trig_hyst),
    .stream_y           (corrected),
    .stream_valid       (stream_valid),
    .previous_valid     (lms_u),
    .lms_y              (lms_y),
    .delayed_y          (delayed_y),
    .delayed_valid      (delayed_valid),
    .table_read         (table_read),
    .table_addr         (table_addr),
    .switch_valid       (switch_valid),
    .switch_sample      (switch_sample),
    .tb_locked          (tb_locked),
    .trig_valid         (trig_valid),
    .trig_slot          (trig_slot),
    .trig_sample        (trig_sample),
    .trig_fraction      (trig_fraction),
    .trig_lost          (trig_lost)
  );

  // --------------------------------------------------------------------------
  // Resampler and output
  // --------------------------------------------------------------------------

  logic [PHASES-1:0][CORR_W-1:0]                z;
  logic                                         z_valid;

  resampler u_resampler (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .scan_en            (scan_en),
    .cfg_resample_enable(cfg_resample_enable),
    .stream_y           (delayed_y),
    .stream_valid       (delayed_valid),
    .table_read         (table_read),
    .table_addr         (table_addr),
    .switch_valid       (switch_valid),
    .switch_sample      (switch_sample),
    .req_pending        (req_pending),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_addr           (req_addr[4:0]),
    .req_wdata          (req_wdata[ENTRY_W-1:0]),
    .done               (table_done),
    .rdata              (table_rdata),
    .parity_error_pulse (parity_error_pulse),
    .z                  (z),
    .z_valid            (z_valid)
  );

  acq_output u_output (
    .clk                (clk_smp),
    .rst                (smp_rst),
    .z                  (z),
    .z_valid            (z_valid),
    .acq_sample         (acq_sample),
    .acq_valid          (acq_valid)
  );

endmodule
