# Aludra-FPE

Aludra-FPE is the frequency-domain block-LMS feedback path estimator of a
four-band cable-node transmit linearizer. For each band it adapts a 512-bin
overlap-save filter from one forward window and one feedback block at a
time, so that the DPD coefficient engine can align and equalize its
captures. It is one flat ASAP7 block clocked at 1.2 GHz, with 42,752
placed cells (622 of them spare cells) and 13 SRAM macros on a die of
217.89 x 145.26 um, written in SystemVerilog and laid out with
OpenROAD-flow-scripts and hook scripts of its own. It is delivered in four
revisions: the base, with the weight stream on the north edge and 330 ps
stream budgets; an ECO revision made by a script on the base's signed-off
database, with the weight stream on the east edge and 417 ps budgets; and
`metal` and `eco-metal`, which make revision 02 of the function (saturating
status counters, ID 0x4650_4502) on those two layouts by metal only. A
fifth build, the 1.3 GHz grade, lays out revision 02 at 769 ps on the base's
die, pins and bumps, for a 5.2 GS/s converter clock divided by four. A
sixth, the 256x64 derivative, lays out revision 02 at 1.2 GHz with its
weight store in eight 256x64 SRAMs instead of four 256x128, 17 macros on
the base's die, pins and bumps, for a chip whose memory list lacks the
256x128.

![Unit map of the routed base layout: SRAMs, cells by unit, spare clusters and the clock trunk](doc/aludra_fpe_units.png)

The picture (`make readme-image`) shows the 13 SRAMs, the standard cells
coloured by unit, the 44 spare clusters and the clock trunk from the
southwest corner pin to its tap. The routed layout with its wires is in
[doc/layout.png](doc/layout.png), and the 32 nets that revision 02 changes
in [doc/aludra_fpe_metal_nets.png](doc/aludra_fpe_metal_nets.png)
(`make metal-image`). The unit maps of the 1.3 GHz grade and of the 256x64
derivative are in [doc/aludra_fpe_1300_units.png](doc/aludra_fpe_1300_units.png)
(`make grade-image`) and
[doc/aludra_fpe_256x64_units.png](doc/aludra_fpe_256x64_units.png)
(`make derivative-image`).

## Status

Release 1.5 adds the 256x64 derivative, runs the grade's threshold recovery
to its slack floor, and builds the four 1.2 GHz revisions of release 1.3
again, unchanged. A clean checkout of commit 607688b built with `make signoff
NUM_CORES=10` (run 030) gave **SIGNOFF PASS** with `--release` for all six
builds in one call, with every locked goal and the metal-only revisions'
goals met, and the project's own checks (scan shift through every chain,
four-state, clock insertion and skew at every corner and mode with the
clock-path slew measured there too, SLVT share, floorplan with the outline,
keep-outs, macro orientation, pin sides, spare reach and starting
utilization), the path reports, the ECO's equivalence proof and the
comparison of each metal-only layout with its start all passed. The call
took 107 minutes on 10 threads and left 18.6 GB in the build folder,
1.4 GB of it the hand-off views made in the same clone, so a clean sign-off
needs at least 19 GB of free disk. Every netlist and
DEF came out byte for byte as in the working build whose record runs wrote
runs/signoff.csv: the four 1.2 GHz layouts and the grade's layout before
its recovery stage as in release 1.4, the grade's after the stage as in
run 028, and the derivative's as in run 029. The tables below give the
figures of those record runs and of `make report-paths` on the same
layouts. Nothing is pending.

### 1.2 GHz revisions

