Run 020: floorplan, bumps and SRAM clocks of release 1.2
=========================================================

The core was derived again from the release 1.1 netlist at 47% (3945 sites
by 526 rows, 213.03 × 142.02 µm, die 217.89 × 145.26 µm). Each floorplan idea
was taken through global routing in a copy of the project with its own build
folder, on four threads, and judged by the congestion report, the unit map and
the worst paths before detailed routing. The layouts are listed below. Slack
is the flow's own worst setup slack with its layout constraints, which also
time ``scan_en`` against the core clock.

======  ===============================================  =========  ========  ================  =======  =======  ======  =====
Layout  Arrangement                                      Global     Overflow  Tightest area     Slack,   Slack,   Placed  Hold
                                                         route, µm            (fill, % of die)  GRT      final    cells   bufs
======  ===============================================  =========  ========  ================  =======  =======  ======  =====
1.1     release 1.1 on its own core (run 019)            418,551    1         108%, 0.1%        +12.4    +17.8    42,728  2,673
v0      release 1.1's script on the new core             426,777    32 left   99%, 0.0%         +12.0    not run
v1      set A 12 µm from the edge, channel 56 µm,        420,910    0         105%, 0.0%        +9.4     +18.9    43,199  2,640
        weight banks packed east, 12 µm pin channels
v2      as v1, channel 46 µm                             411,078    0         113%, 0.1%        +16.4    +22.1    42,875  2,814
v3      as v4, F at the north edge                       414,488    0         103%, 0.1%        +19.3    +20.5    43,181  2,674
v4      as v2, ``m_wt_tready`` kept on its buffer        411,078    0         113%, 0.1%        +16.4    +21.6    42,875  2,814
======  ===============================================  =========  ========  ================  =======  =======  ======  =====

Release 1.1's script, which places the columns at fractions of the core
width and spreads the weight banks over what is left, left global routing
with 32 overflowing edges to reroute on the new core, at the corner of set B
and W0 (x 107 to 114 µm, y 85 µm). Moving set A to 12 µm from the west edge
emptied the strip that had held little more than the framer. With a 56 µm
channel (v1) the lane still lay in two parts, in the channel beside B0 and B1
and north of the weight banks. With 46 µm (v2) the lane filled one field
between set B and W0 and north of the banks, with the crossings and the
register file south of it, and global routing took 3% less wire than
release 1.1. Its tightest area lies over W1 at the south edge, as in release
1.1, and detailed routing closed. v2 became the plan (commit d121dfb).

On v2 the hold repair after global routing put a buffer between the
``m_wt_tready`` pin and its input buffer, and ``make eco`` then resized and
moved that hold buffer instead of ``input702``, which the ECO's frozen check
does not allow. The port net is now kept from repair until the end of global
routing (v4, commit 3bc6a04). The layout is the same up to global routing,
and the ECO script then ran unchanged.

The design review (finding F4) asked for F at the north edge, which opens a
gap between the weight banks and F. v3 took 3.4 mm more wire and 306 more
cells for 140 fewer hold buffers, and 1.2 ps less slack at the end, so F
stays above W0.

Bumps
-----

The bump lattice was first centred as one 25 µm checkerboard. Sign-off
(``build/runs/r12-base-1``, layout v2) read 1.218% on VDD at (26.0, 141.2) µm
on the north edge, because the VDD rows then stood 33.5 µm from it. With both
lattices on shared rows centred on the core (21 µm from each edge) and VSS
offset by 25 µm east-west only (commit b91f1ab), the IR check alone on v4
read::

    drop/VDD pass 1.1027 % (at most 2), 7.72 mV at clock_sram_buffer_9 (26.028, 105.57)
    drop/VSS pass 1.1351 % (at most 2), 7.95 mV at clkbuf_leaf_20_core_clk_tap (11.664, 92.34)

SRAM clocks
-----------

The SRAM clock buffers hang two levels above the nearest register leaf since
release 1.1. On v4 one and three levels were tried (``clock_repair.tcl``),
three levels with sign-off's slack, electrical, clock and power checks
(``build/runs/q-v5``) and the clock check.

=========================  ======  =====  =====  ============  ===========
SRAM clock buffer          Placed  Hold   SRAM   Setup SS      Skew SS
                           cells   bufs   bufs   (ps)          (ps)
=========================  ======  =====  =====  ============  ===========
One level above the leaf   44,028  3,970  921    not run       not run
Two levels (kept)          42,875  2,814  594    +26.3         48.2
Three levels               42,398  2,218  336    +17.5         61.5
=========================  ======  =====  =====  ============  ===========

Three levels save 477 cells and 0.04 mW, but the SRAM input paths then set the
worst setup slack, 8.8 ps lower, and the skew rises to 61.5 ps of the 80 ps
allowed. Both goals are met with two levels, so the setup margin was kept.

Not run
-------

v0 was not routed in detail. v1, v2, v3 and the SRAM clock trials (three levels in
``build/runs/q-v5``, one level) had no full sign-off run;
their figures are the flow's own. The clock gate copies were kept without a
new trial, since insertion stays at 294.8 ps at SS.
