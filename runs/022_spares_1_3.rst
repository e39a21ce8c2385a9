Run 022: spare cells in the base and the ECO revision
=====================================================

Release 1.3 lays the base out again with 622 spare cells in 44 clusters
(specification, section Late changes), and runs the I/O ECO script unchanged
on it. The netlist is release 1.2's (36,825 cells after synthesis), the
outline and floorplan are unchanged, and the starting utilization is 47.08%
as before. Both layouts were built with ``make eco NUM_CORES=8`` (about two
minutes) and signed off with ``--release``, side by side on seven threads
each.

First placement
---------------

``flow/spares.tcl`` first ran after global placement, ahead of the placement
repair (``POST_GLOBAL_PLACE_TCL``, run ``build/runs/r13-base-1``). The global
placement was the same as release 1.2's (final HPWL 289,926.57 µm), but the
repair took other steps from its first sizing pass on (1,792 cells resized
against 1,870), kept a logic rebuild that release 1.2 had taken back, and
ended with 1,553 more cells of rebuilt logic. The base came to 44,037 placed
cells::

    FAIL  goals        4 of 5 items passed, 0 s
            fail placed_cells: 44037 (at most 44000)

The spares were moved to just before detailed placement
(``PRE_DETAIL_PLACE_TCL``), so that the repair works on release 1.2's netlist
and placement exactly. Its table of repair steps is then the same as release
1.2's, and the base holds 42,752 placed cells, 622 of them spares. The layout
is deterministic: a second build in another folder gave the same DEF byte for
byte.

Spares
------

The script placed 30 grid clusters, five control clusters and nine gap
clusters, and reported a largest distance from a register to a cluster of
22.7 µm at global placement. After detailed placement the floorplan check
reads::

    PASS  spare clusters         622 spares in 44 clusters, 5 of them control clusters
    PASS  spare reach            largest distance from a register to its nearest cluster 22.8 um (u_wstore.read_data[14]$_DFF_P_), limit 25.0 um

``make check-spares-bad`` drops the framer's control cluster from the placed
DEF and the check refuses it (``FAIL  spare clusters  control cluster framer
missing``). The layout check lists the ten spare flops as unclocked register
pins, which it accepts for spare flops only. Sign-off needed no entry for the
spares: structure, equivalence, crossings and electrical passed with them.
``make eco-room`` still finds no logic cell within 10 µm of the east edge
above W3 (98.4% fill and decap), so the ECO script ran unchanged.

Sign-off
--------

``build/runs/r13-base-2`` and ``r13-eco-2`` gave::

    SIGNOFF PASS aludra_fpe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against release 1.2's figures, which lie within 2%.
The own checks and both path reports passed on both revisions.

Before and after
----------------

The figures of release 1.2 (run 021) and of these runs are listed below.

=============================================  ===========================  ===========================  ===========================  ===========================
Figure                                         Release 1.2, base            Release 1.3, base            Release 1.2, ECO             Release 1.3, ECO
=============================================  ===========================  ===========================  ===========================  ===========================
Placed standard cells (spares)                 42,875                       42,752 (622)                 42,875                       42,752 (622)
Starting, placed utilization                   47.1%, 47.9%                 47.1%, 48.1%                 47.1%, 47.9%                 47.1%, 48.1%
Global route overflow, tightest area           0, 113% over W1              2 edges on M6, 105%          base's routing               base's routing
Global route, routed wire (mm)                 411.1, 325.2                 407.1, 320.7                 330.7 routed                 326.2 routed
Hold buffers                                   2,814                        2,121                        2,814                        2,121
Hold buffers: scan only, scan and logic        378, 13                      326, 10                      378, 13                      326, 10
Hold buffers: D pins, logic, SRAM pins         542, 1,287, 594              442, 1,046, 297              542, 1,287, 594              442, 1,046, 297
Standard-cell power (mW)                       15.16                        15.07                        15.16                        15.08
Setup, func, SS / TT / FF (ps)                 +26.3 / +236.9 / +286.3      +23.3 / +232.6 / +288.6      +26.3 / +145.3 / +195.6      +23.3 / +134.3 / +190.9
Hold, func, SS / TT / FF (ps)                  +28.2 / +17.9 / +11.6        +30.3 / +18.9 / +11.1        +27.7 / +17.9 / +11.6        +30.2 / +19.6 / +11.0
Setup, shift, SS / TT / FF (ps)                +497.9 / +580.2 / +621.3     +497.7 / +579.9 / +624.2     +497.3 / +580.4 / +622.3     +497.7 / +580.6 / +623.5
Hold, shift, SS / TT / FF (ps)                 +28.2 / +17.9 / +11.6        +30.3 / +18.9 / +11.1        +27.7 / +17.9 / +11.6        +30.2 / +19.6 / +11.0
TNS, every corner and mode                     0                            0                            0                            0
``core_clk`` insertion, SS / TT / FF (ps)      294.8 / 227.1 / 191.2        288.2 / 224.5 / 191.3        294.8 / 227.1 / 191.2        288.2 / 224.6 / 191.3
``core_clk`` skew, SS / TT / FF (ps)           48.2 / 34.9 / 27.4           37.4 / 31.4 / 28.9           48.2 / 34.9 / 27.4           37.4 / 31.5 / 28.9
Clock-pin slew at TT (ps)                      34.3                         34.2                         34.3                         34.2
Static IR drop, VDD / VSS                      1.103% / 1.135%              1.119% / 1.225%              1.103% / 1.135%              1.119% / 1.225%
SLVT share                                     19.3%                        20.5%                        19.3%                        20.5%
``m_wt_tready``, SS                            +140.1 ps at 330             +130.2 ps at 330             +48.2 ps at 417              +29.1 ps at 417
=============================================  ===========================  ===========================  ===========================  ===========================

Every target is still met. The worst setup slack at SS fell by 3.0 ps, on a
path of the lane's scaling multiplier (from ``u_lane0.u_normalize.scale`` to
``u_lane0.u_scale.high_im[32]``), among the paths that were worst in release
1.2 as well. The spares
moved the detailed placement of their neighbours, and with it the clock tree
and the hold repair after it, which now needs 693 fewer hold buffers. The
largest loss is that of the ECO's ``m_wt_tready`` path, 19.1 ps, because the
hold repair put a buffer (``hold8733``, 34.7 ps) on one branch of the ready
net in front of an output register. The VSS drop rose by 0.09 point, at a
leaf buffer in the strip west of set A, and stays well under the 2% limit.

Counters and ID before the change
---------------------------------

The path report of the base gives the paths that revision 02 will change::

    == UPDATES counter, SS
    1. slack 242.9 ps
       from   u_cdc.core_updates[0]$_DFFE_PP_/QN
       to     u_cdc.core_updates[15]$_DFFE_PP_/D
    == DROPS counter, SS
    1. slack 245.6 ps
    == read data bits 0 and 1, SS
    1. slack 1238.9 ps
       from   ahb_haddr[3]
       to     u_regs.hrdata[1]$_SDFF_PP0_/D

At FF in ``func`` they keep +37.6, +38.4 and +39.3 ps of hold.

Not run or not judged
---------------------

The first placement (``r13-base-1``, ``r13-eco-1``) was not taken further than
its sign-off, which failed only the placed cells and the record. The DRC deck
judged a sample of the die's windows, as in earlier releases.
