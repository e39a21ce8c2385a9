==========================
Aludra-FPE Release Notes
==========================

.. sectnum::
   :depth: 2

Release 1.8
===========

Release 1.8 of Aludra-FPE is commit 93be15f. Its sign-off
run was made at commit 83a0bf0 (run 037), and the commits after it change
documents and records only. It corrects the bump feeds of sign-off's static
IR analysis, which had fed M9 straps that only touch a bump's pad, on lines
outside the pad where no via of the pad can land, and gives the drops of
every build again. It also corrects the datasheet, the interface and the
integration notes where they were unclear or false. The layouts of all eight
builds are those of release 1.7.

Changes
-------

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
Bump feeds             ``scripts/bump_sources.py`` reads the generated via
                       between M9 and the pad layer from the technology LEF and
                       feeds a strap only where that via fits in its overlap
                       with the pad, on a line at the middle of that room; a pad
                       with no such strap is refused. The feed files of the
                       block's outline, the two-lane grade and the tall
                       derivative are written again.
Checks                 ``make check-bumps`` compares a build's feed file with the
                       script's output on its own grid and checks each point's
                       via room, in the landing checks of every outline;
                       ``make check-bumps-bad`` must see a point on a strap that
                       only touches its pad refused
Flow comments          the routing reserves on M6 and M7 and the threshold
                       voltages of the clock tree (comments only)
Datasheet              reset low times in cycles of both clocks (``fab_rst_n``:
                       3 ``fab_clk`` cycles, and 4 ``core_clk`` cycles plus 1
                       ``fab_clk`` cycle); ``tready``
                       high outside its listed conditions, one cycle late; the
                       pair verdict; the drop counter by revision; the update
                       start at the ports; the weight-store clear (``tready``
                       rises at the 264th ``core_clk`` edge after
                       ``core_rst_n`` rises)
Interface              CTRL[8] for the pending clear; STATUS[1] in the data
                       phase of a configuration write; the status copies' lag
                       (within 12 ``fab_clk`` plus 8 ``core_clk`` cycles);
                       ``ahb_hreadyout`` from the first edge that samples
                       ``fab_rst_n``
Integration notes      the clock relation with the reset low times; either
                       clock may stop outside reset; the pad vias that the IR
                       analysis counts
=====================  ==========================================================

Results
-------

A clean ``make signoff`` of the eight builds gave SIGNOFF PASS with
``--release`` for all eight, the lock compared, in 207 minutes on 14 threads
and 23 GB of build folder (run 037). Every figure of ``runs/signoff.csv``
came out equal in all its recorded digits. The static drops are listed below.

================  =================  =================
Build             Release 1.7        Release 1.8
                  VDD / VSS          VDD / VSS
================  =================  =================
base, eco,        1.119% / 1.225%    1.242% / 1.230%
metal, eco-metal
1.3 GHz grade     1.246% / 1.044%    1.375% / 1.046%
256x64            1.050% / 0.986%    1.176% / 0.993%
tall              1.292% / 1.291%    1.292% / 1.291%
two-lane grade    1.100% / 1.395%    1.100% / 1.395%
================  =================  =================

Known limits
------------

The hand-off views were not written again; those of release 1.7 hold for the
same layouts. The IR analysis holds each feed point at the ideal supply and
does not model the pad vias' resistance. The limits of release 1.7 hold.


Release 1.7
===========

Release 1.7 of Aludra-FPE is commit ab3c1cb. Its sign-off run was made at
commit 6d48250 (run 036), and the commits after it change documents, records,
pictures and a sign-off record only. It adds a grade of the block with two bin lanes,
for a chip that must track faster-changing feedback paths: revision 02 of the
function at 1.2 GHz, with an update of 7,416 cycles instead of 7,928, the
block's 13 macros and pin sides, on a larger 3:2 die. Every build's hand-off
views now hold timing models at TT and FF beside the SS model, and the tall
derivative's SRAM clock buffers take a net near their SRAMs, which removes
its extra skew and most of its extra hold buffers. The block's four 1.2 GHz
revisions, the 1.3 GHz grade and the 256x64 derivative come out byte for
byte as in release 1.6. All eight builds are signed off in one call.

Changes
-------

The changes of release 1.7 are listed below. The specification gives the
plan and results (section Two-lane grade) and the tall derivative's new
clock taps (section Tall derivative, Clock tree), the design review the
findings L1 to L6, and runs 034 to 036 the grade's RTL and layout, the tall
derivative's clock taps and the release run.

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
RTL                    ``LANES = 2`` with the define ``FPE_LANES_2``: a second
                       ``bin_lane`` (``g_lane1.u_lane1``); the lanes share a
                       band's bins by parity, passes 1 and 3 take a pair a
                       cycle, pass 4 alternates bins, and the pass 3 write-back
                       stays 9 cycles after its read; the sequencer starts the
                       second lane, and the top level merges the lanes' store
                       writes and weight pushes; with one lane every netlist is
                       as released
Two-lane grade         ``make 2lane`` (``DERIVATIVE=2lane``):
                       ``flow/config_2lane.mk`` with a core of 4320 sites by 576
                       rows derived from the grade's synthesis;
                       ``designs/rev02_2lane.json`` and
                       ``signoff/aludra_fpe_2lane.toml`` with the locked limits
                       and a bump lattice centred on the pads that fit the die
