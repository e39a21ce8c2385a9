==================================
Aludra-FPE Feedback Path Estimator
==================================

.. sectnum::
   :depth: 2

Description
===========

Aludra-FPE identifies the path from the DAC to the feedback receiver of a
four-band cable-node transmit linearizer. For each band it keeps a 512-bin
frequency-domain filter that a block-LMS update adapts from one forward window
and one feedback block at a time. The DPD coefficient engine reads the
estimate from a weight stream after each update and uses it to align and
equalize its captures.

The block is one flat ASAP7 level with a single estimator. Its key figures are
listed below.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Core clock                     1.2 GHz, the converter clock divided by four;
                               1.3 GHz in the 1.3 GHz grade
Bands                          4
Bins per band                  512 (overlap-save, 256-tap constraint)
Transform data                 18-bit I/Q mantissa, one exponent per block
Weights                        24-bit I/Q, 16-bit smoothed power per bin
Update length                  about 8,070 cycles at ``LANES = 1``, 7,416
                               measured at ``LANES = 2``
Bin lanes (``LANES``)          1, and 2 in the two-lane grade
Memories                       13 macros, 8,216 µm²
Standard cells                 42,752 placed, 622 of them spares (release 1.3)
Core                           213.03 µm × 142.02 µm (die 217.89 µm × 145.26 µm)
=============================  ==============================================

Function
========

Algorithm
---------

One update uses a pair of windows for one band ``b``. The forward window
``x[0..511]`` holds the last 512 samples sent to the DAC, and the feedback
block ``d[0..255]`` holds the 256 feedback samples that belong to its second
half. The update proceeds as follows.

1. ``X = FFT(x)``.
2. ``Y = X · W``, with ``W`` the current weights of the band.
3. ``y = IFFT(Y)``. Only ``y[256..511]`` is a valid linear convolution.
4. ``e[n] = d[n - 256] - y[n]`` for ``n = 256..511``, with the first half of
   the block set to zero. The mean of ``|e|²`` is the error power of the band.
5. ``E = FFT(e)``.
6. Per bin, the smoothed power ``P`` of ``X`` is updated and floored, and the
   normalized gradient ``mu · conj(X) · E / P`` is formed.
7. The gradient is transformed back, its samples 256 to 511 are set to zero,
   and it is transformed forward again. This holds the estimate to 256 taps.
8. ``W += G``, and the new weights of the band are sent on the weight stream.

An update starts only after the previous one has written its weights, so it
uses the latest weights of its band and no update is delayed. The bit-exact
form of each step is given in section Numerics.

Update sequence
---------------

The update runs on two working sets of four banks each (set A and set B). A
transform stage performs 256 butterflies in 128 cycles and drains in at most
10 cycles before the next stage reads, so one 512-point transform takes
9 × 138 = 1,242 cycles. The lane passes add a pipeline of about 12 cycles.
The steps and their cycle counts at ``LANES = 1`` are listed below.

====  =====  ===========================================================  ======
Step  Set    Operation                                                    Cycles
====  =====  ===========================================================  ======
1     A      FFT of the forward window, ``X``                             1,242
2     A, B   filter product ``Y = X · W`` (lane pass 1)                   524
3     B      IFFT of ``Y``                                                1,242
4     B      error former and error power (lane pass 2)                   268
5     B      FFT of the error, ``E``                                      1,242
6     A, B   power, gradient and normalization (lane pass 3)              524
7     B      IFFT of the gradient, upper half written as zero             1,242
8     B      FFT of the constrained gradient, ``G``                       1,242
9     B      weight update, write-back and weight stream (lane pass 4)    524
====  =====  ===========================================================  ======

The hand-offs between steps, the pin registers and the output register add
about 20 cycles, so an update takes about 8,070 cycles. The specification's
bound of 8,300 cycles leaves a margin of about 230 cycles (2.8%). The five
transforms contain 45 stage boundaries, so each extra cycle of drain costs 45
cycles, and the drain must stay at 10 cycles or fewer. With ``LANES = 2``
passes 1 and 3 take 268 cycles each. Pass 2 stays at 268 because the
single-port feedback bank gives one sample a cycle, and pass 4 stays at 524
because the weight stream carries one bin a beat, so the total is about 7,560
cycles (7,416 measured, section Two-lane grade).

An update starts when a good pair is stored and pass 4 of the previous update
has written its last weight. At the ports, the block starts an update, and
samples the step, smoothing and floor that the core holds, at the third
``core_clk`` edge after the edge that accepts the last beat of its pair. If
pass 4 of the previous update is still running then, the update starts at the
edge at which pass 4 ends, which with ``m_wt_tready`` high is one
``core_clk`` cycle before the edge that accepts the last weight beat. The workload run of the testbench reports the
largest update time as ``FIGURE update_cycles N``. It is counted from the later
of the last accepted input beat of the pair and the last weight beat of the
previous update, to the last weight beat of the update. A run without
weight-stream back-pressure must stay within 8,300 cycles.

Numerics
========

The reference model and the RTL follow the rules below bit for bit.

Notation
--------

For an integer ``v`` and a shift ``n``, ``rnd(v, n)`` is ``(v + 2^(n-1)) >> n``
with an arithmetic shift when ``n > 0`` (round half up), and ``v << -n`` when
``n <= 0``. ``satW(v)`` clamps to ``[-2^(W-1), 2^(W-1) - 1]`` and ``usatW(v)``
clamps to ``[0, 2^W - 1]``. ``sh(v, e) = rnd(v, -e)`` scales by ``2^e`` with
rounding. A complex product is formed exactly per component
(``re = ar·br - ai·bi``, ``im = ar·bi + ai·br``) before any rounding. Each
intermediate sum is held at full width, so only the rounding and saturation
named below change a value.

Block exponent
--------------

A block in a working set carries a signed 8-bit exponent ``e``, and a word
stands for ``mantissa · 2^e``. Mantissas are 18 bits, held sign-extended in
the 24-bit fields of the working word. Each transform stage picks a shift
``s`` from the largest component of its input block (all 512 words, I and Q).

========================================================  ===
Largest component of the input block                      s
========================================================  ===
any component outside ``[-2^16, 2^16 - 1]``               2
any component outside ``[-2^15, 2^15 - 1]``               1
all components inside ``[-2^15, 2^15 - 1]``               0
========================================================  ===

The stage rounds its outputs by ``rnd(·, 16 + s)`` and adds ``s`` to the block
exponent. A forward transform thus adds the sum of its nine shifts to the
exponent of its input, and an inverse transform adds that sum less 9. Inputs
satisfy ``|v| < 2^17``, so all outputs fit 18 bits and no stage saturates. The
crossbar keeps two guard flags per set, the OR over all components written
since the last clear of being outside ``[-2^15, 2^15 - 1]`` and outside
``[-2^16, 2^16 - 1]``. A stage reads the flags of its set at its start and
clears them. A clear and a write in one cycle leave only that write's flags.
Zeros written count as zero.

Twiddles
--------

The twiddle table holds ``T[m]`` for ``m = 0..255`` as 18-bit signed values,
with ``T_re[m] = floor(cos(2π·m/512) · 65536 + 0.5)`` and
``T_im[m] = floor(-sin(2π·m/512) · 65536 + 0.5)``. ``T[0]`` is
``(65536, 0)``. Forward transforms use ``T`` and inverse transforms
``conj(T)``. The ROM contents are generated from this formula by a script
committed with the RTL.

Butterflies
-----------

The forward transform is decimation in frequency, from natural order to
bit-reversed order, in place. Its stages ``t = 0..8`` use stage bit
``b = 8 - t`` and half span ``h = 2^b``. A butterfly works on addresses ``i``
(bit ``b`` clear) and ``i + h`` with ``m = (i mod h) · (256 / h)``.

* ``A' = rnd(2^16 · (A + B), 16 + s)``
* ``B' = rnd((A - B) · T[m], 16 + s)``

The inverse transform is decimation in time, from bit-reversed order to
natural order, in place, with ``b = t``, the same ``h`` and ``m``, and the
exact product ``P = B · conj(T[m])``.

* ``A' = rnd(2^16 · A + P, 16 + s)``
* ``B' = rnd(2^16 · A - P, 16 + s)``

The inverse computes the unnormalized sum, so its result carries a further
``2^-9`` in the exponent. Two butterflies run in each cycle. The lower address
of the second differs from that of the first in the partner bit ``p = b + 1``
(``p = 7`` when ``b = 8``). The order of butterflies within a stage is free.
The sums and differences of 18-bit operands are 19 bits, and each complex
product and pre-rounding sum is held in 38 bits, from which the rounding
returns 18 bits.

Filter product and error
------------------------

The forward window enters set A with I and Q sign-extended from 16 to 18
bits and exponent 0. ``X = FFT(A)`` has exponent ``eX``. Pass 1 reads the
weights of the band, ``WI`` and ``WQ`` as 24-bit signed values standing for
``w · 2^-22``, and writes ``Y[k] = sat18(rnd(X[k] · W[k], 23))`` to set B with
exponent ``eY = eX + 1``. The complex product is 43 bits wide.

``y = IFFT(Y)`` has exponent ``ey``. Pass 2 then works on ``n = 256..511``.

* ``yal = sat18(sh(y[n], ey))`` per component
* ``e[n] = sat18(d[n - 256] - yal)`` per component, ``d`` sign-extended from
  16 bits
* ``B[n] = e[n]`` and ``B[n - 256] = 0``, written in one cycle, and the block
  exponent becomes 0
* ``EP = usat32(rnd(Σ (eI² + eQ²), 8))`` over the 256 samples, with a 44-bit
  accumulator

``EP`` is the error power of band ``b`` reported in the register ERRPWR of
that band. ``E = FFT(B)`` then has exponent ``eE``, the sum of its shifts.

Power and gradient
------------------

Pass 3 reads ``X`` from set A, ``E`` from set B and ``P_old`` from the weight
store, for one bin a cycle, and forms the values below.

* ``pin = usat16(sh(XI² + XQ², 2·eX - 28))``, from a 36-bit sum of squares
* ``Pn = P_old + rnd(pin - P_old, a)`` with the smoothing shift ``a`` (0 to 7),
  so ``a = 0`` gives ``pin``
* ``Pn = max(Pn, floor)``, a 16-bit unsigned value of at least 1
* ``L`` is the position of the leading one of ``Pn`` (0 to 15)
* ``idx`` is the five bits below the leading one, with zeros for bits below
  bit 0
* ``R = RECIP[idx]``, 9 bits unsigned
* ``c = step · R``, 17 bits, with the 8-bit ``step``
* ``p = conj(X) · E``, 37 bits per component
* ``grad = sat18(sh(p · c, eX + eE - L - 28))`` per component, from a 54-bit
  product

``grad`` is written to set B at the address of the bin with exponent -16, and
``Pn`` is written back to the weight store. The table ``RECIP[i]`` is
``floor(8192 / (32 + i) + 0.5)``. Its 32 entries are listed below in rows of
eight, from ``i = 0``.

======  ====  ====  ====  ====  ====  ====  ====  ====
``i``   +0    +1    +2    +3    +4    +5    +6    +7
======  ====  ====  ====  ====  ====  ====  ====  ====
0       256   248   241   234   228   221   216   210
8       205   200   195   191   186   182   178   174
16      171   167   164   161   158   155   152   149
24      146   144   141   139   137   134   132   130
======  ====  ====  ====  ====  ====  ====  ====  ====

The scale works out as follows. ``Pn`` lies between ``2^L`` and ``2^(L+1)``,
and ``R · 2^(-L-8)`` approximates ``1 / Pn`` to within 3.2%. With ``mu = step
/ 256`` the product ``c · 2^(-L-16)`` approximates ``mu / Pn``. ``Pn`` counts
``|X|²`` in units of ``2^28``, which gives the 28 in both shifts.

Constraint and weight update
----------------------------

``g = IFFT(B)`` starts from exponent -16. Its last stage writes zero at
addresses 256 to 511 and keeps the first 256 samples. ``G = FFT(B)`` has
exponent ``eG``. Pass 4 forms, per bin and per component,
``WI' = sat24(WI + sat24(sh(GI, eG + 22)))`` and likewise ``WQ'``. It writes
the new weights back with ``P`` unchanged and sends them on the weight stream
in natural bin order.

The configuration used by an update (step, smoothing and floor) is sampled
when the update starts.

Units
=====

The instance names below are fixed, because the floorplan and scan scripts
find objects by them. Cell counts are estimates for ``LANES = 1`` and will be
replaced by those of the first synthesis.

==============  ===============  ==============================================  ======
Instance        Module           Function                                        Cells
==============  ===============  ==============================================  ======
u_rst_core      reset_sync       three-flop core reset synchronizer              in u_regs
u_framer        input_framer     skid buffers, window checks, pairing, writes    1,500
                                 to set A and bank F
u_fft           fft_engine       two radix-2 butterflies a cycle, twiddle ROM    16,000
                                 with two read ports, block exponent
u_xbar          bank_crossbar    8:1 read selects, write selects, guard flags    7,000
u_wset_a        working_set      banks A0 to A3                                  macros
u_wset_b        working_set      banks B0 to B3                                  macros
u_lane0         bin_lane         shared complex multiplier, power smoother,      14,000
                                 normalization, weight accumulation
u_lane1         bin_lane         the second lane, in the generate block          14,000
                                 ``g_lane1``, built only with ``LANES = 2``
u_wstore        weight_store     weight banks W0 to W3                           macros
u_fbbank        feedback_bank    feedback bank F                                 macros
u_seq           sequencer        update program, addresses, bank mapping,        2,500
                                 transform and lane pass starts
u_wout          weight_output    output FIFO, credits, stream master             1,500
u_regs          ahb_regfile      AHB-Lite slave, registers, crossings            2,500
u_cdc           cfg_status_cdc   configuration and status handshakes             in u_regs
==============  ===============  ==============================================  ======

The FFT engine takes at most 10 cycles from a bank read to the write-back of
its result. Its twiddle multiply has two pipeline stages. The lane pipeline is
about 12 cycles, of which three are the 24 × 24 complex multiply. Each working
bank, weight bank and the feedback bank sits inside a wrapper (``workbank``,
``weightbank`` and ``fbbank``) whose macro instance is ``u_mem``. The wrappers
in a working set and in the weight store are ``u_bank0`` to ``u_bank3``.

Memories
========

Macros
------

The thirteen macros are listed below. Each is synchronous. Read data appears
after the edge that samples an enabled read and holds until the next one, and
a write to a single-port macro leaves its read data unchanged.

=================  =====  =======================  ================  ==============================
Role               Count  Macro                    Size (µm)         Contents
=================  =====  =======================  ================  ==============================
Working set A      4      fakeregfile_128x64 1R1W  8.36 × 33.6       forward window, then ``X``
Working set B      4      fakeregfile_128x64 1R1W  8.36 × 33.6       ``Y``, ``y``, ``e``, ``E``,
                                                                     gradient, ``g``, ``G``
Weight banks       4      fakeram_256x128 1RW      16.72 × 84.0      weights and powers of all
                                                                     bands
Feedback bank F    1      fakeram7_256x32 1RW      8.36 × 42.0       feedback block
=================  =====  =======================  ================  ==============================

A working word holds I in bits [23:0] and Q in bits [47:24]. Bits [63:48] are
written as zero and the write mask is tied to all ones. The SRAM clock pins
take the ungated core clock.

Working-set mapping
-------------------

Time sample ``n`` sits at address ``n`` and bin ``k`` at ``bitrev9(k)``, so no
pass reorders data. An address ``a[8:0]`` maps to bank
``{a1^a3^a5^a7, a0^a2^a4^a6^a8}`` and word ``a[8:2]``. Each address bit has a
nonzero column in this GF(2) hash (01 for even bits, 10 for odd bits), and
``a[1:0]`` can be recovered from the bank and word, so the map is one to one.

The four operands of a cycle are ``i``, ``i + 2^b``, ``i + 2^p`` and
``i + 2^b + 2^p``. Bits ``b`` and ``p`` have different columns, so the four
operands fall in four different banks in all stages of both transforms.
Results are written a fixed latency after the reads, so the writes are free of
conflicts as well. Addresses ``n`` and ``n + 256`` differ in bit 8, so pass 2
writes ``e[n]`` and the zero at ``n - 256`` to two banks in one cycle. The
model's test ``test_bank_mapping`` checks the mapping exhaustively.

The crossbar has one read and one write port on each bank. Its users never
address one bank twice in a cycle, which an assertion in the crossbar checks.
A read has a latency of 2 cycles. The SRAM reads at the edge ending cycle
``t``, and the 8:1 select loads the crossbar register at the edge ending
``t + 1``. A write requested in cycle ``t`` is registered once and reaches the
bank at the edge ending ``t + 1``, so a read issued in cycle ``t + 2`` or later
sees it. A read and a write of the same word of a working bank never fall in
one cycle.

Weight store
------------

Bin ``k`` of band ``b`` belongs to the pair ``j = k >> 1``. The pair lies in
bank ``j[1:0]`` at word ``{b[1:0], j[7:2]}``, with even ``k`` in bits [63:0]
and odd ``k`` in bits [127:64]. A bin entry is ``{P[15:0], WQ[23:0], WI[23:0]}``
in bits [63:48], [47:24] and [23:0]. Passes 1, 3 and 4 visit bins in natural
order, so a weight word is read once and written once for its two bins. The
banks are single-port, and the lane never requests a read and a write of one
weight bank in the same cycle.

After a core reset the sequencer writes all entries with ``W = 0`` and ``P``
equal to the floor that the core holds when the clear starts, which is the
reset value 0x0010. It writes the four banks in parallel (256 words), and the
framer holds both input streams stalled until this is done: both ``tready``
outputs rise at the 264th ``core_clk`` edge after ``core_rst_n`` rises, so
the first beat is taken at the 265th. A release inside the setup window of the
reset synchronizer adds one cycle.

