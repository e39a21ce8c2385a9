Run 023: revision 02 by metal only, on the base and the ECO
============================================================

``make metal`` and ``make eco-metal`` made revision 02 (saturating UPDATES
and DROPS, ID 0x4650_4502) on the signed-off layouts of run 022, by one
script. Each takes about 100 seconds on four threads: 12 to 20 s to derive
and check the patch, about 10 s for the route of the changed nets in the
scratch session, and the rest for the splice, the layout tool's rule check,
the final report and the GDS merge. The two revisions got the same patch,
the same spares and the same wires, because the ECO leaves the status
crossing and the register file where they are.

Trials
------

Four sign-off runs led to the layouts that were signed off. The first three
were stopped once their failure was known.

=====  =================================================  ===============================================
Run    Result                                             Fix
=====  =================================================  ===============================================
1      28 nets, 12 spares. ``frozen`` failed on layer     M1 leaves the frozen layers; the change's masks
       M1: "28 changes: _2254_ (VIA12 new at 96.039       are M1 (landing pads only), V1, M2, V2 and M3.
       48.717)", the landing pads of the new V1 vias on
       the cells' M1 pins. A check added to the patch
       script meanwhile found that DROPS's hold AND2      The script follows every load of a hold AND2
       also feeds the sticky error bit and the status     to its registers. The load that reaches other
       sender's dirty bit: with its event input           registers gets a copy of the old hold term
       changed, a drop at 0xFFFF would not have set the   (NAND2 and inverter), and their next states are
       error bit.                                         checked unchanged: 14 spares and 32 nets.
2      ``parasitics`` failed: ``net4345`` had partial     A branch that ends inside an old segment cuts
       parasitics, the new NAND2 input cut off at a T     that segment into two pieces of the same shape.
       joint in the middle of an old M2 wire.
3      ``net4345`` and ``u_cdc._0353_`` still had         New paths that repeat old wire are left out of
       partial parasitics: the router's branch repeated   the splice. An extraction of both layouts
       the old M2 wire it joined, and extraction took     (OpenROAD, the sign-off's rules) then finds every
       the repeat for a loose piece.                      pin of the 32 nets connected.
4      every check passed but ``record`` (below)          the record runs
=====  =================================================  ===============================================

The patch
---------

The patch log of ``metal`` reads::

    updates  hold_gate u_cdc._2400_, event_net _2919_, enable_net net4345, carry_net u_cdc._1386_,
             carry_of_bits 0-13, full_gate NOR3x1, hold_loads_kept [], vectors_checked 262144
    drops    hold_gate u_cdc._2351_, event_net _2254_, enable_net net4345, carry_net u_cdc._1336_,
             carry_of_bits 0-14, full_gate NOR2x1, hold_loads_kept ['u_cdc._2479_/B'],
             registers_kept ['u_cdc.core_error$_DFFE_PP_', 'u_cdc.status_dirty$_DFF_P_'], vectors_checked 262144
    id       next_state_nets ['u_regs._112_', 'u_regs._123_'], address_nets ['net669', 'net670', 'net671', 'net672']
    14 spares, 46 pin connections, 14 new nets, 18 changed nets, 32 nets to route

UPDATES took grid cluster ``g04_1`` (NOR3, NOR2, inverter, 4.5 µm from its
registers), DROPS the sequencer's control cluster (two inverters, OAI21,
NAND2, 14.2 µm) and ID the register file's (two NOR2, two inverters, AOI21,
NAND3, NAND2, 3.2 µm). The spare-use report (``build/metal/spare_use.txt``,
the same in ``eco-metal``, kept as ``runs/023_spare_use.txt``) gives each
spare's nets and lengths and the spares left by kind and cluster; the nets of
the 14 spares hold 504.0 µm of wire, 226.6 µm of it added by the change. Of
573 spare gates and flops, 559 are left: 94 in the control clusters, 108 in
the gap clusters and 357 in the grid clusters.

Nets and layers
---------------