Tall derivative        each SRAM clock buffer takes, of the nets two levels above
                       the register leaves, the one whose driver lies nearest
                       its SRAM (``SRAM_CLOCK_TAP``, set only in the tall
                       settings)
Hand-off views         models at SS, TT and FF for every build, each held to the
                       block's own timing at its corner within 5 ps, hold at FF
                       included; the bad-input check adds a moved FF hold arc
                       and a model of the wrong corner
Verification           unit benches of the lane pair, the crossbar and the
                       sequencer at both lane counts and the top-level workload
                       at both lane counts; bad runs for a pass 3 collision at
                       two lanes and for the grade's mutant 23
Checks                 the floorplan check holds the die to the settings;
                       ``make check-floorplan-2lane-bad`` and ``make
                       check-bumps-2lane-bad``
CI                     the two-lane grade through synthesis, placement, the
                       floorplan check, the equivalence proof and the early
                       sign-off run, with its lock, design and bench; four
                       variant flows side by side
=====================  ==========================================================

Results
-------

The figures below come from the record runs of the two-lane grade (run 034)
and the tall derivative (run 035), which run 036 rebuilt byte for byte, and
from the path reports and checks on the same layouts. The release 1.3 base,
the 1.3 GHz grade and the 256x64 derivative are as in release 1.6.

The main figures of the builds that changed are listed below against the
release 1.3 base.

=====================================  =====================  =====================  =====================
Figure                                 Release 1.3, base      Tall derivative        Two-lane grade
=====================================  =====================  =====================  =====================
Sign-off verdict, ``--release``        SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS
Bin lanes, update length               1, 7,928 cycles        1, 7,928 cycles        2, 7,416 cycles
                                                                                     (at most 7,500)
Die                                    217.89 × 145.26 µm     145.26 × 217.89 µm     238.14 × 158.76 µm
Start utilization                      47.08%                 46.90%                 47.07%
Placed cells (limit)                   42,752 (44,000)        43,220 (44,900)        66,437 (68,000)
Standard-cell power (limit)            15.07 mW (16.0)        15.22 mW (16.0)        17.69 mW (19.0)
Setup, ``func``, SS (ps)               +23.3                  +20.7                  +27.4
Hold, SS / TT / FF (ps)                +30.3 / +18.9 / +11.1  +30.2 / +19.5 / +11.6  +24.5 / +17.8 / +10.4
Setup, ``shift``, SS (ps)              +497.7                 +498.6                 +479.9
Hold buffers                           2,121                  2,246                  2,881
``core_clk`` insertion, skew, SS (ps)  288.2, 37.4            293.6, 31.0            320.3, 38.8
Largest clock-path slew, SS (ps)       97.1                   97.0                   97.4
SLVT share (at most 28%)               20.5%                  17.9%                  25.3%
Static IR drop, VDD / VSS              1.119% / 1.225%        1.292% / 1.291%        1.100% / 1.395%
=====================================  =====================  =====================  =====================

A clean ``make signoff`` of the eight builds took 143 minutes on 14 threads
and about 23.8 GB of build folder (run 036), with the lock compared.
``make handoff``, ``make check-views`` and ``make check-views-bad`` passed
for all eight in the same checkout, with each model within 2.2 ps of
its block at its corner.

Known limits
------------

The two-lane grade places 66,437 cells against its limit of 68,000, and its
mutant 23, in lane 1's scaler, is a real difference that the locked
top-level bench does not reach (the lane pair unit bench catches it). The
tall derivative's working banks still share one clock net, and its setup at
SS fell 4.1 ps with the new taps. With an ideal driver and no external delay
the FF models read up to 0.95 ps of negative hold at the ``s_fb_`` inputs of
the 1.2 GHz revisions, which sign-off's driver meets. The base keeps the
route stage that reads the port budgets once. The limits of release 1.6
(typical-only SRAM timing and no SRAM layout, one set of extraction rules, a
sample of DRC windows, no MTBF, surviving mutants 5, 8 and 22) hold for all
eight builds.


Release 1.6
===========

Release 1.6 of Aludra-FPE is commit a507707. Its sign-off
run was made at commit 2a6e442 (run 033), and the commits after it change
documents, records, pictures and a tool log excerpt only. It adds a derivative of the block on a tall outline, for
a chip slot between the converter's capture logic to the south and the DPD
coefficient engine to the north: revision 02 of the function at 1.2 GHz,
with the block's 13 macros, on a 2:3 die long north-south, with the sample
streams on the south edge, the weight stream on the north edge and AHB-Lite,
the fabric clock and reset and the scan pins on the west edge. The route
stage of the grade and both derivatives now reads the port budgets again
before its repair, so the grade and the 256x64 derivative were laid out
again; the four 1.2 GHz revisions come out byte for byte as in release 1.5.
All seven builds are signed off in one call.

Changes
-------

The changes of release 1.6 are listed below. The specification gives the
plan (section Tall derivative) and the hold findings (section Hold fixing),
the design review the findings T1 to T5, and runs 031 to 033 the tall
derivative's layouts, the grade's and 256x64 derivative's new layouts and
the release run.

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
Tall derivative        ``make tall`` (``DERIVATIVE=tall``): ``flow/config_tall.mk``
                       that includes the block's settings with a 2:3 core of
                       2630 sites by 789 rows, the data flow ``south-to-north``
                       and its pin sides; ``designs/rev02_tall.json``
