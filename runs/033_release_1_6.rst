Run 033: release 1.6
====================

A clean clone of commit 2a6e442 beside the locked limits, with an empty build
folder, ran ``make signoff NUM_CORES=10`` once. It built the seven builds to
GDS (the base, the ECO, both metal-only revisions, the 1.3 GHz grade with its
threshold recovery, the 256x64 derivative and the tall derivative) and ran on
each the whole sign-off with ``--release``, the project's own checks and the
path report, then the ECO's equivalence proof and the comparison of each
metal-only layout with its start. It ended with exit 0 after 132 minutes
(7,941 s), and the build folder held 21.8 GB at the end, which was also the
largest minute sample; 1.6 GB of it were the hand-off views that ``make
handoff check-views check-views-bad NUM_CORES=4`` wrote in the same clone
while the call ran (12.3 minutes, all seven passed). The own checks and the path report exited 0 on all seven builds, and the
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
record runs wrote ``runs/signoff.csv``: the four 1.2 GHz layouts as in a
clean build of release 1.5's commit 7e26bc2, and the grade's, the 256x64
derivative's and the tall derivative's layouts as in runs 031 and 032. The
lock was compared in all seven runs.

The hand-off check held each timing model within 2.0, 0.19, 2.2, 0.93, 0.58,
0.5 and 0.31 ps of its block (base, ECO, metal, ECO-metal, grade, 256x64,
tall), and refused the moved pin and the dropped arc in every set.

Not run
-------

The DRC deck judged a sample of the die's windows in each run. The SRAM
timing is the typical view with a 10% derate.
