Run 037: release 1.8
====================

Commit 226b04f changed ``scripts/bump_sources.py``, which writes the bump
feeds of the static IR analysis. It had fed every M9 strap of a rail that
overlapped a bump's 16 µm pad by any amount, on the strap's centre line,
which could lie up to 1 µm outside the pad: in the block's lattice the VDD
strap at the east edge of each pad of the four western VDD columns overlapped
it by 0.015 µm, and each VSS pad's western strap by 0.485 µm with its feed
line 0.515 µm outside the pad. The script now reads the generated via
between M9 and the pad layer from the technology LEF (cut 0.032 µm, enclosure
0.011 µm in the pad and none in M9) and feeds a strap only where the cut,
with the larger enclosure of each layer on every side, fits inside both the
pad and the strap, on a line at the middle of that room. The feed files were
written again from the placed DEFs, and ``make check-bumps`` compares each
with the script's output on the build's own grid.

================  ===============  ===============  =========================================
Feed file         VDD points       VSS points       Change
================  ===============  ===============  =========================================
block's outline   486 -> 378       432 -> 432       4 of 18 VDD feed columns dropped, 4 VSS
                                                    columns moved inside their pads
two-lane grade    540 -> 540       432 -> 432       5 VDD and 4 VSS columns moved inside
                                                    their pads (overlaps 0.14 and 0.36 µm)
tall derivative   479 -> 491       378 -> 387       partial straps moved inside their pads;
                                                    points about every 2 µm on cut pads
================  ===============  ===============  =========================================

Commit 83a0bf0 changed two comments of the flow (the routing reserves on M6
and M7, the threshold voltages of the clock tree). The blockage figures in
the first were read from a global route of the block in a working build
(M6 derated 11.56 % and M7 11.72 % with a reserve of 10 %).

A clean clone of commit 83a0bf0 beside the locked limits, with an empty
build folder, ran ``make signoff NUM_CORES=14`` once. It built the eight
builds to GDS and ran on each the whole sign-off with ``--release``, the
project's own checks and the path report, then the ECO's equivalence proof
and the comparison of each metal-only layout with its start. It ended with
exit 0 after 207 minutes (12,398 s), against 143 minutes in run 036. The
checks of each sign-off run, which run side by side, add up to 128 to 179
minutes, the IR check 639 to 939 s of them; the cause of the longer call was
not analyzed (a sign-off run of the IR check alone on 2 threads ran beside it
for 9 minutes near the start).
The build folder held 23 GB at the end. The own checks and the path report
exited 0 on all eight builds, and the verdicts were::

    == base
    SIGNOFF PASS aludra_fpe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == eco
    SIGNOFF PASS aludra_fpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == metal
    SIGNOFF PASS aludra_fpe-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == eco-metal
    SIGNOFF PASS aludra_fpe-eco-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == 1300
    SIGNOFF PASS aludra_fpe_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == 256x64
    SIGNOFF PASS aludra_fpe_256x64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == tall
    SIGNOFF PASS aludra_fpe_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == 2lane
    SIGNOFF PASS aludra_fpe_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == eco equivalence
    EQUIVALENT (mode strict)
    equivalence exit 0
    == metal against its start
    PASS  held nets: 47125 of 47125 nets outside the patch are byte-identical
    PASS  changed layers: 32 nets rewired on V1 M2 V2 M3
    metal check exit 0
    == eco-metal against its start
    PASS  held nets: 47125 of 47125 nets outside the patch are byte-identical
    PASS  changed layers: 32 nets rewired on V1 M2 V2 M3
    metal check exit 0

The lock was compared in all eight runs (0 of 54 locked files missing or
changed), and the record check passed in all eight: every figure of
``runs/signoff.csv`` (cells, areas, power, slacks, endpoints, exceptions,
wire length, update length) came out equal to the recorded value in all its
digits, so the layouts are those of release 1.7. The build folder of run 036
was not kept, so the files themselves were not compared; their SHA-256
prefixes are listed below for the next release.

================  ==================  ==================  ==================
Build             final.def           final.v             final.gds
================  ==================  ==================  ==================
base              7822485c87c2218b    6c20fccf5fc408d5    9d727dfef5402962
eco               2859345eece91993    7581828a7b576518    47ff14bb207108f9
metal             af47ec3c9f5b5275    028ae50295dd223e    73917d7f66c28bfa
eco-metal         504506d7bc593e58    f57b78c630c59467    41163d66b4dbeabc
1300 (vt_1300)    3b3dc68910089857    5e15d27933f0ea7d    5fcdc55de751c14e
256x64            6058cdb76fba314a    4080c736632ac1e0    7f2e74bd30a86560
tall              b2efce7cee664a53    4f5c37bfd4662df0    448f4531f0414168
2lane             13811c4bf63a4e70    4b9aa688f0b497b4    4fd743b168e369bc
================  ==================  ==================  ==================

Static drops
------------

The drops of sign-off's IR check, against the 2% limit, with the feeds of
release 1.7 (runs 036 and earlier) and with the new ones, are listed below.
The script's output on each routed DEF of this run equals the committed feed
file of its outline (``--check``).

================  =================  =================  ========================================
Build             Release 1.7        Run 037            Worst place, VDD / VSS
                  VDD / VSS          VDD / VSS
================  =================  =================  ========================================
base              1.119% / 1.225%    1.242% / 1.230%    SRAM clock buffer at (26.0, 105.6) /
                                                        clock leaf buffer at (11.7, 89.6)
eco               1.119% / 1.225%    1.242% / 1.230%    as base
metal             1.119% / 1.225%    1.242% / 1.230%    as base
eco-metal         1.119% / 1.225%    1.242% / 1.230%    as base
1300              1.246% / 1.044%    1.375% / 1.046%    SRAM clock buffer at (25.7, 105.6), both
256x64            1.050% / 0.986%    1.176% / 0.993%    SRAM clock buffer at (26.0, 141.2) /
                                                        clock leaf buffer at (11.7, 76.1)
tall              1.292% / 1.291%    1.292% / 1.291%    SRAM clock buffers at (22.5, 46.4) /
                                                        (122.1, 46.2)
2lane             1.100% / 1.395%    1.100% / 1.395%    SRAM clock buffer at (26.0, 40.8) /
                                                        bank A1 at (18.6, 61.3)
================  =================  =================  ========================================

Every build stays within 2%. The builds on the block's outline lose 4 of
their 18 VDD feed columns, and their worst VDD drop, in the west field beside
set A, rises by 0.12 to 0.13 points; their VSS feeds moved by 0.76 µm and
changed the drop by 0.01 points at most. The tall derivative and the two-lane
grade keep every strap they had, and their drops are unchanged in the three
decimals recorded before.

Not run
-------

``make handoff``, ``make check-views`` and ``make check-views-bad`` were not
run again; the layouts are those of run 036, where they passed. The DRC deck
judged a sample of the die's windows in each run. The SRAM timing is the
typical view with a 10% derate.