Settings               the outline's aspect, the data direction and each
                       interface's edge and part of it are settings, which the
                       floorplan, pin and scan scripts and the floorplan check
                       read; the block's values give its layouts as before
Floorplan              one row of working banks in facing pairs on a common
                       site and M5 track phase, the weight banks flipped on the
                       north edge half a track pitch off, F below W0, channel
                       mouths kept free
Scan and spares        stripes cut across the scan pins' edge; the spare grid
                       keeps its pitch on any outline, a register left over a
                       macro gets a cluster on the macro's free side, and the
                       restitch follows clock-class inverters on scan paths
Route stage            ``flow/route_budgets.tcl`` reads the port budgets again
                       before the repair after global routing, in the grade and
                       both derivatives; the base keeps the stage of its ECO and
                       metal-only revisions
Sign-off               ``signoff/aludra_fpe_tall.toml`` with the locked limits and
                       the derivative's alternating bump lattice; the block's
                       bumps moved from the shared settings to a file of their
                       own; ``make signoff``, ``make handoff`` and ``make
                       check-views`` cover seven builds
Checks                 ``make check-floorplan-tall-bad`` holds the block's layout
                       to the tall settings, which must fail; the diagnosis
                       takes each build's own layout, run and limits
CI                     the tall derivative through synthesis, placement, the
                       floorplan check, the equivalence proof and the early
                       sign-off run, and its lock and design; the three variant
                       flows run side by side
=====================  ==========================================================

Results
-------

The figures below come from the record runs of the tall derivative (run
031), the grade and the 256x64 derivative (run 032), which run 033 rebuilt
byte for byte, and from the path reports and checks on the same layouts. The
release 1.3 base is as in release 1.5.

The main figures of the four builds that differ are listed below.

=====================================  =====================  =====================  ====================  =====================
Figure                                 Release 1.3, base      1.3 GHz grade          256x64 derivative     Tall derivative
=====================================  =====================  =====================  ====================  =====================
Sign-off verdict, ``--release``        SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS          SIGNOFF PASS
Core clock                             833 ps                 769 ps                 833 ps                833 ps
Die                                    217.89 × 145.26 µm     as the base            as the base           145.26 × 217.89 µm
Macros                                 13                     13                     17                    13
Start utilization                      47.08%                 47.17%                 47.28%                46.90%
Placed cells (limit)                   42,752 (44,000)        44,364 (47,000)        43,982 (44,900)       43,570 (44,900)
Standard-cell power (limit)            15.07 mW (16.0)        15.87 mW (18.0)        15.15 mW (16.0)       15.44 mW (16.0)
Setup, ``func``, SS (ps)               +23.3                  +22.7                  +25.0                 +24.8
Hold, SS / TT / FF (ps)                +30.3 / +18.9 / +11.1  +32.8 / +20.0 / +12.3  +22.6 / +14.3 / +9.2  +30.5 / +20.3 / +10.3
Setup, ``shift``, SS (ps)              +497.7                 +502.0                 +507.5                +495.2
Hold buffers                           2,121                  1,817                  2,241                 2,758
``core_clk`` insertion, skew, SS (ps)  288.2, 37.4            298.1, 42.5            298.5, 40.1           306.5, 45.1
SLVT share (at most 28%)               20.5%                  15.9%                  20.5%                 24.2%
Static IR drop, VDD / VSS              1.119% / 1.225%        1.246% / 1.044%        1.050% / 0.986%       1.297% / 1.436%
Update length (at most 8,300)          7,928 cycles           7,928 cycles           7,928 cycles          7,928 cycles
=====================================  =====================  =====================  ====================  =====================

A clean ``make signoff`` of the seven builds took 132 minutes on 10 threads
and about 20.2 GB of build folder (run 033), with the lock compared.
``make handoff``, ``make check-views`` and ``make check-views-bad`` passed
for all seven in the same checkout, with each model within 2.2 ps of its
block (0.31 ps for the tall derivative).

Known limits
------------

The tall derivative's largest clock-path slew is 116 ps at SS, at the input
of W3's SRAM clock buffer, whose driving net also feeds B3's at the far end
of the core; the constraints set no limit, so it is measured and not judged.
Its hold estimate errs by up to 20.2 ps at three weight-bank inputs, which
keep at least +34.1 ps. The base keeps the route stage that reads the port
budgets once. The limits of release 1.5 (typical-only SRAM timing and no SRAM
layout, one set of extraction rules, a sample of DRC windows, no MTBF,
surviving mutants 5, 8 and 22) hold for all seven builds.

Release 1.5
===========

Release 1.5 of Aludra-FPE is commit 8556843. Its sign-off run was made at
commit 607688b (run 030), and the commits after it change documents, records
and pictures only. It adds a derivative of the block for a chip whose memory
list has the 256x64 single-port SRAM and not the 256x128: revision 02 of the
function at 1.2 GHz, with the weight store in eight ``fakeram_256x64`` banks,
one bin a word, on the base's die, pins, clock entry, power grid and bumps.
The grade's threshold recovery now runs to its slack floor. The four 1.2 GHz
revisions are rebuilt byte for byte as in release 1.4 and signed off again
in the same call, with the grade and the derivative.

Changes
-------

