Run 025: first layouts of the 1.3 GHz grade
===========================================

The grade was synthesized from the released RTL with ``FPE_REV_02`` against
the grade's layout constraints (769 ps) at the synthesis tool's high effort,
and laid out by the block's own flow with ``make grade`` (``GRADE=1300``,
``flow/config_1300.mk``) on eight threads, about four minutes to GDS. These
layouts were built before the plan's review, and their sign-off run found the
settings that the grade still needed.

Synthesis
---------

The high effort's build stood, the default effort's rating 1.5% worse. The
netlist holds 37,099 cells (6,627 registers) and 5,378.4 µm², 274 cells and
0.5% of area more than the 1.2 GHz netlist. The synthesis estimate, with
ideal clocks and wires by fan-out, missed 769 ps by 25 ps, as the 1.2 GHz
netlist missed 833 ps by 27 ps. Its latest path is the asynchronous
``fab_rst_n`` into the copy request synchronizer, which the estimate times
without the constraints' crossing limit, so it names no datapath.

First placement
---------------

The first placement stopped in the spare script, before detailed
placement::

    Error: detail_place.tcl, 5 no free place for a spare cluster near (165.892, 88.074)

A register of the grade's placement lay just above W1 and W2, the two
weight banks that stand back to back 2 µm apart, inside the 3 µm keep-out
above both. The script moves a cluster point only east or west of the macro
that blocks it, so each move landed in the other bank's keep-out. It now
tries the free edge above or below when four moves east or west fail. The
block's placement does not reach that case, and its placed and routed DEFs
came out byte for byte as in release 1.3.

The grade then placed with 674 spares in 48 clusters (13 gap clusters,
against 9 in the block) and every register within 19.9 µm of a cluster. The
floorplan check passed, with 47.17% starting utilization and 48.2% placed.

Paths by class
--------------

The flow's own timing of the placement (ideal clocks, wires estimated from
the placement) met 769 ps by 10.1 ps. The endpoints under 150 ps of slack are
listed below by class, against the release 1.3 base's sign-off timing at
833 ps and what that timing would keep at 769 ps.

===================================  =====================  =====================  =====================
Path class                           Release 1.3 base,      Release 1.3 base,      Grade, placement,
                                     833 ps, worst (ps)     taken to 769 ps        769 ps, worst (ps)
===================================  =====================  =====================  =====================
Butterfly and twiddle multiply       +25.4                  −38.6                  +10.1
Lane complex multiply                +35.5                  −28.5                  +16.0
Scaling and normalization            +23.3                  −40.7                  +15.2
Lane, other                          +30.1                  −33.9                  +19.4
FFT engine, other                    +85.0                  +21.0                  +43.3
Crossbar                             +116.6                 +52.6                  +87.6
SRAM inputs                          +127.7                 +63.7                  +79.8
Crossing and status, ``core_clk``    +242.9                 +178.9                 +109.9
===================================  =====================  =====================  =====================

At placement 1,788 endpoints lay under 150 ps, 618 of them under 64 ps, all
in the butterflies, the lane and two in the FFT engine's control. The
synthesis at 769 ps and the placement repair recovered the 64 ps in every
class, without a change of the RTL.

Routed layout
-------------

The tree, global routing (no overflow, 13.7% of the routing resources used)
and detailed routing followed with the block's settings. The flow's final
report read +18.1 ps of setup, and the extraction of run 026 on the same
layout +12.3 ps of hold. A whole sign-off run on
this layout (in a copy of the working tree) passed every check but three::

    FAIL  power        2 of 4 items passed
            fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 0.769 ns,
            and the mode shift signs it off at 10 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed
    ERROR goals        4 of 5 items passed

Moving scan shift into the settings that both grades share had made it the
first mode, which sign-off takes for power unless ``power.mode`` names
another. The shared settings now name ``func``. A run of ``power``, ``ir``
and ``goals`` alone then passed, with 16.09 mW of standard-cell power and
1.249% of IR drop. The other figures of this run are those of run 026,
whose threshold swaps changed no wire.

The project's checks passed the scan shift, the four-state outputs, the
clock at every corner and mode (insertion 296.7 ps and skew 42.0 ps at SS)
and the floorplan, and failed the SLVT share::

    SLVT        13731   31.0%
    FAIL  SLVT share 31.0 % of 44364 cells, over 28 %

The release 1.3 base had 8,746 SLVT cells (20.5%). The grade's synthesized
logic holds 10,429 SLVT cells after layout against 6,945 in the block, and
its setup repairs 2,640 SLVT rebuffers and 640 rebuilt cells against 1,498
and 281, so the repair at 769 ps chose SLVT far more often, also on paths
that end with slack. Run 026 takes the share back by an ECO on the routed
database.

Not run
-------

No path report, view or hand-off was made on these layouts.
