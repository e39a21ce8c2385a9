======================
Aludra-FPE Interface
======================

.. sectnum::
   :depth: 2

Ports
=====

The top module is ``aludra_fpe`` with the parameter ``LANES``, 1 in every
build but the two-lane grade, which sets 2 with the define ``FPE_LANES_2``.
The ports, registers and streams are the same at both lane counts. Every port
is a scalar or a packed vector, and every synchronous port is sampled or
launched on the rising edge of its clock. The budget is the delay outside the
block, given to the constraints as input or output delay and measured from the
mean clock arrival at the port registers. The ECO revision's budget follows in
parentheses where it differs. The 1.3 GHz grade has the base's ports and
budgets, with a ``core_clk`` period and a ``core_rst_n`` limit of 769 ps.
The 256x64 derivative has the base's ports, budgets and pin edges and
implements revision 02. Its weight store is organized differently inside
(eight 256x64 banks), and nothing seen at its ports or registers differs
from the block's revision 02, cycle for cycle. The ports are listed below in
the order of the module header.

==================  ===  =====  ==========  =================  ========================
Port                Dir  Width  Clock       Edge               Budget
==================  ===  =====  ==========  =================  ========================
core_clk            in   1      clock       south, SW corner   833 ps period
core_rst_n          in   1      async       south, SW corner   833 ps max delay, no hold
fab_clk             in   1      clock       south              3.333 ns period
fab_rst_n           in   1      fab_clk     south              1.5 ns in
s_fwd_tvalid        in   1      core_clk    west               330 ps in (417 ps)
s_fwd_tready        out  1      core_clk    west               330 ps out (417 ps)
s_fwd_tdata         in   32     core_clk    west               330 ps in (417 ps)
s_fwd_tuser         in   2      core_clk    west               330 ps in (417 ps)
s_fwd_tlast         in   1      core_clk    west               330 ps in (417 ps)
s_fb_tvalid         in   1      core_clk    west               330 ps in (417 ps)
s_fb_tready         out  1      core_clk    west               330 ps out (417 ps)
s_fb_tdata          in   32     core_clk    west               330 ps in (417 ps)
s_fb_tuser          in   2      core_clk    west               330 ps in (417 ps)
s_fb_tlast          in   1      core_clk    west               330 ps in (417 ps)
m_wt_tvalid         out  1      core_clk    north (east)       330 ps out (417 ps)
m_wt_tready         in   1      core_clk    north (east)       330 ps in (417 ps)
m_wt_tdata          out  64     core_clk    north (east)       330 ps out (417 ps)
m_wt_tuser          out  2      core_clk    north (east)       330 ps out (417 ps)
m_wt_tlast          out  1      core_clk    north (east)       330 ps out (417 ps)
ahb_hsel            in   1      fab_clk     south              1.5 ns in
ahb_haddr           in   12     fab_clk     south              1.5 ns in
ahb_htrans          in   2      fab_clk     south              1.5 ns in
ahb_hwrite          in   1      fab_clk     south              1.5 ns in
ahb_hsize           in   3      fab_clk     south              1.5 ns in
ahb_hwdata          in   32     fab_clk     south              1.5 ns in
ahb_hready          in   1      fab_clk     south              1.5 ns in
ahb_hreadyout       out  1      fab_clk     south              1.5 ns out
ahb_hrdata          out  32     fab_clk     south              1.5 ns out
ahb_hresp           out  1      fab_clk     south              1.5 ns out
scan_en             in   1      core_clk    south              300 ps in (shift)
scan_mode           in   1      core_clk    south              300 ps in (shift)
scan_in             in   16     both        south              300 ps in (shift)
scan_out            out  16     both        south              300 ps out (shift)
==================  ===  =====  ==========  =================  ========================

Every stream output and every AHB-Lite output comes straight from a flop. The
stream inputs (``tvalid``, ``tdata``, ``tuser`` and ``tlast``) are registered at
the pins. ``m_wt_tready`` is the only input that acts in its own cycle. It
drives the load enable of the weight output register and the pop of the output
FIFO. ``scan_en`` and ``scan_mode`` are held at 0 in ``func``. Chain 15 of
``scan_in`` and ``scan_out`` belongs to ``fab_clk`` and chains 0 to 14 to
``core_clk``.