The changes of release 1.5 are listed below. The specification gives the
plan (section 256x64 derivative), the design review its findings D1 to D5,
and runs 028 to 030 the grade's recovery, the derivative's layouts and the
release run.

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
RTL                    ``weight_store_256x64`` and ``weightbank_256x64``, picked
                       at the top level by the define ``FPE_WEIGHT_256X64``; bin
                       k of band b in bank k[2:0] at word {b, k[8:3]}, the two
                       banks of a pair accessed together, and an assertion that
                       no bank sees a read and a write in one cycle. The block's
                       RTL elaborates as before
Verification           a model of ``fakeram_256x64`` from the kit's views; the
                       lane bench runs with both weight stores, with two bad
                       runs of the eight-bank store (a lost write and a
                       collision that the assertion must stop)
Derivative             ``make derivative`` (``DERIVATIVE=256x64``):
                       ``flow/config_256x64.mk`` that includes the block's
                       settings; the floorplan script finds the weight banks by
                       query and stacks each bank pair in one of the block's
                       four columns; ``designs/rev02_256x64.json``
Sign-off               ``signoff/aludra_fpe_256x64.toml`` with the locked
                       derivative limits; the 256x128 bank's entry moved from
                       the shared settings to a file that the block and the
                       grade include; ``make signoff``, ``make handoff`` and
                       ``make check-views`` cover six builds
Threshold recovery     the grade's stage swaps every SLVT logic cell whose setup
                       slack, read before and after its swap, stays at 40 ps or
                       more, and no longer stops at a share: 6,708 cells, SLVT
                       15.8% (27.0% in release 1.4)
Checks                 the floorplan check knows the derivative's macro roles
                       and stacking; the diagnosis counts spare registers with
                       tied clocks and reads a flow variant's routing layers
CI                     the derivative through synthesis, placement, the
                       floorplan check, the equivalence proof and the early
                       sign-off run, and its configuration's lock and design
=====================  ==========================================================

Results
-------

The figures below come from the record runs (run 029 for the derivative,
run 028's layout for the grade and run 024 for the release 1.3 base, whose
layouts run 030 rebuilt byte for byte) and from the path reports and checks
on the same layouts.

=============================================  =======================  =======================  =======================
Figure                                         Release 1.3, base        1.3 GHz grade            256x64 derivative
=============================================  =======================  =======================  =======================
Sign-off verdict, ``--release``                SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Core clock                                     833 ps                   769 ps                   833 ps
Macros                                         13                       13                       17
Die, start utilization                         31,651 µm², 47.08%       31,651 µm², 47.17%       31,651 µm², 47.28%
Placed cells (44,000, 47,000 and 44,900)       42,752                   44,364                   43,935
Standard-cell power (16.0, 18.0 and 16.0 mW)   15.07 mW                 15.87 mW                 15.14 mW
Setup slack, ``func``, SS / TT / FF (ps)       +23.3 / +232.6 / +288.6  +22.7 / +209.1 / +251.0  +20.8 / +244.9 / +312.4
Hold slack, SS / TT / FF (ps)                  +30.3 / +18.9 / +11.1    +32.8 / +20.1 / +11.5    +16.6 / +9.5 / +5.4
Setup slack, ``shift``, SS (ps)                +497.7                   +502.4                   +509.3
Hold buffers                                   2,121                    1,817                    2,164
``core_clk`` insertion, skew, SS (ps)          288.2, 37.4              296.7, 42.0              297.4, 40.5
SLVT share (at most 28%)                       20.5%                    15.8%                    20.0%
Static IR drop, VDD / VSS                      1.119% / 1.225%          1.247% / 1.045%          1.069% / 0.983%
Update length (at most 8,300)                  7,928 cycles             7,928 cycles             7,928 cycles
=============================================  =======================  =======================  =======================

A clean ``make signoff`` of the six builds took 107 minutes on 10 threads and
about 17.2 GB of build folder (run 030). ``make handoff``, ``make check-views`` and
``make check-views-bad`` passed for all six in the same checkout, with each
model within 2.2 ps of its block (0.54 ps for the derivative).

Known limits
------------

The derivative's hold slack at FF is +5.4 ps, half of the block's, on the
scan input of a weight-store read register that the flow's repair left
under its margin; the cause was not analyzed. Four SRAM inputs of its
eastern weight columns show a hold estimate error of up to 18.0 ps, over
the 15 ps margin of the SRAM inputs, and keep at least +32.7 ps. Its lane
synthesized to 6% more cells than the block's with the same RTL, which was
not analyzed. Its synthesis and a trial placement ran before its plan was
reviewed. The grade's SLVT share rests on the recovery stage. The limits of
release 1.4 (typical-only SRAM timing and no SRAM layout, one set of
extraction rules, a sample of DRC windows, the clock-path slew measured but
not judged, no MTBF, surviving mutants 5, 8 and 22) hold for all six builds.

Release 1.4
===========

Release 1.4 of Aludra-FPE is commit f87d259. Its sign-off run was made at
commit a78a202 (run 027), and the commits after it change documents, records
and pictures only. It adds a 1.3 GHz speed grade of the block, for a 5.2 GS/s
converter clock divided by four: revision 02 of the function at 769 ps, on
the release 1.3 base's die, macro places, pins, clock entry, power grid and
bumps. The four 1.2 GHz revisions of release 1.3 are rebuilt unchanged, byte
for byte, and signed off again in the same call. The RTL is release 1.3's.

Changes
-------

