// ----------------------------------------------------------------------------
// reset_xprop_tb.v : four-state reset check on the gate netlist
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_xprop_tb;

  localparam integer SMP_HALF  = 400;
  localparam integer TB_HALF   = 1600;
  localparam integer RING_HALF = 10000;
  localparam integer RING_PHASE = 7300;
  localparam integer RUN_END   = 2000000;
  localparam integer PRINT_LIMIT = 60;

  reg         smp_clk;
  reg         tb_clk;
  reg         ring_clk;
  reg         scan_clk;
  reg         smp_rst_n;
  reg         tb_rst_n;
  reg         ring_rst_n;
  reg  [39:0] phy_sample;
  reg  [3:0]  phy_overrange;
  reg         phy_valid;
  reg  [7:0]  ring_in_data;
  reg         ring_in_frame;
  reg  [7:0]  scan_in;
  reg         scan_en;
  reg         test_mode;

  wire [47:0] acq_sample;
  wire        acq_valid;
  wire        trig_valid;
  wire [1:0]  trig_slot;
  wire [1:0]  trig_sample;
  wire [7:0]  trig_fraction;
  wire        trig_lost;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  wire [7:0]  scan_out;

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
  // Clocks
  // ==========================================================================

  // smp_clk and tb_clk rise together at time 0; ring_clk has its own phase.
  initial begin
    smp_clk = 1'b1;
    forever #SMP_HALF smp_clk = ~smp_clk;
  end

  initial begin
    tb_clk = 1'b1;
    forever #TB_HALF tb_clk = ~tb_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #RING_PHASE;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  reg     checking;
  integer seed;

  initial begin
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 8'd0;
    smp_rst_n  = 1'b0;
    tb_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
    checking   = 1'b0;
    seed       = 20261223;
  end

  // tb_rst_n: 4 tb_clk cycles, which hold 16 smp_clk cycles
  initial begin
    repeat (4) @(posedge tb_clk);
    #1000 tb_rst_n = 1'b1;
  end

  // smp_rst_n and ring_rst_n: 5 ring_clk cycles, which hold over 100 smp_clk cycles
  initial begin
    repeat (5) @(posedge ring_clk);
    #1300 smp_rst_n = 1'b1;
    #1200 ring_rst_n = 1'b1;

    // Reset chain latency
    fork
      repeat (3) @(posedge smp_clk);
      repeat (3) @(posedge tb_clk);
      repeat (3) @(posedge ring_clk);
    join
    checking = 1'b1;
    $display("XPROP: resets released, outputs checked from %0.3f ns", $realtime / 1000.0);
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  integer run_length;
  integer cycle;

  // Data changes on the falling edge and is X whenever phy_valid is 0.
  initial begin
    phy_valid     = 1'bx;
    phy_sample    = 40'bx;
    phy_overrange = 4'bx;
    #1 phy_valid = 1'b0;

    wait (checking);
    repeat (20) @(negedge smp_clk);
    forever begin
      run_length = 5 + {$random(seed)} % 120;
      for (cycle = 0; cycle < run_length; cycle = cycle + 1) begin
        @(negedge smp_clk);
        phy_valid     = 1'b1;
        phy_sample    = {$random(seed), $random(seed)};
        phy_overrange = $random(seed);
      end
      run_length = 1 + {$random(seed)} % 3;
      for (cycle = 0; cycle < run_length; cycle = cycle + 1) begin
        @(negedge smp_clk);
        phy_valid     = 1'b0;
        phy_sample    = 40'bx;
        phy_overrange = 4'bx;
      end
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task send_packet;
    input integer length;
    input [31:0]  bytes;
    integer index;
    begin
      for (index = 0; index < length; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data  = bytes[31 - 8 * index -: 8];
      end
      repeat (2) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data  = 8'bx;
      end
    end
  endtask

  // Packets touch registers only, because the memories hold no reset value.
  initial begin
    ring_in_frame = 1'bx;
    ring_in_data  = 8'bx;
    #1 ring_in_frame = 1'b0;

    wait (checking);
    repeat (2) @(negedge ring_clk);
    send_packet(4, 32'h00_00_0000);   // read ID
    send_packet(4, 32'h00_84_0020);   // write TRIG_HYST
    send_packet(4, 32'h00_04_0000);   // read TRIG_HYST
    send_packet(4, 32'h00_81_0004);   // write CONTROL, trig_enable
    send_packet(4, 32'h02_00_0000);   // for a node two hops on
    send_packet(4, 32'h80_00_1234);   // done, passes unchanged
    send_packet(2, 32'h00_83_0000);   // short write, dropped
    send_packet(4, 32'h00_88_3000);   // REQ_CMD, read status word 0
    send_packet(4, 32'h00_09_0000);   // read REQ_STATUS
    send_packet(4, 32'h00_0E_0000);   // read REQ_RDATA0
    send_packet(4, 32'h00_01_0000);   // read CONTROL
    send_packet(4, 32'h00_09_0000);   // read REQ_STATUS again
    send_packet(4, 32'h00_0E_0000);   // read REQ_RDATA0 again
  end

  reg [31:0] packet_out;
  integer    packet_bytes;

  always @(posedge ring_clk)
    if (ring_out_frame === 1'b1) begin
      packet_out   = {packet_out[23:0], ring_out_data};
      packet_bytes = packet_bytes + 1;
    end else begin
      if (packet_bytes > 0)
        $display("XPROP: ring packet out at %0.3f ns: %0d bytes, last four %h",
                 $realtime / 1000.0, packet_bytes, packet_out);
      packet_bytes = 0;
    end

  initial packet_bytes = 0;

  // ==========================================================================
  // X check
  // ==========================================================================

  localparam integer PORTS = 10;

  integer x_count;
  integer printed;
  integer valid_words;
  integer trigger_records;
  integer port;
  integer port_x_count [0:PORTS-1];
  real    port_first_x [0:PORTS-1];
  reg [8*16-1:0] port_name [0:PORTS-1];

  initial begin
    x_count = 0;
    printed = 0;
    valid_words = 0;
    trigger_records = 0;
    for (port = 0; port < PORTS; port = port + 1)
      port_x_count[port] = 0;
  end

  task check_port;
    input integer        index;
    input [8*16-1:0]     name;
    input integer        width;
    input [47:0]         value;
    integer bit_index;
    begin
      port_name[index] = name;
      if (^value === 1'bx) begin
        x_count = x_count + 1;
        if (port_x_count[index] == 0)
          port_first_x[index] = $realtime / 1000.0;
        port_x_count[index] = port_x_count[index] + 1;
        if (printed < PRINT_LIMIT) begin
          $write("XPROP: X at %0.3f ns on %0s = ", $realtime / 1000.0, name);
          for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1)
            $write("%b", value[bit_index]);
          $write("\n");
        end else if (printed == PRINT_LIMIT) begin
          $display("XPROP: further X samples are counted, not printed");
        end
        printed = printed + 1;
      end
    end
  endtask

  task check_outputs;
    begin
      check_port(0, "acq_valid", 1, acq_valid);
      check_port(1, "acq_sample", 48, acq_sample);
      check_port(2, "trig_valid", 1, trig_valid);
      check_port(3, "trig_slot", 2, trig_slot);
      check_port(4, "trig_sample", 2, trig_sample);
      check_port(5, "trig_fraction", 8, trig_fraction);
      check_port(6, "trig_lost", 1, trig_lost);
      check_port(7, "ring_out_frame", 1, ring_out_frame);
      check_port(8, "ring_out_data", 8, ring_out_data);
      // scan_out is neither a control nor a valid output. In the scan
      // netlist it follows the last register of its chain, a data register
      // without reset, so it is left out.
    end
  endtask

  always @(posedge smp_clk)
    if (checking) begin
      check_outputs;
      if (acq_valid === 1'b1)
        valid_words = valid_words + 1;
    end

  always @(posedge tb_clk)
    if (checking && trig_valid === 1'b1)
      trigger_records = trigger_records + 1;

  always @(posedge ring_clk)
    if (checking)
      check_outputs;

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    #RUN_END;
    $display("XPROP: run ended at %0.3f ns: %0d valid words, %0d trigger records, %0d X samples",
             $realtime / 1000.0, valid_words, trigger_records, x_count);
    for (port = 0; port < PORTS; port = port + 1)
      if (port_x_count[port] != 0)
        $display("XPROP: %0s unknown at %0d clock edges, first at %0.3f ns",
                 port_name[port], port_x_count[port], port_first_x[port]);
    if (!checking || x_count != 0 || valid_words == 0)
      $display("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
