Run 012: release bars on the base revision
==========================================

The sign-off ran with ``--release`` on the base layout of run 011 (commit
637f08f, ``build/runs/release_base_1``, about 11 minutes on eight threads).
The locked limits had just gained the frozen outline as a goal on
``die_area_um2``, which the run read as 32,361 µm². The release bars found
nothing open, and the verdict was::

    SIGNOFF PASS aludra_fpe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled run 011's: setup +27.0 ps and hold +9.8 ps (func, FF),
149.5 mW, 1.117% static drop on VSS, 0 judged DRC markers on 69 of 345
windows. The mutant check again passed with the same four survivors (5, 8,
22 and 98, all and control draws), which the release bars allow. They are
answered in the testbench description.

Nothing was changed after this run, since nothing failed. The RTL change
that refuses ``LANES`` values other than 1 was made while this run was in
progress, so the run is not taken as the release of that RTL. Its synthesis
gives the same netlist byte for byte, and the later release runs cover it.