Feedback bank
-------------

Feedback sample ``n`` (0 to 255) is stored at address ``n`` in the stream's
format. The framer writes bank F only while no update is between its start and
the end of its pass 2, and the lane reads it only in pass 2, so the two never
meet on the single port. Bank F returns read data in the cycle after the
request.

Framing and pairing
===================

Windows
-------

A window on either input stream ends only at an accepted beat with ``tlast``.
A forward window has 512 beats and a feedback block 256. A window is bad when
its ``tlast`` comes early, when ``tlast`` is missing on its last beat, or when
``tuser`` changes inside it. A window whose ``tlast`` is late continues to the
accepted ``tlast``, and its extra beats are consumed and discarded. Such a
window counts once as an error. The band of a window is the ``tuser`` of its
first beat.

Pairs
-----

The i-th forward window since the core reset is paired with the i-th feedback
block. Both windows of a pair are dropped when either is bad or their bands
differ. The drop sets the sticky error bit and adds one to the 16-bit drop
counter, which wraps or saturates after 0xFFFF by revision (interface,
section Registers, revision table). A drop never changes the pairing count. A
window that ends first waits for its partner, and both windows of a dropped
pair are then discarded. The verdict is taken at the accepted ``tlast`` that
completes the pair.

The band enables are sampled at the first accepted beat of each pair, the
first beat of either of its two windows, and that value judges both windows.
When both streams deliver a first beat in the same cycle, each pair that
starts in that cycle takes the value of that cycle. A pair whose windows are
good and of one band that is disabled is consumed and dropped without error.
A pair that is bad is dropped with an error whether or not its band is enabled.
For this rule a beat counts from the cycle in which the framer takes it from
its skid buffer. That is the handshake cycle at the pin plus the pin register,
or later while the window's destination is busy, so software must let a
changed enable reach the core (``STATUS[1]``) before the pair's first beat is
offered.

Flow control
------------

``s_fwd_tready`` is high while set A is free and low while it is not. Set A
is free when no forward window is pending and the running update has finished
reading ``X`` in pass 3. ``s_fb_tready`` is high while bank F is free and low
while it is not, and bank F is free when no feedback block is pending and
pass 2 of the running update is done. Apart from a core reset and the
weight-store clear after it, ``tready`` is low in no other cycle. It follows
these conditions one cycle late, so the two beats after a window's last beat can
still be accepted, and they wait in the skid buffer. A stored window waits for
its partner, and the two streams may interleave freely.

Both stream inputs pass through a two-entry skid buffer after the pin
registers, and ``tready`` is a flop that is high only when the buffer can take
two more beats. The weight output uses a FIFO with credit-based issue. Pass 4
issues a bin only when the FIFO has room for all bins in flight, so no beat
is lost or repeated under any pattern of ``m_wt_tready``. Without
back-pressure pass 4 issues one bin a cycle. A stalled weight stream holds
pass 4 and so delays the next update, and the inputs then stall in turn.

Clocks and modes
================

``core_clk`` clocks all units except the AHB-Lite slave and its side of the
crossings, which run on ``fab_clk``. The two clocks are asynchronous and both
run during reset. The clocks of the two modes are listed below.

=====  ================  ================  ==================  ==================
Mode   ``core_clk``      ``fab_clk``       ``scan_en``         ``scan_mode``
=====  ================  ================  ==================  ==================
func   833 ps            3.333 ns          0 (case analysis)   0 (case analysis)
shift  10 ns             10 ns             1                   1
=====  ================  ================  ==================  ==================

The core clock carries 25 ps setup and 8 ps hold uncertainty, and the
register clock 100 ps setup and 8 ps hold uncertainty. Both modes are timed at
the slow corner (SS, 0.63 V, 100 °C) and the fast corner with 5% OCV.

Resets
======

No flop has an asynchronous reset, because both clocks run during reset and
the ASAP7 scan flops have no reset pin. ``core_rst_n`` is asynchronous at the
pin and passes through a three-flop synchronizer. Its second stage clears
``s_fwd_tready`` and ``s_fb_tready``, and its third resets the core logic one
cycle later, so no beat is accepted at or after the edge at which the logic
enters reset. ``fab_rst_n`` is released synchronously to ``fab_clk`` by the
system and is used directly as the synchronous reset of the register side, so
an access in the first cycle after its release is served. In ``shift``,
``scan_mode`` holds the synchronized core reset inactive.

The effect of each reset alone is listed below. The other domain keeps
running in either case.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``core_rst_n``  Stops both inputs, discards stored and partial windows and the
                running update, and empties the weight output, so a weight
                stream in progress ends without ``tlast``. Clears the pairing
                counts, the sticky error bit, the update and drop counters and
                the error powers. After release the core takes the default
                configuration, clears the weight store, sends its status and
                asks for a full configuration copy. The inputs are accepted
                again once the weight store is cleared.
``fab_rst_n``   Returns the registers to their reset values and the status
                copies to zero, ends a pending clear request and abandons an
                AHB-Lite transfer in progress. After release the register side
                sends its values to the core, which applies them as any other
                configuration transfer. The weights, counts and status of the
                core are unchanged, and the register side asks the core for its
                status again.
both            Both of the above. The core runs on its defaults, which equal
                the register defaults.
==============  ==============================================================

Each reset must last long enough for its synchronizer and one round trip of
the handshakes that it interrupts. The minimum low times are listed below.

==============  ===========================================
Reset           Minimum low time
==============  ===========================================
``core_rst_n``  4 ``core_clk`` cycles and 3 ``fab_clk`` cycles
``fab_rst_n``   3 ``fab_clk`` cycles, and 4 ``core_clk`` cycles
                plus 1 ``fab_clk`` cycle
==============  ===========================================

The 3 ``fab_clk`` cycles of a core reset let a handshake cut short by the
reset settle on the register side before the core starts its next transfer.
The second bound of a register-side reset lets the core's acknowledge of a
configuration transfer cut short by the reset fall before the register side
leaves its reset. The request falls at the first ``fab_clk`` edge of the
reset, and the acknowledge follows it within 3 ``core_clk`` cycles, or 4 when
the core's synchronizer resolves late; the register side's synchronizer must
then see it low from one ``fab_clk`` edge before the release, in case it too
resolves late. Where ``fab_clk`` is much faster than ``core_clk``, a reset of
3 ``fab_clk`` cycles alone can end too early: the register side then takes
the old acknowledge for that of its next transfer and ends it before the core
has captured it, so STATUS[1] reads 1 while the core keeps its previous
configuration. At the rated clocks 3 ``fab_clk`` cycles are 12 ``core_clk``
cycles, which covers the second bound.

Crossings
=========

Configuration crosses from ``fab_clk`` to ``core_clk`` with a four-phase
request and acknowledge on a holding register. The holding register has no
reset and is loaded only while the request and the synchronized acknowledge
are both low, so its value is stable whenever the core can read it. The
register side starts a transfer after each write to CTRL, STEP, SMOOTH or
FLOOR, after its own reset, and while the core asks for a copy. The core
captures the holding register on the synchronized rising request, outside its
reset, and its acknowledge follows the synchronized request at all times, so
a core reset never stalls the handshake. The core raises its copy request in
reset and drops it at its next capture, so a value missed during the reset
reaches it with the copy. The captured step, smoothing and floor apply from
the next update start, and the band enables from the next pair's first beat.

Status crosses back by the same scheme and carries the sticky error bit, the
ready bit, the update and drop counters and the four error powers. The core
starts a transfer when any of them has changed since its last transfer, once
after its reset, and while the register side asks for the status. The
register side raises that request in its reset and drops it at its next
capture, so the copies are refreshed after a reset of the register side
alone. After a core reset the core waits 15 cycles before its first transfer,
so that the acknowledge of a request cut short by the reset has arrived and
is not taken for the new one. The error power of a band changes at the end of
pass 2, and the update counter at the end of pass 4.

Each crossing path has a ``set_max_delay -ignore_clock_latency`` of 833 ps,
one period of the faster clock, and a ``set_false_path -hold``. The
``core_rst_n`` pin is asynchronous, so its path to the first synchronizer
stage has the same 833 ps limit and no hold check. The
synchronizers are ``sync_2ff`` wrappers.

Clock gating
============

The clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``, so that every register shifts in
``shift``. A group of registers gets a gate where it shares one enable, which
then replaces the group's data muxes, or where the unit is idle for most of the
workload. Registers with a synchronous reset stay on the free-running clock,
so that a reset never waits for an enable, and so do the valid, request and
write-enable bits, which all have a reset. A register goes behind a gate only
where every load it made before had the gate's enable high, or where its value
is read only under a valid bit that the gated registers carry along. The gates
are listed below, with the enable of each and the worst slack of its enable at
SS in ``func`` (base layout, release 1.2).

==========  ===========================  ==================================================  =========  ==========
Unit        Gate                         Enable                                              Registers  Slack (ps)
==========  ===========================  ==================================================  =========  ==========
u_fft       ``u_gate``                   transform active                                    1,176      +435.7
u_xbar      ``u_gate``                   read pending, one cycle after a bank read           216        +549.3
u_lane0     ``u_pipe_gate``              pass in flight or starting (``busy | start``)       2,044      +414.8
u_lane0     ``u_load_gate``              pass starting (``start & !busy``)                   61         +397.0
u_lane0     ``g_ring[0..3].u_gate``      gradient pass loads ring entry *n*                  4 × 96     +286.6
u_lane0     ``u_energy_gate``            pass start, or a valid error bin                    44         +335.9
u_lane0     ``u_result_gate``            error pass ends (``ep_value`` load)                 32         +361.9
u_lane0     ``u_weight_hold_gate``       weight pass, even bin at stage 5                    48         +375.3
u_wout      ``g_entry[0..8].u_gate``     push to FIFO entry *n*                              9 × 67     +384.4
u_framer    ``u_fwd_gate``               forward beat taken                                  57         +299.7
u_framer    ``u_fb_gate``                feedback beat taken                                 40         +353.2
u_framer    ``u_*_skid.u_entry0_gate``   skid entry 0 loads                                  2 × 35     +273.7
u_framer    ``u_*_skid.u_entry1_gate``   skid entry 1 loads                                  2 × 35     +265.0
u_wstore    ``u_read_gate``              read pending                                        128        +476.6
u_cdc       ``u_status_gate``            core-side status holding register loads             162        +306.8
==========  ===========================  ==================================================  =========  ==========

The 28 gates hold 5,135 of the 6,627 registers. The layout copies a gate that
has more than 600 registers behind it before the clock tree is built, and
splits the registers between the copies by location, so that no branch below
a gate is deeper than about 100 ps: the pipeline gate of the lane becomes four
and the transform engine's two, 32 gates in all. The status gate's enable is
that of the holding register before: request and synchronized acknowledge low,
no wait pending, and a change or a request to send. The lane is busy for 23% of
the workload and the output FIFO holds data for 6%, which the release 1.0
power report showed as the largest share of register power left ungated. The
output register of the weight stream (``m_wt_tdata``) keeps its load mux,
because a gate would put ``m_wt_tready`` on a gate enable, which is timed
against the earlier clock at the gate and would eat the port's budget. The
``fab_clk`` registers, the sequencer and the port input registers stay
ungated.

An enable is timed against the clock at its gate, which arrives earlier than
at the registers behind it by that branch's insertion (up to about 110 ps
after the copies). Every enable comes from registers through a few gates, the
framer's through the skid count and the window state, and each keeps over
200 ps at SS. In ``shift`` the test enable holds every gate open, and the
enables, still timed, keep over 9 ns.

Scan
====

The design has full scan on 16 chains, which shift at 100 MHz. The chains never
mix clock domains, so no lockup latch is needed. The ``fab_clk`` flops form
chain 15 and the ``core_clk`` flops chains 0 to 14, balanced in length.
``scan_in`` is read by nothing in the RTL and ``scan_out`` is tied low there.

The layout stitches the chains by location after global placement, so that
placement sees the scan wires. Once the clock tree is built, the chains are
stitched again leaf by leaf. The registers of each domain are ordered by clock
leaf, with the leaves taken in vertical stripes of 20 µm, up one stripe and
down the next, and each leaf's registers by nearest neighbour. The order is cut
into the chains as before, and no chain ends on a register that takes data from
the other domain or from ``core_rst_n``. Neighbours on a chain then share a
leaf, so a shift path sees almost no skew and needs a hold buffer only where
its margin is short. Release 1.0 stitched by location alone and carried 1,688
hold buffers that fed only scan inputs. In release 1.2, 6,296 of the 6,627
hops lie within one leaf, and 378 hold buffers feed only scan inputs (337 in
release 1.1), on hops between leaves or between gate branches. A same-leaf hop keeps about 15 ps of
hold at FF without a buffer (clock to QN 30 ps, SI hold time 7 ps, 8 ps of
uncertainty), just over the margin. The chains stay in one clock domain, so
hold buffers, not lockup latches, cover the skew between branches.

Hold fixing
===========

Hold is repaired by the layout flow after the clock tree and again after
global routing, with a margin (``HOLD_SLACK_MARGIN``) that covers the error of
the flow's estimate against sign-off. The error was measured on the release
1.0 layout at FF in ``func``, as the flow's global-route estimate less the
sign-off slack, on every endpoint whose sign-off hold slack is below 60 ps. It
is listed below.

================  =========  ======  ========  =======
Endpoint          Endpoints  Mean    99%       Maximum
================  =========  ======  ========  =======
Flip-flop D       4,676      −0.7    6.0       13.4
Flip-flop SI      6,604      0.5     5.4       11.8
SRAM input        1,099      2.7     11.9      14.7
================  =========  ======  ========  =======

The margin is the largest error at a flip-flop, 13.4 ps, rounded up to 14 ps,
so that no endpoint judged would fail sign-off. The SRAM inputs need 1 ps more,
which the flow's constraints give them alone as hold uncertainty on the SRAM
clock pins (9 ps against the core clock's 8 ps). The sign-off constraints keep
8 ps. The placement estimate errs by up to 34.5 ps at the SRAM inputs, so the
repair after the clock tree leaves some of them to the repair after global
routing.

The same measurement on the release 1.1 base, repaired with these margins,
gave at most 15.9 ps at flip-flop D pins, 12.6 ps at SI pins and 14.0 ps at SRAM
inputs. The 15.9 ps lie on an endpoint that keeps over 40 ps at sign-off; on
the endpoints under 30 ps the error is at most 13 ps, and the worst sign-off
hold slack is +11.3 ps. On the release 1.2 base, the third layout with a new
floorplan, it gave at most 15.0 ps at D pins, 8.5 ps at SI pins and 14.3 ps at
SRAM inputs. On the endpoints under 40 ps of sign-off slack, a margin of
11 ps, with 4 ps more at the SRAM inputs, would keep every one positive, and
the worst sign-off hold slack is +11.6 ps. The margin therefore stays 14 ps,
with 1 ps more on the SRAM clock pins. A maximum thus moves from layout to layout by a few
ps, and the margin holds because the endpoints with the largest errors are
not the ones left closest to zero. Sign-off times hold on the extracted
parasitics of every routed layout in both modes at every corner, and an
endpoint that it fails is mended by an ECO on the routed database.

The SRAM clock buffers hang two levels above the nearest register leaf, so an
SRAM is clocked about 25 ps before its neighbours. That takes about 25 ps off
the delay that each SRAM input needs for its 50 ps of hold, and the SRAM's read
path, which has room, starts earlier.

The hold estimate's error was measured again in the same way (``make
diagnose``) on the release 1.3 base, whose layout release 1.4 keeps, on the
1.3 GHz grade as released in 1.4, after its threshold recovery, and on the
first routed layout of the 256x64 derivative (run 029). Each layout was timed
against its own sign-off run and constraints. The figures are listed below in ps. The
endpoints are those under 60 ps of sign-off slack, ports and clock gate
enables included, and the columns under 30 ps give the largest error on the
endpoints under 30 ps of sign-off slack.

================  =========  ======  ======  ==========  =========  ==========  =======
Layout            Endpoints  D pin   SI pin  SRAM input  Registers  SRAM input  Worst
                                                         under 30   under 30    slack
================  =========  ======  ======  ==========  =========  ==========  =======
Release 1.3 base  12,450     14.1    8.5     13.0        11.5       12.6        +11.1
1.3 GHz grade     11,962     13.6    12.6    12.9        8.1        12.9        +11.5
256x64            12,448     11.6    10.2    18.0        8.0        14.8        +5.4
================  =========  ======  ======  ==========  =========  ==========  =======

On the grade the margin of 14 ps, and 15 ps at the SRAM inputs, covers every
endpoint judged. On the release 1.3 base it covers every endpoint but the D
pin of ``u_lane0.weight_carry[0][25]``, whose error of 14.05 ps is 0.05 ps over
the margin and which keeps +37.7 ps at sign-off. On the endpoints under 30 ps
the error stays at least 2 ps below the margin in both layouts, and the ports
and clock gate enables err by at most 3.9 ps.

In the derivative the registers err by at most 11.6 ps, but four SRAM inputs
of the weight banks in the two eastern columns (address bit 7 of W6 and W7,
write data bit 57 of W5 and W7) err by 15.3 to 18.0 ps, up to 3 ps over the 15 ps that the SRAM
inputs get. Each keeps at least +32.7 ps at sign-off, and on the endpoints
under 30 ps the SRAM inputs err by at most 14.8 ps, inside the margin. The
derivative's worst sign-off hold slack, +5.4 ps at the scan input of a
weight-store read register (``u_wstore.read_data[41]``), is not an error of
the estimate (3.5 ps there): the flow's repair left that endpoint at +8.9 ps
by its own estimate, under the margin.

