==============================
Aludra-FPE Release Notes 1.0
==============================

.. sectnum::

Release 1.0 of Aludra-FPE is commit 42a342b, which adds these notes. Its sign-off
runs were made at commit 3be1218, and the commits after it change documents
only. It delivers the
feedback path estimator block in two revisions, both signed off: the base,
with the weight stream on the north edge and 330 ps stream budgets, and the
ECO revision, made by a script on the base's signed-off database, with the
weight stream on the east edge and 417 ps budgets.

Contents
========

The release contains the sources and scripts below. Nothing built is
committed, so every view is built by make from a clean checkout.

=====================  ==========================================================
Item                   Content
=====================  ==========================================================
RTL                    27 modules, top ``aludra_fpe``, ``LANES = 1`` (any other
                       value is refused at elaboration)
Testbench              top-level testbench with ten runs, unit testbenches,
                       reference model and its vectors
Constraints            functional and scan shift modes, and the ECO's 417 ps
                       functional mode
Flow                   synthesis, floorplan, power grid, scan, clock trunk,
                       repair and routing scripts, and the ECO script
Sign-off               configuration of both revisions with the locked limits
Documents              datasheet, interface specification, integration notes,
                       design review, run records
=====================  ==========================================================

``make handoff`` writes the views of each revision: GDS, abstract LEF, routed
netlist, slow-corner timing model, SPEF at SS and FF, the SDC of both modes
and a clock insertion table. The ECO's set also holds its script and the log
of its equivalence proof. The integration notes describe the views.

Results
=======

The figures below come from the release runs of run 015 and from the
project's own checks in the clean-checkout ``make signoff`` (run 016).

==============================================  ========================  ========================
Figure                                          Base                      ECO
==============================================  ========================  ========================
Sign-off verdict, ``--release``                 SIGNOFF PASS              SIGNOFF PASS
Setup slack, func, SS / TT / FF (ps)            +27.0 / +239.0 / +290.8   +27.0 / +144.9 / +196.0
Hold slack, func, SS / TT / FF (ps)             +29.9 / +19.5 / +9.8      +29.9 / +19.5 / +9.7
Setup slack, shift, SS / TT / FF (ps)           +513.3 / +588.9 / +627.8  +513.3 / +589.1 / +627.7
Stream budget                                   330 ps                    417 ps
Worst stream port slack at the budget, SS (ps)  +142.8                    +49.0
``core_clk`` insertion, SS / TT / FF (ps)       294.7 / 226.7 / 192.3     same
``core_clk`` skew, SS (ps)                      40.3                      40.3
Static IR drop, VDD / VSS                       0.898% / 1.117%           same
SLVT share                                      20.9%                     20.9%
Cells added, resized, moved by the ECO          not applicable            0, 1, 1 (0.004%)
Equivalence with the base                       not applicable            equal, strict mode
View check (LEF and model)                      pass, within 1.8 ps       pass, within 0.8 ps
==============================================  ========================  ========================

The worst stream port slack is that of ``m_wt_tready`` to the output
registers' load enable in both revisions.

What was run and what was not
=============================

The release runs ran every check of the sign-off command with the release
bars on both revisions. The clean-checkout ``make signoff`` rebuilt both
revisions from an empty build folder and ran the sign-off, the project's own
checks (scan shift through all 16 chains, four-state outputs after reset,
clock insertion and skew at every corner and mode, SLVT share, floorplan and
pin sides), the path reports and the ECO's equivalence proof. ``make
check-views`` held both view sets to their layouts. The following were not
run or not judged:

- The DRC deck judges a sample of 69 of the die's 345 windows in each run, so
  some windows were never checked.
- The SRAMs have no layout. DRC and LVS took them as black boxes, and the
  merged layout of block and SRAMs has not been checked.
- The SRAM timing views are typical only, so the paths through them are
  estimates with a 10% derate, and power and IR drop rest on the
  specification's macro powers.
- The slow and fast parasitics come from one set of extraction rules.
- Three surviving mutants (5, 22 and 98) are argued to change no port, and a
  probe of every output port found no difference, but the equivalence jobs
  ended without an answer. Mutant 8 is proved equal.
- No fault of the project's own is planted in a copy of the project
  (``[[fault]]``); the own checks are each shown to fail on a bad input
  instead.

Open points
===========

Each point below is known and left as it is, with its reason.

- FF hold has the smallest margin (+9.8 ps base, +9.7 ps ECO) on the sample
  stream input registers, whose inputs have no minimum outside delay.
- About 6,000 hold buffers sit mostly on scan paths.
- The ECO's output wires run 38.6 to 116.3 µm to the east edge, with a slew of
  up to 122 ps at the pin, because the output buffers stay where the base put
  them.
- The clock trunk takes about 100 ps at SS against the plan's 90 ps share,
  while the whole insertion stays within its target.
- The shift mode's clock check lifts the case analysis on ``scan_en``, because
  the timer passes no edge through a clock gate held open.
