Run 009: SRAM grid, wider M5 straps, M8 at 5 um
===============================================

Run 008 failed the IR drop on both rails, worst at the working-set banks::

    fail drop/VDD: 2.4519 % (at most 2), 17.2 mV at u_wset_a.u_bank0.u_mem (36.796, 20.16)
    fail drop/VSS: 2.7737 % (at most 2), 19.4 mV at u_wset_b.u_bank0.u_mem (113.26, 19.776)

The sign-off's voltage and current files of run 008 placed about half of that
drop between the mesh and the macro. The cells in the halo beside bank B0 sat at
10.2 mV of ground bounce, the bank at 19.4 mV. Each ``fakeregfile_128x64``
draws about 15 mA through its 44 M4 rails for each net. With M5 straps 0.12 µm
wide at 5.4 µm, every rail met two straps through two V4 cuts each, and the
current rose to M8 through eight stacks of six V5, V6 and V7 cuts in one
column, about 1.2 mA and some 6 mV in each stack. The rest of the drop lay along
the M8 and M9 mesh, whose M8 straps ran at 10 µm for each rail.

The grid was changed in three ways, all in ``flow/pdn.tcl``:

* An SRAM grid puts M5 straps over every macro at 2.7 µm for each rail, twice
  the core density, each with its own stacks to M8. A regfile now has three
  straps of each net.
* All M5 straps are 0.312 µm wide in place of 0.12 µm. A stack to M8 holds six
  rows of four cuts (its M6 pad stays 0.44 µm tall), and a V4 from an SRAM rail
  five cuts. The stacks from the M2 rails to M5 are held to three columns, so
  their M3 and M4 pads are as narrow as before.
* M8 straps run at 5 µm for each rail, like M9. This doubles the stacks and
  halves the M8 sheet resistance. The 0.5 µm gaps leave no room for the M6
  straps, which were removed, so their M6 tracks are free for signals.

The M9 straps did not move, so the ``[power]`` sources stayed the same. The
flow took under five minutes from the floorplan to the GDS on eight threads.
Global routing ended one track over the adjusted capacity, as before, with
0.1 % of the die above what detailed routing can fill (0.5 % in run 008), and
no routing marker was left after the clean-up. The 56 spacing markers between
the VDD and VSS straps on M8 are of the same kind as the 84 on M9 since run 007.
Sign-off ran ir, drc, grid and routing (``build/runs/ir-9``,
9.2 minutes), and all four passed. The items of the ir check read::

    drop/VDD: 0.89757 % (at most 2), 6.28 mV at clock_sram_buffer_8 (44.226, 141.75)
    drop/VSS: 1.117 % (at most 2), 7.82 mV at u_wset_b.u_bank0.u_mem (113.26, 19.776)

The judged DRC rules, among them M6.W.2, V6 and V7 spacing and V7.M7.EN.1, had
no marker in the 69 windows that the deck ran on. Two more of the rules that
stock blocks break showed up, M8.S.8 from the straps 0.5 µm apart and
V6.M7.AUX.2 from the wider via arrays, and the stock markers rose from 30,403 to
67,703. The figures of the two runs are listed below.

==================================  ==============  ==============
Figure                              Run 008         Run 009
==================================  ==============  ==============
IR drop VDD                         2.452 %         0.898 %
IR drop VSS                         2.774 %         1.117 %
Ground at bank B0 / halo beside it  19.4 / 10.2 mV  7.8 / 4.2 mV
Cuts in a stack from M5 to M8       6               24
Global-route overflow (tracks)      1               1
Markers after the clean-up          0               0
Setup WNS (flow)                    +17.3 ps        +21.4 ps
Hold WNS (flow)                     +12.0 ps        +9.9 ps
Standard cells                      54,349          53,168
Utilization                         49.4 %          49.2 %
==================================  ==============  ==============

The architecture's grid has straps on M6 as well; this grid has none, because
M8 at 5 µm covers the ground that they served. The DRC figures cover only the
sampled windows.
