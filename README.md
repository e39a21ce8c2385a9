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
256x128. A seventh, the tall derivative, lays out revision 02 at 1.2 GHz
with the block's 13 SRAMs on a 2:3 die of 145.26 x 217.89 um, long
north-south, with the sample streams on the south edge, the weight stream
on the north edge and AHB-Lite and the test pins on the west edge. An
eighth, the two-lane grade, lays out revision 02 at 1.2 GHz with two bin
lanes (`LANES = 2`), for an update of 7,416 cycles instead of 7,928, with
the block's 13 SRAMs and pin sides on a larger 3:2 die of 238.14 x 158.76
um.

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
(`make derivative-image`), and those of the tall derivative and the two-lane
grade below (`make tall-image`, `make 2lane-image`).

## Status

Release 1.8 corrects the bump feeds of the static IR analysis, which had fed
M9 straps that only touch a bump's pad on lines outside it: each pad is now
fed only through the straps whose overlap with it holds a via of the pad,
inside that overlap. It also corrects the datasheet, interface and
integration notes where they were unclear or false (the reset low times in
both clocks, `tready` outside its listed conditions, the pair verdict, the
status copies' lag, the update start at the ports, the weight-store clear).
The layouts are those of release 1.7. A clean checkout of commit 83a0bf0
beside the locked limits, built with `make signoff NUM_CORES=14` (run 037),
gave **SIGNOFF PASS** with `--release` for all eight builds in one call, with
the lock compared, every locked goal and the metal-only revisions' goals
met, and the project's own checks (scan shift through every chain,
four-state, clock insertion and skew at every corner and mode with the
clock-path slew measured there too, SLVT share, floorplan with each build's
own outline, keep-outs, macro orientation, pin sides, spare reach and
starting utilization), the path reports, the ECO's equivalence proof and the
comparison of each metal-only layout with its start all passed. Every
build's main figures (cells, area, power, slack, endpoints, wire length)
equal those of runs/signoff.csv, which the record runs of release 1.7 and
earlier wrote, to the last recorded digit; only the static drops moved. The call took
207 minutes on 14 threads (143 in run 036; the cause was not analyzed) and
left about 23 GB in the build folder,
so a clean sign-off needs at least 26 GB of free disk. The hand-off views
were not written again for release 1.8; those of release 1.7 (run 036) hold
for the same layouts. The tables below give the figures of the record runs
that wrote runs/signoff.csv, the static drops of run 037 and `make
report-paths` on the same layouts. Nothing is pending.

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
| Static IR drop per rail | 2% | VDD 1.242%, VSS 1.230% (1.119%, 1.225% in 1.7, whose feeds reached past the pads) | same | same | same | sign-off ir (run 037) |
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

The grade's figures come from its record run (`build/runs/r16-1300-rec`,
on the layout of run 032, laid out again with the route stage that reads the
port budgets again, which runs 033 and 036 rebuilt byte for byte), from `make checks
VARIANT=1300` and from `make report-paths VARIANT=1300`.