The margin therefore covers the grade in full, the base but for one
endpoint that sign-off leaves far from zero, and the derivative on every
endpoint that sign-off leaves under 30 ps. It stays as it is, and sign-off
judges hold on the extracted parasitics of every layout.

SRAM inputs of the weight banks
-------------------------------

The four SRAM inputs of the 256x64 derivative of release 1.5 that erred by
15.3 to 18.0 ps (address bit 7 of W6 and W7, write data bit 57 of W5 and W7)
lose the error in their data paths, not in the clock. The global-route
estimate takes the platform's capacitance per layer, which on the long nets
of the weight field is about 1.4 times the extracted capacitance at the
routed length. On the 44 µm M3 wire that carries address bit 7 down the east
pin channel to W6 and W7, with no neighbours, it is 2.1 times (8.0 against
3.9 fF). These paths drive three such nets in series from weak cells (an
INVx1, an AO332x2 and a BUFx2 on the write data), so the estimate adds 13 to
17 ps of data delay, while the clock tree arrives about 20 ps later in the
estimate at both ends and nets 1 to 3 ps, as at every SRAM input. The same
wires give these paths their delay: the worst path to each of the four needs
68 to 72 ps of data delay for its 50 ps of hold and takes 101 to 120 ps,
none of them holds a hold buffer, and their estimates of 49 to 65 ps lie far
above the 15 ps where the repair stops, so the repair never acted on them.
Each keeps +32.7 ps or more at sign-off, and the SRAM inputs whose estimate
lies under 35 ps err by at most 9.5 ps. Such an endpoint can come near zero
only if a layout puts it within the repair's reach, which no layout here has
done, so the SRAM margin stays at 15 ps and the diagnosis is run on every
new layout.

The measurement was repeated on the layouts of release 1.6 (``make diagnose
VARIANT=...`` against each build's sign-off record run), as listed below in
ps. The columns are those of the table above.

================  =========  ======  ======  ==========  =========  ==========  =======
Layout            Endpoints  D pin   SI pin  SRAM input  Registers  SRAM input  Worst
                                                         under 30   under 30    slack
================  =========  ======  ======  ==========  =========  ==========  =======
1.3 GHz grade     11,934     15.0    12.5    13.3        10.3       11.1        +12.3
256x64            12,460     12.8    12.6    16.4        12.6       16.4        +9.2
Tall              12,115     11.0    14.3    20.2        14.3       11.9        +10.3
================  =========  ======  ======  ==========  =========  ==========  =======

In the tall derivative three write-data inputs of the weight banks err by
more than 15 ps (bit 32 of W3 by 20.2 ps, bit 32 of W0 by 15.9 ps and bit 21
of W3 by 15.3 ps), by the same mechanism on the long write-data nets down
the weight channels, and keep +34.1, +39.6 and +44.5 ps. One scan input of
the transform engine (``u_fft.u_butterfly0.product_ii_high[22]``) errs by
14.3 ps, 0.3 ps over the margin, and keeps +26.7 ps. In the re-laid 256x64
derivative address bit 5 of W6 errs by 16.4 ps and keeps +28.4 ps, and in
the grade the D pin of ``u_lane0.u_normalize.leading2[0]`` errs by 15.0 ps
and keeps +53.7 ps. None of these was within the repair's reach (estimates
of 41 to 69 ps), so none is left near zero, and the worst sign-off hold
slack of each layout lies on an endpoint whose error is inside the margin.

Port budgets at the repair
--------------------------

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read (``-reference_pin``). The flow
read them once, after the clock tree on the placement estimate, and the
repair after global routing kept that pick. On the global-route estimate of
the 256x64 derivative of release 1.5 the picked register clocked 8.0 ps later
than the one then nearest the mean, so the repair saw every path from an
input port with 8 ps of hold slack that it did not have. The scan input of
``u_wstore.read_data[41]``, fed from ``scan_in[13]`` through the port buffer
alone, read +17.6 ps to the repair, which therefore added nothing, and
+9.6 ps with the constraints read again on the same estimate. Sign-off gave
+5.4 ps, an estimate error of 4.2 ps, inside the scan inputs' usual error.
The repair had met its target by its own reckoning, and no message of the
repair or limit of buffers, area or utilization was involved.

Re-timed in this way after their last repair, the release 1.5 layouts leave
no endpoint under 14 ps in the base, four AHB-Lite inputs of the grade at
13.3 to 13.8 ps, and 20 port-launched endpoints of the 256x64 derivative
down to 9.6 ps. In the grade and both derivatives the repair after global
routing therefore reads the constraints again on its own estimate before it
runs (``flow/route_budgets.tcl``). The base keeps the route stage on which
its ECO and its two metal-only revisions were made, because its repair
already meets the target at every endpoint with the budgets read again, so
those four layouts stay as released. After the change the repair after
global routing ends at 14.0 ps or more by its own estimate in the grade,
the 256x64 derivative and the tall derivative, with the budgets as read at
that point.

Threshold voltages
==================

Registers are LVT and clock buffers SLVT, and logic is LVT except where timing
needs SLVT. The clock gates are the RVT ``ICGx1_ASAP7_75t_R`` and each drives
only the root buffer of its branch. SLVT cells are at most 28% of all cells:
10,097 of 48,213 (20.9%) in release 1.0, 9,007 of 42,728 (21.1%) in
release 1.1 and 8,279 of 42,875 (19.3%) in release 1.2.

At TT, the sign-off power corner, the standard cells of the release 1.1 base
leak 0.17 mW, of which the SLVT cells 0.12 mW; the SRAMs' 1.68 mW is most of
the block's leakage. Swapping every SLVT cell on a path with slack to LVT would
save under 0.12 mW, 0.8% of the standard-cell power, at a timing risk in every
corner, so no cell is swapped after routing. The flow's repair chooses the
threshold with both corners loaded.

Floorplan
=========

The outline is a 3:2 rectangle, long east-west, at 47% starting utilization,
counting the macros as used area. The core is derived from the first synthesis
of the netlist that is laid out, as listed below for release 1.2 (the netlist of
release 1.1, whose RTL is unchanged).

==============================================  ===================
Quantity                                        Value
==============================================  ===================
Standard cells after synthesis (36,825)         5,350.8 µm²
Scan twins, 6,627 × 0.0729 µm²                  483.1 µm²
Tap and end cells, 5,624 × 0.0292 µm²           164.0 µm²
Macros                                          8,216.2 µm²
Total                                           14,214.1 µm²
Core at 47%                                     30,243 µm²
3:2 core, (30,243 · 3 / 2)^(1/2) by 2/3 of it   213.0 by 142.0 µm
Core on the grid, 3,945 sites by 526 rows       213.03 by 142.02 µm
Die, with margins of 2.43 µm and 1.62 µm        217.89 by 145.26 µm
==============================================  ===================

A core at exactly 3:2 on the 0.054 µm site and 0.27 µm row grid has an even
row count and 7.5 sites per row, so it grows in steps of 2 rows and 15 sites,
about 0.36 point of utilization. The floorplan's repair changes the cell area
by about 0.1 point more. The floorplan check therefore holds the starting
utilization to 47% within 0.5 point, and the core must be derived again
whenever synthesis moves the total by more than 1%. The release 1.2 floorplan
holds 14,243 µm², 47.1% of the core. Releases 1.0 and 1.1 kept a core of
215.46 by 143.64 µm, which the release 1.1 netlist filled to only 46.0%.

The arrangement follows the data flow from the inputs on the west edge through
the working banks to the lane and the weight output in the northeast.

::

   north                                m_wt_ pins on the east half of the north edge
   +----------------------------------------------------------------------+
   |  |A3|               |B3|                |F |  output FIFO, lane       |
   |fr|  |  butterflies, |  |   lane         |  |                          |
   |am|A2|  twiddles,    |B2|                +-----------------------------|
   |er|  |  crossbar     |  |                | W0 -> <- W1    W2 -> <- W3  |
   |  |A1|               |B1|                |                             |
   |  |  |               |  |  crossings,    |                             |
   |  |A0|               |B0|  registers     |                             |
   +----------------------------------------------------------------------+
   SW core_clk    south: ahb_, fab_clk, fab_rst_n, scan_

Release 1.1 left a strip of about 28 µm west of set A that held little more
than the framer, and its lane lay in two parts, in the butterfly channel east
of the transform engine and in the field north of the weight banks. The plan
for the smaller core moves three things, each judged at placement and global
route against the release 1.1 arrangement on the same core (run 020).

* Set A moves west, 12 µm from the core's west edge. The strip keeps the
  framer and the stream input registers next to their pins.
* Set B follows, so that the channel between the columns is 46 µm wide. It
  holds the transform engine and the crossbar, which read and write both
  working sets.
* The weight banks are packed against the east edge with pin channels of 12 µm,
  and F stays above W0. The lane gets one field of about 37 µm between set B
  and W0, which joins the field north of the weight banks, so the lane's
  reads of set B, F and the weight banks all start from one region. Only a
  strip of the lane's cells stays in the channel beside B0 and B1. The
  crossings and the register file sit in the south of that field, near the
  AHB-Lite pins.

Set A faces east (MY) and set B west (R0), both into the channel. The lane
reads set B's pins through the column, on M5 and above, as all macros block
only M1 to M4. A working-set column is 4 × 33.6 + 3 × 2.016 = 140.45 µm tall,
with banks on a 35.616 µm pitch (33.6 µm and the 2 µm halo, rounded up to the
M4 track pitch). The core is 142.02 µm tall, so the column is centred with
0.78 µm to the core's south edge and 0.79 µm to its north edge. Both gaps lie
inside the halo, so no rows remain there and no cell can be placed between a
bank and the core edge, and the halo extends 1.2 µm into the core margin,
where there are no rows. The banks' pins lie on their long faces, which face
the channel, so the core edge takes no pin access. The M5 straps of the macro
grid cover each bank to its ends, and the M8 and M9 mesh runs over the whole
die, so the ends of a column are fed like its middle. The weight banks stand
0.012 µm above the core's south edge, on the track pitch, as before.

The weight banks stand in the southeast in two facing pairs, each with a pin
channel of 12 µm between its banks. The lane and the output FIFO sit in the
northeast, next to both the north and the east edge, so that moving the weight
stream to the east edge needs no new pipeline stage. No rows are reserved for
that ECO, but the routed base layout has no logic cell within 10 µm of the
east edge above W3 (see the ECO revision). The macro places are listed below as the
lower left corner in die coordinates (the core's lower left corner is at 2.43,
1.62 µm).

========  ============  ====================================  ===========
Macro     x (µm)        y (µm)                                Orientation
========  ============  ====================================  ===========
A0..A3    14.418        2.400, 38.016, 73.632 and 109.248     MY
B0..B3    72.792        2.400, 38.016, 73.632 and 109.248     R0
W0        122.526       1.632                                 MY
W1        151.254       1.632                                 R0
W2        169.992       1.632                                 MY
W3        198.720       1.632                                 R0
F         122.526       87.648                                MY
========  ============  ====================================  ===========

Each macro has a halo of 2 µm, keeps its M4 pins horizontal (R0, MY, MX or
R180 only) and abuts no other macro on its pin edge. The floorplan script
finds macros and pins by query. Soft blockages 6 µm deep keep logic out of the
north mouths of the weight channels and the two ends of the butterfly channel.
The floorplan check (``scripts/check_floorplan``) compares the placed design
with these places, orientations and halos.

Clock tree
==========

``core_clk`` enters at the southwest corner pin, and the farthest sinks (the
northeast output flops and W3) lie about 350 µm away in Manhattan distance.
The tree is a trunk on M6 and M7 with a non-default rule, from the corner to a
tap near the sink centroid (about x = 100 µm, y = 70 µm), and from there a
balanced distribution to the west, channel and east regions. Clock buffers are
SLVT. The SRAM clock pins hang on the register tree, because a separate macro
tree would arrive far earlier. ``fab_clk`` drives 277 flops in the south of the
lane field, near the AHB-Lite pins, and gets an ordinary tree. The insertion budget is listed below.

=================================  =========
Part of the tree                   Budget
=================================  =========
Trunk, corner to tap               90 ps
Distribution to the regions        150 ps
Leaves and clock gates             35 ps
Total                              275 ps
With the 5% late derate            289 ps
Target on the routed tree          330 ps
Specification's cap                350 ps
=================================  =========

The target leaves 20 ps below the cap and 41 ps above the derated budget for
detours around the macro field. Skew is at most 80 ps over all ``core_clk``
clock pins, SRAM clock pins included. The port registers arrive within 42 ps
(5% of the period) of the mean arrival. Hold at the SRAM inputs needs 50 ps at
every corner, which the skew cap leaves little room for, so hold buffers at
the bank inputs are expected. The clock check (``scripts/check_clock``) reads
insertion and skew at every corner and mode on the routed design.

The clock gates sit on the distribution, and the tree below each gate is built
first, so that the distribution sees the gate's branch as its insertion and
balances the branches against each other. The deepest branch then sets the
whole tree's insertion, which is why a gate with more than 600 registers is
copied (Clock gating). In the release 1.2 base insertion and skew are
294.8 ps and 48.2 ps at SS, 227.1 ps and 34.9 ps at TT and 191.2 ps and
27.4 ps at FF, against 304.0 ps and 45.4 ps at SS in release 1.1 and 294.7 ps
and 40.3 ps in release 1.0. The copies were kept for the new floorplan.

The SRAM clock buffers were judged again on the release 1.2 floorplan (run
020). Hung one level above the leaf, they left 3,970 hold buffers; three
levels above, 2,218 hold buffers and 477 fewer cells, but the SRAMs' input
paths then took setup down to +17.5 ps at SS and skew rose to 61.5 ps. Two
levels, as in release 1.1, leave 2,814 hold buffers and +26.3 ps.

Power grid
==========

Followpin rails on M1 and M2, straps on M5 over the whole core and, at twice
the density, over the macros (to reach their M4 pins), and a mesh on M8 and M9
form the grid. M6 and M7 carry signals only, apart from the vias. The M8 and M9
straps are 2 µm wide at a pitch of 5 µm for each rail, within the plan's 10 µm.
The plan's M6 straps were dropped, because the 5 µm M8 mesh leaves no room
between its straps and spreads the current across the M5 straps itself.

The IR drop is analyzed at the power of the workload run, with 4 mW added for
each ``fakeregfile_128x64``, 6 mW for each ``fakeram_256x128`` and 2 mW for the
``fakeram7_256x32``. These are added to the macros' own Liberty power, so at
sign-off the macros draw about 128 mW and the block about 143 mW, or about
4.7 W/mm² over the release 1.2 core (the plan estimated 90 mW). The specification's limit of 2% of the supply on
each rail is split as listed below.

==================================  ========
Part of the grid                    Drop
==================================  ========
M8 and M9 mesh, bump to M7 via      1.2%
M7 down to the cells and macros     0.8%
Total per rail                      2.0%
==================================  ========

The block is fed only at its bumps. Each rail has its own square lattice at a
pitch of 50 µm, and the two lattices are offset by 25 µm in both directions.
The 25 µm grid that both share is centred on the core, so VDD bumps sit at
``(mx + 50·i, my + 50·j)`` µm and VSS bumps at ``(mx + 25 + 50·i, my + 25 +
50·j)`` µm in core coordinates, where mx and my are half of what is left of
the core width and height over a multiple of 25 µm (6.515 µm and 8.51 µm for
the release 1.2 core). This gives 15 VDD and 12 VSS bumps, and every pad lies
inside the die. Releases 1.0 and 1.1 started both lattices 12.5 µm from the
core origin, which left the pads of the eastern VDD column and the northern VSS
row reaching past the outline. Each bump is modelled as its 16 µm square pad
footprint, cut at the core edge where it reaches past it, and fed through the
M9 straps of its rail whose overlap with the footprint holds a via between
M9 and the pad layer (the kit's generated via, whose cut and enclosures need
0.054 µm across in the pad and 0.032 µm in the strap). The IR check of
sign-off feeds each such strap on a line at the middle of that overlap,
about every 2 µm along it; a strap that only touches the pad is not fed.

With alternating rails on a single 50 µm grid, the bumps of one rail would be
70.7 µm apart and each would serve 5,000 µm², which a resistive-sheet estimate
puts at 2.2% with point feeds. Separate lattices halve the area per bump.

Timing budgets
==============

The paths below set the clock and must be met at the slow corner with OCV and
uncertainty. A port path has the period less its external delay, the 25 ps
setup uncertainty and the 42 ps spread of port-register clock arrival. An
input path also loses about 30 ps to the 5% OCV derate on both of its clock
arrivals, as the ECO revision derives.

=================================================  ===================  ==========
Path                                               Base                 ECO
=================================================  ===================  ==========
SRAM clock to output (218 ps + 10%), wire,         about 450 ps of      same
8:1 select and setup                               808 ps
18 × 18 twiddle multiply                           two stages           same
24 × 24 lane complex multiply                      three stages         same
Input pin to first flop                            about 406 ps         319 ps
Output flop to pin                                 436 ps               349 ps
``m_wt_tready`` to output register load enable     about 406 ps         319 ps
and FIFO pop
AHB-Lite address phase to response flops           1,733 ps             same
Clock-domain crossing                              833 ps max delay     same
=================================================  ===================  ==========

The SRAM model has typical timing only, so its clock-to-output carries a 10%
derate and the figures that rest on it are estimates. SLVT cells are at
most 28% of all cells and are used on these paths and in the clock tree, with
LVT elsewhere.

ECO revision
============