The changes of release 1.4 are listed below. The specification gives the
plan (section 1.3 GHz grade), the design review its findings G1 to G12, and
runs 025 to 027 the layouts and the release run.

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
Grade                  ``make grade`` (``GRADE=1300``) runs the block's stages on
                       revision 02 at 769 ps in folders of its own: grade
                       constraints that set the period and source the block's,
                       ``flow/config_1300.mk`` that includes the block's
                       settings, synthesis at the high effort
Threshold recovery     a stage on a copy of the grade's routed database swaps
                       1,753 SLVT logic cells with at least 40 ps of setup slack
                       back to LVT, taking the SLVT share from 31.0% to 27.0%
                       with no wire changed
Sign-off               ``signoff/aludra_fpe_1300.toml`` with the locked grade
                       limits; the settings that both configurations share
                       moved to ``signoff/common.toml``; ``make signoff``,
                       ``make handoff`` and ``make check-views`` cover five
                       builds
Checks                 the floorplan check takes the grade's own starting
                       utilization (47.2%); the spare script moves a cluster
                       point between two facing macros to the free edge above
                       or below; placement and path reports list setup
                       endpoints by path class; the clock check measures the
                       clock-path slew at every corner and mode
Verification           the six unit testbenches run from make and in CI
                       (``make check-units``, ``check-units-bad``), the
                       crossing bench for both revisions and at 769 ps
CI                     the grade through synthesis, placement, the floorplan
                       check, the equivalence proof and the early sign-off run
=====================  ==========================================================

Results
-------

The figures below come from the record runs (run 026 for the grade, run 024
for the 1.2 GHz revisions, whose layouts run 027 rebuilt byte for byte) and
from the path reports and checks on the same layouts.

=============================================  =======================  =======================
Figure                                         Release 1.3, base        1.3 GHz grade
=============================================  =======================  =======================
Sign-off verdict, ``--release``                SIGNOFF PASS             SIGNOFF PASS
Core clock                                     833 ps                   769 ps
Function                                       revision 01              revision 02
Die (31,330 to 32,000 µm²), start              31,651 µm², 47.08%       31,651 µm², 47.17%
Placed cells (at most 44,000 and 47,000)       42,752                   44,364
Spare cells, clusters                          622, 44                  674, 48
Standard-cell power (16.0 and 18.0 mW)         15.07 mW                 16.05 mW
Setup slack, ``func``, SS / TT / FF (ps)       +23.3 / +232.6 / +288.6  +22.6 / +209.1 / +251.0
Hold slack, SS / TT / FF (ps)                  +30.3 / +18.9 / +11.1    +32.8 / +20.1 / +11.5
Setup slack, ``shift``, SS (ps)                +497.7                   +502.4
Hold buffers                                   2,121                    1,817
Global route overflow                          2 edges on M6            none
Worst stream port slack at 330 ps, SS          +130.2 ps                +120.2 ps
``core_clk`` insertion, skew, SS (ps)          288.2, 37.4              296.7, 42.0
Clock-pin slew at TT                           34.2 ps                  30.8 ps
SLVT share (at most 28%)                       20.5%                    27.0%
Static IR drop, VDD / VSS                      1.119% / 1.225%          1.248% / 1.045%
Update length (at most 8,300)                  7,928 cycles             7,928 cycles
=============================================  =======================  =======================

The four 1.2 GHz revisions keep every figure of release 1.3. Their shift-mode
setup at SS, which release 1.3's README gave as "met" for ``metal`` and
``eco-metal``, is +497.7 ps in ``base``, ``eco`` and ``metal`` and +498.6 ps in
``eco-metal``. A clean ``make signoff`` of the five builds took 82 minutes on
12 threads and 14.2 GB of build folder (run 027).

Known limits
------------

The grade's SLVT share rests on the recovery stage, because the repair at
769 ps took SLVT on paths that end with slack (31.0% before it). The hold
buffers fell from 2,121 to 1,817, which was not analyzed by endpoint class.
The clock-path slew is measured at every corner and mode but judged only by
sign-off at TT, where the clock pins read 30.8 ps; the SRAM clock buffers'
outputs read 97 ps at SS in the grade as in the block. The kit gives no
metastability data, so no MTBF is given for the synchronizers at the clock
ratio of 4.3. The plan of the grade was reviewed after its first trial
layout (run 025). The limits of release 1.3 (typical-only SRAM timing and no
SRAM layout, one set of extraction rules, a sample of DRC windows, mutants 5,
8 and 22) hold for the grade too.

Release 1.3
===========

Release 1.3 of Aludra-FPE is commit 62575fd. Its sign-off runs were made at commit
dde28fd (run 024), and the commits after it change documents, records and
pictures only. It lays the base out again with 622 spare cells in 44
clusters, runs the I/O ECO unchanged on it, and makes the first late change
of the block's function, revision 02, by metal only on both: UPDATES and
DROPS saturate at 0xFFFF until the next core reset, and ID reads
0x4650_4502. The block now has four revisions (``base``, ``eco``, ``metal``
and ``eco-metal``), all on release 1.2's outline, pins and bump map. The
default build is release 1.2's design, and release 1.2 stays buildable from
its commit, ce48d38.

Changes
-------

The changes of release 1.3 are listed below. The specification gives the
plan (section Late changes), the design review its findings L1 to L13, and
runs 022 to 024 the layouts and the release runs.

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
RTL                    revision 02 under the project define ``FPE_REV_02``, off
                       by default; ``designs/rev02.json`` sets it for the RTL
                       and the bench, whose ``ID_VALUE`` follows it