| Target | Limit | 1.3 GHz grade | Source |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | run 037 (and 036) |
| Die area, release 1.3 base's die and floorplan | 31,330 to 32,000 um2 | 31,651 um2, 47.17% start | sign-off goals, `check-floorplan` |
| Placed standard cells, spares included | 47,000 | 44,364 (674 spares) | sign-off goals |
| Standard-cell power, workload run at TT | 18.0 mW | 15.87 mW (16.05 before the recovery to the floor) | sign-off goals |
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | 769 ps | +22.7 ps (TT +207.6, FF +250.7) | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +12.3 ps (FF; +11.5 ps in release 1.5) | sign-off slack |
| Shift mode setup (10 ns), SS / TT / FF | 0 ps | +502.0 / +584.7 / +625.9 ps | sign-off slack |
| Sample stream inputs | 330 ps | +192.4 ps | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop | 330 ps | +120.2 ps | `make report-paths` |
| Weight stream outputs | 330 ps | +227.6 ps (north) | `make report-paths` |
| UPDATES and DROPS counter bits, SS | 769 ps | +84.1, +121.9 ps | `make report-paths` |
| `core_clk` insertion delay | 350 ps | 298.1 ps SS, 225.1 TT, 190.5 FF | `make checks` |
| `core_clk` skew, SRAM clock pins included | 80 ps | 42.5 ps SS, 26.8 TT, 24.4 FF | `make checks` |
| Clock-pin slew at TT | 60 ps | 30.7 ps | sign-off clocks |
| SLVT share | 28% of cells | 15.9% (31.0% before the recovery stage) | `make checks` |
| Static IR drop per rail | 2% | VDD 1.375%, VSS 1.046% (1.246%, 1.044% in 1.7, whose feeds reached past the pads) | sign-off ir (run 037) |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing, `check-floorplan` |
| Update length | 8,300 cycles | 7,928 (`LANES = 1`) | testbench workload run |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | passed, survivors 5, 8 and 22 | sign-off coverage, mutants |
| Equivalence | proved | with revision 02's RTL | sign-off equiv, rtl; `make flow-ci-grade` |

The grade is built by `make grade`: synthesis of revision 02 at 769 ps, the
block's layout flow with `flow/config_1300.mk`, and a stage on a copy of the
routed database (`flow/vt_recovery.tcl`) that swaps SLVT logic cells back to
LVT down to a setup slack floor of 40 ps, 6,659 cells, changing only implant
layers. The specification (section 1.3 GHz grade) gives the plan and the
path budgets by class, the design review the findings G1 to G12, runs 025,
026, 028 and 032 the layouts and the recovery, and the integration notes (section
1.3 GHz grade) what a top level sees. No ECO of timing was needed.

### 256x64 derivative

The derivative's figures come from its record run (`build/runs/r16-256x64-rec`
on the layout of run 032, laid out again with the route stage that reads the
port budgets again, which runs 033 and 036 rebuilt byte for byte), from `make checks
VARIANT=256x64` and from `make report-paths VARIANT=256x64`.

| Target | Limit | 256x64 derivative | Source |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | run 037 (and 036) |
| Die area, 3:2 at 46.5% to 47.5% start | 31,000 to 32,600 um2 | 31,651 um2, 47.28% start | sign-off goals, `check-floorplan` |
| Macros | 17 | 8 x 128x64, 8 x 256x64, 1 x 256x32 | `check-floorplan` |
| Placed standard cells, spares included | 44,900 | 43,982 (648 spares in 46 clusters) | sign-off goals, `check-floorplan` |
| Standard-cell power, workload run at TT | 16.0 mW | 15.15 mW | sign-off goals |
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | 833 ps | +25.0 ps (TT +225.6, FF +278.9) | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +9.2 ps (FF; SS +22.6, TT +14.3; +5.4 ps in release 1.5) | sign-off slack |
| Shift mode setup (10 ns), SS / TT / FF | 0 ps | +507.5 / +586.3 / +627.5 ps | sign-off slack |
| Sample stream inputs | 330 ps | +256.2 ps | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop | 330 ps | +122.6 ps | `make report-paths` |
| Weight stream outputs | 330 ps | +288.2 ps (north) | `make report-paths` |
| UPDATES and DROPS counter bits, SS | 833 ps | +170.0, +215.6 ps | `make report-paths` |
| `core_clk` insertion delay | 350 ps | 298.5 ps SS, 228.3 TT, 191.7 FF | `make checks` |
| `core_clk` skew, all 17 SRAM clock pins included | 80 ps | 40.1 ps SS, 33.4 TT, 30.6 FF | `make checks` |
| Clock-pin slew at TT | 60 ps | 33.8 ps | sign-off clocks |
| SLVT share | 28% of cells | 20.5% | `make checks` |
| Static IR drop per rail, 3 mW for each 256x64 | 2% | VDD 1.176%, VSS 0.993% (1.050%, 0.986% in 1.7, whose feeds reached past the pads) | sign-off ir (run 037) |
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

