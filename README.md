# Aludra-FPE

Aludra-FPE is the frequency-domain block-LMS feedback path estimator of a
four-band cable-node transmit linearizer. For each band it adapts a 512-bin
overlap-save filter from one forward window and one feedback block at a
time, so that the DPD coefficient engine can align and equalize its
captures. It is one flat ASAP7 block clocked at 1.2 GHz, with 42,875
placed cells and 13 SRAM macros on a die of 217.89 x 145.26 um, written in SystemVerilog and laid out with
OpenROAD-flow-scripts and hook scripts of its own. It is delivered in two
revisions: the base, with the weight stream on the north edge and 330 ps
stream budgets, and an ECO revision made by a script on the base's signed-off
database, with the weight stream on the east edge and 417 ps budgets.

![Unit map of the routed base layout: SRAMs, cells by unit and the clock trunk](doc/aludra_fpe_units.png)

The picture (`make readme-image`) shows the 13 SRAMs, the standard cells
coloured by unit and the clock trunk from the southwest corner pin to its
tap. The routed layout with its wires is in [doc/layout.png](doc/layout.png).

## Status

Release 1.2 lays both revisions out on a new outline, derived from the
release 1.1 netlist at 47% starting utilization, and both are signed off. A clean
checkout of commit 14bd75e built with `make signoff NUM_CORES=8` (run 021)
gave **SIGNOFF PASS** with `--release` for the base and for the ECO revision,
with every locked goal met, and the project's own checks (scan shift,
four-state, clock insertion and skew at every corner and mode, SLVT share,
floorplan and pin sides, now with the two-sided starting utilization), the
path reports and the ECO's equivalence proof all passed. Its layouts are byte
for byte those of the record runs (`build/runs/r12-base-2` and `r12-eco-2`)
whose figures runs/signoff.csv holds, and the hand-off views of both
revisions passed their checks. The table below gives the figures of those
runs and of `make report-paths` on the same layouts. Nothing is pending.

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| Die area, 3:2 at 46.5% to 47.5% start | 31,330 to 32,000 um2 | 31,651 um2 (217.89 x 145.26 um), 47.1% start | same | sign-off goals, `check-floorplan` |
| Placed standard cells (fill, decap, taps aside) | 44,000 | 42,875 (42,728 in 1.1) | 42,875 | sign-off goals |
| Standard-cell power, workload run at TT | 16.0 mW | 15.16 mW (15.23 in 1.1) | 15.16 mW | sign-off goals |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 833 ps | +26.3 ps (func, SS) | +26.3 ps | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +11.6 ps (FF) | +11.6 ps (FF) | sign-off slack |
| Shift mode setup (10 ns) | 0 ps | +497.9 ps (SS) | +497.3 ps (SS) | sign-off slack |
| Sample stream inputs, west | 330 ps / 417 ps | +263.9 ps | +176.3 ps | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop | 330 ps / 417 ps | +140.1 ps | +48.2 ps | `make report-paths` |
| Weight stream outputs | 330 ps / 417 ps | +343.0 ps (north) | +203.4 ps (east) | `make report-paths` |
| `s_*_tready` outputs | 330 ps / 417 ps | +315.0 ps | +228.5 ps | `make report-paths` |
| AHB-Lite, south | 1.5 ns each way | met | met | sign-off slack |
| `core_clk` insertion delay | 350 ps (plan 330 ps derated) | 294.8 ps SS, 227.1 TT, 191.2 FF | same | `make checks` |
| `core_clk` skew, SRAM clock pins included | 80 ps | 48.2 ps SS | same | `make checks` |
| Clock-pin slew at TT | 60 ps | 34.3 ps | 34.3 ps | sign-off clocks |
| SLVT share | 28% of cells | 19.3% | 19.3% | `make checks` |
| Static IR drop per rail | 2% | VDD 1.103%, VSS 1.135% | same | sign-off ir |
| Update length | 8,300 cycles | 7,928 (`LANES = 1`) | same | testbench workload run |
| Size | about 50,000 cells | 36,825 synthesized, 42,875 placed | same | sign-off size |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | 100% lines, 99.76% branches; 27/30, 20/20 | same | sign-off coverage, mutants |
| ECO cells added, resized or moved | 4% | | 0.0047% (1 cell) | sign-off frozen, goals |