Sample streams
==============

``s_fwd_`` carries forward windows and ``s_fb_`` feedback blocks, both as
AXI4-Stream. A beat is accepted at a rising edge of ``core_clk`` at which
``tvalid`` and ``tready`` are both high, and only accepted beats are looked at.
The beat format is the same on both streams.

============  =====================================================
Signal        Content
============  =====================================================
tdata[15:0]   I, 16-bit two's complement
tdata[31:16]  Q, 16-bit two's complement
tuser[1:0]    band, constant over a window
tlast         high on the last beat of a window
============  =====================================================

A forward window has 512 beats (samples 0 to 511) and a feedback block 256
beats (samples 0 to 255). The window rules, the pairing and the treatment of
bad windows are those of the datasheet, section Framing and pairing.

The block may lower ``tready`` at any time, and it raises ``tready`` without
waiting for ``tvalid``. ``s_fwd_tready`` is low while a complete forward
window waits for its update, and from the start of an update until it has read
``X`` in its pass 3. ``s_fb_tready`` is low while a complete feedback block
waits for its update, and from the start of an update until its pass 2 is
done. Both stay low from the second stage of the core reset synchronizer until
the weight store has been cleared after the core reset (datasheet, section
Weight store, gives the cycle at which they rise). In all other cycles
``tready`` is high. It follows these conditions one cycle late, so the two
beats after a window's last beat can still be accepted, and they wait in the
skid buffer. At full rate each stream takes one beat a cycle, and a sender
must accept ``tready`` low for the length of an update.

Weight stream
=============

``m_wt_`` is an AXI4-Stream master that sends the 512 weights of a band after
each update, one bin a beat in natural bin order ``k = 0..511``.

============  =====================================================
Signal        Content
============  =====================================================
tdata[23:0]   ``WI``, 24-bit two's complement, value ``WI · 2^-22``
tdata[47:24]  ``WQ``, 24-bit two's complement, value ``WQ · 2^-22``
tdata[63:48]  ``P``, 16-bit unsigned smoothed power of the bin
tuser[1:0]    band of the update
tlast         high on bin 511
============  =====================================================

``tvalid``, ``tdata``, ``tuser`` and ``tlast`` come from the output register,
which loads when ``tvalid`` is low or ``tready`` is high. Once ``tvalid`` is
high it stays high with its data unchanged until the beat is accepted, except
at a core reset. Every bin is sent once under any pattern of ``tready``. With
``tready`` held high the stream runs at one beat a cycle.

AHB-Lite slave
==============

The slave runs on ``fab_clk`` and supports word transfers only. It takes an
address phase at a rising edge at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high. NONSEQ and SEQ are treated alike.
The address phase is decoded in its own cycle into the flops of
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, so the response is present
from the start of the data phase. The responses are listed below.

=============================================  ======================================
Transfer                                       Response
=============================================  ======================================
IDLE or BUSY, or ``ahb_hsel`` low              zero-wait OKAY
Read of a mapped register                      zero-wait OKAY, data in the data phase
Write of a RW register                         zero-wait OKAY
Address not mapped (``haddr[1:0]`` not zero    two-cycle ERROR, no effect
included)
Write of a RO register                         two-cycle ERROR, no effect
``ahb_hsize`` other than ``3'b010``            two-cycle ERROR, no effect
=============================================  ======================================

A two-cycle ERROR drives ``ahb_hreadyout`` low and ``ahb_hresp`` high in its
first cycle, and both high in its second. No address phase is taken in the
first cycle, because ``ahb_hready`` is low there. In every other cycle
``ahb_hreadyout`` is high and ``ahb_hresp`` low. ``ahb_hreadyout`` is also
high from the first ``fab_clk`` edge that samples ``fab_rst_n`` low until its
release, and an access in the first cycle after its release is served. A write takes ``ahb_hwdata`` at the end of its data phase.
A read whose address phase falls in the data phase of a write to the same
register returns the value that the register holds after that write, because
``ahb_hwdata`` is forwarded into ``ahb_hrdata``. ``ahb_hrdata`` is zero
outside the data phase of a read.

