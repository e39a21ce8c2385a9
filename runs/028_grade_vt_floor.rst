Run 028: threshold recovery of the 1.3 GHz grade to its slack floor
===================================================================

The threshold recovery of run 026 stopped when the SLVT share reached 27.0%,
a point below the 28% bar, with 1,753 of its 13,197 candidates swapped. Most
of the remaining candidates still had 40 ps of setup slack or more, so the
grade kept SLVT cells that its timing did not need. A leakage recovery is
meant to run to its slack floor, not to the bar.

Change
------

``flow/vt_recovery.tcl`` no longer has a share target, and
``VT_TARGET_PERCENT`` is gone from ``flow/config_1300.mk``. Every candidate
is tried in order of falling setup slack. Its slack is read just before its
swap, so that the swaps already made on its paths count, and again just after
it. A cell that would leave a path through it under the 40 ps floor goes back
to SLVT. The stage fails if the share is left over 28% (``VT_SHARE_LIMIT``).

The check after the swap was added because the check before it alone let a
single swap take a path far under the floor. Without it the stage swapped
7,442 cells (14.18% SLVT), and the worst setup slack of its own extraction
fell from 18.11 ps to 13.86 ps. That path, in a lane complex multiply, had
42.00 ps and one SLVT full adder (``u_lane0.u_cmul._09204_``). In LVT the
adder took 23 ps longer at its 76 ps input slew, and its slower output slew
cost the cells after it about 5 ps more. With the check after the swap::

    [INFO FLW-0970] 13197 SLVT logic cells may move to LVT
    [INFO FLW-0973] 3760 cells kept SLVT, their swap would end a path under 40 ps
    [INFO FLW-0971] 6708 cells swapped to LVT, SLVT 7023 of 44364 cells (15.83 %)
    worst slack max 17.94
    worst slack min 12.25

The worst path of the stage's extraction is the same before and after. It
loses 0.17 ps, because swapped cells on the side inputs of its gates give
slower slews, which the timer carries along the path. Hold is unchanged. The swapped cells are 2,755 inverters, 789 buffers, 536 full
adders and 2,628 other logic cells. The routed DEF differs from the layout
stage's in exactly 6,708 component lines, each an ``_SL`` master changed to
its ``_L`` twin, so no cell moved and no wire changed.

``make GRADE=1300 vt NUM_CORES=4`` rebuilt the grade from the committed files
in 248 s. Its netlist and routed layout came out byte for byte as in release
1.4, and the stage's database as in a run of the stage by hand (74 s on four
threads).

Results
-------

The whole sign-off of the new layout passed, in 1,255 s on four threads::

    SIGNOFF PASS aludra_fpe_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks VARIANT=1300`` passed every check, in 256 s::

    slvt_share_pct 15.8
    PASS  SLVT share 15.8 % of 44364 cells, limit 28 %

The table below compares the grade of release 1.4 (the record run of run 026)
with this run. Power is at TT in ``func`` on the workload run. The sign-off
report gives leakage only with the SRAMs, so the standard-cell leakage is
summed from the power check's table of instances.

=============================================  ======================  ======================
Figure                                         Release 1.4 grade       Recovery to the floor
=============================================  ======================  ======================
Cells swapped to LVT                           1,753                   6,708
SLVT cells of 44,364 (limit 28%)               11,978 (27.0%)          7,023 (15.8%)
Standard-cell leakage                          0.181 mW                0.136 mW
SLVT cells' leakage                            0.152 mW                0.101 mW
Standard-cell power (limit 18.0 mW)            16.05 mW                15.87 mW
Total power                                    149.43 mW               149.24 mW
Leakage with the SRAMs                         1.857 mW                1.812 mW
Setup, ``func``, SS / TT / FF (ps)             +22.6 / +209.1 /        +22.7 / +209.1 /
                                               +251.0                  +251.0
Setup, ``shift``, SS / TT / FF (ps)            +502.4 / +586.6 /       +502.4 / +586.6 /
                                               +626.7                  +626.7
Hold, SS / TT / FF (ps), both modes            +32.8 / +20.1 / +11.5   +32.8 / +20.1 / +11.5
Hold buffers                                   1,817                   1,817
Static IR drop, VDD / VSS                      1.248% / 1.045%         1.247% / 1.045%
=============================================  ======================  ======================

The worst setup path at SS is the same lane complex multiply path in both
(``part_ri[0][0]`` to ``low_im[35]``), and it gains 0.04 ps. The standard cells save
0.18 mW, of which 0.045 mW is leakage (25% of it) and the rest the lower
internal power of the LVT cells. The clock check reads the same insertion,
skew and slew as in run 026, because no clock cell is swapped.

Not run or not judged
---------------------

The floor of 40 ps is measured with the stage's own extraction and the flow's
slow and fast corners, not with the sign-off parasitics. The sign-off ran
without ``--record``, so the grade's rows of runs/signoff.csv still hold the
figures of run 026, which the record check accepted within its tolerance.
The path report by class (``make report-paths``) was not run. For the last
three minutes of the sign-off, another sign-off ran on the machine, so the
times above are not exact.