The ECO revision tightens the external delay of both sample streams and of
the weight stream to 417 ps and moves the 69 ``m_wt_`` pins to the east edge,
north of W3, beside the lane and the output FIFO. It is a script on the
signed-off base database (``eco/eco.tcl``), which the build runs on a copy of
the base's final database, so that the base RTL and its scripts stay as they
are. The clock tree, the macros, the outline and the pins on the other edges
stay frozen, at most 4% of the base's standard cells are added, resized or
moved, and the weight stream keeps its latency in cycles. The ECO needs no RTL
or test change. Its routed netlist is proved equivalent to the base's, and its
sign-off variant has the same limits, its 417 ps budgets and a table of
frozen objects.

Room in the base layout
-----------------------

The base flow reserves no rows for the ECO. The routed base layout was
measured instead (``make eco-room``, ``scripts/eco_room.tcl`` on the base's final DEF), with fill
and decap cells counted as free because they give way to new cells, and a
cell that straddles a region's side counted with its sites inside. All
coordinates here are die coordinates. The table below gives the result.

=================  ===========================  =========  =======  ==============
Region             x, y (µm)                    Sites      Logic    Fill and decap
=================  ===========================  =========  =======  ==============
East strip         205.5–215.5, 85.6–143.6      38,295     0        98.4%
Output stage       133.1–215.5, 108.5–143.6     198,380    27,967   85.5%
Whole core         2.4–215.5, 1.6–143.6         1,328,285  448,922  65.4%
=================  ===========================  =========  =======  ==============

The east strip lies within 10 µm of the core's east edge and above W3. The
output stage region reaches from the cells of the weight output unit and the
loads of ``m_wt_tready`` to the east edge. The strip along the east edge above
W3 holds no logic cell, only fill and decap (98.4% of its sites) and taps (624
sites), so the ECO has room there although no script keeps it free. These
figures come from the release 1.3 base with its spare cells (run 022). The
nearest spare clusters, ``g08_4`` and ``g08_5``, end just west of the strip.

Pin map
-------

The die is 217.89 × 145.26 µm, and pins are given in die coordinates. The
69 ``m_wt_`` pins stand on M4 at the east edge, on the M4 track grid, 16
tracks (0.768 µm) apart. Each pin shape is 0.084 × 0.024 µm, centred at x =
217.848 µm, so that it ends on the die edge. The script takes the edge from
the block's die, so the same script served the outlines of both releases.
From north to south the order is ``m_wt_tready``, ``m_wt_tvalid``,
``m_wt_tlast``, ``m_wt_tuser[1]``, ``m_wt_tuser[0]`` and ``m_wt_tdata[63]`` down to ``m_wt_tdata[0]``. The
handshake stands at the north end, nearest the output stage, and the data
bus keeps its bit order for the top level. The pin centres follow from the
table below, pin ``k`` of that order standing at y = 141.996 − 0.768 k µm.

===================  ==============  =========================================
Pin                  y (µm)          Note
===================  ==============  =========================================
``m_wt_tready``      141.996         top pin, on the track nearest 142.0 µm
``m_wt_tdata[63]``   138.156         first data bit
``m_wt_tdata[0]``    89.772          lowest pin
W3 top edge          85.632          with its 2 µm halo, 87.632 µm
===================  ==============  =========================================

The script stops if the lowest pin does not clear W3 and its halo, so that no
pin wire crosses that bank. Every other pin keeps its shape, edge and order.
Both revisions have their own hand-off views (GDS, abstract LEF, routed
netlist, slow-corner timing model, SPEF and constraints), which the
integration notes describe.

Changes made by the script
--------------------------

The script changes the objects below and nothing else.

=====================  =========================================================  ===========================================
Object                 Change                                                     Reason
=====================  =========================================================  ===========================================
69 ``m_wt_`` pins      north edge (M5) to east edge (M4)                          the revision's pin map
``input702``           BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, moved from       the outside driver would otherwise drive
                       (140.0, 143.4) µm into its pin's row at the east edge      about 80 µm of wire to the old place
Fill and decap         removed on the buffer's new sites, gap filled again        room for the buffer
70 nets                wires removed and routed again                             the 69 port nets and the buffer's output
=====================  =========================================================  ===========================================

``input702`` is the input buffer of ``m_wt_tready``. The 68 output buffers
stay where they are. In release 1.2 their routed wires to the east edge are
67.7 to 119.8 µm long (57 of them over 75 µm), because the output FIFO now
lies west of the northeast corner, and the outputs keep over 203 ps at 417 ps
at SS. The moved buffer's output net grows from 11.3 to 85.2 µm. No register is
added, so no clock leaf or scan chain changes and the weight stream keeps its
latency. Global routing is redone for the 70 nets alone. The detailed router
may still touch a neighbouring wire, so the frozen check's count of rerouted
nets is bounded at 70 by a goal, and the clock insertion, skew and
port-register spread are measured again on the revision.

Timing at 417 ps
----------------

A port path has 833 − 417 − 25 − 42 = 349 ps inside the block, as in the
timing budgets above. An input path also pays the 5% OCV derate on both
clock arrivals, because the budget counts from the reference register's late
arrival and the capture register is checked at its early one. On about 295 ps
of clock path at SS (the latest register of the release 1.2 tree) that costs
2 × 5% × 295 ≈ 30 ps, so an input has about 319 ps in the ECO and 406 ps in
the base. An output path launches at the late arrival,
as the reference does, and keeps the 349 ps. The figures below are slacks
measured with the sign-off constraints, so they include these derates.

The ``m_wt_tready`` path runs from the pin through the input buffer, the
ready gate of the output stage (an OA21) and a chain of three inverters with
fanouts of 22, 44 and 22, to the AO32 in front of each output register and
to the FIFO pop. At SS the release 1.2 base leaves it 53.1 ps at 417 ps with
the pin beside the buffer on the north edge. On release 1.0, with the pin on
the east edge and the buffer left in place, the outside driver would have
seen about 11 fF and the path missed by about 4 ps at global route (run 013).
With the buffer moved and sized up, the release 1.2 ECO kept 48.2 ps with
sign-off's parasitics (run 021), and the release 1.3 ECO keeps 29.1 ps,
because the hold repair of the new base put a buffer on one branch of the
ready net (run 022); the release 1.3 base keeps 43.2 ps at 417 ps. The sample
stream inputs keep 172.4 ps and the outputs over 203 ps. Hold only gains, because every change lengthens a wire. Scan shift is
timed for both revisions in the same mode, whose constraints do not change.

Cell budget and frozen objects
------------------------------

4% of the release 1.3 base's 42,752 standard cells (fill, decap and taps
aside, spares included) is 1,710 cells. The ECO resizes and moves one cell,
which the sign-off figures count once as resized and once as moved, so its
share is 0.0047%. The sign-off
variant ``eco`` holds the base's final DEF as its start and keeps the
ports, the clock tree, the logic, the placement, the pins, the pin order and
the outline. Its exceptions are the ``m_wt_`` pins (pins and pin order) and
``input702`` (placement), and a goal bounds the share of added, resized and
moved cells at 4%, and a second goal bounds the rerouted nets at 70. The
frozen logic shows that every register and its
next-state logic are unchanged, so the weight stream keeps its latency in
cycles. The equivalence proof compares the ECO's routed netlist with the
base's, register by register from the first cycle, with the equivalence tool
(``make eco-equivalence``).

Late changes
============

The block carries spare cells, so that a late change of its function can be
made on metal only. The base flow places them with the logic, and a change
script later reconnects some of them from their ties to the logic, routes only
the nets that it changes and leaves the base layers, the clock tree, the pins
and the outline as they are. Release 1.3 lays the base out again with the
spares, signs off the base and the ECO revision again, and makes the first
such change, revision 02, on both.

Spare cells
-----------

The spares are LVT cells of the kinds that a small change needs. A 2:1
multiplexer is built from an AOI22 and two inverters, because the kit has no
multiplexer cell. Threshold and drive can't be changed later without a new
base layer, so each kind is given in the drive that suits a local net, with
two drives of inverter and buffer for a longer one. The cells come in
clusters of two kinds, listed below.

=================================  ====  =======  =============================================
Cell                               Grid  Control  Use
=================================  ====  =======  =============================================
``NAND2x1_ASAP7_75t_L``            1     2        AND, OR with inverted inputs
``NAND3x1_ASAP7_75t_L``            1     1        three-input AND and OR
``NOR2x1_ASAP7_75t_L``             1     2        OR, AND with inverted inputs
``NOR3x1_ASAP7_75t_L``             1     1        three-input OR, all-ones detect on QN
``AOI21x1_ASAP7_75t_L``            1     1        masking, AND-OR
``OAI21x1_ASAP7_75t_L``            1     1        forcing, OR-AND
``AOI22x1_ASAP7_75t_L``            1     1        2:1 mux, AND-OR of two pairs
``OAI22x1_ASAP7_75t_L``            0     1        OR-AND of two pairs
``XOR2x1_ASAP7_75t_L``             0     1        parity, compare
``XNOR2x1_ASAP7_75t_L``            1     1        compare, counter bit
``INVx1_ASAP7_75t_L``              1     3        polarity, mux select
``INVx3_ASAP7_75t_L``              1     1        polarity on a longer net
``BUFx2_ASAP7_75t_L``              1     1        repeater, hold delay
``BUFx4_ASAP7_75t_L``              1     1        repeater on a longer net
``SDFHx1_ASAP7_75t_L``             0     2        added state, one scan flop
``TIEHIx1_ASAP7_75t_L``            0     1        spare constant 1
``TIELOx1_ASAP7_75t_L``            1     2        holds the cluster's inputs low
Cells in a cluster                 13    23
=================================  ====  =======  =============================================

Grid clusters stand on a grid of 9 columns by 6 rows over the core, 23.67 µm
apart both ways, with the first point half a pitch inside the core's lower
left corner. A point that lies within 4 µm (east-west) or 3 µm (north-south)
of a macro gets no cluster, which leaves 30 grid clusters, in the channel
between the working sets, in the field east of set B and north of the
weight banks. Five control clusters stand at the centroids of the registers
of the sequencer (``u_seq``), the register file (``u_regs``), the status
crossing (``u_cdc``), the framer (``u_framer``) and the weight output
(``u_wout``), where most late changes of a control function would land. A
centroid that falls beside a macro moves to the macro's nearer free side.

Distance is taken from a register's centre to a cluster's centre, in a
straight line. After the grid and the control clusters, the script finds
the register farthest from every cluster and puts a gap cluster, of the grid
kind, at it (or beside the macro it sits against), until every register is
within 23 µm at global placement. The layout check then requires 25 µm
after detailed placement. On the release 1.3 placement this took nine gap
clusters, in the west strip, the weight banks' pin channels and north of W0,
so the base holds 30 + 9 = 39 grid clusters and 5 control clusters, 39 × 13 +
5 × 23 = 622 spare cells with 67.9 µm² of cell area (0.2% of the core). Each
cluster is a block of two or three rows about 3.6 µm wide.

A cluster's TIELO drives every input of its gates (26 in a grid cluster, 38
in a control cluster), and the control cluster's second TIELO drives the
clock, data, scan input and scan enable of its two flops. The outputs stay
open. The tie cell has no capacitance limit in its Liberty view, and the
sign-off constraints set no fanout limit, so these loads of up to about
25 fF are judged by slew only. The spare gates, the tie cells and the tie nets
are ``dont_touch``, so that no repair removes, sizes or buffers them. The
spare flops are not, because the clock tree builder stops on a
``dont_touch`` flop, but with the clock pin on a tie net and no load they
are neither a clock sink nor a repair target. The spares are named
``spare_CLUSTER_KIND_N``, where CLUSTER is ``gCC_R`` for a grid point in
column CC and row R, ``gapN`` for a gap cluster or the unit's name for a
control cluster. The ties are ``spare_CLUSTER_tielo`` and
``spare_CLUSTER_flop_tielo`` on the nets ``spare_CLUSTER_tie`` and
``spare_CLUSTER_flop_tie``.

The spares are created by ``flow/spares.tcl`` after global placement and
the placement repair, just before detailed placement
(``PRE_DETAIL_PLACE_TCL``), at their cluster places. Detailed placement
legalizes them with the logic, and the clock tree, the later repairs and the
router see them as ordinary cells, while the placement repair works on
release 1.2's netlist and placement exactly. Created before that repair, they
shifted its choices enough that it rebuilt about 1,500 more cells of logic
and the base ended at 44,037 placed cells, over the limit (run 022). Release
1.2's 42,875 placed cells and 622 spares make about 43,500, so about 500
cells of the 44,000 limit remain for repairs. If the base grows beyond that,
the gap clusters are given up first and then the XNOR2 and the second
buffer of each grid cluster.

A spare flop that a change needs joins the clock and a scan chain by
reconnection only. Its clock pin moves from the tie to the leaf net of the
clock tree buffer of its domain that its neighbours use, or to a clock
gate's leaf where the new state has an enable that a gate already carries.
That adds one clock pin of 0.46 to 0.54 fF and a few µm of leaf wire (about
0.2 fF/µm), and the change's sign-off lists the flop under the frozen clock
tree's exceptions and reads the skew again. Its scan enable moves to the
nearest leaf of the scan enable tree. It joins only a chain of its own
clock domain, between two registers on its leaf, by taking its scan input
from the first one's QN and giving its QN to the second one's scan input.
The cluster's BUFx2 is kept for a hold delay on that hop, and hold is read
again at FF in both modes. The chain grows by one inverting stage, which the
scan flush takes from the netlist. The chain scripts and the scan flush leave
out a flop whose clock pin is on a spare tie, so a spare joins the chains
once its clock is connected. A flop that joins no chain is a loss of scan
coverage and is listed as such.

Sign-off reads the spares as ordinary cells. They count in the placed cells
and the power, and their tie nets in the structure and slew checks. The
equivalence checks don't compare them, because they drive nothing. The
floorplan check (``scripts/check_floorplan``) counts the kinds in each
cluster and the distance from every register to its nearest cluster.

Revision 02
-----------

Revision 02 saturates the status counters UPDATES and DROPS at 0xFFFF until
the next core reset, and reads ID as 0x4650_4502. The change request keeps
the RTL of both revisions in ``rtl/``, with revision 02's lines under the
project define ``FPE_REV_02``, which the default build leaves off, so that
the default build is release 1.2's design and its netlist is unchanged.
``designs/rev02.json`` sets the define for the RTL and the bench. Revisions
``metal`` and ``eco-metal`` are made from the signed-off ``base`` and
``eco`` layouts by one script, ``eco/metal.tcl``, which changes only
connections and wires.

Each counter register (``u_cdc.core_updates``, ``u_cdc.core_drops``) sits on
the free-running core clock, because it has a synchronous reset, so the
change touches no clock gate. In the netlist each bit's next state is an
AO32 of the increment term, gated by the count event and the reset, and of
the bit's own value gated by a hold term. The hold term is an AND2 of the
inverted count event (``update_done``, ``drop_err``) and the inverted reset,
and it feeds every bit of its counter. The change replaces
that AND2's event input by the inverted event OR ``full``, where ``full`` is
the AND of the counter's 16 bits. A full counter then holds, and a reset
still clears it, because the reset term is untouched. ``full`` is built from
the carry chain that the increment already has, the net that is the NAND of
the lower bits, and the QN outputs of the bits above it. UPDATES's chain
ends at bit 13, so a NOR3 of the chain and two QN outputs gives ``full``, and
a NOR2 with the inverted event and an inverter give the new input (three
spares). DROPS's chain ends at bit 14, so an OAI21 of the chain, the QN of
bit 15 and the event, which an inverter takes from the inverted event,
gives the new input directly. DROPS's hold AND2 also feeds the OA21 in front
of the sticky error bit and the status sender's dirty bit, whose next
states must not change, so that one load moves to a copy of the old hold
term, a NAND2 of the AND2's inputs and an inverter (four spares in all).

ID bits 0 and 1 come from the register file's read data register
(``u_regs.hrdata[0]`` and ``[1]``), loaded in the address phase with the
read value of ``haddr[5:2]``. With ``z`` the decode of index 0 from the four
address nets (two NOR2), the new next states are ``d0 & !z`` (an inverter
and an AOI21) and ``d1 | (d0 & z)`` (an inverter, a NAND3 and a NAND2). This
takes seven spares. In every other cycle ``d0`` is 0 or ``z`` is 0, so
nothing else changes. If synthesis had stored either bit inverted, the
patch would be ``INV(AOI21(n1, n2, e0))`` and ``INV(NAND2(e1, NAND3(INV(e0),
n1, n2)))`` on the stored values, with one spare more.

===========================  ======  ==========================================================
Part                         Spares  Nets whose wires change
===========================  ======  ==========================================================
UPDATES saturation           3       carry net, 2 QN nets, event net, 3 new nets (7)
DROPS saturation             4       carry net, 1 QN net, event, enable and hold nets,
                                     4 new nets (9)
ID bits 0 and 1              7       4 address nets, 2 old next-state nets, 7 new nets (13)
Tie nets of used clusters    0       one for each cluster used, at most 3
Total                        14      32
===========================  ======  ==========================================================

Each part takes all its spares from the nearest cluster that holds them all,
measured from its registers and gates, so that few clusters are tied up and
few tie nets change. On the release 1.3 layouts UPDATES takes grid cluster
``g04_1`` (4.5 µm away), DROPS the sequencer's control cluster (14.2 µm) and
ID the register file's (3.2 µm), so three tie nets change. The script finds
the hold AND2, the carry nets and the read data nets by simulating the cones
of the registers from their Liberty functions, and stops unless exactly one
gate of each kind fits. It follows every load of each hold term to the
registers behind it, and gives the loads that reach another register the
copy of the old term. Before it changes anything, it simulates the patched
next state of the 32 counter bits over all 2^18 combinations of the
counter's state, the event and the enable, the next state of every other
register on a hold term over the same vectors, and that of the two read
data bits over 8,192 vectors of the register file's inputs, and stops
unless the counters saturate as revision 02 asks and nothing else
changes.