### Tall derivative

The tall derivative's figures come from its record run (`build/signoff/rec-tall`
on the layout of run 035, with the SRAM clock taps of release 1.7), from
`make checks VARIANT=tall` and from `make report-paths VARIANT=tall`.

![Unit map of the routed tall derivative](doc/aludra_fpe_tall_units.png)

| Target | Limit | Tall derivative | Source |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | run 037 (and 036) |
| Die area, 2:3 core and die at 46.5% to 47.5% start | 31,000 to 32,600 um2 | 31,651 um2 (145.26 x 217.89 um), 46.90% start | sign-off goals, `check-floorplan` |
| Macros | the block's 13 | one row of 8 x 128x64, 4 x 256x128 on the north edge, 1 x 256x32 | `check-floorplan` |
| Pin sides | streams south, weight stream north, AHB-Lite and test west, clock at the southwest corner | as planned, 269 pins | `check-floorplan` |
| Placed standard cells, spares included | 44,900 | 43,220 (609 spares in 43 clusters; 43,570 in 1.6) | sign-off goals, `check-floorplan` |
| Standard-cell power, workload run at TT | 16.0 mW | 15.22 mW (15.44 in 1.6) | sign-off goals |
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | 833 ps | +20.7 ps (TT +239.2, FF +317.7; +24.8 ps in 1.6) | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +11.6 ps (FF; SS +30.2, TT +19.5; +10.3 ps in 1.6) | sign-off slack |
| Shift mode setup (10 ns), SS / TT / FF | 0 ps | +498.6 / +579.7 / +621.9 ps | sign-off slack |
| Sample stream inputs (south) | 330 ps | +235.5 ps (`s_fb_` +254.1 ps) | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop (north) | 330 ps | +180.4 ps | `make report-paths` |
| Weight stream outputs (north) | 330 ps | +323.1 ps | `make report-paths` |
| AHB-Lite inputs and outputs (west) | 1.5 ns | +1,183.6 ps, +1,594.8 ps | `make check-views` (block timing at SS) |
| UPDATES and DROPS counter bits, SS | 833 ps | +146.1, +176.1 ps | `make report-paths` |
| `core_clk` insertion delay | 350 ps | 293.6 ps SS, 231.8 TT, 200.0 FF (306.5 SS in 1.6) | `make checks` |
| `core_clk` skew, all 21 SRAM clock pins included | 80 ps | 31.0 ps SS, 28.0 TT, 30.5 FF (45.1 SS in 1.6) | `make checks` |
| Largest clock-path slew, SS (measured, no limit) | none | 97.0 ps (116.3 ps in 1.6) | `make checks` |
| Clock-pin slew at TT | 60 ps | 33.4 ps | sign-off clocks |
| SLVT share | 28% of cells | 17.9% (24.2% in 1.6) | `make checks` |
| Static IR drop per rail, with its own bump lattice | 2% | VDD 1.292%, VSS 1.291% (unchanged with the feeds of 1.8) | sign-off ir (run 037) |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing, `check-floorplan` |
| Update length | 8,300 cycles | 7,928 (`LANES = 1`) | testbench workload run |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | passed, survivors 5, 8 and 22 | sign-off coverage, mutants |
| Equivalence | proved | with revision 02's RTL | sign-off equiv, rtl; `make flow-ci-tall` |

The tall derivative is built by `make tall`: synthesis of revision 02 (the
block's revision 02 netlist) and the block's layout flow with
`flow/config_tall.mk`, whose settings give the 2:3 core, the data flow from
south to north and the pin sides, which the floorplan, pin and scan scripts
and the floorplan check read. The eight working banks stand in one row of
facing pairs above a 12 um strip at the south edge, the weight banks on the
north edge flipped about the x axis so that their control pins face the
channel mouths, and F below W0. The bumps alternate rails along rows and
columns. The specification (section Tall derivative) gives the plan and the
results, the design review the findings T1 to T5, run 031 the layouts, and
the integration notes (section Tall derivative) the outline, pins, macros,
bumps, clock insertion and timing model. The first signed-off layout met
every target, so no ECO of timing was needed. Release 1.7 moved W3's SRAM
clock buffer off the net that clocks the whole working row, 170 um away, onto
the weight banks' net (setting `SRAM_CLOCK_TAP`, run 035): skew fell from
45.1 to 31.0 ps and the hold buffers from 2,758 to 2,246.

### Two-lane grade

The two-lane grade's figures come from its record run (`build/signoff/rec-2lane`
on the layout of run 034), from `make checks VARIANT=2lane` and from `make
report-paths VARIANT=2lane`.

