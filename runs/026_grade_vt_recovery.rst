Run 026: threshold recovery and sign-off of the 1.3 GHz grade
=============================================================

The routed grade of run 025 met 769 ps at every corner but held 31.0% SLVT
cells against the 28% bar. ``flow/vt_recovery.tcl`` runs on a copy of its
final database as a stage of its own (``make grade``, ``build/vt_1300``),
with the extracted parasitics of the routed layout and the grade's layout
constraints.

Recovery
--------

The script takes every SLVT logic cell, fill, decap, taps, clock tree cells
and ``dont_touch`` spares aside, and swaps it to its LVT twin, in order of
falling setup slack at its outputs. Each cell's slack is read again just
before its swap, so that earlier swaps on its paths count, and no cell under
40 ps is swapped. It stops at 27.0%, a point below the bar. An LVT cell has
the SLVT cell's size and pins, and differs only in its implant layers, so no
cell moves and no wire changes. The run takes about a minute on eight
threads::

    [INFO FLW-0970] 13197 SLVT logic cells may move to LVT
    [INFO FLW-0971] 1753 cells swapped to LVT, SLVT 11978 of 44364 cells (27.00 %)
    worst slack max 18.11
    worst slack min 12.25

The worst setup and hold slack of the flow's extraction are the same before
and after, because every swapped cell had at least 40 ps. The stock steps
then wrote the final report and the GDS.

Sign-off
--------

The whole sign-off of the grade (in a copy of the working tree, so that no
build could change its inputs) passed every check but ``record``, which a
run without ``--record`` can't pass::

    SIGNOFF FAIL aludra_fpe_1300 (not signed off): 27 passed; failed: record;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record run in the checkout, with the lock beside it, then wrote the
grade's rows of runs/signoff.csv (``build/runs/r14-1300-rec``). ``make checks
VARIANT=1300`` passed every check, with 27.0% SLVT cells.

The before-and-after table compares the grade with the release 1.3 base. The
sign-off figures come from the grade's run, the clock figures from
``make checks`` and the port and counter paths from ``make report-paths`` on
the same layout.

=============================================  ======================  ======================
Figure                                         Release 1.3 base        1.3 GHz grade
=============================================  ======================  ======================
Core clock                                     833 ps                  769 ps
Function                                       revision 01             revision 02
Synthesized cells                              36,825                  37,099
Placed cells (limit 44,000 and 47,000)         42,752                  44,364
Spares, clusters                               622, 44                 674, 48
Starting and placed utilization                47.08%, 48.1%           47.17%, 48.2%
Standard-cell power (limit 16.0 and 18.0 mW)   15.07 mW                16.05 mW
Setup, ``func``, SS / TT / FF (ps)             +23.3 / +232.6 /        +22.6 / +209.1 /
                                               +288.6                  +251.0
Hold, SS / TT / FF (ps), both modes            +30.3 / +18.9 / +11.1   +32.8 / +20.1 / +11.5
Setup, ``shift``, SS / TT / FF (ps)            +497.7 / +579.9 /       +502.4 / +586.6 /
                                               +624.2                  +626.7
Hold buffers                                   2,121                   1,817
Global route overflow                          2 edges on M6           none
Static IR drop, VDD / VSS                      1.119% / 1.225%         1.248% / 1.045%
``core_clk`` insertion, SS / TT / FF (ps)      288.2 / 224.5 / 191.3   296.7 / 224.1 / 189.9
Skew, SS / TT / FF (ps)                        37.4 / 31.4 / 28.9      42.0 / 26.6 / 24.5
Clock-pin slew at TT                           34.2 ps                 30.8 ps
SLVT share (limit 28%)                         20.5%                   27.0% (31.0% before)
Worst stream port path at 330 ps, SS           +130.2 ps               +120.2 ps
UPDATES, DROPS bits, SS setup                  +242.9, +245.6 ps       +101.3, +143.0 ps
Update length                                  7,928 cycles            7,928 cycles
=============================================  ======================  ======================

TNS is zero at every corner in both modes.

Paths by class
--------------

The sign-off timing of the grade at SS, read by class with the sign-off
run's SS parasitics, is listed below beside the release 1.3 base's at
833 ps.

===================================  ======================  ======================  =========
Path class                           Release 1.3 base,       Grade, 769 ps,          Grade,
                                     833 ps, worst (ps)      worst (ps)              under 64 ps
===================================  ======================  ======================  =========
Butterfly and twiddle multiply       +25.4                   +27.6                   180
Lane complex multiply                +35.5                   +22.6                   194
Scaling and normalization            +23.3                   +24.5                   114
Lane, other                          +30.1                   +37.5                   88
FFT engine, other                    +85.0                   +63.6                   1
Crossbar                             +116.6                  +72.2                   0
SRAM inputs                          +127.7                  +80.5                   0
Stream ports                         +130.2                  +120.2                  0
Crossing and status, ``core_clk``    +242.9                  +101.3                  0
===================================  ======================  ======================  =========

The grade's worst path is a lane complex multiply stage, from a partial
product register to the low part of the imaginary sum (+22.6 ps). The
revision 02 counters, which the grade synthesizes from the RTL, keep
+101.3 ps (UPDATES) and +143.0 ps (DROPS), against +106.7 ps and +123.5 ps in
the metal-only revision at 833 ps.

Not run or not judged
---------------------

No ECO of timing was needed, since the routed grade met every corner. The
SRAM timing is the typical view with a 10% derate, so the SRAM paths are
estimates. The DRC deck judged a sample of the die's windows.
