Run 008: SRAM buffers renamed, focused sign-off
===============================================

Run 007 was repeated with the SRAM clock buffers named ``clock_sram_buffer_N``.
The flow took 6.3 minutes from the clock tree to the GDS on eight threads,
detailed routing 5 of them. Sign-off ran slack, electrical, clocks, ir, drc and
routing (``build/runs/signoff-2``, 12.5 minutes). The slack in ps is
listed below.

=====  =====  ======  ======  ======
Mode   Check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +24.3   +235.5  +284.4
func   hold   +22.2   +16.1   +11.5
shift  setup  +516.2  +588.0  +625.5
shift  hold   +22.2   +16.1   +11.5
=====  =====  ======  ======  ======

The clock check of the project (``make check-clock``, on the flow's extracted
parasitics) read the figures below for ``core_clk``, with 6,371 sinks of which
21 are SRAM clock pins.

======  ================  =======  ====================
Corner  Insertion (late)  Skew     Latest sink
======  ================  =======  ====================
SS      288.7 ps          35.5 ps  u_wset_a bank 3 wclk
TT      225.8 ps          28.0 ps  u_wset_a bank 3 wclk
FF      192.9 ps          25.8 ps  u_wset_a bank 3 wclk
======  ================  =======  ====================

Sign-off's clock figures were a clock-pin slew of 38.8 ps at TT (131.3 ps in
run 006), 16.4 ps of skew and port registers within 7.6 ps of the mean. Clocks,
drc (no marker outside the stock rules, 69 of 345 windows) and routing passed.

The IR drop failed on both rails, and worse than in run 006::

    fail drop/VDD: 2.4519 % (at most 2), 17.2 mV at u_wset_a.u_bank0.u_mem (36.796, 20.16)
    fail drop/VSS: 2.7737 % (at most 2), 19.4 mV at u_wset_b.u_bank0.u_mem (113.26, 19.776)

Two changes of the grid went in at once. Doubling the M9 straps lowers the mesh
resistance, so the rise most likely comes from the stacks from M5 to M8, which
now hold six rows of cuts in place of about 25. The next step is to keep the
whole cut array and meet the M6 width rule in another way (several narrow
stacks under each M8 strap, or cuts split on M6), and to measure each change of
the grid alone, at the ir check.

====================  ============  ===============
Figure                Run 006       Run 008
====================  ============  ===============
Setup WNS, SS func    +20.9 ps      +24.3 ps
Hold WNS, FF          +10.3 ps      +11.5 ps
Clock-pin slew at TT  131.3 ps      38.8 ps
DRC markers (judged)  297           0
IR drop VDD / VSS     <2 / 2.371 %  2.452 / 2.774 %
====================  ============  ===============