![Unit map of the routed two-lane grade](doc/aludra_fpe_2lane_units.png)

| Target | Limit | Two-lane grade | Source |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | run 037 (and 036) |
| Update length, workload run without back-pressure | 7,500 cycles | 7,416 (7,928 at one lane) | sign-off goals, testbench workload run |
| Die area, 3:2 at 46.5% to 47.5% start | 36,000 to 40,500 um2 | 37,807 um2 (238.14 x 158.76 um), 47.07% start | sign-off goals, `check-floorplan` |
| Macros | the block's 13 | as the block, placed by the same rules | `check-floorplan` |
| Pin sides | the block's | as planned, 269 pins | `check-floorplan` |
| Placed standard cells, spares included | 68,000 | 66,437 (791 spares in 57 clusters) | sign-off goals, `check-floorplan` |
| Synthesized cells, planned size | 120,000 | 56,373 (lanes 17,220 and 16,751) | sign-off size, synthesis by unit |
| Standard-cell power, workload run at TT | 19.0 mW | 17.69 mW | sign-off goals |
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | 833 ps | +27.4 ps (TT +232.0, FF +285.6) | sign-off slack |
| Hold, 8 ps uncertainty, every corner and mode | 0 ps | +10.4 ps (FF; SS +24.5, TT +17.8) | sign-off slack |
| Shift mode setup (10 ns), SS / TT / FF | 0 ps | +479.9 / +567.5 / +609.8 ps | sign-off slack |
| Sample stream inputs (west) | 330 ps | +245.3 ps (`s_fb_` +264.3 ps) | `make report-paths` |
| `m_wt_tready` to output enable and FIFO pop (north) | 330 ps | +126.0 ps | `make report-paths` |
| Weight stream outputs (north) | 330 ps | +328.1 ps | `make report-paths` |
| UPDATES and DROPS counter bits, SS | 833 ps | +167.4, +196.3 ps | `make report-paths` |
| `core_clk` insertion delay | 350 ps | 320.3 ps SS, 245.6 TT, 207.5 FF | `make checks` |
| `core_clk` skew, SRAM clock pins included | 80 ps | 38.8 ps SS, 27.9 TT, 27.5 FF | `make checks` |
| Clock-pin slew at TT | 60 ps | 31.5 ps | sign-off clocks |
| SLVT share | 28% of cells | 25.3% | `make checks` |
| Static IR drop per rail, with its own bump lattice | 2% | VDD 1.100%, VSS 1.395% (unchanged with the feeds of 1.8) | sign-off ir (run 037) |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing, `check-floorplan` |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%, 85% / 70% | passed, survivors 4, 8, 23 and 24 | sign-off coverage, mutants |
| Equivalence | proved | with its RTL (revision 02, two lanes) | sign-off equiv, rtl; `make flow-ci-2lane` |