Verification           unit testbench of the status counters for both
                       revisions (``make check-counters``, and
                       ``check-counters-bad`` with the saturating expectation on
                       the default RTL); bench, coverage and mutants of
                       revision 02 in CI
Layout                 ``flow/spares.tcl`` places 30 grid, 5 control and 9 gap
                       clusters of spare cells just before detailed placement
Metal-only stage       ``make metal`` and ``make eco-metal``: the patch found
                       and checked by simulation, spares reconnected from
                       their ties, only the 32 changed nets routed on M2 and
                       M3 with every other net held, spliced into the
                       signed-off DEF
Checks                 the floorplan check counts each spare cluster and the
                       largest register distance (``make check-spares-bad``);
                       ``make check-metal`` compares each metal-only layout
                       with its start (``check-metal-bad``,
                       ``check-metal-patch-bad``); the path report gives the
                       counters and the read data bits in every revision
Sign-off               configurations ``metal`` and ``eco-metal`` with the
                       same limits, a frozen table (base layers, clock tree,
                       ports, pins, pin order, outline, layers V3 and M4 to M9)
                       and goals of no added, removed, moved or resized cell
                       and at most 32 rerouted nets; ``make signoff``,
                       ``make handoff`` and ``make check-views`` cover all four
=====================  ==========================================================

Results
-------

The figures below come from the record runs of run 024 and from the path
reports on the same layouts. Release 1.2's figures are those of run 021.

=============================================  =======================  =======================  =======================  =======================  =======================
Figure                                         Release 1.2, base        base                     eco                      metal                    eco-metal
=============================================  =======================  =======================  =======================  =======================  =======================
Sign-off verdict, ``--release``                SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Die (31,330 to 32,000 µm²)                     31,651 µm²               31,651 µm²               31,651 µm²               31,651 µm²               31,651 µm²
Placed standard cells (at most 44,000)         42,875                   42,752                   42,752                   42,752                   42,752
Spare cells, used                              none                     622, 0                   622, 0                   622, 14                  622, 14
Standard-cell power (at most 16.0 mW)          15.16 mW                 15.07 mW                 15.08 mW                 15.07 mW                 15.08 mW
Setup slack, func, SS (ps)                     +26.3                    +23.3                    +23.3                    +23.3                    +23.3
Hold slack, FF (ps)                            +11.6                    +11.1                    +11.0                    +11.1                    +11.0
Worst stream port slack at the budget, SS      +140.1 ps (330)          +130.2 ps (330)          +29.1 ps (417)           +130.2 ps (330)          +30.1 ps (417)
UPDATES, DROPS bits, setup SS (ps)             +242.9, +245.6           +242.9, +245.6           +242.9, +245.6           +106.7, +123.5           +106.7, +123.5
``core_clk`` insertion, skew, SS (ps)          294.8, 48.2              288.2, 37.4              288.2, 37.4              as base                  as eco
Static IR drop, VDD / VSS                      1.103% / 1.135%          1.119% / 1.225%          1.119% / 1.225%          as base                  as eco
Cells added, removed, moved, resized           not applicable           not applicable           0, 0, 1, 1               0, 0, 0, 0               0, 0, 0, 0
Nets rerouted                                  not applicable           not applicable           70                       32                       32
Masks that differ from the start               not applicable           not applicable           all                      M1, V1, M2, V2, M3       M1, V1, M2, V2, M3
=============================================  =======================  =======================  =======================  =======================  =======================

Known limits
------------

The SRAMs have typical timing only and no layout, the SS and FF parasitics
come from one set of extraction rules, the DRC deck judges a sample of the
die's windows at each run, and mutants 5, 8 and 22 survive, in both
revisions of the function. The ECO's ``m_wt_tready`` path keeps +29.1 ps at
417 ps, 19.1 ps less than in release 1.2, because the hold repair of the
new base put a buffer on one branch of the ready net. Spare flops stand only
in the five control clusters, and the metal-only change leaves the register
file's cluster without AOI21, NAND3 or NOR2.

Release 1.2
===========

Release 1.2 of Aludra-FPE is commit ce48d38. Its sign-off runs were made at
commit 14bd75e (run 021), and the commits after it change documents only. It
is a derivative of release 1.1 with a new outline:
the core is derived again from the release 1.1 netlist at 47% starting
utilization, and both revisions are laid out, signed off and handed off on
it. The RTL is that of release 1.1. The block's footprint differs from
releases 1.0 and 1.1, so a top level planned for them must be planned again
(integration notes, section Power and bumps and section Pins). Release 1.1
stays buildable from its commit, 0ab9d44.

Changes
-------

The changes of release 1.2 are listed below. The specification gives the
plan (sections Floorplan and Power grid), the design review its findings F1
to F10, and runs 020 and 021 the trials and the release runs.

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
Outline                core of 3945 sites by 526 rows (213.03 × 142.02 µm), die
                       217.89 × 145.26 µm (31,651 µm²), 47.1% at the floorplan
Floorplan              set A 12 µm from the west edge; a 46 µm channel to set B;
                       weight banks packed against the east edge with 12 µm pin
                       channels, so the lane has one field between set B and W0
                       and north of the banks; working-set columns centred with
                       0.78 µm to each core edge
Power grid             bump lattices on shared rows centred on the core, VSS
                       offset 25 µm east-west from VDD; grid unchanged
