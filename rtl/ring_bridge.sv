// ----------------------------------------------------------------------------
// ring_bridge.sv : ring to smp_clk handshake and held registers
// ----------------------------------------------------------------------------

module ring_bridge
  import dorsten_pkg::*;
(
  input  logic             clk_ring,
  input  logic             ring_rst,
  input  logic             ring_sees_smp_rst,
  input  logic             clk_smp,
  input  logic             smp_rst,
  input  logic             smp_sees_ring_rst,

  input  logic             req_issue,
  input  logic             held_write,
  input  logic [4:0]       ring_control,
  input  logic [5:0]       ring_set_select,
  input  logic [11:0]      ring_trig_level,
  input  logic [11:0]      ring_trig_hyst,
  input  logic [3:0]       ring_lms_step,
  input  logic [2:0]       ring_lms_snapshots,
  input  logic [11:0]      ring_offset0,
  input  logic [10:0]      ring_offset_limit,
  // Bits 14, 9 and 8 of REQ_CMD carry no field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      ring_req_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]      ring_req_wdata,
  output logic             status_busy,
  output logic             status_ready,
  output logic             status_error,
  output logic [63:0]      status_rdata,

  output logic             cfg_coef_enable,
  output logic             cfg_lms_enable,
  output logic             cfg_trig_enable,
  output logic             cfg_trig_slope,
  output logic             cfg_resample_enable,
  output logic [5:0]       cfg_set_select,
  output logic [11:0]      cfg_trig_level,
  output logic [11:0]      cfg_trig_hyst,
  output logic [3:0]       cfg_lms_step,
  output logic [2:0]       cfg_lms_snapshots,
  output logic [11:0]      cfg_offset0,
  output logic [10:0]      cfg_offset_limit,

  output logic             req_pending,
  output logic             req_write,
  output logic [1:0]       req_target,
  output logic [1:0]       req_phase,
  output logic [7:0]       req_addr,
  output logic [63:0]      req_wdata,
  input  logic [3:0]       coef_done,
  input  logic [3:0]       coef_error,
  input  logic [3:0][63:0] coef_rdata,
  input  logic             table_done,
  input  logic             table_error,
  input  logic [63:0]      table_rdata,
  input  logic             lms_done,
  input  logic             lms_error,
  input  logic [63:0]      lms_rdata
);

  logic        request_toggle;
  logic        request_write;
  logic [1:0]  request_target;
  logic [1:0]  request_phase;
  logic [7:0]  request_addr;
  logic [63:0] request_wdata;
  logic        answer_toggle;
  logic        answer_error;
  logic [63:0] answer_rdata;
  logic        held_toggle;
  logic        resend;

  logic        request_sync;
  logic        answer_sync;
  logic        held_sync;
  logic        request_seen;
  logic        held_seen;
  logic        held_reload;
  logic        any_done;
  logic        any_error;
  logic [63:0] any_rdata;

  // ---------------------------------------------------------------------------
  // Ring side: request
  // ---------------------------------------------------------------------------

  bit_sync u_answer_sync (
    .clk (clk_ring),
    .d   (answer_toggle),
    .q   (answer_sync)
  );

  // A request is outstanding while busy is set and ends when the answer toggle
  // comes back equal to the request toggle. While the smp_clk side is in reset
  // the ring side answers on its own, so a stopped smp_clk cannot hang it.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      request_toggle <= 1'b0;
      status_busy    <= 1'b0;
      status_ready   <= 1'b0;
      status_error   <= 1'b0;
      status_rdata   <= '0;
    end else if (req_issue && ring_sees_smp_rst) begin
      status_busy    <= 1'b0;
      status_ready   <= 1'b1;
      status_error   <= 1'b1;
    end else if (req_issue) begin
      request_toggle <= ~request_toggle;
      status_busy    <= 1'b1;
      status_ready   <= 1'b0;
      status_error   <= 1'b0;
    end else if (status_busy && ring_sees_smp_rst) begin
      status_busy    <= 1'b0;
      status_ready   <= 1'b1;
      status_error   <= 1'b1;
    end else if (status_busy && answer_sync == request_toggle) begin
      status_busy    <= 1'b0;
      status_ready   <= 1'b1;
      status_error   <= answer_error;
      status_rdata   <= answer_rdata;
    end
  end

  // Command and write data are held for the whole request, because REQ_WDATA
  // stays writable while busy.
  always_ff @(posedge clk_ring) begin
    if (req_issue) begin
      request_write  <= ring_req_cmd[15];
      request_target <= ring_req_cmd[13:12];
      request_phase  <= ring_req_cmd[11:10];
      request_addr   <= ring_req_cmd[7:0];
      request_wdata  <= ring_req_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring side: held registers
  // ---------------------------------------------------------------------------

  // The held registers are sent after every write and once more after either
  // side leaves reset, so the smp_clk copies never depend on how many writes
  // came before a reset.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      held_toggle <= 1'b0;
      resend      <= 1'b1;
    end else if (ring_sees_smp_rst) begin
      resend      <= 1'b1;
      if (held_write) begin
        held_toggle <= ~held_toggle;
      end
    end else if (held_write || resend) begin
      held_toggle <= ~held_toggle;
      resend      <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // smp_clk side: held registers
  // ---------------------------------------------------------------------------

  bit_sync u_held_sync (
    .clk (clk_smp),
    .d   (held_toggle),
    .q   (held_sync)
  );

  // A ring reset released while smp_clk is stopped sends the registers again
  // before this side sees the release, so the copy is reloaded once after it.
  always_ff @(posedge clk_smp) begin
    if (smp_rst || smp_sees_ring_rst) begin
      held_reload <= smp_sees_ring_rst;
    end else begin
      held_reload <= 1'b0;
    end
  end

  // The ring values change only with the toggle, and at most once in a ring_clk
  // cycle, far longer than the three smp_clk cycles that the copy takes.
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      held_seen           <= held_sync;
      cfg_coef_enable     <= 1'b0;
      cfg_lms_enable      <= 1'b0;
      cfg_trig_enable     <= 1'b0;
      cfg_trig_slope      <= 1'b0;
      cfg_resample_enable <= 1'b0;
      cfg_set_select      <= '0;
      cfg_trig_level      <= '0;
      cfg_trig_hyst       <= TRIG_HYST_RESET;
      cfg_lms_step        <= LMS_STEP_RESET;
      cfg_lms_snapshots   <= LMS_SNAPSHOTS_RESET;
      cfg_offset0         <= '0;
      cfg_offset_limit    <= OFFSET_LIMIT_RESET;
    end else if (smp_sees_ring_rst) begin
      held_seen           <= held_sync;
    end else if (held_reload || held_sync != held_seen) begin
      held_seen           <= held_sync;
      cfg_coef_enable     <= ring_control[0];
      cfg_lms_enable      <= ring_control[1];
      cfg_trig_enable     <= ring_control[2];
      cfg_trig_slope      <= ring_control[3];
      cfg_resample_enable <= ring_control[4];
      cfg_set_select      <= ring_set_select;
      cfg_trig_level      <= ring_trig_level;
      cfg_trig_hyst       <= ring_trig_hyst;
      cfg_lms_step        <= ring_lms_step;
      cfg_lms_snapshots   <= ring_lms_snapshots;
      cfg_offset0         <= ring_offset0;
      cfg_offset_limit    <= ring_offset_limit;
    end
  end

  // ---------------------------------------------------------------------------
  // smp_clk side: request
  // ---------------------------------------------------------------------------

  bit_sync u_request_sync (
    .clk (clk_smp),
    .d   (request_toggle),
    .q   (request_sync)
  );

  always_comb begin
    any_done  = table_done | lms_done;
    any_error = table_error | lms_error;
    any_rdata = table_rdata | lms_rdata;
    for (int p = 0; p < 4; p++) begin
      any_done  = any_done | coef_done[p];
      any_error = any_error | coef_error[p];
      any_rdata = any_rdata | coef_rdata[p];
    end
  end

  // Both toggles follow the ring's request toggle while either side is in
  // reset, so neither a reset nor a release can start a request or answer one.
  // A request still in progress then completes, but its answer no longer
  // changes the answer toggle and is discarded by the ring side.
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      req_pending   <= 1'b0;
      request_seen  <= request_sync;
      answer_toggle <= request_sync;
    end else begin
      if (req_pending && any_done) begin
        req_pending   <= 1'b0;
        answer_toggle <= request_seen;
      end else if (!req_pending && request_sync != request_seen && !smp_sees_ring_rst) begin
        req_pending   <= 1'b1;
        request_seen  <= request_sync;
      end
      if (smp_sees_ring_rst) begin
        request_seen  <= request_sync;
        answer_toggle <= request_sync;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (!req_pending && request_sync != request_seen) begin
      req_write  <= request_write;
      req_target <= request_target;
      req_phase  <= request_phase;
      req_addr   <= request_addr;
      req_wdata  <= request_wdata;
    end
    if (req_pending && any_done) begin
      answer_error <= any_error;
      answer_rdata <= any_rdata;
    end
  end

endmodule
