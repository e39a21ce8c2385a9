Run 027: release run of release 1.4
===================================

A clean clone of commit a78a202, with an empty build folder, ran ``make
signoff NUM_CORES=12`` once. It built the four 1.2 GHz revisions and the
1.3 GHz grade to GDS, signed each off with ``--release``, ran the own checks
and the path report on each, then the ECO's equivalence proof and the
comparison of both metal-only layouts with their start. The call ended with
exit status 0 after 4,933 s (82 minutes)::

    SIGNOFF PASS aludra_fpe-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe_1300: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    EQUIVALENT (mode strict)
    PASS  held nets: 47125 of 47125 nets outside the patch are byte-identical
    PASS  changed layers: 32 nets rewired on V1 M2 V2 M3

The own checks and the path reports passed on all five builds (``checks exit
0``, ``paths exit 0``), the grade's SLVT share at 27.0% and its floorplan
check with 47.17% starting utilization against its own 47.2%. The lock check
had no locked copy beside the clone, so it was not applicable there; the
record runs in the checkout compared the lock and passed it, and ``signoff
lock`` in the checkout reads ``LOCK PASS``. The ``record`` check compared
each build's figures with runs/signoff.csv and passed.

Time and disk
-------------

The layouts of all five builds took about 6 minutes, each sign-off 10 to
15 minutes, each ``make checks`` about 2 minutes and each path report about
4 minutes. The build folder held 14.2 GB at the end, which was also the most
that a sample taken every minute found while the call ran, so a clean
``make signoff`` needs at least 15 GB of free disk. Release 1.3's clean run
of four builds filled the disk once, with 9.8 GB in its build folder.

Layouts
-------

The base, ECO, ``metal`` and ``eco-metal`` DEFs came out byte for byte as in
release 1.3's build, and the grade's as in the checkout's build that runs 025
and 026 signed off. So the figures of runs/signoff.csv stand for all five:
the 1.2 GHz revisions' from run 024 and the grade's from run 026.

Two sign-off runs before this one were stopped:

* The first clean call, at commit 80b24a1, was stopped during the base's
  sign-off. The grade's record run had written ``period_ns`` as 10 ns,
  because moving scan shift into the shared settings had made it the first
  mode, and the record check of the 1.2 GHz revisions would have met the same
  change. Each configuration now includes its own functional mode first,
  and the grade's slack figures were recorded again (``period_ns`` 0.769).
* The second, at commit 71402bc, was stopped in its layouts, when the clock
  check was given the clock-path slew at every corner and mode. Without a
  limit in the SDC it measures and shows the worst slew of each clock: 97.1
  to 97.2 ps at SS and 67.0 to 67.2 ps at TT on ``core_clk``, at an SRAM
  clock buffer's output, and 56.0 to 56.2 ps at FF at a leaf buffer's input,
  in the block and the grade alike.

The metal-only revisions' shift-mode setup, given as "met" in release 1.3's
README, reads +497.7, +580.6 and +624.2 ps (SS, TT, FF) in ``metal`` and
+498.6, +580.6 and +623.5 ps in ``eco-metal``.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at commit e6e58c5
in 651 s, with the unit testbenches, the grade's lock and design checks and
its synthesis, placement, floorplan check, equivalence proof and early
sign-off run::

    ci: 3 passed, 0 failed

``make handoff``, ``make check-views`` and ``make check-views-bad`` passed on
all five builds in the checkout (9 minutes on six threads). The model is
within 2.0 ps of the block in every port group of the base, 0.2 ps in the
ECO, 2.2 ps in ``metal``, 0.9 ps in ``eco-metal`` and 0.15 ps in the grade,
and the bad abstract and the bad model were refused in each.

Not run or not judged
---------------------

The DRC deck judged a sample of the die's windows. The SRAMs have typical
timing only and no layout.
