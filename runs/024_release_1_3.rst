Run 024: record and release runs of release 1.3
================================================

The four layouts of runs 022 and 023 were signed off with ``--record``
(``build/runs/r13-base-rec``, ``r13-eco-rec``, ``r13-metal-rec`` and
``r13-eco-metal-rec``, two at a time on seven threads each, about 15
minutes a pair), which wrote runs/signoff.csv::

    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aludra_fpe-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aludra_fpe-eco-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A clean clone of commit dde28fd, with an empty build folder, then ran
``make signoff NUM_CORES=12``. It rebuilt the four revisions to GDS, byte for
byte the DEFs of the record runs, and signed off three of them in 51
minutes, layouts included. The machine's disk then filled up during the
fourth sign-off, which stopped with an I/O error (``signoff exit 1``, no
verdict). Old build folders were deleted, and ``make signoff
REVISIONS=eco-metal NUM_CORES=12`` in the same clone signed off the fourth
on the layouts already built (14 minutes), with the ECO's equivalence proof
and the comparison of both metal-only layouts with their start::

    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    EQUIVALENT (mode strict)
    PASS  held nets: 47125 of 47125 nets outside the patch are byte-identical
    PASS  changed layers: 32 nets rewired on V1 M2 V2 M3

The own checks and the path reports passed on every revision (``checks exit
0``, ``paths exit 0``), the floorplan check with ``spare clusters`` and
``spare reach`` (22.8 µm).

The lock check had no locked copy beside the clone, so it was not applicable
there; the record runs in the checkout compared the lock and passed it. CI
(``.ci/run`` on a clean clone of commit a17a53e with an empty HOME) passed in
8 minutes, with the counter testbenches, revision 02's bench, coverage and
mutants and ``make check-spares-bad``::

    ci: 3 passed, 0 failed

``make handoff``, ``make check-views`` and ``make check-views-bad`` passed on
all four revisions in the checkout (7 minutes on two threads). The model is
within 2.0 ps of the block in every port group of the base, 0.2 ps in the
ECO, 2.2 ps in ``metal`` and 0.9 ps in ``eco-metal``, and the bad abstract
and the bad model were refused in each.

Worst paths
-----------

The worst setup path at SS in ``func`` is the same in all four revisions, in
the lane's scaling multiplier (+23.3 ps), and the worst hold paths at FF are
a data path into the status holding register in the base and
``metal`` (+11.1 ps) and a feedback stream input in the ECO and
``eco-metal`` (+11.0 ps at 417 ps)::

    == worst setup paths, SS            (base, eco, metal, eco-metal)
    1. slack 23.3 ps
       from   u_lane0.u_normalize.scale[11]$_DFF_P_/QN
       to     u_lane0.u_scale.high_im[32]$_DFF_P_/D
    == worst hold paths, FF             (base, metal)
    1. slack 11.1 ps
       from   u_cdc.core_error_power[64]$_DFFE_PP_/QN
       to     u_cdc.status_hold[64]$_DFF_P_/D
    == worst hold paths, FF             (eco, eco-metal)
    1. slack 11.0 ps
       from   s_fb_tdata[26]
       to     u_framer.u_fb_skid.pin_data[26]$_DFF_P_/D

The paths into the registers that revision 02 changes are given in run 023.

Not run or not judged
---------------------

The DRC deck judged a sample of the die's windows. The SRAMs have typical
timing only and no layout.