Existing wires stay where they are. Every existing net is held as special
wiring in a scratch copy of the layout, so that the router can't move it. A
net that loses a pin loses only the wires and vias that lead to that pin
alone. A net that gains a load gets a branch from the nearest piece of its
old wire, routed as a net of its own, and new nets are routed whole. Only
the wires of the branches and new nets are put into a copy of the signed-off
DEF, so every other net stays byte for byte as it was. The branches are
routed on M2 and M3 and reach the cells' pins on M1 through V1 vias, whose
landing pads lie on M1. The change therefore needs the masks of M1, V1, M2,
V2 and M3, and V3, M4 to M9 and their vias stay. The script lists the layers
of the shapes that it removes or adds, and stops if one lies outside V1 to
M3. If M2 and
M3 couldn't carry a branch, M4 and V3 would be opened, and the run record
would say why. The UPDATES event net keeps an open end on M3, at (104.4, 33.7) µm,
because the rest of its old wire to the moved AND2 pin runs through V3 and
M4, which stay.

The counters' new paths run at the core clock, with 242.9 ps (UPDATES) and
245.6 ps (DROPS) of slack at SS in the release 1.3 base. The carry path was
planned to gain about 90 to 120 ps at SS (a NOR3, a NOR2 and an inverter of
25 to 40 ps each, and wire to the cluster). The layouts measure 136.2 ps on
UPDATES, which keeps 106.7 ps, and 122.1 ps on DROPS, which keeps 123.5 ps
(run 023). The ID's path runs at the register clock, with 1,189.6 ps to spare
after the change. Hold on the counters is unchanged, because their new paths are longer.
The read data bits lose 18.4 ps of hold at FF and keep 20.9 ps, because the
new decode from ``haddr`` through two spares is shorter than the read
multiplexer.

The sign-off of ``metal`` and ``eco-metal`` keeps the base layers, the clock
tree, the ports, the pins, the pin order and the outline, compares the
unchanged layers with the start's, and bounds the added, removed, moved and
resized cells at 0 and the rerouted nets at 32. Its ``equiv`` and ``rtl``
checks prove the changed netlist against revision 02's synthesis and RTL.
After the change the register file's cluster has no AOI21, NAND3 or NOR2
left, ``g04_1`` no NOR3, NOR2 or INVx1 and the sequencer's no OAI21, while
the status crossing's cluster is untouched, so a second change in those
units draws on it and on the grid clusters nearby. Of the 573 spare gates
and flops, 559 remain.

1.3 GHz grade
=============

The 1.3 GHz grade is the same block clocked at 769 ps, for a 5.2 GS/s
converter clock divided by four. It implements revision 02 of the function
(saturating UPDATES and DROPS, ID 0x4650_4502) from the released RTL with the
define ``FPE_REV_02``, keeps the base's pinout and port budgets, and drops into
the place of the release 1.3 base in the chip floorplan. The I/O ECO (east
weight stream, 417 ps) is not part of the grade.

Targets
-------

The grade's targets differ from the 1.2 GHz block's only as listed below.
Every other limit (IR drop, routing layers, clock tree, SLVT share, update
length, spare cells, die) is the block's.

=========================  ========================  ========================
Item                       1.2 GHz block             1.3 GHz grade
=========================  ========================  ========================
Core clock in ``func``     833 ps                    769 ps
Clock-domain crossing      833 ps max delay          769 ps max delay
Placed cells               at most 44,000            at most 47,000
Standard-cell power        at most 16.0 mW           at most 18.0 mW
Function                   revisions 01 and 02       revision 02
Stream budgets             330 ps (base), 417 (ECO)  330 ps
=========================  ========================  ========================

The fabric clock (3,333 ps), scan shift (10 ns on 16 chains), the AHB-Lite
budget (1.5 ns), 5% OCV and the 25 ps setup and 8 ps hold uncertainty are
unchanged. The crossing limit follows the faster clock's period, so it
tightens to 769 ps with the core clock.

Path budgets
------------

The shorter period takes 64 ps from every core-clock path. The release 1.3
base's sign-off timing at SS, read by path class (``flow/path_classes.tcl``),
is listed below with what each class keeps at 769 ps if nothing else
changes. The table counts the endpoints under 450 ps of slack. These are
revision 01's paths, because the release 1.3 base implements revision 01.

===================================  =========  ===========  ===========  ===========
Path class                           Endpoints  Under 64 ps  Worst,       At 769 ps
                                                             833 ps
===================================  =========  ===========  ===========  ===========
Bank read with its 8:1 select        216        0            +375.5       +311.5
Butterfly and twiddle multiply       814        135          +25.4        −38.6
Lane complex multiply                474        123          +35.5        −28.5
Scaling and normalization            285        96           +23.3        −40.7
Lane, other (square, power, shift)   747        42           +30.1        −33.9
FFT engine, other                    155        0            +85.0        +21.0
Crossbar                             499        0            +116.6       +52.6
SRAM inputs (setup)                  619        0            +127.7       +63.7
Stream ports at 330 ps               216        0            +130.2       +66.2
Crossing and status, ``core_clk``    199        0            +242.9       +178.9
Clock gate enables                   27         0            +245.1       +181.1
Other units (framer, sequencer,      305        0            +167.4       +103.4
weight store and output, glue)
===================================  =========  ===========  ===========  ===========

The 396 endpoints under 64 ps lie in the lane (261) and in the butterflies
(135), in the multiplier trees and the adders behind them. The other classes
keep at least 21 ps, so the grade is closed in the arithmetic of the lane and
the transform engine. The budgets of the 1.2 GHz block apply at 769 ps as
follows. A register-to-register stage has the period less the 25 ps
uncertainty, the launching register's clock to output (about 50 ps), the
capturing register's setup (about 15 ps) and the 5% late derate on the
launch clock and the data (about 35 ps), about 645 ps of logic and wire.

* Bank read. The SRAM's clock to output (218 ps with the 10% derate of the
  typical-only view, 240 ps) and the wire and 8:1 select to the crossbar
  register take about 450 ps of the 744 ps that the period leaves after the
  uncertainty, so the class keeps about 300 ps.
* Butterfly and twiddle multiply. The 18 × 18 product keeps its two stages,
  a partial-product tree and the final adder with rounding, about 645 ps each.
  A bank read reaches write-back through a butterfly in 10 cycles, the
  requirements' limit, so the butterfly can't take a third stage. It must
  close in its two.
* Lane complex multiply. The 24 × 24 products keep their three stages, about
  645 ps each.
* Scaling and normalization. The scaling multiplier and the normalizer's
  shift keep one stage each.
* Lane, other. The squares of the power estimate and the gradient's shift
  keep one stage each. A lane stage costs 4 cycles an update, so the lane is
  the only unit where a stage could be added.
* Stream ports. The port registers' clock arrives within 5% of the period,
  38 ps at 769 ps, of the mean. An input has the period less 330 ps of
  external delay, the 25 ps uncertainty, the 38 ps spread and about 30 ps of
  OCV on the two arrivals, about 346 ps (406 ps at 833 ps). An output has
  376 ps (436 ps). ``m_wt_tready`` to the output register's load enable and
  the FIFO pop has the input's 346 ps.
* AHB-Lite. The address phase to the response flops runs on the fabric clock
  (3,333 ps) and keeps its 1,733 ps. The crossing's data delay, and the
  ``core_rst_n`` pin to its synchronizer, are bounded to one period of the
  faster clock, 769 ps. The status counters run on ``core_clk``. Revision 02
  saturates them, which the metal-only revision made with spares at a cost
  of 136 ps (+106.7 ps at 833 ps). The grade synthesizes that logic from the
  RTL, so its paths are read again on the grade (``make report-paths``).
* SRAM setup and hold. The SRAM inputs' setup keeps about 64 ps. Their hold
  of 50 ps at every corner does not depend on the period. The SRAM's timing
  carries the 10% derate of its typical-only view at every corner, late for
  setup and early (faster) for hold, so every figure that rests on it is an
  estimate. The SRAM views give a minimum period of 157 ps and no minimum
  pulse width.

No register is moved and no stage is added. The RTL stays as released, and
the 64 ps are recovered by synthesis at the grade's clock, by the layout's
repair at that clock and by SLVT cells where the repair needs them. An RTL
change would be made only if the routed paths show a lane stage that these
cannot close. The first layout of the grade, built before this plan was
reviewed (run 025), met 769 ps at placement by the flow's estimate (+10.1 ps,
every class positive) and after routing (+18.1 ps), with no overflow.

Synthesis
---------

The grade's netlist is synthesized from the released RTL with the define
``FPE_REV_02``, against the grade's layout constraints (769 ps), with the
registers kept by name as in the 1.2 GHz block and with the synthesis tool's
high effort, which builds the netlist at both the default and the high
effort and keeps the better. Cells are counted at this synthesis, before
scan and layout. It gives 37,099 cells, 6,627 of them registers, and
5,378.4 µm², against 36,825 cells and 5,350.8 µm² for the 1.2 GHz netlist
(0.7% and 0.5% more). The synthesis estimate, with ideal clocks and wire by
fan-out, misses 769 ps by 25 ps, about as it missed 833 ps by 27 ps in the
1.2 GHz netlist, whose routed layout kept +23.3 ps.

Threshold voltages
------------------

The plan of the 1.2 GHz block holds: registers LVT, clock buffers SLVT, the
two clock gates RVT, and logic LVT except where the layout's repair needs
SLVT. The repair chooses the threshold with both corners loaded. The release
1.3 base has 20.5% SLVT cells, and the grade was expected to need about 3
points more in the four classes above. The repair at 769 ps took SLVT far
more often than that, also on paths that end with slack, and the routed grade
held 31.0% (run 025). A stage on a copy of the routed database
(``flow/vt_recovery.tcl``) therefore swaps SLVT logic cells back to their LVT
twins, in order of falling setup slack, down to a slack floor of 40 ps. Each
cell's slack is read again just before and just after its swap, so that
earlier swaps on its paths count, and a cell whose swap would leave a path
through it under the floor goes back to SLVT. No share target stops the
stage, and it fails if more than 28% SLVT cells remain. An LVT cell differs
from its SLVT twin only in the implant layers, so no cell moves and no wire
changes. Clock tree cells and spares are left alone.

On the grade's layout the stage swaps 6,708 of its 13,197 candidates and
keeps 3,760 as SLVT because of their own delay, which leaves 7,023 SLVT
cells of 44,364 (15.8%). Its worst setup slack at SS is +22.7 ps and its
worst hold slack +11.5 ps at FF, as before the stage. At TT the standard
cells leak 0.136 mW and draw 15.87 mW, against 0.181 mW and 16.05 mW when
the stage stopped at 27.0% (runs 026 and 028). The SLVT share is read by
``make checks`` on the routed layout.

Clock tree
----------

The tree is the 1.2 GHz block's: the trunk from the southwest corner pin on
M6 and M7 to the tap, the balanced distribution below it, the clock gates
with their branches built first and the SRAM clock buffers two levels above
the nearest register leaf. Its insertion (288.2 ps at SS in release 1.3) and
skew (37.4 ps) do not depend on the period, and the targets stay at 350 ps
and 80 ps. Useful skew is not used. The classes under 64 ps are long
register-to-register paths inside a unit, whose launch and capture
registers share a leaf branch, so skewing them would take the same time from
the stage before or after, and the hold repair would then have to meet a
skewed tree.

Hold
----

Hold does not depend on the period. The flow repairs it after the tree and
again after global routing with the 1.2 GHz block's margin of 14 ps, and 1 ps
more at the SRAM inputs. The setup repair at the shorter period uses more
SLVT cells, which are faster at FF too, so the hold buffers were expected to
rise a little from release 1.3's 2,121. The grade holds 1,817, and its worst
hold slack is +11.5 ps at FF (run 026). Why it needs fewer was not analyzed
by endpoint class.

Cells, power and floorplan
--------------------------

The grade keeps the release 1.3 base's die, core, macro places, pin places,
clock entry, power grid and bumps. Its flow settings (``flow/config_1300.mk``)
include the block's, whose die and core are fixed numbers, and change only
the constraints. The netlist differs from the block's by the revision 02
define and the synthesis effort. It fills 47.17% of the core at the
floorplan. The floorplan check holds the grade to its own 47.2% within half a
point, which lies inside the block's band of 46.5% to 47.5%.

The spares follow the rule of release 1.3: 30 grid clusters, five control
clusters and gap clusters until every register lies within 23 µm of a
cluster at global placement, with 25 µm checked after detailed placement.
The number of gap clusters follows the placement. The first placement of the
grade needed 13, for 674 spares in 48 clusters, against 622 in 44.

Release 1.3 placed 42,752 cells, 622 of them spares. The grade's netlist adds
about 270 cells, the spares 52 and the repair at the shorter period about
1,000, for about 44,100 placed cells against the limit of 47,000. Hold
buffers are counted in that repair. Standard-cell power scales with the clock
from 15.07 mW to 16.3 mW, and about 1,300 more cells (3%) and the SLVT
leakage add about 0.5 mW, for about 16.8 mW against the limit of 18.0 mW.
The routed grade holds 44,364 placed cells and draws 15.87 mW after the
threshold recovery (run 028).

The block draws about 143 mW at 833 ps with the specification's macro powers,
whose fixed part (58 mW) does not scale. With the macros' own power and the
cells scaled to 769 ps it draws about 151 mW. The static drop of release
1.3 (VDD 1.119%, VSS 1.225%) scales to about 1.19% and 1.30%, under the 2%
limit, on the same grid and bumps. The routed grade draws 149.2 mW and reads
1.247% on VDD and 1.045% on VSS (run 028), and 1.375% and 1.046% with each
pad fed only through the straps that hold a via of it (run 037, where the
block reads 1.242% and 1.230%).

The update takes 7,928 cycles at ``LANES = 1`` in the workload run (the plan's
count in the key figures is about 8,070), 6.1 µs at 1.3 GHz. The crossings
are four-phase handshakes whose waits are counted in cycles of each clock, so
they hold at any ratio of the two clocks, given the minimum low times of both
resets in cycles of both clocks (section Resets). The clock ratio rises from 4.0 to
4.3. The core's 15-cycle wait after its reset (11.5 ns at 769 ps) follows the
reset's low time of 3 ``fab_clk`` cycles, in which the register side has
already answered a request cut short, so the acknowledge arrives within 2 or
3 ``core_clk`` cycles of the release. The synchronizers lose 64 ps of
resolution time, and the kit gives no metastability data, so no MTBF figure
is given.

256x64 derivative
=================

The 256x64 derivative is the 1.2 GHz block for a chip whose memory list holds
the 256x64 single-port macro (``fakeram_256x64``, 16.72 × 42.0 µm) and not the
256x128. It keeps the weight store's 2,048 bin entries in eight 256x64 banks,
one bin a word, in place of four 256x128 banks with two bins a word. It
implements revision 02 of the function (saturating UPDATES and DROPS, ID
0x4650_4502), and every port, register and stream transfer is that of the
block's revision 02, bit-exact with the model. It is built from the block's
RTL with the defines ``FPE_REV_02`` and ``FPE_WEIGHT_256X64`` (``make
derivative``). The I/O ECO (east weight stream, 417 ps) is not part of the
derivative.

Targets
-------

The derivative's targets differ from the 1.2 GHz block's only as listed
below. Clocks, modes, port budgets, pin sides, IR drop, routing layers, clock
tree, SLVT share, update length and the spare rule are the block's.

==========================  =========================  ===========================
Item                        1.2 GHz block              256x64 derivative
==========================  =========================  ===========================
Weight banks                4 × ``fakeram_256x128``    8 × ``fakeram_256x64``
Macros                      13                         17
IR power of a weight bank   6 mW                       3 mW
Die area                    31,330 to 32,000 µm²       31,000 to 32,600 µm²
Placed cells                at most 44,000             at most 44,900
Standard-cell power         at most 16.0 mW            at most 16.0 mW
Function                    revisions 01 and 02        revision 02
Stream budgets              330 ps (base), 417 (ECO)   330 ps
==========================  =========================  ===========================

Weight store
------------

The derivative's store (``weight_store_256x64``) keeps the ports of the
block's (``weight_store``), so the lane, the sequencer and the weight output
are unchanged. The top level picks the store with the define
``FPE_WEIGHT_256X64``, and the instance stays ``u_wstore``. The banks are
``u_bank0`` to ``u_bank7``, each a ``weightbank_256x64`` wrapper whose macro
instance is ``u_mem``.

Bin ``k`` (0 to 511) of band ``b`` (0 to 3) lies in bank ``k[2:0]`` at word
``{b[1:0], k[8:3]}``, as the entry ``{P[15:0], WQ[23:0], WI[23:0]}`` in bits
[63:48], [47:24] and [23:0]. The lane addresses the store by pair, ``j = k >>
1``, as in the block. Pair ``j`` of band ``b`` is bank pair ``j[1:0]``, whose
even bin lies in bank ``2·j[1:0]`` and odd bin in bank ``2·j[1:0] + 1``,
both at word ``{b[1:0], j[7:2]}``. The table below lists the first bins of a
band.

======  =====  =====  ===================  =========================
Bin     Pair   Bank   Word                 Block (bank, word, bits)
======  =====  =====  ===================  =========================
0       0      0      ``{b, 0}``           0, ``{b, 0}``, [63:0]
1       0      1      ``{b, 0}``           0, ``{b, 0}``, [127:64]
2       1      2      ``{b, 0}``           1, ``{b, 0}``, [63:0]
7       3      7      ``{b, 0}``           3, ``{b, 0}``, [127:64]
8       4      0      ``{b, 1}``           0, ``{b, 1}``, [63:0]
511     255    7      ``{b, 63}``          3, ``{b, 63}``, [127:64]
======  =====  =====  ===================  =========================

