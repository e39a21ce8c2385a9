Run 030: release run of release 1.5
===================================

A clean clone of commit 607688b, with an empty build folder, ran ``make
signoff NUM_CORES=10`` once. It built the four 1.2 GHz revisions, the 1.3 GHz
grade and the 256x64 derivative to GDS, signed each off with ``--release``,
ran the own checks and the path report on each, then the ECO's equivalence
proof and the comparison of both metal-only layouts with their start. The
call ended with exit status 0 after 6,392 s (107 minutes)::

    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe_1300: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe_256x64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    EQUIVALENT (mode strict)
    PASS  held nets: 47125 of 47125 nets outside the patch are byte-identical
    PASS  changed layers: 32 nets rewired on V1 M2 V2 M3

The own checks and the path reports passed on all six builds (``checks exit
0``, ``paths exit 0``), with SLVT shares of 20.5% in the four 1.2 GHz
revisions, 15.8% in the grade and 20.0% in the derivative. The lock check had
no locked copy beside the clone, so it was not applicable there. The record
runs of the grade and the derivative in the checkout compared the lock and
passed it, and ``signoff lock`` in the checkout reads ``LOCK PASS``. The
``record`` check compared each build's figures with runs/signoff.csv and
passed in all six.

Layouts
-------

Every netlist and DEF of the call came out byte for byte as in the
checkout's build: the synthesized netlists of all four syntheses, the four
1.2 GHz layouts, the grade's layout before and after its recovery stage and
the derivative's. Earlier in the same work, the checkout's base layout and
the grade's layout before the stage, rebuilt after the derivative's changes
to the floorplan script, grid script, settings and constraints, had been
compared with release 1.4's clean build and were identical, and the ECO and
metal-only scripts are unchanged. The GDS files differ from earlier builds
only in their time stamps. So the figures of runs/signoff.csv stand for all
six: the 1.2 GHz revisions' from run 024, the grade's from the record run on
run 028's layout and the derivative's from run 029.

Time and disk
-------------

The layouts of all six builds took about 13 minutes, each sign-off with its
own checks and path report about 13 minutes. ``make handoff``, ``make
check-views`` and ``make check-views-bad`` ran in the same clone during the
base's sign-off (556 s on four threads), and CI ran on another clone in the
call's first 14 minutes, so the call shared the machine for part of its
time. The build folder held 18.6 GB at the end, 1.4 GB of it the hand-off
views, so ``make signoff`` alone leaves about 17.2 GB, and a clean sign-off
needs at least 19 GB of free disk.

Hand-off views
--------------

``make handoff``, ``make check-views`` and ``make check-views-bad`` passed on
all six builds. The model is within 2.0 ps of the block in every port group
of the base, 0.19 ps in the ECO, 2.2 ps in ``metal``, 0.93 ps in
``eco-metal``, 0.15 ps in the grade and 0.54 ps in the derivative, and the
bad abstract and the bad model were refused in each. The derivative's model
gives a minimum period of 819.0 ps for ``core_clk``.

CI
--

CI (``.ci/run`` on a clean clone of commit 607688b with an empty HOME) passed
in 14.5 minutes with the derivative's lock and design checks and its
synthesis, placement, floorplan check, equivalence proof and early sign-off
run::

    ci: 3 passed, 0 failed

Not run or not judged
---------------------

The DRC deck judged a sample of the die's windows. The SRAMs have typical
timing only and no layout.