Layout                 the ``m_wt_tready`` net is kept from repair until global
                       routing ends, so that the ECO's buffer stays the port's
                       one load
Checks                 the floorplan check holds the starting utilization to
                       46.5% to 47.5% again; ``make check-utilization-bad``
                       shows it failing on release 1.1's core (46.0%) and on a
                       core 3% smaller (48.5%)
Sign-off               the locked limits of release 1.2 (die 31,330 to
                       32,000 µm², at most 44,000 cells and 16.0 mW); the ECO's
                       changed-cell share counts against the new base
ECO                    none: the ECO script ran unchanged on the new base
=====================  ==========================================================

Results
-------

The figures below come from the record runs of run 021, whose layouts the
clean-checkout ``make signoff`` of commit 14bd75e rebuilt byte for byte with
SIGNOFF PASS in both revisions, and from the path report on those layouts. Release 1.1's figures are those of run 019.

=============================================  =======================  =======================  =======================
Figure                                         Release 1.1, base        Release 1.2, base        Release 1.2, ECO
=============================================  =======================  =======================  =======================
Sign-off verdict, ``--release``                SIGNOFF PASS, both       SIGNOFF PASS             SIGNOFF PASS
Die (31,330 to 32,000 µm²)                     32,361 µm²               31,651 µm²               31,651 µm²
Starting utilization (46.5% to 47.5%)          46.0%                    47.1%                    47.1%
Placed standard cells (at most 44,000)         42,728                   42,875                   42,875
Standard-cell power (at most 16.0 mW)          15.23 mW                 15.16 mW                 15.16 mW
Hold buffers (scan inputs alone)               2,673 (337)              2,814 (378)              2,814 (378)
Setup slack, func, SS / TT / FF (ps)           +23.7 / +240.1 / +321.1  +26.3 / +236.9 / +286.3  +26.3 / +145.3 / +195.6
Hold slack, func, SS / TT / FF (ps)            +26.5 / +17.9 / +11.3    +28.2 / +17.9 / +11.6    +27.7 / +17.9 / +11.6
Setup slack, shift, SS (ps)                    +491.1                   +497.9                   +497.3
TNS, every corner and mode                     0                        0                        0
Worst stream port slack at the budget, SS      +197.4 ps (330)          +140.1 ps (330)          +48.2 ps (417)
Worst clock gate enable slack, SS (ps)         +225.6                   +265.0                   +265.0
``core_clk`` insertion, SS / TT / FF (ps)      304.0 / 234.5 / 198.4    294.8 / 227.1 / 191.2    same
``core_clk`` skew, SS (ps)                     45.4                     48.2                     48.2
Clock-pin slew at TT (ps)                      33.3                     34.3                     34.3
Static IR drop, VDD / VSS                      0.908% / 1.114%          1.103% / 1.135%          same
SLVT share                                     21.1%                    19.3%                    19.3%
Placed utilization                             47.7%                    47.9%                    47.9%
ECO cells added, resized, moved                0, 1, 1 (0.004%)         not applicable           0, 1, 1 (0.0047%)
Equivalence with the base                      equal, strict mode       not applicable           equal, strict mode
=============================================  =======================  =======================  =======================

Known limits
------------

The SRAMs have typical timing only and no layout, the SS and FF parasitics
come from one set of extraction rules, the DRC deck judges a sample of the
die's windows at each run, and mutants 5, 8 and 22 survive, as in release 1.1.
The ``m_wt_tready`` port keeps less slack than in release 1.1 (+48.2 ps at
417 ps in the ECO against +100.4 ps), because the hold repair now buffers the
ready net behind ``input702``.

Release 1.1
===========

Release 1.1 of Aludra-FPE is commit 0ab9d44, which adds this section. Its sign-off
runs were made at commit 3974126 (run 019), and the commits after it change
documents, the tool notes and the path report only. It recovers standard-cell area and power
in both revisions of release 1.0, with every other target kept, and both
revisions are signed off again.

Changes
-------

The changes of release 1.1 are listed below. The specification gives the
plan (sections Clock gating, Scan, Hold fixing and Threshold voltages), the
design review its findings A1 to A11.

=====================  ==========================================================
Area                   Change
=====================  ==========================================================
RTL                    26 new clock gates behind the ``clock_gate`` wrapper: the
                       lane's pipeline, pass settings, ring entries, error energy,
                       error power and held weight, each FIFO entry, the framer's
                       write data and skid entries, the weight store's read data
                       and the core-side status holding register. Registers with
                       a reset stay on the free clock.
Layout                 gates with more than 600 registers copied before the clock
                       tree; scan chains stitched again leaf by leaf after the
                       tree; SRAM clock buffers two levels above the leaf; hold
                       margin 14 ps from the measured error of the flow's
                       estimate, SRAM inputs 1 ps more; the ECO's 417 ps kept on
                       ``m_wt_tready`` in the base's flow constraints
Checks and reports     ``make diagnose``; clock gate enables in the path report;
                       the path report reads the parasitics before the
                       constraints; the floorplan check holds the starting
                       utilization to at most 48% of the frozen outline
Sign-off               two new goals in the locked limits (placed cells and
                       standard-cell power); ``make signoff`` runs with the
                       release bars
ECO                    none: the ECO script ran unchanged on the new base
=====================  ==========================================================

Results
-------

The figures below come from the clean-checkout ``make signoff`` of commit
3974126 (run 019), whose layouts are those of the record runs, and from the
path report at commit 02bcf52 on those layouts. Release 1.0's figures are
those of runs 015 and 016.