| Target | Limit | base | eco | metal | eco-metal | Source |
|---|---|---|---|---|---|---|
| Die area, 3:2 at 46.5% to 47.5% start | 31,330 to 32,000 um2 | 31,651 um2, 47.1% start | same | same | same | sign-off goals, `check-floorplan` |
| Placed standard cells, spares included | 44,000 | 42,752 (42,875 in 1.2) | 42,752 | 42,752 | 42,752 | sign-off goals |
| Standard-cell power, workload run at TT | 16.0 mW | 15.07 mW | 15.08 mW | 15.07 mW | 15.08 mW | sign-off goals |
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | 833 ps | +23.3 ps | +23.3 ps | +23.3 ps | +23.3 ps | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +11.1 ps (FF) | +11.0 ps | +11.1 ps | +11.0 ps | sign-off slack |
| Shift mode setup (10 ns), SS / TT / FF | 0 ps | +497.7 / +579.9 / +624.2 ps | +497.7 / +580.6 / +623.5 ps | +497.7 / +580.6 / +624.2 ps | +498.6 / +580.6 / +623.5 ps | sign-off slack (run 027) |
| Sample stream inputs | 330 ps / 417 ps | +259.5 ps | +172.4 ps | +259.5 ps | +173.4 ps | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop | 330 ps / 417 ps | +130.2 ps | +29.1 ps | +130.2 ps | +30.1 ps | `make report-paths` |
| Weight stream outputs | 330 ps / 417 ps | +327.6 ps (north) | +203.1 ps (east) | +327.6 ps | +202.2 ps | `make report-paths` |
| UPDATES and DROPS counter bits, SS | 833 ps | +242.9, +245.6 ps | same | +106.7, +123.5 ps | same as metal | `make report-paths` |
| `core_clk` insertion delay | 350 ps | 288.2 ps SS, 224.5 TT, 191.3 FF | same | same | same | `make checks` |
| `core_clk` skew, SRAM clock pins included | 80 ps | 37.4 ps SS | same | same | same | `make checks` |
| Clock-pin slew at TT | 60 ps | 34.2 ps | 34.2 ps | 34.2 ps | 34.2 ps | sign-off clocks |
| SLVT share | 28% of cells | 20.5% | 20.5% | 20.5% | 20.5% | `make checks` |
| Static IR drop per rail | 2% | VDD 1.119%, VSS 1.225% | same | same | same | sign-off ir |
| Update length | 8,300 cycles | 7,928 (`LANES = 1`) | same | same | same | testbench workload run |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | passed, survivors 5, 8 and 22 | same | same, on revision 02 | same | sign-off coverage, mutants |
| Changes against the start: cells added, removed, moved, resized | ECO 4%; metal 0 | | 0, 0, 1, 1 (0.0047%) | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen, goals |
| Nets rerouted | ECO 70; metal 32 | | 70 | 32 | 32 | sign-off goals |
| Masks that differ from the start | M8, M9 and vias at least | | | M1, V1, M2, V2, M3 | M1, V1, M2, V2, M3 | sign-off frozen layers |
| Equivalence | proved | with the RTL | with the base | with revision 02 | with revision 02 | sign-off equiv, rtl; `make eco-equivalence` |

The port rows give the worst slack of each group at SS against the
revision's budget. TNS is zero at every corner in both modes. The IR figure
includes the specification's macro powers (4 mW for each 128x64, 6 mW for
each 256x128 and 2 mW for the 256x32), so the drop is taken at 142.8 mW.
Release 1.3's README gave "met" for the metal-only revisions' shift setup;
the figures above come from their sign-off in run 027.

### 1.3 GHz grade

The grade's figures come from its record run after the recovery to the
floor (`build/runs/r15-1300-rec`, made at commit 4498a82 on the layout of run 028, which run 030
rebuilt byte for byte), from `make checks VARIANT=1300` and from `make
report-paths VARIANT=1300`.

| Target | Limit | 1.3 GHz grade | Source |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | run 030 |
| Die area, release 1.3 base's die and floorplan | 31,330 to 32,000 um2 | 31,651 um2, 47.17% start | sign-off goals, `check-floorplan` |
| Placed standard cells, spares included | 47,000 | 44,364 (674 spares) | sign-off goals |
| Standard-cell power, workload run at TT | 18.0 mW | 15.87 mW (16.05 before the recovery to the floor) | sign-off goals |
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | 769 ps | +22.7 ps (TT +209.1, FF +251.0) | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +11.5 ps (FF) | sign-off slack |
| Shift mode setup (10 ns), SS / TT / FF | 0 ps | +502.4 / +586.6 / +626.7 ps | sign-off slack |
| Sample stream inputs | 330 ps | +192.5 ps | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop | 330 ps | +120.2 ps | `make report-paths` |
| Weight stream outputs | 330 ps | +227.6 ps (north) | `make report-paths` |
| UPDATES and DROPS counter bits, SS | 769 ps | +84.1, +121.9 ps | `make report-paths` |
| `core_clk` insertion delay | 350 ps | 296.7 ps SS, 224.1 TT, 189.9 FF | `make checks` |
| `core_clk` skew, SRAM clock pins included | 80 ps | 42.0 ps SS, 26.6 TT, 24.5 FF | `make checks` |
| Clock-pin slew at TT | 60 ps | 30.8 ps | sign-off clocks |
| SLVT share | 28% of cells | 15.8% (31.0% before the recovery stage) | `make checks` |
| Static IR drop per rail | 2% | VDD 1.247%, VSS 1.045% | sign-off ir |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing, `check-floorplan` |
| Update length | 8,300 cycles | 7,928 (`LANES = 1`) | testbench workload run |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | passed, survivors 5, 8 and 22 | sign-off coverage, mutants |
| Equivalence | proved | with revision 02's RTL | sign-off equiv, rtl; `make flow-ci-grade` |

