Run 029: first layouts of the 256x64 derivative
===============================================

The derivative was synthesized from the block's RTL with ``FPE_REV_02`` and
``FPE_WEIGHT_256X64`` against the block's layout constraints (833 ps) and
laid out by the block's flow with ``make derivative`` (``DERIVATIVE=256x64``,
``flow/config_256x64.mk``). Synthesis and a trial floorplan and placement were
run before the plan's review, on four threads. The layout was taken past
placement after the review's findings (D1 to D5 of the design review) were
answered, on six and then eight threads. None of the findings changed the
floorplan.

Synthesis and placement
-----------------------

The netlist holds 37,522 cells (6,627 registers) and 5,411.6 µm², 1,085 cells
more than the block's revision 02 by the same script, 1,059 of them in the
lane (section 256x64 derivative of the specification). The floorplan script
found eight weight banks and stacked each bank pair in a column::

    [INFO FLW-0904] 8 weight banks, 2 to a column 86.016 um tall

The floorplan check passed with 47.28% starting utilization (the synthesis
estimate was 47.18%) and 48.5% placed, 17 macros in their roles, the odd
banks 44.016 µm above the even ones, 648 spares in 46 clusters and every
register within 21.1 µm of a cluster.

The flow's own timing of the placement (ideal clocks, wires estimated from
the placement) met 833 ps with +29.0 ps. Every class was positive::

    class                              endpoints    < 0 ps   < 64 ps   worst ps
    FFT engine, other                         27         0         0       99.7
    butterfly and twiddle multiply           410         0       103       29.0
    lane complex multiply                    274         0       111       38.4
    lane, other                              227         0        46       39.2
    scaling and normalization                155         0        69       31.5

Global and detailed routing
---------------------------

Global routing used 13.5% of the resources, 401.5 mm of wire, and ended with
one vertical gcell edge one track over its adjusted capacity, at (67.8,
45.6) µm in the butterfly channel beside B0, where the edge still had free
tracks::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The flow's timing after global routing read +13.25 ps of setup and zero TNS,
so detailed routing was started. It took 16 s on eight threads, and its
violations fell from 4,393 in the first iteration to none in the ninth, and
the router's clean-up left no marker and no antenna fault.

Sign-off
--------

The first sign-off run of the layout passed every check but ``record``,
which needs the derivative's rows in ``runs/signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for aludra_fpe_256x64: run once with --record, and commit it
    SIGNOFF FAIL aludra_fpe_256x64 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record run on the same layout (``build/runs/r15-256x64-rec``), with the
lock compared, gave::

    SIGNOFF PASS aludra_fpe_256x64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks VARIANT=256x64`` passed every check (scan shift through the 16
chains, four-state, clock insertion, skew and slew at every corner and mode,
SLVT share, floorplan) and ``make report-paths VARIANT=256x64`` ran on the
sign-off run's parasitics. The bench's mutants left survivors 5, 8 and 23,
the same three faults as the block's survivors 5, 8 and 22 (a crossbar bank
write enable stuck at 1, a framer term stuck at 1 and an inverted
working-bank write clock), renumbered because the derivative's file list
differs.

Before and after
----------------

The derivative is compared below with the release 1.3 base (run 024, the
layout that release 1.4 rebuilt byte for byte). Power is at TT in ``func`` on
the workload run.

=============================================  ======================  ======================
Figure                                         Release 1.3 base        256x64 derivative
=============================================  ======================  ======================
Die                                            31,651 µm²              31,651 µm²
Macros                                         13                      17
Synthesized cells                              36,825                  37,522
Placed cells (limit 44,000 / 44,900)           42,752                  43,935
Starting and placed utilization                47.08% / 48.1%          47.28% / 48.5%
Standard-cell power (limit 16.0 mW)            15.07 mW                15.14 mW
Block power with the SRAM powers               142.8 mW                156.3 mW
Setup, ``func``, SS / TT / FF (ps)             +23.3 / +232.6 /        +20.8 / +244.9 /
                                               +288.6                  +312.4
Hold, SS / TT / FF (ps), both modes            +30.3 / +18.9 / +11.1   +16.6 / +9.5 / +5.4
Setup, ``shift``, SS / TT / FF (ps)            +497.7 / +579.9 /       +509.3 / +587.0 /
                                               +624.2                  +628.3
Hold buffers                                   2,121                   2,164
Global route overflow                          2 edges on M6           1 edge, 1 track
Static IR drop, VDD / VSS                      1.119% / 1.225%         1.069% / 0.983%
``core_clk`` insertion, SS / TT / FF (ps)      288.2 / 224.5 / 191.3   297.4 / 227.2 / 190.7
Skew, SS / TT / FF (ps)                        37.4 / 31.4 / 28.9      40.5 / 33.0 / 30.2
Clock-pin slew at TT                           34.2 ps                 33.8 ps
SLVT share (limit 28%)                         20.5%                   20.0%
Worst stream port path at 330 ps, SS           +130.2 ps               +189.3 ps
UPDATES, DROPS bits, SS setup                  +242.9, +245.6 ps       +170.6, +216.0 ps
Update length                                  7,928 cycles            7,928 cycles
=============================================  ======================  ======================

TNS is zero at every corner in both modes. The derivative's UPDATES and DROPS
saturate (revision 02), as in the metal-only revisions, whose counter bits
kept +106.7 ps and +123.5 ps at 833 ps.

Paths by class
--------------

The sign-off timing at SS, read by class with the sign-off run's SS
parasitics, is listed below beside the release 1.3 base's.

===================================  ======================  ======================  =========
Path class                           Release 1.3 base,       Derivative,             Derivative,
                                     worst (ps)              worst (ps)              under 64 ps
===================================  ======================  ======================  =========
Butterfly and twiddle multiply       +25.4                   +23.6                   136
Lane complex multiply                +35.5                   +32.5                   168
Scaling and normalization            +23.3                   +20.8                   103
Lane, other                          +30.1                   +29.0                   50
FFT engine, other                    +85.0                   +67.6                   0
Crossbar                             +116.6                  +139.3                  0
SRAM inputs                          +127.7                  +110.5                  0
===================================  ======================  ======================  =========

The SRAM inputs lost 17.2 ps against the plan's estimate of about 10 ps, and
keep +110.5 ps. The arithmetic classes moved by 1 to 3 ps, within the
layout's variation, so the derivative closes with about the block's margin.

Hold
----

Hold is lower than in the block at every corner (+5.4 ps at FF against
+11.1 ps). The worst endpoint is the scan input of a weight-store read
register (``u_wstore.read_data[41]``), which the flow's repair left at
+8.9 ps by its own global-route estimate, under its 14 ps margin, and which
sign-off reads 3.5 ps lower. Why the repair stopped short there was not
analyzed. ``make diagnose`` on this layout measured the estimate's error
(section Hold fixing of the specification): four SRAM inputs of the eastern
weight columns err by up to 18.0 ps and keep at least +32.7 ps.

Not run or not judged
---------------------

No ECO of timing was needed, since the routed derivative met every corner
and every check. The SRAM timing is the typical view with a 10% derate, so
the SRAM paths are estimates, and the macros' power and the IR drop rest on
their Liberty power and the specification's figures. The DRC deck judged a
sample of the die's windows.