Each word of the block's bank ``n`` is thus split into the same word of banks
``2n`` (bits [63:0]) and ``2n + 1`` (bits [127:64]). The two banks of a bank
pair share one address and one enable, and the read register takes their two
words side by side, so the store returns the block's 128-bit pair word in the
same cycle. The store holds 8 × 256 = 2,048 entries, 512 bins for each of
four bands.

Access schedule
---------------

Every access of the block's bank ``n`` becomes one access of both banks of
bank pair ``n``, in the same cycle. The lane's schedule is the block's and is
listed below by pass, with ``t`` the cycle in which the lane issues a bin.

============  ==================================  ==================================
Pass          Reads                               Writes
============  ==================================  ==================================
Clear         none                                all eight banks, word ``w`` in
                                                  cycle ``w``, 256 cycles
1 (filter)    pair ``j`` when bin ``2j`` issues   none
2 (error)     none                                none
3 (power)     pair ``j`` when bin ``2j`` issues   pair ``j`` 9 cycles after its read
4 (weights)   pair ``j`` when bin ``2j`` issues   pair ``j`` 6 cycles after bin
                                                  ``2j + 1`` issues
============  ==================================  ==================================

A single-port bank never gets a read and a write in one cycle, for these
reasons.

* The clear writes every bank in each of its cycles and issues no read. The
  framer holds both input streams stalled until it ends, so no update runs
  meanwhile.
* Pass 1 reads only, and pass 2 does not touch the store.
* In pass 3 the lane issues a bin in every cycle, so reads fall on every
  second cycle and visit bank pairs 0, 1, 2 and 3 in turn, and each bank pair
  is read every 8 cycles. A write-back comes an odd number of cycles (9) after
  its read, so it falls in a cycle without any read. A latency that is a
  multiple of 8 would meet a read of the same bank pair, and any other even
  latency a read of another one. Only ``LANES = 1`` is built (the top level
  refuses other values). Two lanes would read a pair every cycle, and the
  write-back would then have to avoid multiples of 4.
* In pass 4 the lane issues a bin only when the weight output has a credit.
  The next read of bank pair ``j[1:0]`` after pair ``j`` is that of pair
  ``j + 4``, whose bin ``2j + 8`` issues at least 7 issue cycles after bin
  ``2j + 1``, and so reaches the bank at least 8 cycles after it. Pair ``j``'s
  write-back reaches it 6 cycles after bin ``2j + 1`` issues. Earlier reads
  of that bank pair all come before pair ``j``'s own read.
* The weight stream is fed by pass 4 and takes no access of its own.

The store asserts in simulation that no bank sees a read and a write in the
same cycle, ``(bank_read & bank_write) == 0`` over the eight banks, on the
store's decoded requests ahead of the macros' enables. The assertion is
disabled while the store's reset (the synchronized core reset) is asserted,
and until that reset has lasted four cycles, so that it judges no state left
over from before the first reset. The top-level testbench and the lane's unit
bench run the derivative with the assertion in place. Two bad runs of the
lane's unit bench show that the checks work: one takes the store's read
select from the write's bank pair, so that pass 4's overlapping reads and
write-backs meet on one bank pair, and the assertion stops it; the other uses
a bank model that drops every write to one word, and the weight stream shows
the stale bins.

Floorplan
---------

The macros fill the block's area exactly (eight 16.72 × 42.0 µm banks against
four 16.72 × 84.0 µm), so the derivative keeps the block's die of 217.89 by
145.26 µm (31,651 µm², inside the locked 31,000 to 32,600 µm²) and its core,
bump lattice and pin places. The starting utilization is derived from the
derivative's own synthesis as listed below.

==============================================  ===================
Quantity                                        Value
==============================================  ===================
Standard cells after synthesis (37,522)         5,411.6 µm²
Scan twins, 6,627 × 0.0729 µm²                  483.1 µm²
Tap and end cells, about 5,624 × 0.0292 µm²     164.0 µm²
Macros                                          8,216.2 µm²
Total                                           14,274.9 µm²
Share of the block's core (30,254 µm²)          47.2%
==============================================  ===================

The next core on the 3:2 grid (15 sites and 2 rows larger) would give 46.8%.
Both lie in the floorplan check's band of 46.5% to 47.5%, and the block's
core is kept, so that pins and bumps stay where the block has them.

The weight banks are placed from the data flow as in the block. The lane
reads and writes the weight store by bank pair, and the lane's field lies
north of the weight banks and west of them, between set B and W0. Each of the
block's four weight columns therefore holds one bank pair, the even bin's bank
on the south edge and the odd bin's bank above it, so that both banks of a
pair are reached by the same wires from the lane as the block's bank, and the
two facing columns of each pin channel keep their orientations. Other
arrangements were weighed as follows.

* A row of eight banks along the south edge needs 8 × 16.72 µm of macro and
  four pin channels, 182 µm of the core's 213 µm, and pushes the lane,
  crossings and register file off the south edge near the AHB-Lite pins.
* Two rows of four banks put the second row's pins into the lane's field
  without a channel of their own.

========  ============  =========================  ===========
Macro     x (µm)        y (µm)                     Orientation
========  ============  =========================  ===========
A0..A3    14.418        as in the block            MY
B0..B3    72.792        as in the block            R0
W0, W1    122.526       1.632 and 45.648           MY
W2, W3    151.254       1.632 and 45.648           R0
W4, W5    169.992       1.632 and 45.648           MY
W6, W7    198.720       1.632 and 45.648           R0
F         122.526       89.664                     MY
========  ============  =========================  ===========

The banks of a column stand 44.016 µm apart (42 µm and the 2 µm halo,
rounded up to the M4 track pitch), so a column is 86.016 µm tall against the
block's 84 µm. The 2 µm halos of the two banks overlap in the gap between
them, so no row lies there. F stays above the first column and moves up by
2.016 µm, and its top edge lies 12 µm under the core's north edge. The pin
channels stay 12 µm wide. Each lies between two columns and carries the pins
of four banks (4 × 139 = 556 signal pins) over 86 µm, against 2 × 267 = 534
over 84 µm in the block, about 2% more pins per µm. The
soft blockages at the channels' north mouths move up with the column tops.
Each macro keeps its 2 µm halo and its M4 pins horizontal, and no macro
stands within two halos of another's pin edge. The pin sides are the base's:
sample streams west, weight stream on the east half of the north edge,
AHB-Lite and test pins on the west half of the south edge and ``core_clk``
at the southwest corner. The floorplan script finds the weight banks by
query and stacks them when it finds eight. The floorplan check
(``--revision 256x64``) holds the orientations, the stacking and the
channels.

Power grid and IR drop
----------------------

The grid is the block's. The macro grid of M5 straps at twice the core's
density covers each of the 17 macros, the M8 and M9 mesh runs over the whole
die, and the block is fed at the same 15 VDD and 12 VSS bumps. The IR
analysis adds 3 mW for each ``fakeram_256x64``, so the weight store keeps the
block's 24 mW and the fixed macro power stays 58 mW. The macros' Liberty
energy per clock edge is that of the 256x128 (1.345 pJ on both edges), and
their clock is never gated, so the four more banks add 4 × 2 × 1.345 pJ a
cycle, about 13 mW at 1.2 GHz, and the block's 143 mW at sign-off grows to
about 156 mW. All of it lies in the weight field, where each column draws
twice a 256x64's power in place of one 256x128's, up to about 35% more. The
block's worst drop does not lie there. It lies in the west field beside set A
(VDD 1.119% at x = 26 µm, VSS 1.225% at x = 12 µm), whose current does not
change, while the weight field reads at most 0.58% on VDD and 0.61% on VSS.
With 35% more there, the weight field reaches about 0.8%, and the block's
worst stays about 1.1% on VDD and 1.2% on VSS, under the 2% limit.

Clock tree
----------

The tree is the block's: the trunk on M6 and M7 from the southwest corner
pin to the tap, the balanced distribution below it, the clock gates built
first, and each SRAM clock pin on a buffer of its own two levels above the
nearest register leaf. The derivative has 17 SRAM clock pins against 13, so
four more such buffers, all in the weight columns, which the block's
distribution already reaches. Insertion is expected at the block's 288 ps at
SS and skew near its 37 ps, against the limits of 350 ps and 80 ps, with
every SRAM clock pin counted. Clock-path slew is measured by the clock check
at every corner and mode.

Path budgets
------------

The period is the block's 833 ps, and the class budgets of the block apply
unchanged. The release 1.3 base's sign-off timing by class at SS is given in
section 1.3 GHz grade (column "Worst, 833 ps"), with its worst at +23.3 ps in
scaling and normalization. The weight store changes two classes only. The
address of a bank pair reaches both of its banks, 44 µm apart, in place of
one, and the odd bin's 64 write data bits and its enables reach the upper
bank, 44 µm further. That adds about 10 ps of wire to those SRAM inputs,
which kept +127.7 ps. The odd bin's read data comes from the upper bank,
44 µm further from the read register, about 10 ps more on a path of the class
"other units", which kept +167.4 ps. The arithmetic classes do not change, and the derivative is
expected to close with the block's margin.

Hold at the weight banks' inputs grows with their count. The eight banks have
592 input pins (64 data, 8 address, enable and write enable each) against 552
in the block. The 40 more are the second bank's address, enable and write
enable in each pair. Each needs its 50 ps of hold at every corner, so about 100 more
hold buffers are expected than the block's 2,121.

Cells and power
---------------

The derivative's netlist is synthesized at 833 ps, with the registers kept by
name. Cells are counted at this synthesis. It gives 37,522 cells, 6,627 of
them registers, and 5,411.6 µm², against 36,825 cells and 5,350.8 µm² for the
block (1.9% and 1.1% more). The block's revision 02, synthesized by the same
script at the same effort (the netlist that the metal-only revisions are
compared with), gives 36,437 cells, so the derivative has 1,085 cells (3.0%)
more than its own function in the block. The weight store holds 774 cells
against 773, and 1,059 of the difference lie in the lane (16,836 against
15,777 cells), whose RTL and constraints are the block's. The synthesis
result of the lane thus varies by about 6% with the netlist around it. The
worst path of both syntheses is the fan-out of ``scan_mode`` and the reset,
which layout buffers.

The lane's difference lies in its complex multiplier (``u_lane0.u_cmul``),
which holds 933 of the 1,059 cells, and each other lane unit differs by 50
cells or fewer. The lane's 2,648 registers are the same in both netlists, by
name and polarity. The multiplier's twelve partial products and the operand
logic they share take 541 cells more, and its low sums 390 more, because the
derivative's synthesis builds the sums for the two signs of ``conjugate`` as
separate adders where the block's shares one carry network. In the
derivative the operand selects on ``pass_gradient`` share one inverted copy
of it, and the synthesis estimate puts the products' inputs 56 ps later (386
against 330 ps), so they are built faster and larger. Synthesis makes this
choice for the whole flat netlist, and it does not follow the paths to the
weight store: holding the 279 nets between the lane and the store unchanged
leaves both results as they are, while keeping the boundary of any one of
five other units (the weight store, transform engine, crossbar, sequencer or
status crossing) gives lanes of 16,689 to 17,210 cells in both designs. Each
synthesis is reproducible, and seeds 1 to 7 give lanes of 16,104 to 16,336
cells for revision 02 and 17,051 to 17,588 for the derivative. The block's
smaller lane is therefore the exception, and the derivative's count (86.5 µm²
more, 861 LVT and 198 SLVT cells) is taken as the expected one. These
figures come from synthesis alone, with no layout of the experiments.

With the block's 5,927 cells added in layout (hold and
repair buffers, clock tree and 622 spares) and the 100 hold buffers above,
about 43,550 cells are expected against the limit of 44,900. Standard-cell
power follows the cells, about 15.4 mW against the limit of 16.0 mW (15.07 mW
in release 1.3). Both margins (1,350 cells and 0.6 mW) are larger than the
synthesis variation above. The spares follow the rule of release 1.3 (grid clusters,
control clusters at the control units and gap clusters between macros).


Tall derivative
===============

The tall derivative is the 1.2 GHz block with its 13 SRAMs on an outline of
2:3, long north-south, for a chip slot between the converter's capture logic
to the south and the DPD coefficient engine to the north. The sample streams
arrive on the south edge, the weight stream leaves on the north edge, and
AHB-Lite, the fabric clock and reset and the scan pins come from the west. It
implements revision 02 of the function (saturating UPDATES and DROPS, ID
0x4650_4502) from the released RTL with the define ``FPE_REV_02``, and every
port, register and stream transfer is that of the block's revision 02. It is
built with ``make tall`` (``DERIVATIVE=tall``) and signed off with the
configuration ``signoff/aludra_fpe_tall.toml``. The I/O ECO (east weight
stream, 417 ps) is not part of the derivative.

Targets
-------

The tall derivative's targets differ from the 1.2 GHz block's only as listed
below. Clocks, modes, port budgets, macros and their IR powers, IR drop,
routing layers, clock tree, SLVT share, update length and the spare rule are
the block's.

==========================  ===============================  ================================
Item                        1.2 GHz block                    Tall derivative
==========================  ===============================  ================================
Outline, core and die       3:2, long east-west              2:3, long north-south
Die area                    31,330 to 32,000 µm²             31,000 to 32,600 µm²
Sample streams              west edge                        south edge
Weight stream               north edge, east half            north edge
AHB-Lite, fabric, scan      south edge, west half            west edge
``core_clk``, reset         southwest corner                 southwest corner
Placed cells                at most 44,000                   at most 44,900
Function                    revisions 01 and 02              revision 02
Stream budgets              330 ps (base), 417 (ECO)         330 ps
==========================  ===============================  ================================

Outline
-------

The core is derived from the revision 02 netlist of the block, synthesized by
the same script (36,437 cells), as listed below.

==============================================  ===================
Quantity                                        Value
==============================================  ===================
Standard cells after synthesis (36,437)         5,315.9 µm²
Scan twins, 6,627 × 0.0729 µm²                  483.1 µm²
Tap and end cells, about 5,624 × 0.0292 µm²     164.0 µm²
Macros                                          8,216.2 µm²
Total                                           14,179.2 µm²
Core at 47%                                     30,169 µm²
==============================================  ===================

A 2:3 core on the 0.054 µm site and 0.27 µm row grid has 10 sites for every
3 rows, so it grows in steps of 10 sites and 3 rows. The two cores nearest to
47% are 2,620 sites by 786 rows (141.48 by 212.22 µm, 47.2%) and 2,630 sites
by 789 rows (142.02 by 213.03 µm, 46.9%). The second is chosen. It is the
block's core turned by a quarter turn, so the block's margins (2.43 µm and
1.62 µm, swapped) keep the die at 2:3, 145.26 by 217.89 µm (31,651 µm²,
inside the locked 31,000 to 32,600 µm²). The floorplan check holds the
starting utilization to 47% within half a point.

========  =================================  ==========================
Box       Lower left (µm)                    Upper right (µm)
========  =================================  ==========================
Die       0, 0                               145.26, 217.89
Core      1.62, 2.43                         143.64, 215.46
========  =================================  ==========================

Arrangement
-----------

The rows run east-west, and every SRAM keeps its pins on one long, upright
edge, on M4, so each macro stands upright as in the block (R0, MY, MX or
R180) and only its place and flip change. The arrangement follows the data from the south edge to
the north edge.

::

   north      m_wt_ pins (x 3 to 46 um)
   +---------------------------------------+
   | output FIFO,     |W0 ->  <- W1 W2 ->  <- W3|
   | lane             |  |   ch  |  |  |   ch  |  |
   |                  |  |       |  |  |       |  |
   +--+               +-------------------------+
   |  |   lane        | F->  lane, sequencer     |
 w | regs, crossings  |  |                       |
 e |     butterflies, twiddles, crossbar        |
 s |                                            |
 t |A0->ch<-A1 A2->ch<-A3 B0->ch<-B1 B2->ch<-B3|
   |     framer, stream input registers        |
   +---------------------------------------+
   SW core_clk       south: s_fwd_, s_fb_

* A south strip of 12 µm holds the framer and the stream input registers,
  beside the stream pins.
* The eight working banks stand in one row across the core, directly above
  the strip, in facing pairs: A0 (MY) and A1 (R0), A2 and A3, B0 and B1, B2
  and B3. Each pair shares a pin channel, and the backs of neighbouring pairs
  stand about two halos apart. A0's back is flush with the core's west edge.
  The four channels share what the row leaves, 142.02 − 8 × 8.36 − 3 × 4 =
  63.14 µm, so each is 15.78 µm wide. The pairs then repeat on a step of
  0.432 µm (8 sites and 9 M5 tracks), so that every pair stands on the same
  phase of the site grid and the M5 track pitch as the first. This leaves
  3.79 µm between backs and 0.66 µm between B3 and the core's east edge. A
  channel
  carries the 2 × 210 signal pins of its pair over 33.6 µm (128 of them are
  the tied write masks) and opens north into the transform field.
* The transform engine and the crossbar fill the field above the row. The
  crossbar reads and writes every working bank through the channel mouths,
  and the framer's writes to set A reach it from the strip below.
* The four weight banks stand against the north edge in two facing pairs, W0
  (R180) and W1 (MX), W2 (R180) and W3 (MX), with the block's 12 µm pin
  channels, packed against the east edge as in the block. Their channels open
  south into the lane's field. The flip about the x axis puts each bank's
  address, enables and clock (the top 6 µm of its pin edge in R0) at the
  channel's open end, as they are in the block, whose banks stand on the south
  edge with their channels open to the north.