The grade is built by `make grade`: synthesis of revision 02 at 769 ps, the
block's layout flow with `flow/config_1300.mk`, and a stage on a copy of the
routed database (`flow/vt_recovery.tcl`) that swaps SLVT logic cells back to
LVT down to a setup slack floor of 40 ps, 6,708 cells, changing only implant
layers. The specification (section 1.3 GHz grade) gives the plan and the
path budgets by class, the design review the findings G1 to G12, runs 025,
026 and 028 the layouts and the recovery, and the integration notes (section
1.3 GHz grade) what a top level sees. No ECO of timing was needed.

### 256x64 derivative

The derivative's figures come from its record run (`build/runs/r15-256x64-rec`
on the layout of run 029, made at commit fd42dcb, which run 030 rebuilt byte
for byte), from `make checks VARIANT=256x64` and from `make report-paths
VARIANT=256x64`.

| Target | Limit | 256x64 derivative | Source |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | run 030 |
| Die area, 3:2 at 46.5% to 47.5% start | 31,000 to 32,600 um2 | 31,651 um2, 47.28% start | sign-off goals, `check-floorplan` |
| Macros | 17 | 8 x 128x64, 8 x 256x64, 1 x 256x32 | `check-floorplan` |
| Placed standard cells, spares included | 44,900 | 43,935 (648 spares in 46 clusters) | sign-off goals, `check-floorplan` |
| Standard-cell power, workload run at TT | 16.0 mW | 15.14 mW | sign-off goals |
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | 833 ps | +20.8 ps (TT +244.9, FF +312.4) | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +5.4 ps (FF; SS +16.6, TT +9.5) | sign-off slack |
| Shift mode setup (10 ns), SS / TT / FF | 0 ps | +509.3 / +587.0 / +628.3 ps | sign-off slack |
| Sample stream inputs | 330 ps | +263.9 ps | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop | 330 ps | +189.3 ps | `make report-paths` |
| Weight stream outputs | 330 ps | +287.1 ps (north) | `make report-paths` |
| UPDATES and DROPS counter bits, SS | 833 ps | +170.6, +216.0 ps | `make report-paths` |
| `core_clk` insertion delay | 350 ps | 297.4 ps SS, 227.2 TT, 190.7 FF | `make checks` |
| `core_clk` skew, all 17 SRAM clock pins included | 80 ps | 40.5 ps SS, 33.0 TT, 30.2 FF | `make checks` |
| Clock-pin slew at TT | 60 ps | 33.8 ps | sign-off clocks |
| SLVT share | 28% of cells | 20.0% | `make checks` |
| Static IR drop per rail, 3 mW for each 256x64 | 2% | VDD 1.069%, VSS 0.983% | sign-off ir |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing, `check-floorplan` |
| Update length | 8,300 cycles | 7,928 (`LANES = 1`) | testbench workload run |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | passed, survivors 5, 8 and 23 (the block's 5, 8 and 22) | sign-off coverage, mutants |
| Equivalence | proved | with its RTL (revision 02, eight-bank store) | sign-off equiv, rtl; `make flow-ci-derivative` |

The derivative is built by `make derivative`: synthesis of revision 02 with
the define `FPE_WEIGHT_256X64`, which picks the eight-bank weight store at
the top level, and the block's layout flow with `flow/config_256x64.mk`.
Bin k of band b lies in bank k[2:0] at word {b, k[8:3]}, so the two banks of
each bank pair take every access of the block's 256x128 bank together, and
the schedule of the block keeps every single-port bank free of a read and a
write in one cycle, which an assertion in the store checks. The floorplan
stacks the two banks of each pair in one of the block's four weight columns.
The specification (section 256x64 derivative) gives the plan, the design
review the findings D1 to D5, run 029 the layout, and the integration notes
(section 256x64 derivative) what a top level sees. The first routed layout
met every target, so no ECO of timing was needed.

The spares are 30 grid clusters, 5 control clusters at the control units
and 9 gap clusters, 622 cells in all, placed just before detailed placement;
every register lies within 22.8 um of a cluster. Revision 02 reconnects 14
of them and routes 32 nets on M2 and M3, with every other net byte for byte
as in its start. The specification (section Late changes) gives the plan,
the design review the findings L1 to L13, run 022 the spares and run 023
the metal-only change.

Open points that no check fails:

- The derivative's hold slack is +5.4 ps at FF, against +11.1 ps in the
  block. Its worst endpoint, the scan input of a weight-store read register,
  was left by the flow's repair at +8.9 ps by its own estimate, under the
  14 ps margin; why the repair stopped there was not analyzed.
- Four SRAM inputs of the derivative's eastern weight columns show a hold
  estimate error of up to 18.0 ps, over the 15 ps margin of the SRAM inputs;
  each keeps at least +32.7 ps at sign-off.
- The derivative's lane synthesized to 16,836 cells against 15,777 in the
  block's revision 02, with the same RTL and constraints; the cause was not
  analyzed. Its global route left one edge one track over its adjusted
  capacity, with free tracks, and routed clean.
- A synthesis and trial placement of the derivative ran before its plan was
  reviewed (run 029), as the grade's first layout had before its review.
- The grade's SLVT share (15.8%) rests on the recovery stage on its routed
  database. The repair at 769 ps took SLVT also on paths that end with
  slack, and the routed grade held 31.0% before the stage.
- The grade holds 1,817 hold buffers against 2,121 in the block; why it
  needs fewer was not analyzed by endpoint class.
- The clock check measures the clock-path slew at every corner and mode but
  has no limit to judge it by, since the SDC sets none; sign-off judges the
  clock pins at TT (30.8 ps in the grade, 34.2 ps in the block, 33.8 ps in
  the derivative). An SRAM clock buffer's output reads about 97 ps at SS in
  every build.
- The kit gives no metastability data, so no MTBF is given for the
  synchronizers, which lose 64 ps of resolution time in the grade.
- The plan of the grade was reviewed after its first trial layout (run 025),
  not before any layout.

- The spares cost the ECO's `m_wt_tready` path 19.1 ps (+29.1 ps at
  417 ps, against +48.2 ps in release 1.2), because the hold repair of the
  new base put a buffer on one branch of the ready net. The worst setup
  slack fell by 3.0 ps, in the lane's scaling multiplier.
