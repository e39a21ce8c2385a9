Run 006: first full sign-off
============================

The whole sign-off ran on the layout of run 005 in 16.8 minutes on six threads
(``build/runs/signoff-1``). Timing passed in both modes at every
corner, as listed below (slack in ps).

=====  =====  ====================  =============  =====
Mode   Check  SS                    TT             FF
=====  =====  ====================  =============  =====
func   setup  +20.9                 +243.7 +295.5
func   hold   +27.7                 +17.9          +10.3
shift  setup  +508.1 +585.0 +625.9
shift  hold   +27.7                 +17.9          +10.3
=====  =====  ====================  =============  =====

The clock reached the registers at a mean of 251.8 ps at SS (195.7 ps at TT),
with 63.6 ps of skew and the port registers within 35.7 ps of the mean.
Electrical limits, routing (no router marker), LVS, equivalence, placement and
the grid passed. Four checks of the layout failed::

    fail slew/func/TT: 131.35 ps (at most 60), u_lane0.u_scale.low_im[19]$_DFF_P_/CLK; 489 of 6627 pins over
    fail drop/VSS: 2.371 % (at most 2), 16.6 mV at u_wset_b.u_bank0.u_mem (113.26, 19.776)
    fail rule/M6.W.2: 251 of 'Max. vertical width of M6 : 640nm' at (78.52, 69.89) ...
    fail rule/V7.M7.EN.1: 46 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The slew came from the SRAM clock pins, 25 fF each, which hung on register
leaves: the 13 leaves that took them each drove about 38 registers behind them
too slowly. Each SRAM now gets a buffer of its own beside its pins, on the net
above the nearest leaf, so that it sits level with the leaf buffers.

The ground drop peaked under the south bank of set B, 35 um from the nearest
ground bump, at a total power of 149.7 mW (127.8 mW of it in the SRAMs, their
Liberty power with the stated macro power added). M8 and M9 allow straps of
2 um at most, so the M9 straps now run at 5 um for each rail in place of 10 um.

Both DRC rules break in the via stacks from M5 to M8 of the grid. A full stack
under a 2 um M8 strap leaves an M6 pad 2 um tall, over the 0.64 um that M6
allows across its direction, so these stacks are now held to six rows of cuts.
The V7 enclosure markers lie in the same stacks and were not analysed further.

The other failures are outside the layout: 17 unread inputs (structure), no
``[[crossing]]`` entries for the 202 crossings, the ``both_resets`` run of the
testbench (an assertion in ``stream_skid.sv``, line 98), and no row of
``runs/signoff.csv`` (record).
