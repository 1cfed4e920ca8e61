..
   ----------------------------------------------------------------------------
   interface.rst : Dorsten-ACQ ports, register ring and ordering
   ----------------------------------------------------------------------------

=====================================
Dorsten-ACQ interface
=====================================

1 Ports
=======

The block has the ports below, grouped by interface and edge. The prefix of
each group names its timing budget, so no other port starts with these
prefixes. Every input is driven by BUFx4_ASAP7_75t_R and every output carries
10 fF.

==================  ===  =====  ==========  ======  ==================================
Port                Dir  Width  Clock       Edge    Function
==================  ===  =====  ==========  ======  ==================================
phy_sample          in   40     smp_clk     west    sample k at [10k+9:10k], k=0 oldest
phy_overrange       in   4      smp_clk     west    overrange of sample k at [k]
phy_valid           in   1      smp_clk     west    word valid
acq_sample          out  48     smp_clk     east    sample k at [12k+11:12k]
acq_valid           out  1      smp_clk     east    word valid
trig_valid          out  1      tb_clk      north   record holds an accepted crossing
trig_slot           out  2      tb_clk      north   slot of the crossing's cycle
trig_sample         out  2      tb_clk      north   sample k of the crossing
trig_fraction       out  8      tb_clk      north   f, crossing at sample - f/256
trig_lost           out  1      tb_clk      north   further crossings in the period
smp_clk             in   1      --          north   1.25 GHz sample clock
tb_clk              in   1      --          north   312.5 MHz, smp_clk / 4, aligned
smp_rst_n           in   1      async       north   smp_clk domain reset
tb_rst_n            in   1      async       north   tb_clk domain reset
ring_in_data        in   8      ring_clk    south   ring byte in
ring_in_frame       in   1      ring_clk    south   ring frame in
ring_out_data       out  8      ring_clk    south   ring byte out
ring_out_frame      out  1      ring_clk    south   ring frame out
ring_clk            in   1      --          south   50 MHz ring clock
ring_rst_n          in   1      async       south   ring_clk domain reset
scan_in             in   8      scan_clk    south   scan chain inputs
scan_out            out  8      scan_clk    south   scan chain outputs
scan_en             in   1      scan_clk    south   scan shift enable
scan_clk            in   1      --          south   100 MHz scan clock
test_mode           in   1      static      south   1 selects scan_clk everywhere
==================  ===  =====  ==========  ======  ==================================

The input budgets are 360 ps (minimum 40 ps) on phy_*, the output budgets
320 ps on acq_* and 1.6 ns on trig_*, and 8 ns on ring_*, each counted from the
mean clock arrival at the block's registers.

2 Sample stream
===============

A word is taken in every smp_clk cycle with phy_valid = 1. There is no
back-pressure. acq_* carries the word corrected, and resampled where a trigger
has switched the resampler, exactly 15 cycles after its capture edge. The rules
for acq_valid are given in the block specification (sections 3.3 and 6). A gap
of phy_valid in cycle m0 clears acq_valid for cycles m0-2 to m0+2, and the
table below lists the cycles lost around gaps of one to three cycles.

==========  ===============================  ==============================
Gap         Input cycles with phy_valid = 0  acq_valid = 0 for cycles
==========  ===============================  ==============================
1 cycle     m0                               m0-2 to m0+2
2 cycles    m0, m0+1                         m0-2 to m0+3
3 cycles    m0 to m0+2                       m0-2 to m0+4
==========  ===============================  ==============================

acq_sample is 0 while acq_valid is 0. Phase overrange flags are not passed on.

3 Trigger record
================

One record is launched on trig_* by each tb_clk rising edge. The record of
tb_clk period P (the four smp_clk cycles that start at its edge T_P) appears
at edge T_P + 5 tb_clk periods. Its fields are listed below.

=============  =====  ===========================================================
Field          Bits   Meaning
=============  =====  ===========================================================
trig_valid     1      the period holds an accepted crossing
trig_slot      2      slot of the crossing's cycle in the period, 0 at T_P
trig_sample    2      sample k of the crossing in its cycle
trig_fraction  8      f: the crossing lies f/256 sample before that sample
trig_lost      1      at least one further crossing in the period was not accepted
=============  =====  ===========================================================

All fields are 0 when trig_valid is 0. trig_lost can be 1 only with
trig_valid = 1.

4 Register ring
===============

4.1 Packets
-----------

The ring connects the four instances of the chip in a daisy chain. A node
forwards every byte of ring_in to ring_out two ring_clk cycles later, and
ring_out is driven from registers. The second cycle is needed because the
target's error flag in the header depends on byte 1. A packet is a run of bytes
with ring_in_frame = 1, and packets are separated by at least one cycle with
ring_in_frame = 0. ring_out_data is 0 while ring_out_frame is 0. A packet has
four bytes, listed below.