The splice reported, for each net, the paths removed and added on each
layer. Tie nets and the moved pins' old nets lose wire, the others gain a
branch::

    spare_g04_1_tie                  M2 -3 +0 V1 -6 +0 V2 -1 +0
    u_cdc._0353_                     M2 -1 +6 M3 -0 +5 V1 -0 +1 V2 -0 +8
    _2919_                           M2 -1 +3 M3 -1 +4 V1 -1 +1 V2 -1 +5
    net4345                          M2 -1 +4 M3 -0 +2 V1 -0 +1 V2 -0 +4
    u_cdc._1292_                     M2 -1 +0 V1 -1 +0
    spare_regs_tie                   M2 -11 +0 M3 -2 +0 V1 -14 +0 V2 -5 +0
    net669                           M2 -0 +7 M3 -1 +10 V1 -0 +1 V2 -0 +13
    rev02_drops_hold_copy            M2 -0 +9 M3 -0 +8 V1 -0 +2 V2 -0 +16

and in all::

    PASS  components: 122157 components; 0 moved, 0 resized, 0 added, 0 removed
    PASS  held nets: 47125 of 47125 nets outside the patch are byte-identical
          V1   paths removed    30  added    44
          M2   paths removed    24  added   115
          V2   paths removed     9  added   156
          M3   paths removed     7  added    95
    PASS  changed layers: 32 nets rewired on V1 M2 V2 M3

No branch needed M4. The changed masks are M1 (the landing pads of the new
V1 vias), V1, M2, V2 and M3. The UPDATES event net keeps an open end on M3
at (104.4, 33.7) µm, where its old wire to the moved AND2 pin runs on
through V3 and M4, which stay; the layout tool's rule check lists it as one
DeadEnd, and sign-off's DRC, LVS and routing checks pass. The picture
``doc/aludra_fpe_metal_nets.png`` (``make metal-image``) draws the 32 nets,
old wire included.

Timing of the new logic
-----------------------

The path report of each revision gives the worst path into the changed
registers, before (base, run 022) and after.

===========================  =====================  =====================  =====================  =====================
Registers                    Setup, SS, base        Setup, SS, metal       Hold, FF, base         Hold, FF, metal
===========================  =====================  =====================  =====================  =====================
UPDATES bits                 +242.9 ps              +106.7 ps              +37.6 ps               +37.6 ps
DROPS bits                   +245.6 ps              +123.5 ps              +38.4 ps               +38.4 ps
``hrdata[1:0]``              +1,238.9 ps            +1,189.6 ps            +39.3 ps               +20.9 ps
===========================  =====================  =====================  =====================  =====================

``eco-metal`` gives the same figures. The UPDATES path now runs from bit 0
through the carry chain, the three spares and the hold AND2 (45.0 ps into its
22 loads) to bit 10, 136.2 ps longer than before, somewhat more than the plan's
estimate of 90 to 120 ps. The read data bits lose 18.4 ps of hold, because
the new path from ``haddr`` through the two NOR2 spares and the AOI21 is
shorter than the old one through the read multiplexer; the plan had
expected hold only to gain. Both still keep their margins, and the block's
worst slacks are unchanged (setup +23.3 ps at SS, hold +11.1 ps at FF in
``metal`` and +11.0 ps in ``eco-metal``).

Sign-off
--------

``build/runs/r13-metal-4`` and ``r13-eco-metal-4`` (``--release``) passed
every check but ``record``, which had no row for the new revisions yet::

    PASS  frozen       18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        10 of 10 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for aludra_fpe-eco-metal: run once with --record, and commit it

The frozen table held the base layers, clock tree, ports, pins, pin order,
outline and the layers V3, M4 to M9 and V4 to V8, and the goals counted 0
cells added, removed, moved or resized and 32 nets rerouted. ``equiv``
proved the changed netlist against revision 02's synthesis (36,437 cells),
and ``rtl`` against revision 02's RTL. Bench, coverage and mutants ran on
revision 02's RTL and bench, with the same three survivors as revision 01.
The own checks passed on ``metal``.

Not run or not judged
---------------------

The script does not time the patch before routing; sign-off and the path
report time it afterwards. The read data bits' patch was checked on 8,192
vectors, not exhaustively; sign-off's ``equiv`` proves it.