- Revision 02's read data path keeps +20.9 ps of hold at FF, 18.4 ps less
  than before, because the new decode from `haddr` is shorter than the read
  multiplexer. The UPDATES event net keeps an open end of old wire on M3.
- Spare flops stand only in the five control clusters; the change leaves
  the register file's cluster without AOI21, NAND3 or NOR2 (559 of 573
  spare gates and flops remain).
- The hold margin (14 ps, SRAM inputs 1 ps more) was measured again on the
  release 1.3 base, the grade and the derivative (specification, section
  Hold fixing). It covers every endpoint that sign-off leaves under 30 ps in
  all three, but one D pin of the base errs by 14.05 ps (it keeps +37.7 ps)
  and four SRAM inputs of the derivative by up to 18.0 ps.
- The DRC deck judges a sample of the die's windows at each run; the draws
  run so far found no marker, but some windows were never checked.
- The SRAM timing views exist at the typical corner only, so every path
  through an SRAM is an estimate with a 10% derate. The SRAMs have no layout:
  the GDS holds references to empty cells that the integrator must fill, and
  DRC and LVS took them as black boxes.
- The SS and FF parasitics come from one set of extraction rules.
- Three mutants survive (5, 8 and 22; 23 for 22 in the derivative's
  numbering), in both revisions of the function and in the derivative.
  Each is argued in the testbench notes (section Mutants) to change no
  port; mutant 8 is proved equivalent, while the equivalence jobs of 5 and
  22 end without an answer.
- The top-level bench never reaches 0xFFFF in UPDATES (65,535 updates); the
  saturation rests on the unit testbench of the counters and on sign-off's
  equivalence of the changed netlists with revision 02.

## Releases

Release 1.5 is commit 8556843, with its
[release notes](doc/release_notes.rst). Its sign-off run was made at commit
607688b (run 030), and the commits after it change documents, records and
pictures only. Release 1.4 is commit f87d259,
release 1.3 commit 62575fd, release 1.2 commit ce48d38,
release 1.1 commit 0ab9d44 and release 1.0 commit 42a342b. Each stays
buildable from its commit, and their notes follow those of release 1.5 in
the same file. Release 1.0's README gave "about 6,000 hold
buffers", the figure of run 001, where its layout held 3,799.

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the unit testbench of the status
counters in both revisions, the six unit testbenches with their bad-input
runs, the sign-off command's lock, design, bench, coverage and mutant checks
on the default design and on revision 02, the lock and design of the other
configurations, and, for the block, the 1.3 GHz grade and the 256x64
derivative, the flow through placement with the floorplan and spare checks,
the equivalence proof of the placed netlist and the early sign-off run on
the placed database (about 15 minutes on 4 cores).

