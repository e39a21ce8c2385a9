Run 011: full sign-off of the base revision
===========================================

The whole sign-off ran on the layout of run 009 at commit 637f08f
(``build/runs/signoff-full``, 12.2 minutes on eight threads, with
``--record``), and gave SIGNOFF PASS. The project's own checks (``make
checks``) passed on the same layout. The verdict lines are listed below::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  crossings    6 of 6 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 183 s
    PASS  electrical   13 of 13 items passed, 183 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  corners      11 of 11 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  rtl          7 of 7 items passed, 386 s
    PASS  bench        14 of 14 items passed, 423 s
    PASS  power        4 of 4 items passed, 439 s
    PASS  gatesim      20 of 20 items passed, 532 s
    PASS  routing      6 of 6 items passed, 534 s
    PASS  macros       15 of 15 items passed, 550 s
    PASS  ir           2 of 2 items passed, 611 s
    PASS  clocks       16 of 16 items passed, 653 s
    PASS  constrained  19 of 19 items passed, 653 s
    PASS  exceptions   3 of 3 items passed, 653 s
    PASS  sdc          21 of 21 items passed, 653 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 733 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack in ps is listed below.

======  ======  ======  ======  ======
Mode    Check   SS      TT      FF
======  ======  ======  ======  ======
func    setup   +27.0   +239.0  +290.8
func    hold    +29.9   +19.5   +9.8
shift   setup   +513.3  +588.9  +627.8
shift   hold    +29.9   +19.5   +9.8
======  ======  ======  ======  ======

Other figures of the run are listed below.

==============================  ========================================
Figure                          Value
==============================  ========================================
Clock latency, mean at SS       245.5 ps
Clock skew (sign-off)           20.1 ps
Port registers from the mean    7.8 ps at most
Clock-pin slew at TT            44.5 ps (limit 60)
IR drop VDD / VSS               0.898 % / 1.117 % (6.28 / 7.82 mV)
Power of the workload run       149.5 mW, 127.8 mW of it in the SRAMs
DRC markers judged              0 (69 of 345 windows; 67,703 in stock rules)
Router markers                  0
Placed cells                    48,213 (synthesis 40,363)
Utilization                     49.2 %
Coverage, lines / branches      99.86 % / 99.65 %
Mutants, all / control          27 of 30 / 19 of 20
==============================  ========================================

The own checks read as follows: 16 scan chains shift all 6,627 registers, no
control output is unknown after reset, the SLVT share is 20.9 % of 48,213
cells, and ``core_clk`` reaches its 6,371 sinks (21 SRAM clock pins) with a
late insertion of 292.7 ps and 38.8 ps of skew at SS (224.7 ps and 27.4 ps at
TT, 189.9 ps and 22.7 ps at FF).

The DRC deck judges a sample of the die's windows. Three further draws
(``--seed`` 2, 3 and 4, in run 010) found no marker either, but up to 69
windows may never have been checked.

``make signoff`` then reran the whole sign-off and the checks on the same
layout with the same verdict. A clean clone of commit b8a4200 rebuilt the
layout with ``make final`` in 1 minute 56 seconds on eight threads, and its
final DEF and netlist equal those of run 009 byte for byte. The GDS differs
only in the time stamp of its header.