* F stands in W0's column directly below W0, facing east (MY), as it stands
  above W0 in the block.
* The lane fills the field between the transform field and the weight banks,
  around F, and the field west of the weight banks. The output FIFO and the
  weight output sit in the northwest corner, at the weight stream pins. The
  register file and the crossings sit at the west edge, between the row and
  the lane, beside the AHB-Lite pins.

The macro places follow from the core and the macro sizes, as listed below as
lower left corners in die coordinates. Every place lies on the 0.054 µm site
grid, and every y on the 0.048 µm M4 track pitch as in the block, but for the
flipped weight banks.

========  =================================  ======================  ===========
Macro     x (µm)                             y (µm)                  Orientation
========  =================================  ======================  ===========
A0, A1    1.620, 25.758                      14.448                  MY, R0
A2, A3    37.908, 62.046                     14.448                  MY, R0
B0, B1    74.196, 98.334                     14.448                  MY, R0
B2, B3    110.484, 134.622                   14.448                  MY, R0
W0, W1    50.706, 79.434                     131.448                 R180, MX
W2, W3    98.172, 126.900                    131.448                 R180, MX
F         50.706                             87.408                  MY
========  =================================  ======================  ===========

The row spans y 14.45 to 48.05 µm and the weight banks y 131.45 to
215.45 µm, 0.012 µm under the core's north edge. A bank flipped about the
x axis has its pins 0.036 µm past the track pitch where an upright one has
them 0.012 µm past it, so the weight banks stand half a pitch (0.024 µm) off
the pitch that the other macros keep. F stands 2.04 µm below W0, on the
pitch. The field between the row and the
weight banks is 83.4 µm tall, and the field west of the weight banks is
47.1 µm wide. The free area, halos aside, is shared out about as follows.

============================================  ==========  ==================================
Field                                         Area        Cells planned
============================================  ==========  ==================================
South strip                                   1,420 µm²   framer and stream input registers
Working-row pin channels                      1,580 µm²   crossbar ends, hold buffers
Field between the row and the weight banks    10,670 µm²  transform engine, crossbar, lane,
                                                          sequencer, register file
Field west of the weight banks                4,050 µm²   lane, output FIFO
Weight-bank pin channels                      1,350 µm²   weight store, hold buffers
============================================  ==========  ==================================

Each macro keeps a 2 µm halo and abuts no other macro on its pin edge. Soft
blockages 6 µm deep keep logic out of the north mouths of the four working
channels and the south mouths of the two weight channels. The floorplan
script places the macros by these rules from the core outline and the macro
sizes, found by query, and chooses the arrangement from the flow's data
direction setting (``FLOORPLAN_FLOW``). The floorplan check holds the
derivative to the 2:3 outline, the orientations above, the row, the weight
banks on the north edge and F below W0. The working banks keep R0 and MY,
which put their addresses, enables and clocks (the top 2.5 µm of the pin
edge) at the channels' north mouths, toward the crossbar, and their read
data at the south end.

Other arrangements were weighed as follows.

* The block's two working-set columns (140.45 µm tall) would leave 63 µm
  above them, too little for the 84 µm weight banks, which would then stand
  beside them and leave the lane a strip about 20 µm wide.
* Set A and set B as two rows of four, one above the other, would put the
  pins of both rows on upright edges again, so the field between them would
  need pin channels of its own, and the transform engine would be split
  across two rows of banks.
* The weight banks stacked in pairs on the east edge (168 µm tall) would
  take 45 µm of the width over most of the height.

Pins
----

The pin sides are settings of the flow (``PINS_STREAMS``, ``PINS_WEIGHTS``,
``PINS_CONTROL``), each an edge and the part of it that the pins take, and
the pin script and the floorplan check read them. The pin map is listed
below.

========  ========================================  =====  ==============================
Edge      Pins                                      Count  Part of the edge
========  ========================================  =====  ==============================
South     ``core_clk``, ``core_rst_n``              2      x 1.2 and 2.4 µm, the corner
South     ``s_fwd_``, ``s_fb_``                     74     x 5 to 140 µm
North     ``m_wt_``                                 69     x 3 to 46 µm, west of W0
West      ``ahb_``, ``scan_``, ``fab_clk``,         122    y 55 to 212 µm, north of the
          ``fab_rst_n``                                    working row
East      none                                      0
========  ========================================  =====  ==============================

The west pins stay off the working row, where A0's back stands flush with the
core's edge and an M4 pin would have no way in. Every range keeps at least
2 µm from the die's corners and lies inside the core's span, so no north pin
meets a west pin at the northwest corner. Horizontal pins are on M4 and
vertical pins on M5, as in the block. The settings give the edge and the part
of it as fractions of its length (south 0 to 0.97, north 0.014 to 0.32, west
0.25 to 0.975), and the south edge keeps its first 5 µm for the corner pins.

Power grid and IR drop
----------------------

The grid is the block's, whose straps keep their layers' directions: M1 and
M2 followpins along the rows, M5 straps north-south at 5.4 µm, and the M8
(east-west) and M9 (north-south) mesh at 5 µm for each rail, with the macro
grid of M5 straps at twice the density over each macro. On the tall core the
M5 straps are fewer (26 against 39) and longer (213 µm against 142 µm), but
each meets an M8 strap every 5 µm, so a strap's length does not add to the
drop.

The bump sites lie on a grid of 25 µm east-west and 50 µm north-south,
centred on the core, at (8.51 + 25 i, 6.515 + 50 j) µm in core coordinates
for i = 0 to 5 and j = 0 to 4. The rails alternate in both directions, VDD
where i + j is even and VSS where it is odd, so each rail has 15 bumps and
every row and every column holds both rails. The block's rule, which puts
whole columns on one rail, would leave the ends of the working row with one
rail only: B3 at the east end would stand 25 to 34 µm beyond the last VDD
column, and A0 at the west end as far beyond the last VSS column. Pads of
opposite rails stand 25 µm apart centre to centre in a row (9 µm between
16 µm pads), as on the block, and pads of one rail at least 50 µm apart in a
row and 55.9 µm diagonally. Each pad is cut at the core edge where it reaches
past it. The sign-off configuration's sources are written from the placed DEF,
whose grid is the routed one, by ``scripts/bump_sources.py`` with the
alternating lattice, through the straps that hold a via of each pad, and the
integration notes list the sites.

The block draws about 143 mW at sign-off with the specification's macro
powers, about 4.7 W/mm² over the same core area. With 30 bumps each serves
about 1,010 µm² against 1,120 µm² on the block. The block's worst drop lies
in the west field beside set A (VDD 1.119%, VSS 1.225%), where the working
banks and the transform engine draw most. On the tall core these lie along
the south edge, between the bump rows at y 6.5 and 56.5 µm, and with the
alternating lattice each end of the row has a bump of either rail within
8.5 µm east-west. A resistive-sheet model of the mesh, scaled to the block's
measured drop, gives about 1.2 to 1.3% per rail with the alternating lattice,
and 1.45 to 2.0% with whole columns on one rail. The drop is therefore
expected at about 1.3% per rail, under the 2% limit, and is read on the first
routed layout.

Clock tree
----------

``core_clk`` enters at the southwest corner, as in the block. The trunk runs
on M6 and M7 with its non-default rule from the corner to a tap at the sink
centroid, which the working row, the transform engine and the lane put near
(70, 95) µm, about 165 µm of Manhattan distance, with one repeater. Below the
tap the tree is balanced as in the block, the clock gates' branches are built
first, and each SRAM clock pin hangs on a buffer two levels above the
nearest register leaf. The farthest sinks (the output registers in the
northwest and W3's clock pin) lie about 180 µm from the tap, as the block's
farthest lie 192 µm from its tap. Insertion is expected at the block's 288 ps at SS, 225 ps at TT
and 191 ps at FF, and skew near its 37 ps, against the limits of 350 ps and
80 ps with every SRAM clock pin included. ``fab_clk`` drives the 277 flops of
the crossings and register file, at the west edge next to its pin. Clock-path
slew is measured at every corner and mode by the clock check.

The plan's rule for the SRAM clock buffers did not carry over to this core
(run 035). On the tall core no ungated register leaf lies near W3, whose
nearest leaf stands at the east end of the working row 82 µm to the south,
so the rule hung W3 on the net two levels above that leaf, which clocks the
whole row from its west end, 170 µm from W3's buffer. That net gave 116.3 ps
of clock-path slew at SS, 45.1 ps of skew and 512 hold buffers more than the
derivative needs. Each SRAM clock buffer of the tall derivative therefore
takes, of the nets two levels above the leaves, the one whose driver lies
nearest the SRAM's clock pin (setting ``SRAM_CLOCK_TAP``). The four weight
banks and F then share one net along the north edge and the eight working
banks one along the row. The routed tree has an insertion of 293.6, 231.8
and 200.0 ps and skew of 31.0, 28.0 and 30.5 ps at SS, TT and FF, and its
largest clock-path slew, 97.0 ps at SS, lies at the output of a working
bank's SRAM clock buffer, as in the block.

Path budgets
------------

The period is the block's 833 ps, and the block's class budgets apply
unchanged (section 1.3 GHz grade, column "Worst, 833 ps"). The classes
inside a unit (butterfly, lane multiply, scaling, lane other) do not depend
on the floorplan. The classes across units change as follows.

* Bank read with its 8:1 select. The working banks span the core's width
  in one row, so the farthest bank lies about 70 µm from the crossbar's
  centre plus the 34 µm of the row, about 100 µm, against about 95 µm in the
  block (half the column's height and the channel). The class kept
  +375.5 ps.
* SRAM inputs. The crossbar writes reach the channels over the same
  distances. F's writes come from the framer in the south strip, about
  130 µm away against about 160 µm in the block. The class kept +127.7 ps.
* Stream ports. The stream input registers stand next to the south pins and
  the output registers next to the north pins, so the input paths (406 ps)
  and the output paths (436 ps) are short as in the block. ``m_wt_tready``
  reaches the output FIFO in the northwest corner next to its pin (406 ps).
  The class kept +130.2 ps.
* AHB-Lite. The west pins sit beside the register file, and the class keeps
  its 1,733 ps.
* Crossings and status. The register file sits at the west edge between the
  row and the lane, about as far from the sequencer and the lane's status as
  in the block. The class kept +242.9 ps.

The worst path is expected in scaling and normalization at about the
block's +23 ps.

Scan and spares
---------------

The 16 chains are stitched by place as in the block, in stripes that run
across the data flow and fold back, so that both ends of every chain lie
near the scan pins. With the scan pins on the west edge, the 15 core chains
take stripes of equal count from south to north and fold at the east-west
middle, where the block's fold at the north-south middle. The fabric chain
holds the ``fab_clk`` flops. The stripe direction follows the scan pins'
side in the settings.

The spares follow the release 1.3 rule. The grid clusters stand on a grid of
about 23.7 µm in both directions, 6 columns by 9 rows on the tall core
against 9 by 6 on the block, and those falling in a macro's keep-out are
dropped. Five control clusters stand at the sequencer, register file,
crossings, framer and weight output, and gap clusters are added until every
register lies within 23 µm of a cluster at global placement (25 µm checked
after detailed placement).

Cells and power
---------------

The netlist is the block's revision 02 (36,437 cells, 6,627 registers). The
block placed 42,752 cells in release 1.3, 622 of them spares. The working
row and the north-south data flow lengthen the crossbar's and the lane's wires,
for perhaps 300 more repair buffers, and the spare grid gives about as many
clusters as the block's. About 43,100 placed cells are expected against the
limit of 44,900, and about 15.2 mW of standard-cell power against 16.0 mW
(15.07 mW in release 1.3). The update takes the block's 7,928 cycles.

Results
-------

The routed tall derivative met every target in run 031, and again with the
SRAM clock taps of run 035, whose figures are listed below against the
release 1.3 base. Timing is sign-off's, with extracted
parasitics and 5% OCV, and power is at TT in ``func`` on the workload run.

==========================================  =========================  =========================
Figure                                      Release 1.3 base           Tall derivative
==========================================  =========================  =========================
Die                                         217.89 × 145.26 µm         145.26 × 217.89 µm
Starting and placed utilization             47.08% / 48.1%             46.90% / 48.3%
Placed cells (limit 44,900)                 42,752                     43,220
Standard-cell power (limit 16.0 mW)         15.07 mW                   15.22 mW
Setup, ``func``, SS / TT / FF (ps)          +23.3 / +232.6 / +288.6    +20.7 / +239.2 / +317.7
Hold, SS / TT / FF (ps), both modes         +30.3 / +18.9 / +11.1      +30.2 / +19.5 / +11.6
Static IR drop, VDD / VSS (run 037)         1.242% / 1.230%            1.292% / 1.291%
``core_clk`` insertion, SS (ps)             288.2                      293.6
Skew, SS / TT / FF (ps)                     37.4 / 31.4 / 28.9         31.0 / 28.0 / 30.5
SLVT share (limit 28%)                      20.5%                      17.9%
==========================================  =========================  =========================

The worst paths are those of the block's arithmetic classes (in run 031
scaling and normalization +24.8 ps, butterflies +27.4 ps, lane multiply
+32.5 ps at SS, and scaling +20.7 ps in run 035).
The working row and the north-south flow lengthen the crossbar's and the
weight store's wires, so the crossbar keeps +126.8 ps (+116.6 ps in the
block) and the SRAM inputs +100.0 ps (+127.7 ps). The stream ports on the
south edge keep +235.5 ps or more, the weight stream's outputs +323.1 ps and
``m_wt_tready`` +180.4 ps. The IR drop lies at the top edge of the working
row (y 46 µm), halfway between two bump rows, where the plan's alternating
lattice puts the drop at 1.2 to 1.3%. With the SRAM clock taps of run 035
the tree holds 2,246 hold buffers against the block's 2,121, 1,144 of them on
logic paths and 336 at the SRAM inputs, where run 031 held 2,758 (1,421 and
533).

Two-lane grade
==============

The two-lane grade is the 1.2 GHz block built with ``LANES = 2``, for a chip
that must track faster-changing feedback paths. It implements revision 02 of
the function (saturating UPDATES and DROPS, ID 0x4650_4502), and every port,
register and stream transfer is that of the block's revision 02, bit-exact
with the model. Only the update's cycle count changes. It is built from the
block's RTL with the defines ``FPE_REV_02`` and ``FPE_LANES_2`` (``make
2lane``, ``VARIANT=2lane``) and signed off with the configuration
``signoff/aludra_fpe_2lane.toml``. The I/O ECO (east weight stream, 417 ps) is
not part of the grade.

Targets
-------

The grade's targets differ from the 1.2 GHz block's only as listed below.
Clocks, modes, port budgets, pin sides, macros and their IR powers, IR drop,
routing layers, clock tree limits, SLVT share and the spare rule are the
block's.

==========================  ===============================  ================================
Item                        1.2 GHz block                    Two-lane grade
==========================  ===============================  ================================
Bin lanes                   1                                2
Update length               at most 8,300 cycles             at most 7,500 cycles
Die area                    31,330 to 32,000 µm²             36,000 to 40,500 µm²
Placed cells                at most 44,000                   at most 68,000
Standard-cell power         at most 16.0 mW                  at most 19.0 mW
Planned size                60,000 cells                     120,000 cells
Function                    revisions 01 and 02              revision 02
Stream budgets              330 ps (base), 417 (ECO)         330 ps
==========================  ===============================  ================================

Lanes
-----

The second lane is a second instance of ``bin_lane`` (``u_lane1``) with every
unit of the first: the complex multiplier shared by the filter product and the
gradient, the squares, the power smoother with its floor, the normalizer and
scaler, the alignment shifts and the weight accumulation. Two module
parameters set its role, ``PAIRED`` (1 when two lanes are built) and ``LANE``
(0 or 1). With ``PAIRED = 0`` every added term folds to a constant and the lane
is exactly the block's.

The lanes share the bins of a band by parity. Lane ``L`` takes the bins ``k``
with ``k[0] = L``, so the two bins of pair ``j`` (``k = 2j`` and ``2j + 1``),
which share one weight word, go to the two lanes. The table below lists the
passes.

==============  ===================  =====================================  ==========
Pass            Lanes                Bins in each cycle                     Issue
==============  ===================  =====================================  ==========
Clear           lane 0               one weight word of each bank           256 cycles
1 (filter)      both                 pair ``j``, bin ``2j + L`` in lane L   256 cycles
2 (error)       lane 0               one sample ``n``                       256 cycles
3 (gradient)    both                 pair ``j``, bin ``2j + L`` in lane L   256 cycles
4 (weights)     both, alternating    bin ``k`` in lane ``k[0]``             512 cycles
==============  ===================  =====================================  ==========

Pass 2 stays on lane 0, because the single-port feedback bank gives one
sample a cycle. Pass 4 stays at one bin a cycle, because the weight stream
carries one bin a beat. Its bins still alternate between the lanes, so each
lane's accumulator forms the new weights of its own bins. In pass 4 both
lanes count every bin in step, on the same credit, and a lane issues only the
bins of its parity, so the order, timing and credits of the weight stream are
the block's.

Passes 1 and 3
--------------

In passes 1 and 3 both lanes start together and count pairs, ``j = 0..255``,
one a cycle, so each pass issues in 256 cycles instead of 512. Lane ``L`` reads
its operands at ``bitrev9(2j + L)`` and writes its result there, as in the
block. The two addresses differ only in bit 8, whose column in the bank hash
is 01, so the two lanes always address different banks of a set in one cycle.
Passes 1 and 3 thus put at most the requests below on the working banks in
one cycle, each bank with one read port and one write port.