The grade is built by `make 2lane`: synthesis of revision 02 with `LANES =
2` and the define `FPE_LANES_2`, and the block's layout flow with
`flow/config_2lane.mk`, whose core of 4320 sites by 576 rows was derived from
the grade's synthesis. The lanes share each band's bins by parity: passes 1
and 3 take one pair of bins a cycle on both lanes (256 cycles instead of
512), pass 4 alternates bins between the lanes at one bin a beat, and the
clear and pass 2 stay on lane 0. The pass 3 write-back keeps 9 cycles after
the pair's read, so no weight bank sees a read and a write in one cycle,
which the store's assertion checks at both lane counts. With one lane the
synthesis gives every released netlist byte for byte. The specification
(section Two-lane grade) gives the plan and the results, the design review
the findings L1 to L6, run 034 the RTL and layout, the testbench notes the
mutant survivors (23, in lane 1's scaler, is a real difference that the
locked bench does not reach and a unit bench now catches), and the
integration notes (section Two-lane grade) the outline, pins, macros, bumps,
clock insertion and timing models. The first routed layout met every target,
so no ECO of timing was needed.

The spares are 30 grid clusters, 5 control clusters at the control units
and 9 gap clusters, 622 cells in all, placed just before detailed placement;
every register lies within 22.8 um of a cluster. Revision 02 reconnects 14
of them and routes 32 nets on M2 and M3, with every other net byte for byte
as in its start. The specification (section Late changes) gives the plan,
the design review the findings L1 to L13, run 022 the spares and run 023
the metal-only change.

Open points that no check fails:

- The IR feeds take the kit's generated via between M9 and the pad layer as
  the smallest via that joins a pad to a strap (0.054 um across in the pad,
  0.032 um in the strap). Every overlap that is fed is at least 0.14 um wide,
  so the kit's fixed pad via (0.1 um) fits there too. The resistance of the
  pad vias and the spread of current in the pad are not modelled: sign-off
  holds each feed point at the ideal supply.
- The block's base keeps the route stage that reads the port budgets once,
  after the clock tree, because its ECO and metal-only revisions were made
  on it and its repair meets the target at every endpoint with the budgets
  read again (run 032). The grade and both derivatives read them again
  before the repair after global routing.
- The hold estimate errs by more than the margin at a few endpoints that the
  repair never reached: up to 20.2 ps at three weight-bank write-data inputs
  of the tall derivative (each keeps at least +34.1 ps), 16.4 ps at one
  address input of the 256x64 derivative (+28.4 ps) and 15.0 ps at one D
  pin of the grade (+53.7 ps). The cause, the platform's wire capacitance
  on long nets of the weight field, is in the specification (section Hold
  fixing); the margin was not changed.
- The 256x64 derivative's setup at TT and FF fell by 19 to 34 ps when it
  was laid out again in run 032, while SS rose by 4.2 ps; this was not
  analyzed.
- The tall derivative's working banks still share one net, whose driver
  stands 101 um from B3's SRAM clock buffer; a copy of that driver beside
  B0 to B3 was timed on the placed tree only (skew 27.0 against 30.7 ps by
  the same estimate) and not laid out. Its setup at SS fell 4.1 ps with the
  new taps (+20.7 ps), in scaling and normalization; this was not analyzed.
  The flow's setup estimate after its clock tree read -68.4 ps in release
  1.6 at four butterfly endpoints on both sides of the working row, which
  the repair after global routing recovered.
- The two-lane grade places 66,437 cells against the limit of 68,000, 5,200
  above the plan: 3,970 more cells at synthesis, and about 2,100 more
  repair buffers on the larger die. Its SRAM inputs keep +72.6 ps (+127.7 ps
  in the block), on lane 1's pass 3 write-back across the lane field. Its
  2,881 hold buffers were not read by endpoint class.
- The two-lane grade's mutant 23 (32 added to lane 1's scaled gradient) is a
  real difference that the locked top-level bench does not reach, because
  its cases keep the gradient's shift count at 41 to 55; the lane pair unit
  bench catches it with an added pass at small counts.
- With an ideal driver and no external delay, the FF models and the block
  read -0.95 and -0.37 ps of hold at the `s_fb_` inputs of the base (eco
  -0.75, eco-metal -0.15 ps); sign-off meets hold there with the
  constraints' BUFx2 driver. The integration notes say so.
- The 256x64 derivative's lane synthesizes 6% larger than the block's; the
  cause (a flat-netlist choice in the complex multiplier) is in the
  specification, and the block's smaller lane is taken as the exception.
