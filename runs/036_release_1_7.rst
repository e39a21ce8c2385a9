Run 036: release 1.7
====================

A clean clone of commit 6d48250 beside the locked limits, with an empty build
folder, ran ``make signoff NUM_CORES=14`` once. It built the eight builds to
GDS (the base, the ECO, both metal-only revisions, the 1.3 GHz grade with its
threshold recovery, the 256x64 derivative, the tall derivative and the
two-lane grade) and ran on each the whole sign-off with ``--release``, the
project's own checks and the path report, then the ECO's equivalence proof
and the comparison of each metal-only layout with its start. It ended with
exit 0 after 143 minutes (8,608 s), with at most 10.2 GB of memory in one
process. The build folder's largest minute sample was 25.5 GB, of which about
1.7 GB were the hand-off views that ``make handoff`` wrote in the same clone
while the last sign-off ran, so ``make signoff`` alone leaves about 23.8 GB.
The own checks and the path report exited 0 on all eight builds, and the
verdicts were::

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

Every netlist and DEF came out byte for byte as in the working build whose
record runs wrote ``runs/signoff.csv``: the four 1.2 GHz layouts, the 1.3 GHz
grade and the 256x64 derivative as in release 1.6, the tall derivative as in
run 035 and the two-lane grade as in run 034. The lock was compared in all
eight runs, and the record check passed in all eight.

``make handoff`` wrote the eight sets in 157 s on 4 threads, and ``make
check-views check-views-bad NUM_CORES=14`` passed in 29 minutes (1,752 s).
Every model lay within 2.2 ps of its block at SS and within 1.2 ps at TT and
FF (the integration notes list each set), and every set refused the moved
pin, the SS model without an arc, the FF model with a moved hold arc and the
SS model handed in as the TT one.

Not run
-------

The DRC deck judged a sample of the die's windows in each run. The SRAM
timing is the typical view with a 10% derate.
