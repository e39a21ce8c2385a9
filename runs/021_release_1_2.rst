Run 021: record and release runs of release 1.2
===============================================

The layout of commit b91f1ab (layout v4 of run 020 with the bump map of that
commit) was signed off with ``--record`` in both revisions
(``build/runs/r12-base-2`` and ``r12-eco-2``, side by side on seven threads
each, 15 minutes), which wrote runs/signoff.csv::

    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A clean clone of commit 14bd75e, with an empty build folder, then ran
``make signoff NUM_CORES=8`` (36 minutes, layouts included). It rebuilt both
revisions to GDS, byte for byte the DEFs of the record runs, and gave::

    SIGNOFF PASS aludra_fpe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  start utilization      47.08 % of the core at the floorplan (cells after scan, taps, macros), 46.5 % to 47.5 %
    EQUIVALENT (mode strict)

The lock and record checks passed in both, and so did the own checks, the
path reports and the ECO's equivalence proof in the same run. CI (``.ci/run``
on a clean clone of commit 1078cd7 with an empty HOME) passed in 6 minutes,
``make check-utilization-bad`` included.

Before the ECO, ``make eco-room`` read the base: the strip within 10 µm of the
east edge above W3 holds no logic cell and is 98.4% fill and decap. The ECO
script then ran unchanged (1 cell resized and moved, 70 nets routed again), and
its routed netlist was proved equivalent to the base's in strict mode. The own
checks (scan shift, four-state, clock check at every corner and mode, SLVT
share, floorplan and pin sides), both path reports, ``make handoff``,
``make check-views`` (model within 1.3 ps of the block in the base and 2.8 ps
in the ECO) and ``make check-views-bad`` passed on both revisions.

Hold margin
-----------

``make diagnose`` compared the flow's global-route hold estimate at FF with
sign-off's slack on the 12,361 endpoints under 60 ps, on this third layout::

    class      endpoints   near    mean     p99     max  optimistic
    flop D          6615   4624    0.35    7.30   15.03   3006 (65%)
    flop SI         6627   6622    0.47    3.83    8.48   5182 (78%)
    SRAM pin        1106   1010    1.12    7.86   14.25    684 (68%)
    sign-off slack below   registers  SRAM  margin  SRAM  margin 99%  SRAM 99%
          30 ps                 7760   432       9     1           5         3
          40 ps                 9716   598      11     4           6         2

The largest errors lie on endpoints with 40 ps or more of sign-off slack, as on
release 1.1, and on those under 40 ps a margin of 11 ps (SRAM inputs 4 ps
more) would have kept every one positive. The margin stays 14 ps, with 1 ps
more on the SRAM clock pins, and the worst sign-off hold slack is +11.6 ps.

Before and after
----------------

The figures of both revisions against release 1.1 (run 019) are listed below.
Power is that of the workload run at TT with the SRAMs aside.

=============================================  ===========================  ===========================  ===========================
Figure                                         Release 1.1, base            Release 1.2, base            Release 1.2, ECO
=============================================  ===========================  ===========================  ===========================
Die (µm)                                       220.32 × 146.88              217.89 × 145.26              217.89 × 145.26
Core (µm)                                      215.46 × 143.64              213.03 × 142.02              213.03 × 142.02
Starting, placed utilization                   46.0%, 47.7%                 47.1%, 47.9%                 47.1%, 47.9%
Global route overflow, tightest area           1 edge, 108%                 0, 113% over W1              base's routing
Global route, routed wire (mm)                 418.6, 332.5                 411.1, 325.2                 330.7 routed
Detailed route violations by iteration         4,292 1,408 734 659 451      4,491 1,670 996 1,002 745    70 nets only, 0 left
                                               366 140, 0 after clean-up    747 139, 0 after clean-up