`make signoff` rebuilds the four revisions, the grade and the derivative
from a clean checkout to GDS and runs, for each, the whole sign-off with the
release bars, the project's own checks and the path report, then the
equivalence proof of the ECO's routed netlist against the base's and the
comparison of each metal-only layout with its start (107 minutes on 10
threads and about 17.2 GB of build folder in run 030). A stage reruns only when the content of its
inputs changes. Other targets:

| Target | Result |
|---|---|
| `make final` | the base layout to GDS in `build/layout` |
| `make eco` | the ECO revision on the base's final database, to GDS in `build/eco` |
| `make synth-rev02` | revision 02's netlist, the reference of the metal-only revisions |
| `make metal`, `make eco-metal` | revision 02 by metal only on the base and the ECO, to GDS in `build/metal` and `build/eco-metal`, with the patch, the spare-use report and the changed nets |
| `make check-metal`, `make check-eco-metal` | each metal-only layout against its start: cells, held nets and changed layers |
| `make grade` | the 1.3 GHz grade: revision 02 synthesized at 769 ps, laid out in `build/layout_1300`, with the threshold recovery stage to GDS in `build/vt_1300` |
| `make GRADE=1300 place` (or `synth`, `final`, `eq`, `early`) | one stage of the grade, as for the block |
| `make flow-ci-grade` | the grade's placement, floorplan check, equivalence proof and early sign-off run |
| `make derivative` | the 256x64 derivative: revision 02 with the eight-bank weight store, laid out to GDS in `build/layout_256x64` |
| `make DERIVATIVE=256x64 place` (or `synth`, `final`, `eq`, `early`) | one stage of the derivative, as for the block |
| `make flow-ci-derivative` | the derivative's placement, floorplan check, equivalence proof and early sign-off run |
| `make check-counters` | the unit testbench of UPDATES and DROPS in both revisions |
| `make check-units`, `make check-units-bad` | the six unit testbenches, the crossing bench in both revisions and at 769 ps, the lane bench with both weight stores; each runner refusing a bad input, and the derivative's store assertion firing on a collision |
| `make handoff` | the views of the four revisions, the grade and the derivative in `build/handoff/REVISION` (`1300` for the grade, `256x64` for the derivative): GDS, abstract LEF, routed netlist, SS timing model, SPEF at SS and FF, SDC of both modes, clock insertion table; the ECO set also holds the script and its proof's log, and the metal-only sets the spare-use report and the changed nets |
| `make check-views` | holds each LEF to its DEF and each timing model to the block's own timing within 5 ps |
| `make eco-equivalence` | the ECO's routed netlist against the base's |
| `make report-paths VARIANT=base` | worst setup and hold paths, setup endpoints by path class, the stream port paths at 330 and 417 ps (330 ps alone for `VARIANT=1300` and `VARIANT=256x64`), the paths into the registers that revision 02 changes, and every clock gate's enable in both modes |
| `make diagnose` | hold buffers by endpoint class, power by unit and group, registers behind a gate, busy cycles and the error of the flow's hold estimate, from a layout and its sign-off run |
| `make checks VARIANT=eco` | the own checks on one revision (`VARIANT=1300` for the grade, `VARIANT=256x64` for the derivative) |
| `make grade-image`, `make derivative-image` | the unit maps of the grade and the derivative |

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator,
Yosys and Python 3 with NumPy and pytest. The synthesis, layout, simulation
and equivalence tools that the flow runs, their versions and the step each
one serves are listed in the [tool notes](tools/README.rst). `build/` is
made on first use; a link to a larger disk may stand in its place. Nothing
built is committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file, top `aludra_fpe` |
| `tb/` | the top-level testbench, the macro models and unit testbenches |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC by mode and interface |
| `flow/` | flow settings and hook scripts (floorplan, grid, scan, clock tree, repair, routing, views) |
| `eco/` | the ECO script, the ECO revision's constraints and the metal-only change's routing scripts |
| `designs/` | the design files of revision 02, the 1.3 GHz grade and the 256x64 derivative |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configurations of the four revisions, the grade and the derivative, their shared settings, and the locked limits of the block, the grade and the derivative |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