===========  ==========================  ==========================  ===================
Pass         Reads of set A              Reads of set B              Writes of set B
===========  ==========================  ==========================  ===================
1            ``X``, 2 banks              none                        ``Y``, 2 banks
3            ``X``, 2 banks              ``E``, 2 banks              gradient, 2 banks
===========  ==========================  ==========================  ===================

A write reaches set B 6 (pass 1) or 16 (pass 3) cycles after the read of its
bin, at the same word, so a read and a write of one word never fall in one
cycle. The crossbar's checks that no bank sees two reads or two writes in a
cycle hold for both lanes' ports.

The weight store is read by lane 0 alone, one pair word a cycle, and both lanes
take their halves of the same read data (even bin in bits [63:0], odd bin in
[127:64]). In pass 3 the pair's word is written back whole, with the new
power of each bin from its lane and the unchanged weights. Reads visit the
banks in the order 0, 1, 2, 3 in every cycle, so each bank is read every 4
cycles. A write-back ``d`` cycles after its pair's read meets, in its own
cycle, the read of pair ``j + d``, which lies in the same bank when ``d`` is a
multiple of 4.

The block reads pair ``j`` in the cycle after bin ``2j`` issues and writes it
back 9 cycles after that read, when the odd bin's new power leaves the power
chain, 9 cycles after bin ``2j + 1`` issues. With two lanes both bins of the
pair issue in the cycle before the read, so both new powers are ready 8
cycles after the read, and a write-back then would meet the read of pair
``j + 8`` in the same bank. Each lane therefore holds its new power one cycle
in a register, and the write-back keeps the block's 9 cycles after the read,
which always meets a read of the next bank.

Each lane keeps its bin's unchanged weights from its read until the
write-back in a ring whose entries load without a data select, as the block's
ring does. An entry is loaded at the edge that ends cycle ``t + 3``, when the
read data reach the lane, and read for the write-back in cycle ``t + 10``.
The next pair to use that entry loads it ``R`` pairs later, at the edge that
ends cycle ``t + 3 + R``, so the ring needs ``R >= 8`` entries, against the
block's 4, where a pair comes every second cycle. The lane asserts that no
entry is loaded again before its write-back. The schedule of the weight store
is listed below.

============  ======================================  ======================================
Pass          Reads (lane 0)                          Writes
============  ======================================  ======================================
Clear         none                                    all four banks, word ``w`` in cycle
                                                      ``w`` (lane 0)
1             pair ``j`` in cycle ``t + 1``           none
3             pair ``j`` in cycle ``t + 1``           pair ``j`` in cycle ``t + 10``
4             pair ``j`` when bin ``2j`` issues       pair ``j`` 6 cycles after bin
                                                      ``2j + 1`` issues (lane 1)
============  ======================================  ======================================

Here ``t`` is the cycle in which both lanes issue pair ``j``. Pass 4 keeps the
block's schedule, because its bins issue in the block's order and cycles. The
even half of a pass 4 write-back comes from lane 0, which holds its bin's new
weight and power until the odd bin's result leaves lane 1, as the block's lane
holds its even bin.

The bank-pair store of the 256x64 derivative would meet the same rule, but
only the block's store is built with two lanes.

Crossbar
--------

The crossbar keeps its structure with ``LANES = 2``: 8 read ports (the
butterflies' 4 and the lanes' 4) and 9 write ports (4, 4 and the framer's).
Each read port has its own 8:1 AND-OR select into its read register, and each
bank's address and write data are AND-OR selects over the ports that hit it.
Lane ``L``'s ports are ``2L`` (port 0 of the lane) and ``2L + 1`` (port 1).
Lane 1 never runs pass 2, the only pass that writes through a lane's second
port, so the top level ties that port's enable to zero and synthesis removes
its select inputs. Eight write ports are then in use. The guard flags see
both lanes' writes, and a clear with writes of both lanes in its cycle keeps
both writes' flags. Every bank's read data now loads 8 select registers
against 6, and each bank address and write select has 8 inputs against 6.

Sequencer and top level
-----------------------

The sequencer's program is the block's. It starts lane 1 with lane 0 in
passes 1, 3 and 4, and lane 0 alone in the clear and in pass 2. A pass ends on
lane 0's done, and both lanes end their passes in the same cycle. Lane 0 drives
the weight store's read, the feedback bank, the error power and the weight
output's credits. The top level merges the two lanes' results as listed below.

=====================  =====================================================
Signal                 Source
=====================  =====================================================
Weight-store read      lane 0
Weight-store write     lane 0 or lane 1, whichever requests it; bits
                       [127:64] from lane 1 when it writes, [63:0] from lane 0
Weight output push     lane 0 or lane 1, whichever pushes
Guard clear of set B   either lane
Error power            lane 0
=====================  =====================================================

The top level accepts ``LANES`` of 1 and 2 and refuses any other value. Its
default is 1, and 2 with the define ``FPE_LANES_2``, which the grade's design
file and build set.

Assertions
----------

The RTL checks the rules above in simulation, at both lane counts.

* Weight store: no bank sees a read and a write in one cycle (the block's
  assertion, on the decoded requests).
* Crossbar: no bank sees two reads or two writes in one cycle (the block's).
* Top level: with two lanes, the lanes are busy together in passes 1, 3
  and 4, end in the same cycle, and never push to the weight output in the
  same cycle; a weight-store write of both lanes has one index.
* Weight output: a bin issues only with a credit (the block's).
* Lane, with two lanes: no entry of the pass 3 ring is loaded again before
  its write-back has read it.

A bad run of the lane's unit bench at ``LANES = 2`` moves the pass 3
write-back to 8 cycles after the read, and the store's assertion must stop it.

Update length
-------------

With two lanes passes 1 and 3 each issue 256 pairs instead of 512 bins, and
every other step keeps its length. The block's workload run measures 7,928
cycles, so the grade's update is expected as listed below.

==========================================  ==========
Step                                        Cycles
==========================================  ==========
Block's measured update                     7,928
Pass 1, 256 cycles fewer                    −256
Pass 3, 256 cycles fewer                    −256
Pass 3 write-back, inside the drain         0
Two-lane update                             7,416
Specification's bound                       7,500
==========================================  ==========

The margin is 84 cycles (1.1%). Each extra cycle of transform drain still
costs 45 cycles, so the drain must stay as it is.

Outline
-------

The core is derived from the grade's first synthesis at 47% starting
utilization, as for the block. The plan estimated about 52,400 cells and
7,680 µm² before the RTL of the second lane, from the block's lane (15,777
cells) less its error power and feedback path, and the crossbar's two more
ports. The synthesis gives 56,373 cells, 9,206 of them registers, and the
core as listed below.

==============================================  ===================
Quantity                                        Value
==============================================  ===================
Standard cells after synthesis (56,373)         7,977.7 µm²
Scan twins, 9,206 × 0.0729 µm²                  671.1 µm²
Tap and end cells, 6,253 × 0.0292 µm²           182.6 µm²
Macros                                          8,216.2 µm²
Total                                           17,047.6 µm²
Core at 47%                                     36,271 µm²
3:2 core on the grid, 4,320 sites by 576 rows   233.28 by 155.52 µm
Die, with margins of 2.43 µm and 1.62 µm        238.14 by 158.76 µm
==============================================  ===================

A 3:2 core grows in steps of 2 rows and 15 sites. The core of 4,320 sites by
576 rows holds 47.07% at the floorplan, and the die of 37,807 µm² lies inside
the locked 36,000 to 40,500 µm². The floorplan check holds the grade to this
die, the outline at 3:2 and the starting utilization at 47% within half a
point. The synthesis holds 3,970 cells more than the estimate. Lane 1 holds
16,751 cells and not about 15,000, because it keeps the block's lane units
whole and its ring of 8 replaces the ring of 4, and lane 0 holds 17,220
(15,777 in the block's revision 02) for the same ring and the paired
selects.

Arrangement
-----------

The grade keeps the block's arrangement along the west-to-east data flow, by
the same floorplan rules on the larger core: set A 12 µm from the west edge
facing east (MY), set B facing west (R0) across a channel of 46 µm that holds
the transform engine and the crossbar, the four weight banks in facing pairs
on the south edge packed against the east edge (W0 and W2 MY, W1 and W3 R0)
with 12 µm pin channels, and F above W0 facing east (MY). The working-set
columns (140.45 µm) are centred on the taller core, leaving about 7 µm at each
end. The lanes take the field between set B and W0, which grows from about
37 µm to about 60 µm wide, and the field north of the weight banks, which
grows from about 58 µm to about 70 µm tall.

::

   north                                   m_wt_ pins, east half of the north edge
   +---------------------------------------------------------------------------+
   |  |A3|              |B3|                        |F |  output FIFO,         |
   |fr|  | butterflies, |  |  lane 1                |  |  lane 1, lane 0       |
   |am|A2| twiddles,    |B2|                        +---------------------------|
   |er|  | crossbar     |  |  lane 0                | W0 -> <- W1   W2 -> <- W3  |
   |  |A1|              |B1|                        |                            |
   |  |A0|              |B0|  crossings, registers  |                            |
   +---------------------------------------------------------------------------+
   SW core_clk    south: ahb_, fab_clk, fab_rst_n, scan_

Placement finds the lanes' places. Both lanes read set B's words and set A's
through the crossbar's registers in the channel, and the weight store's read
register next to the weight banks, so both gather in the field east of set B
and north of the weight banks. Each macro keeps its 2 µm halo, and the
block's soft blockages at the weight channels' mouths and the ends of the
butterfly channel stay. The macro places follow from the core and the queried
macro sizes, and the floorplan check holds the grade to them.

The crossbar's buses now reach two lanes as well as two butterflies. The
lanes' 4 read ports take 4 × 48 data bits out of the channel, as the block's 2
took 96, over set B's column on M5 and above. Each lane's channel crossing
is about 20 µm wider than the block's, for about 5 ps of wire.

Pins and power grid
-------------------

The pin map is the block's, with the settings' fractions on the larger edges:
``s_fwd_`` and ``s_fb_`` on the west edge, ``m_wt_`` on the east half of the
north edge, AHB-Lite, ``fab_clk``, ``fab_rst_n`` and scan on the west half of
the south edge, and ``core_clk`` and ``core_rst_n`` at the southwest corner.

The grid is the block's. The bumps stand as on the block, in columns 25 µm
apart with the rails alternating by column (VDD, VSS, VDD, ...) and in rows
50 µm apart. On the block the lattice is centred on the core, but on the
grade's core (233.28 by 155.52 µm) that leaves offsets of 4.14 µm and
2.76 µm, and the 16 µm pads of the outer columns and rows would reach up to
3.6 µm past the die. The grade's lattice is therefore centred on the range of
centres whose whole pad lies on the die (x 5.57 to 227.71 µm and y 6.38 to
149.14 µm in core coordinates), which gives 9 columns from x = 16.64 µm and
3 rows from y = 27.76 µm, 15 VDD and 12 VSS bumps as on the block. The plan
gave 15.83 and 27.22 µm for the estimated core. The
script that writes the sign-off configuration's sources refuses a lattice
with any pad off the die, and the integration notes list the sites.

The grade draws about 147 mW with the specification's macro powers, about
4.1 W/mm² over the core against the block's 4.7 W/mm². Each bump serves about
1,325 µm² against the block's 1,120 µm², and each VDD bump about 9.8 mW
against 9.5 mW. The block's worst drop (1.119% and 1.225%, release 1.3) lies
in the west field beside set A, where the grade's outer column stands 9 µm
further in than the block's, so the drop is expected at about 1.2 to 1.4% per
rail against the 2% limit.

Clock tree
----------

The tree is the block's. ``core_clk`` enters at the southwest corner, the
trunk runs on M6 and M7 to a tap near the sink centroid (about x = 115 µm,
y = 75 µm on the larger core), and the tree below it is balanced with the
clock gates' branches built first and each SRAM clock pin on a buffer two
levels above the nearest register leaf. The second lane adds about 2,600
registers behind its own clock gates, with its own pipeline gate, so the
largest gated branch is lane 1's pipeline, as large as lane 0's. The farthest
sinks (the northeast output flops and W3) lie about 375 µm from the corner
against 350 µm, which adds about 15 ps of trunk and distribution. Insertion is
expected at about 305 ps at SS and skew at about 45 ps with every SRAM clock
pin included, against the limits of 350 ps and 80 ps. Clock-path slew is
measured by the clock check at every corner and mode.

Path budgets
------------

The period is the block's 833 ps, and the block's class budgets apply
(section 1.3 GHz grade, column "Worst, 833 ps"). The classes inside a lane
(lane multiply, scaling, lane other) are the block's in each lane. The classes
across units change as follows.

* Bank read with its 8:1 select. Each bank output loads 8 select registers
  against 6, about 5 ps more. The class kept +375.5 ps.
* Crossbar. The bank address and write selects have 8 inputs against 6,
  one more AND-OR level, about 20 ps. The class kept +116.6 ps.
* Crossbar register to lane. The lanes' operands leave the crossbar registers
  in the channel and enter the lane's first multiplier stage, inside the class
  "lane complex multiply", which kept +35.5 ps. Lane 1 lies up to about 60 µm
  further east than the block's lane, about 30 ps more of wire with
  repeaters. This is the grade's tightest crossing and is read first at
  placement. If the placed timing at SS misses by more than about 5% of the
  period (42 ps), the RTL gets a register stage at both lanes' operand inputs,
  the crossbar's and the weight store's alike, gated by ``PAIRED`` so that the
  block is unchanged. Every lane latency then grows by one cycle, the update by
  4 cycles (to about 7,420), and the pass 3 write-back by one cycle (10 after
  the read, which meets the read of the bank after next), and this section's
  schedule is restated with it.
* Weight store to lanes. The read register drives 128 bits to both lanes,
  twice the load, about 10 ps more on the class "other units" (+167.4 ps).
  The pass 3 write-back from lane 1 reaches the banks over about the lane
  field's width, inside the SRAM inputs' +127.7 ps.
* Stream ports and AHB-Lite. The pins and the port registers keep their
  places and budgets, with the block's margins.

The worst path is expected in scaling and normalization at about the block's
+23 ps.

Scan and spares
---------------

The 16 chains are the block's, stitched by place, with about 580 registers
each against 414, so the shift of 100 MHz keeps its margin. The spares follow
the release 1.3 rule: grid clusters on about 23.7 µm, 10 columns by 7 rows on
the larger core, those in a macro's keep-out dropped, five control clusters
and gap clusters until every register lies within 23 µm of a cluster. The
block kept 30 of its 54 grid sites, and the grade's 70 sites leave about 44,
with the block's 14 spares to a cluster about 200 more spares than the
block's 622.

Cells and power
---------------

About 52,400 cells are expected at synthesis, 9,250 of them registers. The
block placed 5,927 cells more than it synthesized (hold and repair buffers,
clock tree and 622 spares). The grade adds hold buffers at the second lane's
and the crossbar's longer paths, perhaps 600, and about 200 more spares, so
about 61,200 placed cells are expected against the limit of 68,000.

The block's standard-cell power is 15.07 mW (release 1.3). The lane took
2.06 mW of release 1.1's power by unit, and lane 0 runs in every pass. Lane 1
runs in passes 1, 3 and 4, about 1,060 of the 7,416 cycles of an update, and
its clock gates stop it otherwise, so it adds about 2 mW with its clock
leaves, and the crossbar's ports about 0.3 mW. The workload run keeps the
block's transforms (6,210 cycles an update) in an update of 7,416 cycles
against 7,928, so the rest of the block works 6.9% more of the time, about
0.8 mW more. About 18.2 mW is expected against the limit of 19.0 mW. The
margin of 0.8 mW is small, so power is read at the first placement.

Results
-------

The routed grade (run 034) met every target, as listed below against the
release 1.3 base. Timing is sign-off's, with extracted parasitics and 5% OCV,
and power is at TT in ``func`` on the workload run.

==========================================  =========================  =========================
Figure                                      Release 1.3 base           Two-lane grade
==========================================  =========================  =========================
Update length, workload run                 7,928 cycles               7,416 cycles
Die                                         217.89 × 145.26 µm         238.14 × 158.76 µm
Synthesized and placed cells                36,825 / 42,752            56,373 / 66,437
Starting and placed utilization             47.08% / 48.1%             47.07% / 49.9%
Standard-cell power (limit 19.0 mW)         15.07 mW                   17.69 mW
Setup, ``func``, SS / TT / FF (ps)          +23.3 / +232.6 / +288.6    +27.4 / +232.0 / +285.6
Hold, SS / TT / FF (ps), both modes         +30.3 / +18.9 / +11.1      +24.5 / +17.8 / +10.4
Static IR drop, VDD / VSS (run 037)         1.242% / 1.230%            1.100% / 1.395%
``core_clk`` insertion, SS (ps)             288.2                      320.3
Skew, SS / TT / FF (ps)                     37.4 / 31.4 / 28.9         38.8 / 27.9 / 27.5
SLVT share (limit 28%)                      20.5%                      25.3%
==========================================  =========================  =========================

The update takes the planned 7,416 cycles. The worst paths are those of the
block's arithmetic classes (butterflies and scaling +27.4 ps, lane multiply
+28.9 ps at SS), so the crossbar register to lane crossing needed no register
stage. The SRAM inputs keep +72.6 ps (+127.7 ps in the block), on lane 1's
pass 3 write-back across the lane field. The placed cells came out 5,200
above the plan's 61,200, of which 3,970 were already in the synthesis and
about 2,100 are the placement repair's buffers on the larger die, and they
stay 1,563 under the limit. Power came out 0.5 mW under the plan's 18.2 mW,
because each lane runs half the bins of passes 1, 3 and 4. The tree holds
2,881 hold buffers against the block's 2,121.
