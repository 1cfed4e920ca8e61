// ----------------------------------------------------------------------------
// ring_regs.sv : ring-side register map
// ----------------------------------------------------------------------------

module ring_regs
  import dorsten_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  access_addr,
  input  logic        access_write,
  output logic [15:0] access_rdata,
  output logic        access_error,
  input  logic        write_strobe,
  input  logic [6:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        status_busy,
  input  logic        status_ready,
  input  logic        status_error,
  input  logic [63:0] status_rdata,
  output logic        req_issue,
  output logic        held_write,
  output logic [4:0]  ring_control,
  output logic [5:0]  ring_set_select,
  output logic [11:0] ring_trig_level,
  output logic [11:0] ring_trig_hyst,
  output logic [3:0]  ring_lms_step,
  output logic [2:0]  ring_lms_snapshots,
  output logic [11:0] ring_offset0,
  output logic [10:0] ring_offset_limit,
  output logic [15:0] ring_req_cmd,
  output logic [63:0] ring_req_wdata
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL      = 7'h01;
  localparam logic [6:0] ADDR_SET_SELECT   = 7'h02;
  localparam logic [6:0] ADDR_TRIG_LEVEL   = 7'h03;
  localparam logic [6:0] ADDR_TRIG_HYST    = 7'h04;
  localparam logic [6:0] ADDR_LMS_STEP     = 7'h05;
  localparam logic [6:0] ADDR_OFFSET0      = 7'h06;
  localparam logic [6:0] ADDR_OFFSET_LIMIT = 7'h07;
  localparam logic [6:0] ADDR_REQ_CMD      = 7'h08;
  localparam logic [6:0] ADDR_REQ_STATUS   = 7'h09;
  localparam logic [6:0] ADDR_REQ_WDATA0   = 7'h0A;
  localparam logic [6:0] ADDR_REQ_WDATA1   = 7'h0B;
  localparam logic [6:0] ADDR_REQ_WDATA2   = 7'h0C;
  localparam logic [6:0] ADDR_REQ_WDATA3   = 7'h0D;
  localparam logic [6:0] ADDR_REQ_RDATA0   = 7'h0E;
  localparam logic [6:0] ADDR_REQ_RDATA1   = 7'h0F;
  localparam logic [6:0] ADDR_REQ_RDATA2   = 7'h10;
  localparam logic [6:0] ADDR_REQ_RDATA3   = 7'h11;

  localparam logic [15:0] REQ_CMD_MASK = 16'hBCFF;

  logic unmapped;
  logic read_only;
  logic refused;

  // ---------------------------------------------------------------------------
  // Read and check
  // ---------------------------------------------------------------------------

  always_comb begin
    access_rdata = '0;
    unique case (access_addr)
      ADDR_ID:           access_rdata = BLOCK_ID;
      ADDR_CONTROL:      access_rdata = {11'd0, ring_control};
      ADDR_SET_SELECT:   access_rdata = {10'd0, ring_set_select};
      ADDR_TRIG_LEVEL:   access_rdata = {4'd0, ring_trig_level};
      ADDR_TRIG_HYST:    access_rdata = {4'd0, ring_trig_hyst};
      ADDR_LMS_STEP:     access_rdata = {9'd0, ring_lms_snapshots, ring_lms_step};
      ADDR_OFFSET0:      access_rdata = {4'd0, ring_offset0};
      ADDR_OFFSET_LIMIT: access_rdata = {5'd0, ring_offset_limit};
      ADDR_REQ_CMD:      access_rdata = ring_req_cmd;
      ADDR_REQ_STATUS:   access_rdata = {13'd0, status_busy, status_error, status_ready};
      ADDR_REQ_WDATA0:   access_rdata = ring_req_wdata[15:0];
      ADDR_REQ_WDATA1:   access_rdata = ring_req_wdata[31:16];
      ADDR_REQ_WDATA2:   access_rdata = ring_req_wdata[47:32];
      ADDR_REQ_WDATA3:   access_rdata = ring_req_wdata[63:48];
      ADDR_REQ_RDATA0:   access_rdata = status_rdata[15:0];
      ADDR_REQ_RDATA1:   access_rdata = status_rdata[31:16];
      ADDR_REQ_RDATA2:   access_rdata = status_rdata[47:32];
      ADDR_REQ_RDATA3:   access_rdata = status_rdata[63:48];
      default:           access_rdata = '0;
    endcase
  end

  assign unmapped  = access_addr > ADDR_REQ_RDATA3;
  assign read_only = access_addr == ADDR_ID || access_addr == ADDR_REQ_STATUS || access_addr >= ADDR_REQ_RDATA0;
  assign refused   = access_addr == ADDR_REQ_CMD && status_busy;

  assign access_error = unmapped || (access_write && (read_only || refused));

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_control       <= '0;
      ring_set_select    <= '0;
      ring_trig_level    <= '0;
      ring_trig_hyst     <= TRIG_HYST_RESET;
      ring_lms_step      <= LMS_STEP_RESET;
      ring_lms_snapshots <= LMS_SNAPSHOTS_RESET;
      ring_offset0       <= '0;
      ring_offset_limit  <= OFFSET_LIMIT_RESET;
      ring_req_cmd       <= '0;
      ring_req_wdata     <= '0;
    end else if (write_strobe) begin
      unique case (write_addr)
        ADDR_CONTROL:      ring_control              <= write_data[4:0];
        ADDR_SET_SELECT:   ring_set_select           <= write_data[5:0];
        ADDR_TRIG_LEVEL:   ring_trig_level           <= write_data[11:0];
        ADDR_TRIG_HYST:    ring_trig_hyst            <= write_data[11:0];
        ADDR_LMS_STEP:     {ring_lms_snapshots, ring_lms_step} <= write_data[6:0];
        ADDR_OFFSET0:      ring_offset0              <= write_data[11:0];
        ADDR_OFFSET_LIMIT: ring_offset_limit         <= write_data[10:0];
        ADDR_REQ_CMD:      ring_req_cmd              <= write_data & REQ_CMD_MASK;
        ADDR_REQ_WDATA0:   ring_req_wdata[15:0]      <= write_data;
        ADDR_REQ_WDATA1:   ring_req_wdata[31:16]     <= write_data;
        ADDR_REQ_WDATA2:   ring_req_wdata[47:32]     <= write_data;
        ADDR_REQ_WDATA3:   ring_req_wdata[63:48]     <= write_data;
        default: begin
        end
      endcase
    end
  end

  assign held_write = write_strobe && write_addr >= ADDR_CONTROL && write_addr <= ADDR_OFFSET_LIMIT;

  // The issue pulse follows the write by one cycle, so that the bridge takes
  // the new command from REQ_CMD.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_issue <= 1'b0;
    end else begin
      req_issue <= write_strobe && write_addr == ADDR_REQ_CMD;
    end
  end

endmodule