Registers
=========

The registers are listed below. Bits that the table does not name read as zero
and ignore writes.

=======  ================  ======  ============  ================================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  ================================================
0x000    ID                RO      see below     [31:0] constant
0x004    CTRL              RW      0x0000_000F   [3:0] band_enable, [8] clear_error
0x008    STEP              RW      0x0000_0020   [7:0] step (``mu = step / 256``)
0x00C    SMOOTH            RW      0x0000_0003   [2:0] smoothing shift ``a``
0x010    FLOOR             RW      0x0000_0010   [15:0] power floor
0x014    STATUS            RO      0x0000_0000   [0] sticky error, [1] configuration in sync,
                                                 [2] core ready
0x018    UPDATES           RO      0x0000_0000   [15:0] completed updates since core reset
0x01C    DROPS             RO      0x0000_0000   [15:0] pairs dropped with error since core reset
0x020    ERRPWR0           RO      0x0000_0000   [31:0] error power of band 0
0x024    ERRPWR1           RO      0x0000_0000   [31:0] error power of band 1
0x028    ERRPWR2           RO      0x0000_0000   [31:0] error power of band 2
0x02C    ERRPWR3           RO      0x0000_0000   [31:0] error power of band 3
=======  ================  ======  ============  ================================================

The fields behave as follows.

* ``band_enable[b]`` enables band ``b``. A pair of a disabled band is consumed
  and dropped without error.
* Writing 1 to ``clear_error`` requests a clear of the core's sticky error
  bit. CTRL[8] reads 1 from that write, also in a read in the write's data
  phase, until the core has acknowledged the configuration transfer that
  carries the clear, and then reads 0. Writing 0 has no effect. STATUS[0]
  follows the core's bit through the status copies.
* A write of 0 to FLOOR stores 1.
* Each write to CTRL, STEP, SMOOTH or FLOOR starts a configuration transfer,
  whether or not it changes a value. STATUS[1] is 0 from that write, also for
  a read whose address phase falls in its data phase, until the core has
  acknowledged the transfer, and it is also 0 while the core asks
  for a copy after its reset.
* STATUS[0], STATUS[2], UPDATES, DROPS and ERRPWR0 to ERRPWR3 are copies of the
  core's status from its last status transfer. A change of the core's status
  reaches the copies within 12 ``fab_clk`` cycles plus 8 ``core_clk`` cycles
  of the ``core_clk`` edge at which the core's value changes. A change that
  comes just after a transfer has started waits for that transfer's round trip
  and then for the next capture, 9 ``fab_clk`` cycles plus 6 ``core_clk``
  cycles when each synchronizer resolves at its first edge, and each of the
  five crossings of that path adds a cycle of its receiving clock when its
  synchronizer resolves late. After a core reset the core's 15-cycle wait
  comes on top. ERRPWR of a
  band is the error power ``EP`` of its last update, defined in the datasheet,
  section Numerics. It can change before UPDATES counts that update, because
  the core updates it at the end of pass 2.
* STATUS[2] is 1 once the weight store is cleared after a core reset.

The revisions differ in ID and in the counters, as listed below. Revision 01
is the design of releases 1.0 to 1.2 and of the ``base`` and ``eco`` layouts.
Revision 02 is made by a metal-only change (``metal`` and ``eco-metal``).

========  ===========  =================================================================
Revision  ID           UPDATES and DROPS after 0xFFFF counts
========  ===========  =================================================================
01        0x4650_4501  wrap to 0x0000 and count on
02        0x4650_4502  saturate, stay at 0xFFFF until the next core reset
========  ===========  =================================================================

Below 0xFFFF both revisions count alike, one for each completed update or
dropped pair, and a core reset clears both counters in both revisions.