- A synthesis and trial placement of the 256x64 derivative ran before its
  plan was reviewed (run 029), as the grade's first layout had before its
  review. The tall derivative's plan was reviewed before any floorplan.
- The grade's SLVT share (15.8%) rests on the recovery stage on its routed
  database. The repair at 769 ps took SLVT also on paths that end with
  slack, and the routed grade held 31.0% before the stage.
- The grade holds 1,817 hold buffers against 2,121 in the block; why it
  needs fewer was not analyzed by endpoint class.
- The clock check measures the clock-path slew at every corner and mode but
  has no limit to judge it by, since the SDC sets none; sign-off judges the
  clock pins at TT (30.7 ps in the grade, 34.2 ps in the block, 33.8 ps in
  the 256x64 derivative, 34.1 ps in the tall derivative). An SRAM clock
  buffer's output reads about 97 ps at SS in every build.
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
  release 1.3 base and the release 1.5 and 1.6 layouts of the grade and the
  derivatives (specification, section Hold fixing). Among the endpoints that
  sign-off leaves under 30 ps, one SRAM input of the 256x64 derivative errs
  by 16.4 ps and one scan input of the tall derivative by 14.3 ps.
- The DRC deck judges a sample of the die's windows at each run; the draws
  run so far found no marker, but some windows were never checked.
- The SRAM timing views exist at the typical corner only, so every path
  through an SRAM is an estimate with a 10% derate. The SRAMs have no layout:
  the GDS holds references to empty cells that the integrator must fill, and
  DRC and LVS took them as black boxes.
- The SS and FF parasitics come from one set of extraction rules.
- Three mutants survive (5, 8 and 22; 23 for 22 in the 256x64 derivative's
  numbering, 4, 8 and 24 in the two-lane grade's), in both revisions of the
  function, the derivatives and the two-lane grade.
  Each is argued in the testbench notes (section Mutants) to change no
  port; mutant 8 is proved equivalent, while the equivalence jobs of 5 and
  22 end without an answer.
- The top-level bench never reaches 0xFFFF in UPDATES (65,535 updates); the
  saturation rests on the unit testbench of the counters and on sign-off's
  equivalence of the changed netlists with revision 02.

## Releases

Release 1.8 is commit 93be15f, with its
[release notes](doc/release_notes.rst). Its sign-off run was made at commit
83a0bf0 (run 037), and the commits after it change documents and records
only. Release 1.7 is commit ab3c1cb (sign-off run at 6d48250, run 036).
Release 1.6 is commit a507707 (sign-off
run at 2a6e442, run 033), release 1.5 commit 8556843,
release 1.4 commit f87d259,
release 1.3 commit 62575fd, release 1.2 commit ce48d38,
release 1.1 commit 0ab9d44 and release 1.0 commit 42a342b. Each stays
buildable from its commit, and their notes follow those of release 1.8 in
the same file. Release 1.0's README gave "about 6,000 hold
buffers", the figure of run 001, where its layout held 3,799.

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the unit testbench of the status
counters in both revisions, the unit testbenches (the lane pair, crossbar,
sequencer and the top-level workload at both lane counts among them) with
their bad-input runs, the sign-off command's lock, design, bench, coverage
and mutant checks on the default design and on revision 02, the lock and
design of the other configurations and the bench of the two-lane grade, and,
for the block, the 1.3 GHz grade, the 256x64 derivative, the tall derivative
and the two-lane grade, the flow through placement with the floorplan and
spare checks (the block's layout held to the tall and two-lane settings must
fail, and the sources script must refuse the two-lane grade's core-centred
bump lattice), the check of each outline's bump feeds against its grid (a
feed point on a strap that only touches its pad must fail), the equivalence proof of the placed netlist and the early
sign-off run on the placed database; the four variants run side by side
(`.ci/run` took 20 minutes on a clean clone with an empty HOME at commit f6370aa, the last one that changes what it runs, with 4 threads for each variant).