======  ============================================================
Byte    Content
======  ============================================================
0       header: [7] done, [6] error, [5:4] forwarded unchanged, [3:0] hop
1       [7] write (1) or read (0), [6:0] register address
2       data [15:8]
3       data [7:0]
======  ============================================================

The host sends every header with error = 0. A node that receives a header with
done = 0 and hop = 0 is the target. It forwards the header with done = 1, and
with error = 1 when the address is not mapped, the register is read-only and
the packet writes, or a request is refused (section 4.3). A packet that returns
with error = 1 has written nothing. A node that receives done = 0 and a hop
above 0 forwards the hop less one. A header with done = 1 passes unchanged. A
packet that returns to the host with done = 0 found no target.

For a read the target replaces bytes 2 and 3 with the register's value at the
cycle in which byte 1 is received. For a write the target writes the register
at the edge that receives byte 3. A frame that ends before byte 3 is dropped:
the target writes nothing, although the header it already forwarded says done.
Bytes after byte 3 are forwarded unchanged and ignored. The host therefore
counts as lost every packet that returns shorter than four bytes.

After ring_rst_n ends, a node keeps ring_out_frame at 0 and ignores
ring_in_frame until it has seen ring_in_frame = 0 in one cycle. A packet that
was passing when the reset started or ended is lost in part or whole, for
every node downstream too.

4.2 Registers
-------------

The registers are 16 bits wide. Reads of unused bits return 0. The map is
listed below.

=======  ============  ====  =======  ==================================================
Address  Name          Type  Reset    Fields
=======  ============  ====  =======  ==================================================
0x00     ID            RO    0x0D01   block identifier
0x01     CONTROL       RW    0x0000   [0] coef_enable, [1] lms_enable, [2] trig_enable,
                                      [3] trig_slope (1 falling), [4] resample_enable
0x02     SET_SELECT    RW    0x0000   [5:0] active coefficient set
0x03     TRIG_LEVEL    RW    0x0000   [11:0] level L, signed, output LSB
0x04     TRIG_HYST     RW    0x0010   [11:0] hysteresis H, unsigned, output LSB
0x05     LMS_STEP      RW    0x0047   [3:0] step s: larger is slower,
                                      [6:4] snapshots k: K = 2^min(k, 4)
                                      snapshots per update
0x06     OFFSET0       RW    0x0000   [11:0] offset of phase 0, signed, output LSB
0x07     OFFSET_LIMIT  RW    0x0040   [10:0] offset clamp and skip limit, output LSB
0x08     REQ_CMD       RW    0x0000   [15] write, [13:12] target, [11:10] phase,
                                      [7:0] address; a write issues a request
0x09     REQ_STATUS    RO    0x0000   [0] ready, [1] error, [2] busy
0x0A     REQ_WDATA0    RW    0x0000   request write data [15:0]
0x0B     REQ_WDATA1    RW    0x0000   request write data [31:16]
0x0C     REQ_WDATA2    RW    0x0000   request write data [47:32]
0x0D     REQ_WDATA3    RW    0x0000   request write data [63:48]
0x0E     REQ_RDATA0    RO    0x0000   request read data [15:0]
0x0F     REQ_RDATA1    RO    0x0000   request read data [31:16]
0x10     REQ_RDATA2    RO    0x0000   request read data [47:32]
0x11     REQ_RDATA3    RO    0x0000   request read data [63:48]
=======  ============  ====  =======  ==================================================

Registers 0x01 to 0x07 are held registers. Their smp_clk copies all change
together at one smp_clk edge, no later than 4 ring_clk cycles plus 4 smp_clk
cycles after the edge that wrote the register, and never while the smp_clk side
is in reset. Every word captured two or more smp_clk cycles after that edge is
filtered with the new values, the reloaded set included. The ring side sends
all of them again after either side's reset ends.

4.3 Memory requests
-------------------

Coefficient sets, phase-table entries, snapshot words and smp_clk status are
reached by posted requests. The host writes REQ_WDATA for a write, then
REQ_CMD, and polls REQ_STATUS until ready = 1. Read data is then in
REQ_RDATA. One request may be outstanding. A request takes REQ_WDATA as it
stands when REQ_CMD is written. It reaches the smp_clk side no later than 4
ring_clk cycles plus 4 smp_clk cycles after the edge that writes REQ_CMD. The
targets are listed below.

======  ===============  ========  ===========  =================================
Target  Memory           Address   Data bits    Access
======  ===============  ========  ===========  =================================
0       coefficient set  0 to 63   62:0         read, write; phase selects memory
1       phase table      0 to 31   45:0         read, write
2       snapshot         0 to 255  31:0         read; phase selects memory
3       status           0 to 7    15:0         read; write to 1 clears flags
======  ===============  ========  ===========  =================================

