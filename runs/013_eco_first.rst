Run 013: first ECO revision
===========================

The ECO script (``eco/eco.tcl``) ran on a copy of the base's final database
(run 011's layout) and wrote the ECO layout to GDS in 34 s on four threads
(``make eco``). It moved the 69 ``m_wt_`` pins to M4 on the east edge, from
y = 141.996 µm down to 89.772 µm at a pitch of 0.768 µm, resized the
``m_wt_tready`` input buffer ``input702`` from BUFx3_ASAP7_75t_L to
BUFx6f_ASAP7_75t_SL and moved it into the row of its pin at the core's east
edge, removed two fill cells there and routed 70 nets again. The detailed
router and its clean-up ended with no marker.

A first trial of the same script left the buffer at its old place beside the
north pin. Timed at global route with the 417 ps budget, ``m_wt_tready`` then
missed by 4.3 ps, because the outside driver saw about 11 fF of wire. The
move and resize gave +42.4 ps in the script's own extraction.

The whole sign-off of the ``eco`` variant (``build/runs/eco_full_1``, 17
minutes on six threads) passed every check but ``record``, which failed
because runs/signoff.csv had no row for ``aludra_fpe-eco`` yet::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL aludra_fpe-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check passed with 0 cells added, 0 removed, 1 resized, 1 moved
and 70 nets rerouted, and the goal ``eco_changed_cells_percent`` read 0.004
(bound 4). The slack in ps is compared with the base below.

==================================  =======  =======
Figure                              Base     ECO
==================================  =======  =======
setup, func, SS                     +27.0    +27.0
setup, func, TT                     +239.0   +144.9
setup, func, FF                     +290.8   +196.0
hold, func, FF                      +9.8     +9.7
``m_wt_tready`` at 417 ps, SS       +55.8    +49.0
``m_wt_`` outputs at 417 ps, SS     +215.5   +179.3
``s_fwd_`` inputs at 417 ps, SS     +212.0   +212.0
``s_fb_`` inputs at 417 ps, SS      +212.3   +212.2
==================================  =======  =======

The port rows come from ``make report-paths`` with sign-off's parasitics of
each layout. The base rows time the base layout against the ECO's budgets.
At TT and FF the worst setup path is ``m_wt_tready`` to the output
registers in both revisions, and the ECO's figure is lower by the 87 ps of
its tighter budget. The equivalence proof of the ECO's routed netlist against
the base's passed in strict mode (``make eco-equivalence``).