`make signoff` rebuilds the four revisions, both grades and both derivatives
from a clean checkout to GDS and runs, for each, the whole sign-off with the
release bars, the project's own checks and the path report, then the
equivalence proof of the ECO's routed netlist against the base's and the
comparison of each metal-only layout with its start (207 minutes on 14
threads and about 23 GB of build folder in run 037, 143 minutes in run 036). A stage reruns only when the content of its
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
| `make tall` | the tall derivative: revision 02 on the 2:3 outline, laid out to GDS in `build/layout_tall` |
| `make DERIVATIVE=tall place` (or `synth`, `final`, `eq`, `early`) | one stage of the tall derivative, as for the block |
| `make flow-ci-tall` | the tall derivative's placement, floorplan check, equivalence proof and early sign-off run |
| `make check-floorplan-tall-bad` | the block's placed layout held to the tall derivative's settings, which must fail its outline, pin sides, orientations and arrangement |
| `make 2lane` | the two-lane grade: revision 02 with two bin lanes, laid out to GDS in `build/layout_2lane` |
| `make DERIVATIVE=2lane place` (or `synth`, `final`, `eq`, `early`) | one stage of the two-lane grade, as for the block |
| `make flow-ci-2lane` | the two-lane grade's placement, floorplan check, equivalence proof and early sign-off run |
| `make check-floorplan-2lane-bad`, `make check-bumps-2lane-bad` | the block's placed layout held to the two-lane grade's settings, which must fail its outline and starting utilization; the core-centred bump lattice on the grade's die, which the sources script must refuse |
| `make check-bumps` (with `GRADE` or `DERIVATIVE` for the others), `make check-bumps-bad` | the sign-off bump feeds of the build's outline against the script's output on its placed grid, each point with room for a via of its pad and strap; the block's feeds with one point on a strap that only touches its pad, which the check must refuse |
| `make check-counters` | the unit testbench of UPDATES and DROPS in both revisions |
| `make check-units`, `make check-units-bad` | the unit testbenches: the crossing bench in both revisions and at 769 ps, the lane bench with both weight stores and as a pair of lanes, the crossbar and sequencer at both lane counts, and the top-level workload run at both lane counts; each runner refusing a bad input, the stores' assertion firing on a collision at one and two lanes, and the lane pair refusing the grade's mutant 23 |
| `make handoff` | the views of the four revisions, both grades and both derivatives in `build/handoff/REVISION` (`1300` and `2lane` for the grades, `256x64` and `tall` for the derivatives): GDS, abstract LEF, routed netlist, timing models at SS, TT and FF, SPEF at SS and FF, SDC of both modes, clock insertion table; the ECO set also holds the script and its proof's log, and the metal-only sets the spare-use report and the changed nets |
| `make check-views` | holds each LEF to its DEF and each corner's timing model to the block's own timing at that corner, setup and hold in every port group within 5 ps |
| `make eco-equivalence` | the ECO's routed netlist against the base's |
| `make report-paths VARIANT=base` | worst setup and hold paths, setup endpoints by path class, the stream port paths at 330 and 417 ps (330 ps alone for `VARIANT=1300`, `VARIANT=256x64`, `VARIANT=tall` and `VARIANT=2lane`), the paths into the registers that revision 02 changes, and every clock gate's enable in both modes |
| `make diagnose VARIANT=tall` | hold buffers by endpoint class, power by unit and group, registers behind a gate, busy cycles and the error of the flow's hold estimate, from the build's layout and its sign-off run (`DIAG_RUN` names another run) |
| `make checks VARIANT=eco` | the own checks on one revision (`VARIANT=1300` and `VARIANT=2lane` for the grades, `VARIANT=256x64` and `VARIANT=tall` for the derivatives) |
| `make grade-image`, `make derivative-image`, `make tall-image`, `make 2lane-image` | the unit maps of the grades and the derivatives |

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
| `designs/` | the design files of revision 02, both grades and both derivatives |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configurations of the four revisions, both grades and both derivatives, their shared settings and bump feeds, and the locked limits of the block, the grades and the derivatives |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