=============================================  =======================  =======================  =======================
Figure                                         Release 1.0              Release 1.1, base        Release 1.1, ECO
=============================================  =======================  =======================  =======================
Sign-off verdict, ``--release``                SIGNOFF PASS, both       SIGNOFF PASS             SIGNOFF PASS
Placed standard cells (at most 46,300)         48,213                   42,728                   42,728
Standard-cell power (at most 19.5 mW)          21.74 mW                 15.23 mW                 15.24 mW
Clock, registers, logic (mW)                   4.40, 10.78, 6.57        3.04, 6.11, 6.08         3.04, 6.11, 6.08
Synthesized cells                              40,363                   36,825                   36,825
Registers behind a gate                        1,392 of 6,627           5,135 of 6,627           5,135 of 6,627
Hold buffers (scan inputs alone)               3,799 (1,688)            2,673 (337)              2,673 (337)
Setup slack, func, SS / TT / FF (ps)           +27.0 / +239.0 / +290.8  +23.7 / +240.1 / +321.1  +23.7 / +180.7 / +224.3
Hold slack, func, SS / TT / FF (ps)            +29.9 / +19.5 / +9.8     +26.5 / +17.9 / +11.3    +26.6 / +17.9 / +11.3
Setup slack, shift, SS (ps)                    +513.3                   +491.1                   +491.2
TNS, every corner and mode                     0                        0                        0
Worst stream port slack at the budget, SS      +142.8 ps (330)          +197.4 ps (330)          +100.4 ps (417)
Worst clock gate enable slack, SS (ps)         not reported             +225.6                   +225.1
``core_clk`` insertion, SS / TT / FF (ps)      294.7 / 226.7 / 192.3    304.0 / 234.5 / 198.4    same
``core_clk`` skew, SS (ps)                     40.3                     45.4                     45.4
Clock-pin slew at TT (ps)                      44.5                     33.3                     33.3
Static IR drop, VDD / VSS                      0.898% / 1.117%          0.908% / 1.114%          same
SLVT share                                     20.9%                    21.1%                    21.1%
Placed utilization                             49.2%                    47.7%                    47.7%
ECO cells added, resized, moved                0, 1, 1 (0.004%)         not applicable           0, 1, 1 (0.004%)
Equivalence with the base                      equal, strict mode       not applicable           equal, strict mode
View check (LEF and model)                     within 1.8 / 0.8 ps      within 2.1 ps            within 0.4 ps
=============================================  =======================  =======================  =======================

The power is that of the workload run at TT, with the SRAMs aside; with them
the block draws 143.0 mW (149.5 mW in release 1.0). The worst stream port of
both revisions is ``m_wt_tready`` to the FIFO pop.

What was run and what was not
-----------------------------

The clean-checkout ``make signoff`` rebuilt both revisions from an empty build
folder and ran the sign-off with the release bars, the project's own checks,
the path reports and the ECO's equivalence proof. ``make check-views`` and
``make check-views-bad`` ran on both view sets, and ``make diagnose`` on the
release layout. The following were not run or not judged:

- No equivalence proof compares the gated RTL with release 1.0's. The gating
  rests on the locked testbench on the RTL and on both netlists, the unit
  testbenches and sign-off's equivalence of each netlist with the RTL.
- The hold margin rests on the error of the flow's estimate on two layouts;
  the largest error on the release layout (15.9 ps at a D pin) lies on an
  endpoint with over 40 ps of sign-off slack.
- The DRC deck judges a sample of 69 of the die's 345 windows in each run.
- The SRAMs have no layout and typical-only timing views, as in release 1.0.

Open points
-----------

- The frozen outline holds the smaller netlist at 46.0% starting utilization,
  against the requirement's 47% (46.9% in release 1.0).
- Three mutants survive (5, 8 and 22), argued in the testbench notes; the
  equivalence jobs of 5 and 22 end without an answer.
- The clock gates are the RVT ``ICGx1_ASAP7_75t_R`` of release 1.0; no larger
  gate was tried.

Release 1.0
===========

Release 1.0 of Aludra-FPE is commit 42a342b, which adds these notes. Its sign-off
runs were made at commit 3be1218, and the commits after it change documents
only. It delivers the
feedback path estimator block in two revisions, both signed off: the base,
with the weight stream on the north edge and 330 ps stream budgets, and the
ECO revision, made by a script on the base's signed-off database, with the
weight stream on the east edge and 417 ps budgets.

Contents
--------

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
-------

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
-----------------------------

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
-----------

Each point below is known and left as it is, with its reason.

- FF hold has the smallest margin (+9.8 ps base, +9.7 ps ECO) on the sample
  stream input registers, whose inputs have no minimum outside delay.
- 3,799 hold buffers, 1,688 of them on scan inputs alone and about 1,630 at
  the SRAM inputs. Release 1.0 gave "about 6,000", the figure of run 001;
  the count was corrected in release 1.1 (run 017).
- The ECO's output wires run 38.6 to 116.3 µm to the east edge, with a slew of
  up to 122 ps at the pin, because the output buffers stay where the base put
  them.
- The clock trunk takes about 100 ps at SS against the plan's 90 ps share,
  while the whole insertion stays within its target.
- The shift mode's clock check lifts the case analysis on ``scan_en``, because
  the timer passes no edge through a clock gate held open.
