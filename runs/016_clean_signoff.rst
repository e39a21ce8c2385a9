Run 016: clean-checkout make signoff of both revisions
======================================================

A fresh clone of commit 3be1218 ran ``make signoff NUM_CORES=8`` from an empty
build folder. It synthesized the RTL, built the base layout and the ECO
revision to GDS, and ran for each revision the whole sign-off, the project's
own checks and the path report, then the ECO's equivalence proof. It took
50 minutes on eight threads and ended with exit 0. The clone had no locked
copy beside it, so the lock check had nothing to judge there; the release
runs of run 015 judged it in the working checkout. The excerpt that the
target keeps is shortened below::

    == base
    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  scan shift: 16 chains, 6627 registers
    PASS  four-state: 6 control outputs known in every sample after reset
    RESULT PASS SS func ... RESULT PASS FF shift          (six clock sessions)
    PASS  SLVT share 20.9 % of 48213 cells, limit 28 %
    PASS  pin sides              269 pins on their edges
    checks exit 0
    paths exit 0
    == eco
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  scan shift: 16 chains, 6627 registers
    PASS  four-state: 6 control outputs known in every sample after reset
    RESULT PASS SS func ... RESULT PASS FF shift          (six clock sessions)
    PASS  SLVT share 20.9 % of 48213 cells, limit 28 %
    PASS  pin sides              269 pins on their edges, weight stream east above W3 (85.63 um)
    checks exit 0
    paths exit 0
    == eco equivalence
    EQUIVALENT (mode strict)
    equivalence exit 0

The own clock check gave the same figures for both revisions, listed below in
ps, with its own extraction of each layout. The ECO changed no clock net.

======  =========  =====  ==========
Corner  Insertion  Skew   Modes
======  =========  =====  ==========
SS      294.7      40.3   func, shift
TT      226.7      28.6   func, shift
FF      192.3      23.8   func, shift
======  =========  =====  ==========

The rebuilt base DEF and netlist equalled those of runs 011 and 015, and the
ECO's DEF that of runs 013 to 015, as the sign-off runs' input hashes show.

In the same clone ``make handoff check-views check-views-bad`` then built the
views of both revisions (3 minutes). The view check passed for both, with the
model's worst slack within 1.8 ps of the block's at every port group in the
base and within 0.8 ps in the ECO, and it failed, as it must, on the copy of
each LEF with ``s_fwd_tvalid`` moved to the east edge and on the copy of each
model without the arcs to ``m_wt_tvalid``.
