# Aludra-FPE

Aludra-FPE is the frequency-domain block-LMS feedback path estimator of a
four-band cable-node transmit linearizer. For each band it adapts a 512-bin
overlap-save filter from one forward window and one feedback block at a
time, so that the DPD coefficient engine can align and equalize its
captures. It is one flat ASAP7 block clocked at 1.2 GHz, with 48,213
placed cells and 13 SRAM macros, written in SystemVerilog and laid out with
OpenROAD-flow-scripts and hook scripts of its own. It is delivered in two
revisions: the base, with the weight stream on the north edge and 330 ps
stream budgets, and an ECO revision made by a script on the base's signed-off
database, with the weight stream on the east edge and 417 ps budgets.

![Unit map of the routed base layout: SRAMs, cells by unit and the clock trunk](doc/aludra_fpe_units.png)

The picture (`make readme-image`) shows the 13 SRAMs, the standard cells
coloured by unit and the clock trunk from the southwest corner pin to its
tap. The routed layout with its wires is in [doc/layout.png](doc/layout.png).

## Status

Both revisions are signed off. The sign-off command gave **SIGNOFF PASS** for
the base and for the ECO revision, with `--release` for each, and the project's
own checks (scan shift, four-state, clock insertion and skew at every corner
and mode, SLVT share, floorplan and pin sides) passed on both layouts. The
ECO's routed netlist is proved equivalent to the base's. Nothing is pending.
The figures below come from the release runs of both revisions (run 015,
`runs/015_release.rst`) and from the project's own checks of the
clean-checkout `make signoff` (run 016), both at commit 3be1218.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 833 ps | +27.0 ps (func, SS) | +27.0 ps | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +9.8 ps (FF) | +9.7 ps (FF) | sign-off slack |
| Shift mode setup (10 ns) | 0 ps | +513.3 ps (SS) | +513.3 ps (SS) | sign-off slack |
| Sample stream inputs, west | 330 ps / 417 ps | +299.0 ps | +212.0 ps | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop | 330 ps / 417 ps | +142.8 ps | +49.0 ps | `make report-paths` |
| Weight stream outputs | 330 ps / 417 ps | +302.5 ps (north) | +179.3 ps (east) | `make report-paths` |
| `s_*_tready` outputs | 330 ps / 417 ps | +336.2 ps | +249.2 ps | `make report-paths` |
| AHB-Lite, south | 1.5 ns each way | met | met | sign-off slack |
| `core_clk` insertion delay | 350 ps (plan 330 ps derated) | 294.7 ps SS, 226.7 TT, 192.3 FF | same | `make checks` |
| `core_clk` skew, SRAM clock pins included | 80 ps | 40.3 ps SS | same | `make checks` |
| Clock-pin slew at TT | 60 ps | 44.5 ps | 44.5 ps | sign-off clocks |
| SLVT share | 28% of cells | 20.9% | 20.9% | `make checks` |
| Outline | 3:2, 47% start | 220.32 x 146.88 um, 46.9% | same | sign-off goals, `check-floorplan` |
| Static IR drop per rail | 2% | VDD 0.898%, VSS 1.117% | same | sign-off ir |
| Update length | 8,300 cycles | 7,928 (`LANES = 1`) | same | testbench workload run |
| Size | about 50,000 cells | 40,363 synthesized, 48,213 placed | same | sign-off size |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | 99.86% lines, 99.65% branches; 27/30, 19/20 | same | sign-off coverage, mutants |
| ECO cells added, resized or moved | 4% | | 0.004% (1 cell) | sign-off frozen, goals |

The port rows give the worst slack of each group at SS against the
revision's budget; the path report also times the base at 417 ps, where
`m_wt_tready` keeps +55.8 ps. The IR figure includes the specification's
macro powers: the sign-off run adds 4 mW for each 128x64, 6 mW for each
256x128 and 2 mW for the 256x32 to the SRAMs' own Liberty power, so the drop
is taken at 149.5 mW in all, against the plan's estimate of about 90 mW.

Open points that no check fails:

- The DRC deck judges a sample of 69 of the die's 345 windows at each run;
  the draws run so far found no marker, but some windows were never checked.
- FF hold has the smallest margin (+9.8 ps base, +9.7 ps ECO), on stream input
  registers, and about 6,000 hold buffers sit mostly on scan paths.
- The SRAM timing views exist at the typical corner only, so every path
  through an SRAM is an estimate with a 10% derate. The SRAMs have no layout:
  the GDS holds references to empty cells that the integrator must fill, and
  DRC and LVS took them as black boxes.
- The SS and FF parasitics come from one set of extraction rules.
- Four mutants survive (5, 8, 22 and 98). Each is argued in
  `tb/README.rst` to change no port, and a probe of every output port found
  no difference; mutant 8 is proved equivalent, while the equivalence jobs of
  5, 22 and 98 end without an answer.

## Release 1.0

Release 1.0 is commit 42a342b, which adds the release notes. Its sign-off runs
(runs 015 and 016) were made at commit 3be1218, and the commits after it
change documents only. It holds the RTL (frozen at b12f8d1;
the only later RTL change refuses `LANES` values other than 1 and leaves the
netlist unchanged byte for byte), the testbench, the flow and the ECO
script, and gives both revisions to GDS. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst), the run records in `runs/`.

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the lock of the ECO configuration, and the
flow through placement with the floorplan checks, the equivalence proof of the
placed netlist and the early sign-off run on the placed database (about 7
minutes on 4 cores).

`make signoff` rebuilds both revisions from a clean checkout to GDS and runs,
for each, the whole sign-off, the project's own checks and the path report,
then the equivalence proof of the ECO's routed netlist against the base's
(about 45 minutes on eight threads). A stage reruns only when the content of
its inputs changes. Other targets:

| Target | Result |
|---|---|
| `make final` | the base layout to GDS in `build/layout` |
| `make eco` | the ECO revision on the base's final database, to GDS in `build/eco` |
| `make handoff` | the views of both revisions in `build/handoff/base` and `build/handoff/eco`: GDS, abstract LEF, routed netlist, SS timing model, SPEF at SS and FF, SDC of both modes, clock insertion table; the ECO set also holds the script and its proof's log |
| `make check-views` | holds each LEF to its DEF and each timing model to the block's own timing within 5 ps |
| `make eco-equivalence` | the ECO's routed netlist against the base's |
| `make report-paths VARIANT=base` | worst setup and hold paths and the stream port paths at 330 and 417 ps |
| `make checks VARIANT=eco` | the own checks on one revision |

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator,
Yosys and Python 3 with NumPy and pytest. The synthesis, layout, simulation
and equivalence tools that the flow runs, their versions and the step each
one serves are listed in [tools/README.rst](tools/README.rst). `build/` is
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
| `eco/` | the ECO script and the ECO revision's constraints |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configuration of both revisions and the locked limits |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