Address bits above a target's range are ignored.

A coefficient word holds the set format of the block specification (section
4.4), with the integer taps in bits 35:0 and their fractions in bits 62:36.
The fractions are signed. A write sets them as well as the integer taps, so a
host that writes zeros above bit 35 puts every tap in the middle of its code,
and a read returns them. Bit 63 of a write is
ignored and reads back as 0.

The status words are listed below.

=======  ====================================================================
Address  Content
=======  ====================================================================
0        pass_count, passes completed with an update since smp_rst_n
1        [0] pass_busy, [1] parity_error, [2] tb_locked, [3] pass_aborted,
         [4] offset_skipped; bits 1, 3 and 4 are sticky
2        o_1, integer part of the offset of phase 1 (sign-extended)
3        o_2
4        o_3
5 to 7   0
=======  ====================================================================

A write to word 1 clears each sticky flag whose bit is 1, and a write to any
other word changes nothing.

A write of REQ_CMD sets busy and clears ready and error. When the request
completes, busy clears and ready sets, with error set for a write to a
read-only target. A write of REQ_CMD while busy is refused: the packet's header
returns with error = 1 and the outstanding request is unchanged. While the
ring side or the smp_clk side is in reset, a write of REQ_CMD completes at once
with ready = 1 and error = 1, without the smp_clk side.

5 Ordering rules
================

Where two users can meet on one memory port or register, the outcome is fixed
as listed below.

- **Phase-table read.** The trigger's read takes the read port first. A ring
  access waits for a cycle without a trigger read, at most two cycles because
  accepted crossings are at least one cycle apart and at most two fall in
  consecutive cycles.
- **Phase-table write against a trigger read.** A ring write of entry k in the
  cycle in which a trigger reads entry k leaves the trigger with the old entry.
  The write takes effect for the next read.
- **Coefficient read port.** The datapath reads (filter reload, LMS update)
  take the port first. A ring read uses a cycle without a datapath read.
- **Ring write against the active set.** A ring write of set SET_SELECT of a
  phase, with coef_enable = 1, loads that phase's filter taps with the written
  word at the same edge as the memory write.
- **Ring request against an LMS pass.** A request to a coefficient or
  snapshot memory cancels the pass without an update when it arrives during
  a fill, and no new pass starts until it has completed. During a GRADIENT
  it waits for that GRADIENT to end, at most 302 smp_clk cycles, and then
  cancels the pass in the same way unless that GRADIENT was the pass's last
  (block specification, section 4.5).
- **SET_SELECT change during a pass.** The pass ends without an update and
  sets pass_aborted. The filter reloads the new set, and a new pass starts
  with it.
- **Snapshot readback against the fill.** A readback cancels a fill, so the
  memory holds a mix of the cancelled fill and the last complete one. A
  readback is consistent only with lms_enable = 0 and pass_busy = 0.
- **Two requests.** The second REQ_CMD while the first is busy is refused.
- **Status clear against a flag.** A flag set in the same cycle as the clear
  stays set.

6 Reset of one domain alone
===========================

A reset acts on the outputs of its domain from the third edge of the domain's
clock after assertion (block specification, section 8.3). Before that edge the
outputs keep their previous values, so after power-up they are undefined until
each reset has been held for three edges of its clock. The outputs named below
for each reset hold from that edge on.

The outcome of each reset alone is listed below.

- **smp_rst_n.** The datapath, the valid history, the trigger state, the LMS
  and its offsets, the status and the held copies return to their reset
  values, so the filter uses the identity taps until the ring side has sent
  the held registers again. acq_valid is 0, phy_valid is ignored, and no trigger
  record is formed. The ring side answers every REQ_CMD at once with error,
  even while smp_clk is stopped. A request that was outstanding when the reset
  began completes with error. After the reset, the ring side sends the held
  registers again, and the filter reloads its set if coef_enable is 1.
- **tb_rst_n.** trig_* is 0. The smp_clk side finds the tb_clk phase again
  after the reset. Records are delivered for every period that starts two
  tb_clk periods or more after both domains have left reset (the third edge of
  each clock after its release). Records of earlier periods may be lost, never
  wrong. Nothing else is disturbed.
- **ring_rst_n.** The ring registers return to their reset values and are then
  sent to the smp_clk side, so the smp_clk side takes the reset values too. A
  request outstanding at the reset completes on the smp_clk side, and its
  answer is discarded. ring_out_frame and ring_out_data are 0 from the third
  ring_clk edge of the reset until the node has seen ring_in_frame = 0 after
  the release (section 4.1).