The port rows give the worst slack of each group at SS against the
revision's budget; timed at 417 ps, the base's `m_wt_tready` keeps
+53.1 ps. TNS is zero at every corner in both modes. The IR figure includes
the specification's macro powers: the sign-off run adds 4 mW for each 128x64,
6 mW for each 256x128 and 2 mW for the 256x32 to the SRAMs' own Liberty
power, so the drop is taken at 142.9 mW in all.

The block's footprint differs from releases 1.0 and 1.1 (220.32 x 146.88 um):
the core is 3945 sites by 526 rows, set A stands 12 um from the west edge
with a 46 um channel to set B, and the weight banks are packed against the
east edge, so the lane has one field between set B and the weight banks. The
bump lattices share rows centred on the core. The specification gives the
plan, run 020 the floorplan, bump and SRAM clock trials, run 021 the release
runs, and the design review the findings F1 to F10 on the plan.

Open points that no check fails:

- The hold margin (14 ps, SRAM inputs 1 ps more) rests on the error of the
  flow's estimate measured on three layouts. On the release 1.2 layout the
  largest error at a D pin is 15.0 ps, on an endpoint that keeps over 40 ps
  at sign-off; 11 ps would have covered every endpoint under 40 ps.
- `m_wt_tready` keeps +48.2 ps at 417 ps in the ECO (+100.4 ps in release
  1.1), since the hold repair now buffers the ready net behind its input
  buffer.
- The DRC deck judges a sample of the die's windows at each run; the draws
  run so far found no marker, but some windows were never checked.
- The SRAM timing views exist at the typical corner only, so every path
  through an SRAM is an estimate with a 10% derate. The SRAMs have no layout:
  the GDS holds references to empty cells that the integrator must fill, and
  DRC and LVS took them as black boxes.
- The SS and FF parasitics come from one set of extraction rules.
- Three mutants survive (5, 8 and 22). Each is argued in the testbench notes
  (section Mutants) to change no port; mutant 8 is proved equivalent, while the equivalence jobs of
  5 and 22 end without an answer.
- No equivalence proof compares the gated RTL with release 1.0's, a gate
  taken as a hold mux; the gating rests on the locked testbench on the RTL
  and both netlists, the unit testbenches and sign-off's equivalence of the
  netlists with the RTL.

## Releases

Release 1.2 is commit ce48d38, with its [release notes](doc/release_notes.rst)
on a new outline. Its sign-off runs were made at commit 14bd75e (run 021), and
the commits after it change documents only.
Release 1.1 is commit 0ab9d44 and release 1.0 commit 42a342b. Each stays
buildable from its commit, and their notes follow those of release 1.2 in the
same file. Release 1.0's README gave "about 6,000 hold buffers", the figure
of run 001, where its layout held 3,799.

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the lock of the ECO configuration, and the
flow through placement with the floorplan checks, the equivalence proof of the
placed netlist and the early sign-off run on the placed database (about 7
minutes on 4 cores).

`make signoff` rebuilds both revisions from a clean checkout to GDS and runs,
for each, the whole sign-off with the release bars, the project's own checks
and the path report,
then the equivalence proof of the ECO's routed netlist against the base's
(about 40 minutes on eight threads). A stage reruns only when the content of
its inputs changes. Other targets:

| Target | Result |
|---|---|
| `make final` | the base layout to GDS in `build/layout` |
| `make eco` | the ECO revision on the base's final database, to GDS in `build/eco` |
| `make handoff` | the views of both revisions in `build/handoff/base` and `build/handoff/eco`: GDS, abstract LEF, routed netlist, SS timing model, SPEF at SS and FF, SDC of both modes, clock insertion table; the ECO set also holds the script and its proof's log |
| `make check-views` | holds each LEF to its DEF and each timing model to the block's own timing within 5 ps |
| `make eco-equivalence` | the ECO's routed netlist against the base's |
| `make report-paths VARIANT=base` | worst setup and hold paths, the stream port paths at 330 and 417 ps, and every clock gate's enable in both modes |
| `make diagnose` | hold buffers by endpoint class, power by unit and group, registers behind a gate, busy cycles and the error of the flow's hold estimate, from a layout and its sign-off run |
| `make checks VARIANT=eco` | the own checks on one revision |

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
| `eco/` | the ECO script and the ECO revision's constraints |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configuration of both revisions and the locked limits |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