Placed standard cells                          42,728                       42,875                       42,875
Hold buffers: scan only, scan and logic        337, 6                       378, 13                      378, 13
Hold buffers: D pins, logic, SRAM pins         656, 1,297, 377              542, 1,287, 594              542, 1,287, 594
Standard-cell power (mW)                       15.23                        15.16                        15.16
Clock, registers, logic (mW)                   3.04, 6.11, 6.08             3.02, 6.13, 6.00             3.02, 6.13, 6.00
Setup, func, SS / TT / FF (ps)                 +23.7 / +240.1 / +321.1      +26.3 / +236.9 / +286.3      +26.3 / +145.3 / +195.6
Hold, func, SS / TT / FF (ps)                  +26.5 / +17.9 / +11.3        +28.2 / +17.9 / +11.6        +27.7 / +17.9 / +11.6
Setup, shift, SS / TT / FF (ps)                +491.1 / +573.6 / +617.4     +497.9 / +580.2 / +621.3     +497.3 / +580.4 / +622.3
Hold, shift, SS / TT / FF (ps)                 +26.5 / +17.9 / +11.3        +28.2 / +17.9 / +11.6        +27.7 / +17.9 / +11.6
TNS, every corner and mode                     0                            0                            0
``core_clk`` insertion, SS / TT / FF (ps)      304.0 / 234.5 / 198.4        294.8 / 227.1 / 191.2        294.8 / 227.1 / 191.2
``core_clk`` skew, SS / TT / FF (ps)           45.4 / 31.6 / 25.7           48.2 / 34.9 / 27.4           48.2 / 34.9 / 27.4
Clock-pin slew at TT (ps)                      33.3                         34.3                         34.3
Static IR drop, VDD / VSS                      0.908% / 1.114%              1.103% / 1.135%              1.103% / 1.135%
SLVT share                                     21.1%                        19.3%                        19.3%
ECO changed cells                              not applicable               not applicable               0.0047% (1 cell)
=============================================  ===========================  ===========================  ===========================

The worst drop now lies in the strip west of set A, at clock buffers beside
the set A column, with VSS 0.02 points and VDD 0.2 points above release 1.1.
No cause was isolated beyond the moved column and bump map. TT and FF setup of the ECO is lower than the
base's because its 417 ps budgets apply at every corner. The ECO's wire is
5.5 mm longer, because the output FIFO now lies about 50 µm west of the east
edge and the 68 output wires run 67.7 to 119.8 µm to their pins.

Worst paths
-----------

The worst setup paths at SS in ``func`` lie in the twiddle multipliers of the
butterflies (from a twiddle factor register to a partial product register,
+26.3 to +30.7 ps) and in the lane's scaling multiplier (+27.9 ps), the same
in both revisions. They are limited by their full-adder carry chains, 40 to
54 ps a stage. The worst hold paths at FF are a scan input of the core-side
status holding register fed by the error power registers (+11.6 ps), two
butterfly registers (+12.5 ps), an error power register's scan input
(+12.6 ps) and a lane multiplier's scan input (+12.8 ps), each limited by the
skew between its launching and capturing leaves at FF with the buffers that
the repair added to the margin.

::

    == worst setup paths, SS
    1. slack 26.3 ps
       from   u_fft.u_butterfly1.factor_re[11]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ir_high[18]$_DFF_P_/D
    == worst hold paths, FF
    1. slack 11.6 ps
       from   u_cdc.core_error_power[25]$_DFFE_PP_/QN
       to     u_cdc.status_hold[89]$_DFF_P_/SI

The worst stream port at SS is ``m_wt_tready`` to an output register's load
enable: +140.1 ps in the base at 330 ps and +48.2 ps in the ECO at 417 ps (the
base timed at 417 ps keeps +53.1 ps). It fell from release 1.1's +197.4 ps
because the hold repair now puts its buffers on the ready net behind
``input702``. The worst clock gate enable keeps +265.0 ps at SS in ``func``
and 9,432.0 ps in ``shift``.

Not run or not judged
---------------------

The DRC deck judged a sample of the die's windows. The record runs compare
lock against the locked limits beside the checkout.
