Run 019: record and release runs of release 1.1
===============================================

The layout of commit 3e37fb9 (layout 5 of run 018) was signed off with
``--record`` in both revisions (``build/runs/rec-base`` and ``rec-eco``, side by
side on seven threads each, 15 minutes), which wrote runs/signoff.csv::

    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A clean clone of commit 3974126, with an empty build folder, then ran
``make signoff NUM_CORES=8``, which now passes ``--release`` to both sign-off
runs. It rebuilt both revisions to GDS, byte for byte the DEFs of the record
runs, and gave::

    SIGNOFF PASS aludra_fpe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock and record checks passed in both (record 17 and 18 items). The own
checks, the path reports and the ECO's equivalence proof (strict mode) passed
in the same run, which took 40 minutes, layouts included. CI (``.ci/run`` on a
clean clone of commit 02bcf52 with an empty HOME) passed in 6 minutes.

Before and after
----------------

The figures of both revisions against release 1.0 (runs 015 and 016) are
listed below. Power is that of the workload run at TT with the SRAMs aside.

=============================================  =========================  =========================  =========================
Figure                                         Release 1.0, base          Release 1.1, base          Release 1.1, ECO
=============================================  =========================  =========================  =========================
Placed standard cells                          48,213                     42,728                     42,728
Standard-cell power (mW)                       21.74                      15.23                      15.24
Clock, registers, logic (mW)                   4.40, 10.78, 6.57          3.04, 6.11, 6.08           3.04, 6.11, 6.08
Registers behind a gate                        1,392                      5,135                      5,135
Hold buffers: scan only, scan and logic        1,688, 123                 337, 6                     337, 6
Hold buffers: D pins, logic, SRAM pins         256, 1,543, 189            656, 1,297, 377            656, 1,297, 377
Setup, func, SS / TT / FF (ps)                 +27.0 / +239.0 / +290.8    +23.7 / +240.1 / +321.1    +23.7 / +180.7 / +224.3
Hold, func, SS / TT / FF (ps)                  +29.9 / +19.5 / +9.8       +26.5 / +17.9 / +11.3      +26.6 / +17.9 / +11.3
Setup, shift, SS / TT / FF (ps)                +513.3 / +588.9 / +627.8   +491.1 / +573.6 / +617.4   +491.2 / +573.8 / +617.3
Hold, shift, SS / TT / FF (ps)                 +29.9 / +19.5 / +9.8       +26.5 / +17.9 / +11.3      +26.6 / +17.9 / +11.3
TNS, every corner and mode                     0                          0                          0
``core_clk`` insertion, SS / TT / FF (ps)      294.7 / 226.7 / 192.3      304.0 / 234.5 / 198.4      304.0 / 234.5 / 198.4
``core_clk`` skew, SS / TT / FF (ps)           40.3 / 28.6 / 23.8         45.4 / 31.6 / 25.7         45.4 / 31.5 / 25.7
Clock-pin slew at TT (ps)                      44.5                       33.3                       33.3
Static IR drop, VDD / VSS                      0.898% / 1.117%            0.908% / 1.114%            0.908% / 1.114%
SLVT share                                     20.9%                      21.1%                      21.1%
Placed utilization                             49.2%                      47.7%                      47.7%
ECO changed cells                              0.004%                     not applicable             0.004%
=============================================  =========================  =========================  =========================

By unit, the lane's standard-cell power fell from 5.19 to 2.06 mW, the
weight output's from 1.01 to 0.17 mW, the framer's from 0.52 to 0.19 mW and
the clock tree's from 4.39 to 3.04 mW; the transform engine stayed at 5.4 mW.
The lane's pipeline gates pass 23.2% of the clock edges in the workload, and
each FIFO entry gate 0.7%.

Worst paths
-----------

The five worst setup paths at SS in ``func`` lie in the transform engine in
both revisions, four in the twiddle multipliers of the butterflies (from a
twiddle factor register to a partial product register, full-adder carries of
40 to 92 ps each) and one from the crossbar's read data to a butterfly's
multiplicand. They are at +23.7 to +26.2 ps. The worst hold paths at FF are
the core-side status holding register behind its gate, fed by the error power
registers on the free clock (+11.3 to +11.9 ps), the feedback stream input
``s_fb_tdata[27]`` into its pin register (+11.3 ps), whose minimum outside
delay is 0, and a scan input of the lane (+11.7 ps), the same five in both
revisions. Each is limited by the skew between its launching and capturing
leaves at FF, with the hold buffers that the flow's repair added to the margin.

::

    == worst setup paths, SS
    1. slack 23.7 ps
       from   u_fft.u_butterfly1.factor_im[1]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ii_low[26]$_DFF_P_/D
    == worst hold paths, FF
    1. slack 11.3 ps
       from   u_cdc.core_error_power[125]$_DFFE_PP_/QN
       to     u_cdc.status_hold[125]$_DFF_P_/D

The worst stream port at SS is ``m_wt_tready`` to the FIFO read pointer:
+197.4 ps in the base at 330 ps and +100.4 ps in the ECO at 417 ps (the base
timed at 417 ps keeps +110.4 ps). The worst clock gate enable keeps +225.6 ps
at SS in ``func`` and 9,392.6 ps in ``shift``.

Idle hold buffers
-----------------

The hold buffers that the 1 ps smaller margin might leave idle were looked at
on the release layout, from the sign-off hold slack of each chain's endpoints
at FF (``make diagnose``) and about 13.5 ps a buffer. Of the 1,553 chains, 722
could be judged this way (the rest reach pins that the table names otherwise),
and 198 chains of 199 buffers lead only to endpoints whose slack exceeds the
chain's delay and the 14 ps margin together. Removing them would save under
0.5% of the cells and about 0.02 mW, each as an ECO on the routed database
whose hold must be judged again, so they were left.

Not run or not judged
---------------------

The DRC deck judged 69 of the die's 345 windows. The record and release runs
compare lock against the locked limits beside the checkout. The path figures
come from ``make report-paths`` at commit 02bcf52 on the same layouts, after
the path report was made to read the parasitics before the constraints; the
clean run used the earlier report, whose stream-input hold at FF read 7.2 ps
where sign-off reads 11.3 ps.