Configuration takes effect as follows. STEP, SMOOTH and FLOOR apply from the
first update that starts after the core has captured them. The datasheet,
section Update sequence, gives the edge at which an update starts, counted
from the beats at the ports. CTRL[3:0] applies
from the first pair whose first beat is accepted after the capture. A clear of
the sticky error bit acts at the capture.

Concurrent requests
===================

The outcome is fixed wherever two requests can meet on one address or
resource, and the table below gives it. A cycle here is a cycle of the clock
of the resource named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in one cycle
     - Outcome
   * - AHB-Lite read whose address phase meets the data phase of a write to
       the same register
     - The read returns the value stored by the write.
   * - AHB-Lite read of a status copy in the cycle in which a status transfer
       loads the copies
     - The read returns the copy as it stood in its address phase. All copies
       of one transfer change at the same edge.
   * - Write of a configuration register while a configuration transfer is
       in flight
     - The holding register keeps the value in flight. The new value is
       carried by the next transfer, which starts when the acknowledge of the
       current one has fallen. STATUS[1] reads 0 until then.
   * - Write in the cycle in which a transfer's acknowledge arrives
     - The write wins. STATUS[1] stays 0 and another transfer follows.
   * - Write of ``clear_error`` while an earlier clear is in flight
     - CTRL[8] stays 1 and a second clear is carried by the next transfer.
   * - Sticky error set and a captured clear in one core cycle
     - The bit is set. The error occurred at or after the clear.
   * - Configuration capture at the edge of an update start
     - The update uses the step, smoothing and floor held before the capture.
   * - Configuration capture at the edge of a pair's first accepted beat
     - The pair is judged with the band enables held before the capture.
   * - First beats of both streams in one cycle
     - Each pair that starts in that cycle takes the band enables of that
       cycle. When both beats belong to one pair, one value judges both
       windows.
   * - Framer write and lane read of bank F
     - Never meet. The framer writes bank F only before an update starts or
       after its pass 2, and the lane reads it only in pass 2.
   * - Framer write and transform access to set A
     - Never meet. The framer writes set A only while it is free.
   * - Two requests to one working bank
     - Never for two reads or two writes, which an assertion in the crossbar
       checks. A read and a write of different words of one bank are both
       served. A read of a word in cycle ``t + 2`` or later sees a write
       requested in cycle ``t``.
   * - Weight-store read and write-back
     - Never on one bank in one cycle. A pair's word is read once and written
       once per pass, and the next read of that word comes in a later pass.
       In the 256x64 derivative both banks of a bank pair take each access
       together, so the same holds for each of its eight banks.
   * - Drop and update completion in one core cycle
     - Both are counted and both reach the next status transfer.
   * - ``core_rst_n`` during a sample-stream window
     - Beats accepted before the logic enters reset are discarded with the
       partial window. No beat is accepted from that edge on. The senders
       must restart with the first beat of a pair.
   * - ``core_rst_n`` during a weight stream
     - ``m_wt_tvalid`` falls when the logic enters reset, and the stream ends
       without ``tlast``.
   * - ``core_rst_n`` during a configuration transfer
     - The handshake completes, because the acknowledge follows the request
       in reset. A value not captured in reset reaches the core with the
       copy that it asks for after the reset.
   * - ``core_rst_n`` during a status transfer
     - The core drops its request and waits 15 cycles after the reset, and
       then for the acknowledge to fall, before its next transfer.
   * - ``fab_rst_n`` during a configuration transfer
     - The request falls and the core drops its acknowledge. The core may
       still capture the value in flight, and the reset values that the
       register side sends after the release replace it.
   * - ``fab_rst_n`` during a status transfer
     - The copies reset to zero. The core completes the handshake, and the
       register side then asks for the status, which the core sends again.
   * - ``fab_rst_n`` during an AHB-Lite transfer
     - The transfer is abandoned without effect, and ``ahb_hreadyout`` is
       high from the first ``fab_clk`` edge that samples the reset.
