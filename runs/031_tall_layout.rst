Run 031: first layouts of the tall derivative
=============================================

The tall derivative lays out revision 02 of the block (the synthesis gives
the block's revision 02 netlist byte for byte, 36,437 cells) on the 2:3
outline of the specification, section Tall derivative, with ``make tall``
(``DERIVATIVE=tall``, ``flow/config_tall.mk``). The plan and its review (T1
to T5 of the design review) came before the first floorplan. The layouts ran
on six to ten threads; a layout to GDS takes under two minutes.

Floorplan and placement
-----------------------

The first placement failed the floorplan check's spare reach::

    FAIL  spare reach  largest distance from a register to its nearest cluster 33.5 um
          (u_wstore.read_data[60]$_DFF_P_), limit 25.0 um

Global placement had left that register over W2. The spare script gave it a
gap cluster beside W2's south end, 53 µm away, and dropped it from the
search, and legalization then moved it east into the W2 and W3 pin channel.
A register still out of reach after the search now gets a cluster at the
nearest free point east or west of the macros over it (``spare_side_point``
in ``flow/spares.tcl``). The released layouts end their search within reach
(22.0 to 22.7 µm), so the added step does nothing there, and the base
rebuilt byte for byte with it. The second placement passed every floorplan
and scan check with 46.90% starting utilization and 609 spares in 43
clusters.

Clock tree
----------

The first clock tree stage stopped in the scan restitch::

    Error: cts.tcl, 90 chains hold 6009 of 6627 scan registers

Chains 0 and 2 broke after 127 and 102 registers. The placement repair had
put a ``CKINVDCx20`` on the scan path behind
``u_fft.u_butterfly0.multiplicand_re[12]``, and the restitch followed only
``BUF``, ``HB`` and ``INV`` cells. It now follows ``CKINVDC`` cells too. No
released layout has such a cell on a scan path, or its restitch would have
failed the same way.

Global routing
--------------

With the weight banks flipped (T5), global routing stopped before it began::

    [ERROR DRT-0073] No access point for u_wstore.u_bank0.u_mem/rd_out[0] (fakeram_256x128).
    1068 pins have none (... S: 2, ... FS: 2, ...)

A bank flipped about the x axis has its pins 0.036 µm past the M4 track
pitch where an upright one has them 0.012 µm past it. The flipped banks now
stand 0.024 µm off the pitch (y 131.448 µm against 131.424 µm), and F below
W0 stays on it. Global routing then converged in four extra rounds to three
gcell edges three tracks over their adjusted capacity, all with free tracks,
and the flow's timing after it read +17.45 ps with no TNS.

Detailed routing
----------------

The first detailed route did not close::

    [WARNING DRT-9910] 1548 violations are left after 9 rounds; this layout does not close.

Apart from the 138 spacing markers of the M8 and M9 supply straps, which the
block's route also leaves (139) and sign-off's DRC does not judge, every
marker lay on M4 at the pin edges of A2, A3, B2 and B3 (metal spacing,
shorts and end-of-line rules between the access wires and the banks' own
supply shapes). A0, A1, B0 and B1 were clean. The clean banks' pin edges
stood on one phase of the 0.048 µm M5 track pitch and the faulty ones half
a pitch away, as the row's pairs were spaced by whole sites alone. The pairs
now repeat on a step of 0.432 µm (8 sites, 9 M5 tracks), which moved A2 to
B3 west by 0.216 to 0.648 µm. The next route left only the 138 supply-strap
markers::

    [INFO DRT-0199]   Number of violations = 138.

Because the row moved, placement changed. The flow's placement estimate
(ideal clocks) read −51.9 ps at four butterfly endpoints, whose registers sat
on both sides of the working row (a 10.9 fF output net at 144 ps of slew),
and the repair after the tree left −68.4 ps. The repair after global routing
took the layout to +14.98 ps with no TNS before detailed routing.

Sign-off
--------

The first sign-off run passed every check but ``record``, which needs the
derivative's rows in ``runs/signoff.csv``: setup +26.5 ps at SS, hold
+8.9 ps at FF (the input ``s_fb_tdata[30]``), IR drop 1.297% and 1.437%,
143.1 mW and 43,565 placed cells::

    SIGNOFF FAIL aludra_fpe_tall (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The repair after global routing had stopped 2.04 ps short of its 14 ps hold
target at the scan input of ``u_lane0.u_cmul.product_im[41]``. That was the
stale reference of the port budgets (specification, section Hold fixing), so
the derivative was laid out again with the route stage that reads the
budgets again. Placement and the clock tree came out as before, the repair
after global routing ended at 14.03 ps with 638 hold buffers, and the record
run (``build/runs/r16-tall-rec``, the lock compared) gave::

    SIGNOFF PASS aludra_fpe_tall: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``make checks VARIANT=tall`` passed every check (scan shift through the 16
chains, four-state, clock insertion and skew at every corner and mode, SLVT
share 24.2%, floorplan with the tall settings), and ``make report-paths
VARIANT=tall`` and the hand-off views (``make check-views`` within 0.3 ps of
the block) ran on the record run's parasitics. The bench's mutants left the
block's survivors 5, 8 and 22.

Before and after
----------------

The derivative is compared below with the release 1.3 base. Power is at TT in
``func`` on the workload run.

=============================================  ======================  ======================
Figure                                         Release 1.3 base        Tall derivative
=============================================  ======================  ======================
Die                                            217.89 × 145.26 µm      145.26 × 217.89 µm
Synthesized cells                              36,825                  36,437
Placed cells (limit 44,000 / 44,900)           42,752                  43,570
Starting and placed utilization                47.08% / 48.1%          46.90% / 48.3%
Standard-cell power (limit 16.0 mW)            15.07 mW                15.44 mW
Block power with the SRAM powers               142.8 mW                143.1 mW
Setup, ``func``, SS / TT / FF (ps)             +23.3 / +232.6 /        +24.8 / +238.0 /
                                               +288.6                  +315.4
Hold, SS / TT / FF (ps), both modes            +30.3 / +18.9 / +11.1   +30.5 / +20.3 / +10.3
Setup, ``shift``, SS / TT / FF (ps)            +497.7 / +579.9 /       +495.2 / +578.8 /
                                               +624.2                  +621.0
Hold buffers                                   2,121                   2,758
Global route overflow                          2 edges on M6           3 edges, 3 tracks
Static IR drop, VDD / VSS                      1.119% / 1.225%         1.297% / 1.436%
``core_clk`` insertion, SS / TT / FF (ps)      288.2 / 224.5 / 191.3   306.5 / 243.5 / 211.1
Skew, SS / TT / FF (ps)                        37.4 / 31.4 / 28.9      45.1 / 39.6 / 41.3
Clock-pin slew at TT                           34.2 ps                 34.1 ps
SLVT share (limit 28%)                         20.5%                   24.2%
Update length                                  7,928 cycles            7,928 cycles
=============================================  ======================  ======================

TNS is zero at every corner in both modes. The largest slew on the clock
path is 116.3 ps at SS (109.4 ps at TT), at the input of the SRAM clock
buffer of W3, whose driving net also feeds the buffer of B3 at the far end
of the core. The constraints set no clock-path slew limit, so it is measured
and not judged.

Paths by class
--------------

The sign-off timing at SS, read by class with the record run's parasitics,
is listed below. The port paths are grouped by edge.

===================================  ======================  ======================  =========
Path class                           Release 1.3 base,       Tall derivative,        Tall,
                                     worst (ps)              worst (ps)              under 64 ps
===================================  ======================  ======================  =========
Butterfly and twiddle multiply       +25.4                   +27.4                   173
Lane complex multiply                +35.5                   +32.5                   141
Scaling and normalization            +23.3                   +24.8                   94
Lane, other                          +30.1                   +42.4                   32
FFT engine, other                    +85.0                   +97.0                   0
Crossbar                             +116.6                  +126.8                  0
SRAM inputs                          +127.7                  +100.0                  0
South: ``s_fwd_`` inputs             +259.5                  +235.5                  0
South: ``s_fb_`` inputs, ``tready``  not listed              +254.1, +305.7          0
North: ``m_wt_`` outputs             +327.6                  +323.1                  0
North: ``m_wt_tready``               +130.2                  +180.4                  0
West: AHB-Lite in / out (views)      +1,187.5 / +1,595.4     +1,183.6 / +1,594.8     0
UPDATES, DROPS (revision 02)         not applicable          +146.1, +176.1          0
===================================  ======================  ======================  =========

The AHB-Lite figures come from the hand-off check's block timing at SS.

Not run or not judged
---------------------

No ECO of timing was needed, since the routed derivative met every corner
and every check. The SRAM timing is the typical view with a 10% derate, so
the SRAM paths are estimates, and the macros' power and the IR drop rest on
their Liberty power and the specification's figures. The DRC deck judged a
sample of the die's windows. The hold estimate's error on this layout is in
the specification, section Hold fixing.
