=============================
Aludra-FPE Integration Notes
=============================

.. sectnum::
   :depth: 2

Aludra-FPE is delivered as one hardened ASAP7 block with an outline of
217.89 × 145.26 µm, in four revisions (section Revisions), from release
1.4 on a 1.3 GHz grade on the same outline (section 1.3 GHz grade), and from
release 1.5 on a derivative with 256x64 weight banks, also on the same
outline (section 256x64 derivative). Release 1.6 adds a derivative on a tall
outline (section Tall derivative) and release 1.7 a two-lane grade with a
shorter update on a larger outline (section Two-lane grade). From release 1.2
on, the footprint
differs from releases 1.0 and 1.1, whose outline was 220.32 × 146.88 µm: the
die is 2.43 µm narrower and 1.62 µm lower, and the pins, the supply straps and
the bump map have moved with it. A top level placed for release 1.1 must be
planned again for this outline. The base revision has the weight stream
on the north edge and 330 ps stream budgets. The ECO revision moves the
weight stream to the east edge and gives the top level 417 ps on the streams.
Each revision has its own set of views. The ports and their budgets are those
of the interface specification, section Ports, and all coordinates below are
die coordinates with the origin at the lower left corner of the outline.

Revisions
=========

Release 1.4 keeps the four revisions of release 1.3, listed below, at 1.2 GHz. The metal-only revisions
carry revision 02 of the function, which differs from revision 01 in two
registers (interface specification, section Registers). ID reads
0x4650_4502, and UPDATES and DROPS saturate at 0xFFFF until the next core
reset instead of wrapping. Everything else, the register map, the reset
values, the streams, the weights and their cycle counts, is the same.

==========  ===========  ==========  ==================  ==========================================
Revision    Function     ID          Start               Masks that differ from the start
==========  ===========  ==========  ==================  ==========================================
base        revision 01  0x46504501  the RTL             all (first layout)
eco         revision 01  0x46504501  signed-off base     every layer, since the pins and wires move
metal       revision 02  0x46504502  signed-off base     M1, V1, M2, V2 and M3
eco-metal   revision 02  0x46504502  signed-off eco      M1, V1, M2, V2 and M3
==========  ===========  ==========  ==================  ==========================================

A metal-only revision keeps the front-end layers, the cells and their places,
the pins, the clock tree and the outline of its start, and its V3 and M4 to
M9 with their vias are the same shapes. It reconnects 14 spare cells and
changes the wires of 32 nets, on M2 and M3, with V1 vias whose landing pads
lie on M1 (specification, section Late changes). Its abstract, pins, clock
insertion and port budgets are those of its start, so a top level built for
``base`` or ``eco`` takes ``metal`` or ``eco-metal`` with new masks of these
five layers and no other change. Their reference arrivals differ from their
start's by at most 0.8 ps, through the extracted wires around the changed
nets.

Clocks
======

``core_clk`` is the 4.8 GS/s converter clock divided by four and must reach
the pin at the southwest corner. The stream budgets count from this clock's
arrival at the block's registers (section Port budgets), so the sample and
weight streams of the top level must be timed to the same divided clock or
its phase at the boundary. ``fab_clk`` is the 300 MHz fabric clock and may
have any phase or frequency relation to ``core_clk``, with each reset held for
its minimum low time in cycles of both clocks (datasheet, section Resets).
Both clocks must run whenever either reset is asserted, because every reset
inside the block is synchronous. Outside reset either clock may stop, and
transfers between the clocks wait until both run. In scan shift both clocks
run at 100 MHz.

Clock insertion
---------------

The insertion delay of each clock is listed below for balancing the top-level
clocks. ``core_clk`` reaches 6,350 registers and the 13 SRAMs, and
``fab_clk`` reaches 277 registers. The arrivals were taken in ``func`` mode
with propagated clocks and each corner's extracted parasitics, at the clock
pins of the registers and SRAMs, from an ideal edge at the clock pin and with
the OCV derates of the constraints. Earliest is the smallest early arrival,
latest the largest late arrival, and mean the mean over all sinks of the
midpoint between early and late arrival. The earliest, mean and latest
figures are the same in all four revisions, because the ECO and the
metal-only change leave the clock tree as it is. The last two columns give
the early and late arrival at the reference register of the port budgets,
which differs between the base and the ECO. The metal-only revisions' lie
within 0.8 ps of their start's. All figures are in ps and come from the
views of release 1.3. The clock
gates sit inside the tree, so these figures already hold the gated branches.

==========  ======  ========  =====  ======  ==============  ==============
Clock       Corner  Earliest  Mean   Latest  Reference,      Reference,
                                             base            ECO
==========  ======  ========  =====  ======  ==============  ==============
core_clk    SS      207.0     240.7  274.1   220.9 / 260.5   220.3 / 261.1
core_clk    TT      160.6     186.4  214.6   171.8 / 201.0   171.5 / 201.4
core_clk    FF      135.8     157.8  183.5   145.6 / 170.0   145.8 / 169.8
fab_clk     SS      44.1      49.5   55.1    45.0 / 54.1     45.0 / 54.1
fab_clk     TT      34.8      39.3   43.8    35.8 / 42.7     35.8 / 42.7
fab_clk     FF      29.9      33.9   37.9    31.1 / 36.7     31.1 / 36.7
==========  ======  ========  =====  ======  ==============  ==============

``make handoff`` writes these figures into ``clock_insertion.txt`` of each
set, together with the name of each reference register. The driver and wire
of the top level in front of the clock pin add to every figure.

Resets
======

``core_rst_n`` may be asserted and released at any time. ``fab_rst_n`` must be
released synchronously to ``fab_clk``, as AMBA requires, and the AHB-Lite
master must be reset with it. Each reset must stay low for at least the
minimum time in the datasheet, section Resets.

The forward and feedback senders must be reset with ``core_rst_n`` and must
restart with the first beat of a pair, that is, the first beat of a forward
window and the first beat of a feedback block. The block counts windows from
zero after a core reset and pairs the i-th window of one stream with the i-th
of the other. A sender that keeps running through a core reset would leave
the two streams paired one block apart for good. The weight-stream sink
should be reset with ``core_rst_n`` as well, because a core reset ends a
weight stream in progress without ``tlast``.

After a core reset the block holds both ``tready`` outputs low until its
weight store is cleared, which STATUS[2] shows. The configuration is copied
to the core again without software action.

Port budgets
============

Each budget is the delay allowed outside the block. It counts from the clock
arrival at the reference register of the port's clock, which is the register
whose arrival lies nearest the mean arrival of all the clock's registers at
every corner. Setup counts from its late arrival and hold from its early
arrival, and the minimum external delay is 0 on every port. A top-level
register whose clock arrives with the block's reference register therefore
has the whole budget for its own clock-to-output or setup time and the wire.
The budgets of the two revisions are listed below.

==================================  ===========  ==================  ==================
Ports                               Clock        Base                ECO
==================================  ===========  ==================  ==================
``s_fwd_`` and ``s_fb_``            core_clk     330 ps              417 ps
``m_wt_``                           core_clk     330 ps              417 ps
``ahb_`` and ``fab_rst_n``          fab_clk      1.5 ns              1.5 ns
``scan_en``, ``scan_mode``,         core_clk,    300 ps              300 ps
``scan_in``, ``scan_out``           fab_clk
                                    (chain 15)
``core_rst_n``                      none         833 ps max delay,   833 ps max delay,
                                                 no hold check       no hold check
==================================  ===========  ==================  ==================

The block's constraints assume a ``BUFx2_ASAP7_75t_L`` driver at every input
and a load of 3 fF at every output. The scan budgets apply in shift, where
both clocks have a 10 ns period.

Pins
====

Every pin is a rectangle on the die edge. M5 pins on the north and south
edges are 0.024 µm wide and reach 0.084 µm into the die, and M4 pins on the
west and east edges have the same size turned by 90 degrees. The pin groups of
the base revision are listed below with the span of their pin centres.

================  ====  =====  =====  ===================
Group             Pins  Edge   Layer  Span (µm)
================  ====  =====  =====  ===================
``s_fwd_``        37    west   M4     y 60.780 to 74.124
``s_fb_``         37    west   M4     y 93.324 to 118.764
``m_wt_``         69    north  M5     x 140.076 to 159.468
``ahb_``          86    south  M5     x 5.100 to 106.764
``scan_``         34    south  M5     x 25.548 to 107.916
``core_clk``      1     south  M5     x 1.212
``core_rst_n``    1     south  M5     x 2.412
``fab_clk``       1     south  M5     x 100.332
``fab_rst_n``     1     south  M5     x 106.956
================  ====  =====  =====  ===================

The floorplan sets the edge of each group and the two corner pins. Within an
edge the pin placer sets the order, so groups of one edge interleave. The
scan pins, ``fab_clk`` and ``fab_rst_n`` lie among the AHB-Lite pins. The
abstract of each revision gives the place of every pin. The ECO revision's
pins are given in section ECO revision.

Routing over the block
======================

The block's signals use M1 to M7, and M8 and M9 carry its power mesh only.
The abstract obstructs M1 to M3 and M6 to M8 over the whole outline, M4 and
M5 everywhere but at the pins, and M9 everywhere but around the supply
straps. Each pin is cut out of the obstruction on its layer, grown by two
routing pitches (0.18 µm deep at the edge). The top level therefore routes no
wire over the block and reaches each pin from outside the outline.

Power and bumps
===============

The block is fed only through bumps placed over it. Its supply pins are the
M9 straps of its mesh, which run north to south over the core (y 1.611 to
143.649 µm), 2 µm wide at a pitch of 5 µm for each rail. The abstract has
42 VDD straps, whose left edges lie at x = 6.93 + 5k µm, and 43 VSS straps,
whose left edges lie at x = 4.43 + 5k µm. The top level must provide the
bumps as follows.

* Each rail has its own square lattice of bumps at a 50 µm pitch.
* Both lattices share their rows, and the VSS lattice is offset from the VDD
  lattice by 25 µm east-west, so a VDD and a VSS bump stand 25 µm apart
  within a row.
* Each bump stands over a 16 µm pad that lands on the block's M9 straps of its
  rail. The pad joins a strap only where their overlap holds a via between M9
  and the pad layer: the cut of the kit's generated via with the larger
  enclosure of each layer on every side, 0.054 µm across in the pad and
  0.032 µm in the strap.

The lattices are centred on the core, as the datasheet derives in section
Power grid. In die coordinates the bump centres are those listed below.

====  ===========================================  =========================  =====
Rail  x (µm)                                       y (µm)                     Bumps
====  ===========================================  =========================  =====
VDD   8.945, 58.945, 108.945, 158.945 and 208.945  22.63, 72.63 and 122.63    15
VSS   33.945, 83.945, 133.945 and 183.945          22.63, 72.63 and 122.63    12
====  ===========================================  =========================  =====

Every pad lies inside the outline. The pads of the western VDD column reach
1.5 µm past the core's west edge. The IR analysis of sign-off feeds each bump
over the part of its pad inside the core, through the straps of its rail
that hold such a via, on a line at the middle of each overlap. In the four
western VDD columns the VDD strap at the east edge of each pad overlaps it by
0.015 µm only and carries no feed, so a VDD pad feeds 3 straps (2 in the
westernmost column, where the core edge cuts the pad) and a VSS pad 4. With these bumps the static drop in
the block is 1.242% on VDD and 1.230% on VSS in all four revisions (run
037), within 2% of the supply, measured from the bumps.
The block draws 142.8 mW in the workload run, most of it in the SRAMs. The SRAM power is their Liberty power plus the specification's
allowance, so these figures are estimates.
The drop of the package and of the top-level grid up to the bumps adds to the
block's drop and must be budgeted at the top level.

Scan
====

``scan_en`` and ``scan_mode`` must be held at 0 in functional operation. The
block has 16 chains from ``scan_in`` to ``scan_out``, and no chain crosses a
clock domain. ``scan_mode`` keeps the synchronized core reset inactive during
shift. The clock gates are transparent while ``scan_en`` is high. The chains
are listed below as the scan shift simulation of the routed netlist
(``make check-scan``) found them, the same in both revisions. An inverted
chain shows the complement of each bit shifted in.

======================================  ========  =========  ============
Chains                                  Clock     Registers  ``scan_out``
======================================  ========  =========  ============
0, 1, 3, 4, 6, 7, 9, 10, 12 and 13      core_clk  423        inverted
2, 5, 8, 11 and 14                      core_clk  424        not inverted
15                                      fab_clk   277        inverted
======================================  ========  =========  ============

Hand-off views
==============

Each revision is handed over as one set of files, which ``make handoff``
builds into ``build/handoff/base``, ``eco``, ``metal`` and ``eco-metal``
(``make handoff HANDOFF_REVISIONS=base`` builds one set). None of the views is
kept in the repository. The files of a set are listed below.

=============================  =================================================
File                           Content
=============================  =================================================
``aludra_fpe.gds``             layout, with the SRAMs as references only
``aludra_fpe.lef``             abstract
``aludra_fpe.v``               routed gate-level netlist
``aludra_fpe_SS.lib``          timing model at SS, for setup at the slow corner
``aludra_fpe_TT.lib``          timing model at TT, for the typical corner
``aludra_fpe_FF.lib``          timing model at FF, for hold at the fast corner
``aludra_fpe_SS.spef``         parasitics, read at SS
``aludra_fpe_FF.spef``         parasitics, read at FF
``aludra_fpe_func.sdc``        constraints of ``func``
``aludra_fpe_shift.sdc``       constraints of ``shift``
``clock_insertion.txt``        clock insertion table (section Clock insertion)
``eco.tcl``                    ECO script (ECO set only)
``eco_equivalence.log``        excerpt of the equivalence proof (ECO set only)
``spare_use.txt``              spares reconnected and left (metal-only sets)
``splice_check.txt``           comparison with the start (metal-only sets)
``changed_nets.txt``           the 32 nets whose wires changed (metal-only sets)
=============================  =================================================

Building and checking
---------------------

The base set is taken from the routed layout of ``make final`` as it stands,
and the ECO set from that of ``make eco``, which ``make handoff`` runs first
where needed. The GDS and the netlist are copies of the layout's own. One
session for each corner reads the routed DEF, extracts its parasitics and
writes the model of that corner. The SS session also writes the SS SPEF and
the abstract, and the FF session the FF SPEF. The TT SPEF is kept in
``build/handoff/work`` for the view check. All three sessions write their
rows of the insertion table. Two further sessions read the constraints of
each mode on the SS parasitics and write them back. The recipe stops when a
view is missing or empty, or when a view names a file of the build machine.

``make check-views`` holds each set to its layout. The abstract must carry
every pin of the routed DEF with the same shapes, edge and layer, the supply
pins on the M9 straps, and obstructions on M1 to M9 that cover no pin. Each
model is timed as the one instance of a wrapper netlist with the revision's
functional constraints and the reference arrivals of its corner, and the
block at the same corner from its routed netlist and that corner's
parasitics. In each port group the worst setup slack and the worst hold
slack of the model must lie within 5 ps of the block's at SS, TT and FF
alike, so the hold arcs and early clock-to-output arcs of the FF model are
held to the block's own hold timing at the fast corner.

All eight sets pass. The largest difference between model and block over
the seven port groups is listed below for each corner, in ps, from the
``make handoff`` and ``make check-views`` run of release 1.7 (run 036).

==========  ========  ========  ========  ========  ========  ========
Build       Setup,    Hold,     Setup,    Hold,     Setup,    Hold,
            SS        SS        TT        TT        FF        FF
==========  ========  ========  ========  ========  ========  ========
base        2.00      2.00      0.59      0.47      0.60      0.60
eco         0.19      0.07      0.42      0.38      0.81      0.83
metal       2.10      2.20      0.49      0.47      0.60      0.60
eco-metal   0.93      0.83      0.22      0.18      0.21      0.23
1300        0.58      0.43      0.36      0.24      0.23      0.20
256x64      0.41      0.50      1.20      1.13      0.20      0.14
tall        0.66      0.38      0.94      0.97      0.35      0.06
2lane       0.95      0.97      0.37      0.15      0.46      0.38
==========  ========  ========  ========  ========  ========  ========

In run 036 ``make handoff`` took 157 s on 4 threads for the eight sets, and
``make check-views check-views-bad`` 29 minutes on 14 threads, about
3.5 minutes a set, most of it in timing the block at each corner.

``make check-views-bad`` runs the check on an abstract whose
``s_fwd_tvalid`` has moved to the opposite edge, on an SS model without the
arcs from ``core_clk`` to ``m_wt_tvalid``, on an FF model whose hold arc from
``core_clk`` to ``m_wt_tready`` has moved 20 ps earlier, and on the SS model
given as the TT one. It fails unless the check refuses all four, each for
its own fault.

Abstract
--------

The abstract is one macro ``aludra_fpe`` of class BLOCK and size 217.89 by
145.26 µm, with its origin at the lower left corner. It holds 267 signal pins
and the VDD and VSS pins on the M9 straps (section Power and bumps). In the
base revision 74 pins lie on the west edge on M4, 69 on the north edge on M5
and 124 on the south edge on M5. In the ECO revision the 69 north pins stand
on the east edge on M4. Besides the metal layers of section Routing over the
block, the implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) are
obstructed over the whole outline.

Timing model
------------

Each set holds a model at each of the three corners. A model is the library
``aludra_fpe_SS``, ``aludra_fpe_TT`` or ``aludra_fpe_FF`` with the one cell
``aludra_fpe``, in ps and fF. It is extracted from the routed block in
``func`` with propagated clocks and the OCV derates, in a session of its own
that loads only the cell libraries and parasitics of its corner. The corners
and the check that each model serves at the top level are listed below.

=================  ======  ======  ===========  =======================================
Library            Corner  Supply  Temperature  Check at the top level
=================  ======  ======  ===========  =======================================
``aludra_fpe_SS``  SS      0.63 V  100 °C       setup at the slow corner
``aludra_fpe_TT``  TT      0.70 V  25 °C        setup and hold at the typical corner
``aludra_fpe_FF``  FF      0.77 V  0 °C         hold at the fast corner
=================  ======  ======  ===========  =======================================

A top level times the block's ports with the model of each of its corners
and the reference arrivals of the same corner (section Constraints). The
model writer would count the driving cell of the clock ports into every arc,
so the constraints are read without their driving cells and every port is
driven ideally. The timed inputs have setup and hold arcs. Each output has a
late and an early clock-to-output arc, and the early one is the group with
an ``sdf_cond``.

At FF with an ideal driver and no external delay, the model gives the
``s_fb_`` inputs a hold slack of −0.95 ps in ``base`` and ``metal``,
−0.75 ps in ``eco`` and −0.15 ps in ``eco-metal`` (+3.5 to +9.9 ps in the
grade and the derivatives), so the top level's driver and wire must delay
these inputs by at least 1 ps beyond the reference register's early
arrival. With the ``BUFx2_ASAP7_75t_L`` driver of the constraints the block
meets hold in sign-off.

Both clocks have minimum and maximum clock-tree-path arcs, a minimum pulse
width and a minimum period. The minimum periods of the release 1.7 views are
listed below, in ps.

==========  ========  ========  ========  ========  ========  ========
Build       core_clk  core_clk  core_clk  fab_clk   fab_clk   fab_clk
            SS        TT        FF        SS        TT        FF
==========  ========  ========  ========  ========  ========  ========
base        813.5     592.6     481.3     686.1     503.3     402.6
eco         813.5     592.6     481.3     686.1     503.3     402.6
metal       813.5     592.6     481.3     687.3     504.0     403.2
eco-metal   813.5     592.6     481.3     687.3     504.0     403.2
1300        749.7     549.2     452.0     700.1     510.3     407.4
256x64      813.6     589.1     476.1     587.6     440.9     360.1
tall        817.5     597.5     484.5     585.1     439.9     360.2
2lane       811.0     594.0     478.9     627.6     467.7     378.2
==========  ========  ========  ========  ========  ========  ========

The set holds no model of ``shift``. The SRAMs have typical timing only,
which the constraints derate by 10%, so the models and every timing figure
that rests on the SRAMs are estimates.

Constraints
-----------

The SDC files are the ``func`` and ``shift`` constraints as the timer writes
them back after reading them on the routed design. Each input and output
delay therefore names the clock pin of its clock's reference register
(``-reference_pin``). The files also hold
both clocks with their uncertainties, the 833 ps maximum delay and the hold
false paths of the crossings and of ``core_rst_n``, case analysis on
``scan_en`` and ``scan_mode``, the 5% OCV derates, the 10% derates of the
SRAM cell delays, the ``BUFx2_ASAP7_75t_L`` driver at all 147 inputs and the
3 fF load at all 120 outputs. Because they name a register pin inside the
block, they apply to the netlist and not to the models. With a model the
reference arrivals of its corner in ``clock_insertion.txt`` take the place of
that pin. The ECO set's ``shift`` constraints are the base's, so they keep
the 330 ps stream budgets against the 10 ns shift clock.

Parasitics and netlist
----------------------

The SPEF files hold the parasitics of the routed design, extracted with the
platform's rules. These rules hold one corner, so the SS and FF files hold
nearly the same values and the corners differ mainly in the cells. The
netlist holds the 13 SRAMs as instances of their cells. It holds no fill,
decap or tap cells and no supply connections.

SRAM layouts
------------

The ASAP7 platform supplies the SRAMs with LEF and Liberty views and no
layout. The GDS merge of the flow is therefore allowed to leave every cell
named ``fake*`` empty (``GDS_ALLOW_EMPTY``), and it reports the three SRAM
cells as ignored. The GDS of each set holds 13 references to these cells,
each at its place and orientation and with the instance name as property 1,
but no structure of these names. There are no shapes, pin shapes or outline
of the SRAMs, and KLayout reads the three names as empty ghost cells. The
block's own wires to the SRAM pins, its M5 straps over the SRAMs and the M8
and M9 mesh are present. The cells are listed below. Their places are those
of the datasheet, section Floorplan, in both revisions.

======================  ============  ==========  ==================================================
Cell                    Size (µm)     References  Instances (N = 0 to 3)
======================  ============  ==========  ==================================================
``fakeregfile_128x64``  8.36 × 33.6   8           ``u_wset_a.u_bankN.u_mem``, ``u_wset_b.u_bankN.u_mem``
``fakeram_256x128``     16.72 × 84.0  4           ``u_wstore.u_bankN.u_mem``
``fakeram7_256x32``     8.36 × 42.0   1           ``u_fbbank.u_bank.u_mem``
======================  ============  ==========  ==================================================

The integrator must merge a layout for each of the three cells under exactly
its cell name, with its origin at the lower left corner of the LEF outline
(``FOREIGN`` at 0 0) and the size above, so that the references resolve.
The DRC and LVS of sign-off took the three cells as black boxes given by
their LEF pins (runs 011 and 013). No check has seen the SRAM layouts
together with the block, so DRC and LVS of the merged layout remain to be
run at the top level.

ECO revision
============

The ECO revision lengthens the top level's share of both sample streams and
of the weight stream from 330 ps to 417 ps and moves the 69 ``m_wt_`` pins to
the east edge, north of the weight bank W3 and beside the output stage. The
top level must route the weight stream to the east edge when it takes this
revision. The ECO is a script (``eco.tcl`` in the ECO set) run on the base's
final database, and it changes the objects below and nothing else.

* The 69 ``m_wt_`` pins move from the north edge on M5 to the east edge on M4.
* The ``m_wt_tready`` input buffer ``input702`` changes from
  ``BUFx4_ASAP7_75t_L`` to ``BUFx6f_ASAP7_75t_SL`` and moves into the row of
  its pin at the east edge. The fill on its new sites is removed and the gap
  filled again.
* The 70 nets of the moved pins and of the buffer's output are routed again.

The other pins, the macros, the clock tree, the outline and every register
stay as they are, so the weight stream keeps its latency in cycles. The two
netlists differ in the buffer's cell alone. The ECO's routed netlist was
proved equivalent to the base's in strict mode (``make eco-equivalence``).
All 120 outputs and 6,659 state elements match register by register, with
the 13 SRAMs as boxes compared at their pins. The proof's log excerpt is kept
in ``tools/logs/eco_equivalence.log`` and copied into the ECO set. The proof
does not judge the clock crossings, which the ECO leaves unchanged.

East-edge pin map
-----------------

The 69 pins stand on M4, 16 tracks (0.768 µm) apart, each centred at x =
217.848 µm. Pin k of the order below stands at y = 141.996 − 0.768 k µm, with
the handshake at the north end and the data bus in bit order. The positions
are listed below.

===================  ======  =========================
Pin                  k       y (µm)
===================  ======  =========================
``m_wt_tready``      0       141.996
``m_wt_tvalid``      1       141.228
``m_wt_tlast``       2       140.460
``m_wt_tuser[1]``    3       139.692
``m_wt_tuser[0]``    4       138.924
``m_wt_tdata[63]``   5       138.156
``m_wt_tdata[n]``    68 − n  141.996 − 0.768 (68 − n)
``m_wt_tdata[0]``    68      89.772
===================  ======  =========================

The lowest pin clears W3 and its 2 µm halo, whose top lies at 87.632 µm. The
derivation of this map is in the datasheet, section ECO revision.

1.3 GHz grade
=============

Release 1.4 adds a 1.3 GHz grade of the block, for a 5.2 GS/s converter
clock divided by four. It is a fifth build with its own set of views
(``build/handoff/1300``), and it drops into the place of the base revision
in the chip floorplan. Its outline, pins, pin layers, clock entry, supply
straps and bump map are those of the base (section Pins and section Power
and bumps), so the top level takes it with no change of its floorplan. It
implements revision 02 of the function (ID 0x4650_4502, saturating UPDATES
and DROPS), whose registers and cycle counts are those of the metal-only
revisions. The I/O ECO is not part of the grade, so the weight stream stays
on the north edge with 330 ps budgets.

Differences from the base
-------------------------

The differences between the grade and the base revision are listed below.
Everything else, including the fabric clock, scan shift, the AHB-Lite budgets,
the reset rules and the supplies, is the same.

==================================  ========================  ========================
Item                                Base (1.2 GHz)            Grade (1.3 GHz)
==================================  ========================  ========================
``core_clk`` period in ``func``     833 ps                    769 ps
Crossing and ``core_rst_n`` limit   833 ps                    769 ps
Function                            revision 01               revision 02
Stream budgets                      330 ps                    330 ps
Standard-cell power, workload       15.07 mW                  15.87 mW
Block power with the SRAM powers    142.8 mW                  149.2 mW
Static IR drop, VDD / VSS           1.242% / 1.230%           1.375% / 1.046%
Placed cells, SLVT share            42,752, 20.5%             44,364, 15.9%
==================================  ========================  ========================

A stream port of the grade keeps the same external budget of 330 ps in a
shorter period, so the top level's paths to and from the block are the same
length in ps, and the block's side has 64 ps less. The grade meets them with
at least +120.2 ps at SS (``m_wt_tready`` to the output register's load
enable).

Clock insertion
---------------

The grade's clock tree is built by the same flow and settings as the base's,
and its arrivals are listed below, in ps, as in section Clock insertion. They
differ from the base's by a few ps, so a top level balanced for the base
takes the grade with a check of its skew only.

==========  ======  ========  =====  ======  ==============
Clock       Corner  Earliest  Mean   Latest  Reference
==========  ======  ========  =====  ======  ==============
core_clk    SS      208.1     241.8  285.2   221.0 / 262.6
core_clk    TT      162.6     186.8  216.1   171.8 / 201.9
core_clk    FF      137.7     157.9  183.0   145.3 / 170.4
fab_clk     SS      47.1      52.3   57.5    48.0 / 56.7
fab_clk     TT      37.1      41.1   45.2    37.8 / 44.3
fab_clk     FF      31.7      35.1   38.6    32.4 / 37.8
==========  ======  ========  =====  ======  ==============

Timing model
------------

The grade's models are extracted as the base's (section Timing model), with
the grade's functional constraints. Its minimum period at SS is 749.7 ps for
``core_clk`` and 700.1 ps for ``fab_clk`` (release 1.6, whose route stage
reads the port budgets again), so the grade keeps about 19 ps below its
769 ps period at SS. ``make check-views`` holds the SS, TT and FF models
within 0.58, 0.36 and 0.23 ps of the routed block's own timing at their
corners in every port group, the FF model's hold arcs included. The grade's
constraints name the 769 ps clock and the 769 ps crossing limit, and its
``shift`` constraints are the base's.

256x64 derivative
=================

Release 1.5 adds a derivative of the block for a chip whose memory list has
the 256x64 single-port SRAM and not the 256x128. Its weight store is eight
``fakeram_256x64`` banks, one bin a word, in place of four
``fakeram_256x128``, so it holds 17 macros. It is a sixth build with its own
set of views (``build/handoff/256x64``). It implements revision 02 of the
function (ID 0x4650_4502, saturating UPDATES and DROPS), and its ports,
registers and cycle counts are those of the metal-only revisions. Its
outline, pins, pin layers, clock entry, supply straps and bump map are those
of the base (section Pins and section Power and bumps), so the top level
takes it in the place of the base with no change of its floorplan. The I/O
ECO is not part of the derivative, so the weight stream stays on the north
edge with 330 ps budgets.

Differences from the base
-------------------------

The differences between the derivative and the base revision are listed
below. Everything else, including both clocks, scan shift, the port budgets,
the reset rules and the supplies, is the same.

==================================  ========================  ========================
Item                                Base                      256x64 derivative
==================================  ========================  ========================
Weight banks                        4 × ``fakeram_256x128``   8 × ``fakeram_256x64``
Function                            revision 01               revision 02
Standard-cell power, workload       15.07 mW                  15.15 mW
Block power with the SRAM powers    142.8 mW                  156.3 mW
Static IR drop, VDD / VSS           1.242% / 1.230%           1.176% / 0.993%
Placed cells                        42,752                    43,982
Worst setup and hold slack, SS/FF   +23.3 ps, +11.1 ps        +25.0 ps, +9.2 ps
==================================  ========================  ========================

The weight banks stand in the block's four weight columns in the southeast,
two to a column (the even bank of each pair on the south edge, the odd one
44.016 µm above it), and the feedback bank stands 2.016 µm higher than in
the block. No pin or strap moves. The block power rises by 13.5 mW, most of
it in the four more SRAM clock pins, and the IR drop at the bumps stays
under the block's. The SRAM figures rest on their typical-only views and on
the specification's 3 mW a bank for the IR analysis.

Clock insertion
---------------

The derivative's clock tree is built by the same flow and settings as the
base's, with 17 SRAM clock pins on it. Its arrivals are listed below, in ps,
as in section Clock insertion. They differ from the base's by a few ps, so
a top level balanced for the base takes the derivative with a check of its
skew only.

==========  ======  ========  =====  ======  ==============
Clock       Corner  Earliest  Mean   Latest  Reference
==========  ======  ========  =====  ======  ==============
core_clk    SS      211.5     244.3  285.7   224.2 / 264.4
core_clk    TT      160.7     188.9  218.7   173.8 / 204.0
core_clk    FF      133.6     159.8  183.9   147.7 / 171.9
fab_clk     SS      43.0      48.6   53.9    44.2 / 52.9
fab_clk     TT      33.7      38.3   42.5    35.0 / 41.6
fab_clk     FF      28.8      33.0   36.5    30.3 / 35.6
==========  ======  ========  =====  ======  ==============

Timing model
------------

The derivative's models are extracted as the base's (section Timing model),
with the base's functional constraints. Its minimum period at SS is 813.6 ps
for ``core_clk`` and 587.6 ps for ``fab_clk`` (release 1.6).
``make check-views`` holds the SS, TT and FF models within 0.50, 1.20 and
0.20 ps of the routed block's own timing at their corners in every port
group, the FF model's hold arcs included. The derivative's worst hold slack inside the
block is +9.2 ps at FF in release 1.6 (+5.4 ps in release 1.5), against
+11.1 ps in the base. The models hold the port arcs only, so this margin is
the block's own and does not appear at the top level.

Tall derivative
===============

Release 1.6 adds a derivative of the block for a chip slot between the
converter's capture logic to the south and the DPD coefficient engine to the
north. It is a seventh build with its own set of views
(``build/handoff/tall``). It holds the block's 13 macros and implements
revision 02 of the function (ID 0x4650_4502, saturating UPDATES and DROPS),
so its ports, registers and cycle counts are those of the metal-only
revisions. Its outline is a 2:3 rectangle, long north-south, and its pins,
supply straps and bumps are its own, so the top level places it in a slot
of its own shape. The I/O ECO is not part of the derivative, and every
stream keeps its 330 ps budget.

Differences from the base
-------------------------

The differences between the derivative and the base revision are listed
below. Both clocks, scan shift, the port budgets, the reset rules, the
supplies and the pin layers by edge direction are the same.

==================================  ========================  ========================
Item                                Base                      Tall derivative
==================================  ========================  ========================
Die                                 217.89 × 145.26 µm        145.26 × 217.89 µm
Core, lower left to upper right     2.43, 1.62 to             1.62, 2.43 to
                                    215.46, 143.64 µm         143.64, 215.46 µm
Sample streams                      west edge                 south edge
Weight stream                       north edge, east half     north edge, west third
AHB-Lite, fabric clock, scan        south edge, west half     west edge
Bumps, VDD / VSS                    15 / 12                   15 / 15
Function                            revision 01               revision 02
Standard-cell power, workload       15.07 mW                  15.22 mW
Block power with the SRAM powers    142.8 mW                  142.9 mW
Static IR drop, VDD / VSS           1.242% / 1.230%           1.292% / 1.291%
Placed cells                        42,752                    43,220
Worst setup and hold slack, SS/FF   +23.3 ps, +11.1 ps        +20.7 ps, +11.6 ps
==================================  ========================  ========================

Pins
----

The pin sides are listed below in die coordinates. Pins on the north and
south edges are on M5 and pins on the west edge on M4, as in the block. The
abstract holds each pin's place.

========  ========================================  =====  ======================
Edge      Pins                                      Count  Span
========  ========================================  =====  ======================
South     ``core_clk``, ``core_rst_n``              2      x 1.2 and 2.4 µm
South     ``s_fwd_*``, ``s_fb_*``                   74     x 5 to 140 µm
North     ``m_wt_*``                                69     x 3 to 46 µm
West      ``ahb_*``, ``scan_*``, ``fab_clk``,       122    y 55 to 212 µm
          ``fab_rst_n``
========  ========================================  =====  ======================

Macros
------

The macros stand as listed below (lower left corners in die coordinates).
The working banks form one row across the core above a 12 µm strip at the
south edge, and the weight banks stand on the north edge, flipped about the
x axis. Each macro has a 2 µm halo and blocks M1 to M4. Signals cross the
working row and the weight banks on M5 to M7.

========  ==================================  ==========  ===========
Macro     x (µm)                              y (µm)      Orientation
========  ==================================  ==========  ===========
A0..A3    1.620, 25.758, 37.908, 62.046       14.448      MY, R0
B0..B3    74.196, 98.334, 110.484, 134.622    14.448      MY, R0
W0..W3    50.706, 79.434, 98.172, 126.900     131.448     R180, MX
F         50.706                              87.408      MY
========  ==================================  ==========  ===========

Power and bumps
---------------

The grid is the block's (section Power and bumps), with M8 and M9 straps
2 µm wide at 5 µm for each rail over the whole die. The bumps stand on a
grid of 25 µm east-west and 50 µm north-south, centred on the core, and the
rails alternate in both directions, as listed below in die coordinates. Pads
of opposite rails stand 25 µm apart centre to centre in a row (9 µm between
16 µm pads), and pads of one rail at least 50 µm apart in a row and 55.9 µm
diagonally. The sign-off IR analysis feeds each bump over its 16 µm pad, cut
at the core edge, through the M9 straps of its rail that hold a via of the
pad (section Power and bumps); here every strap that crosses a pad holds
one.

=========  ========  ========  ========  ========  ========  ========
y (µm)     x 10.13   x 35.13   x 60.13   x 85.13   x 110.13  x 135.13
=========  ========  ========  ========  ========  ========  ========
208.945    VDD       VSS       VDD       VSS       VDD       VSS
158.945    VSS       VDD       VSS       VDD       VSS       VDD
108.945    VDD       VSS       VDD       VSS       VDD       VSS
58.945     VSS       VDD       VSS       VDD       VSS       VDD
8.945      VDD       VSS       VDD       VSS       VDD       VSS
=========  ========  ========  ========  ========  ========  ========

With the specification's macro powers the block draws 142.9 mW, and the
static drop reaches 1.292% on VDD and 1.291% on VSS at the top edge of the
working row (run 037), against the 2% that the block may use.

Clock insertion
---------------

``core_clk`` enters at the southwest corner as in the block, and the trunk
runs to a tap near (63, 102) µm. Release 1.7 hangs each SRAM clock buffer on
a net near its SRAM (specification, section Tall derivative), which took
skew from 45.1 to 31.0 ps at SS. The arrivals of release 1.7 are listed
below, in ps, as in section Clock insertion. The earliest and mean arrivals
lie 3 to 7 ps later than the base's and the latest 6 to 9 ps later, so a top
level that clocks the derivative balances it with these figures.

==========  ======  ========  =====  ======  ==============
Clock       Corner  Earliest  Mean   Latest  Reference
==========  ======  ========  =====  ======  ==============
core_clk    SS      213.5     243.9  280.1   223.9 / 263.9
core_clk    TT      165.6     189.4  222.1   174.0 / 204.7
core_clk    FF      140.4     160.9  192.4   148.3 / 173.4
fab_clk     SS      45.6      51.2   56.9    46.5 / 56.0
fab_clk     TT      36.6      40.9   45.3    37.3 / 44.5
fab_clk     FF      31.9      35.5   39.2    32.6 / 38.4
==========  ======  ========  =====  ======  ==============

Timing model
------------

The derivative's models are extracted as the base's (section Timing model),
with the base's functional constraints. Its minimum period at SS is 817.5 ps
for ``core_clk`` and 585.1 ps for ``fab_clk`` (release 1.7). ``make
check-views`` holds the SS, TT and FF models within 0.66, 0.97 and 0.35 ps of
the routed block's own timing at their corners in every port group, the FF
model's hold arcs included. Its worst hold slack inside the block is
+11.6 ps at FF, at ``u_lane0.u_cmul.product_im[12]`` (+10.3 ps in release
1.6).

Two-lane grade
==============

Release 1.7 adds a grade of the block with two bin lanes, for a chip that
must track faster-changing feedback paths. It is an eighth build with its
own set of views (``build/handoff/2lane``). It implements revision 02 of the
function (ID 0x4650_4502, saturating UPDATES and DROPS), so its ports,
registers, streams and weights are those of the metal-only revisions, and
only the update is shorter. It holds the block's 13 macros in the block's
arrangement on a larger 3:2 outline, with the block's pin sides, so a top
level planned for the base takes it in a slot 20.25 µm wider and 13.50 µm
taller with the same edges facing the same neighbours. The I/O ECO is not
part of the grade, and every stream keeps its 330 ps budget.

Differences from the base
-------------------------

The differences between the grade and the base revision are listed below.
Both clocks, scan shift, the port budgets, the reset rules, the supplies and
the pin layers by edge are the same.

==================================  ========================  ========================
Item                                Base                      Two-lane grade
==================================  ========================  ========================
Die                                 217.89 × 145.26 µm        238.14 × 158.76 µm
Core, lower left to upper right     2.43, 1.62 to             2.43, 1.62 to
                                    215.46, 143.64 µm         235.71, 157.14 µm
Bin lanes                           1                         2
Update, workload run                7,928 cycles              7,416 cycles
Function                            revision 01               revision 02
Registers on ``core_clk``           6,350                     8,929
Standard-cell power, workload       15.07 mW                  17.69 mW
Block power with the SRAM powers    142.8 mW                  145.5 mW
Static IR drop, VDD / VSS           1.242% / 1.230%           1.100% / 1.395%
Placed cells                        42,752                    66,437
Worst setup and hold slack, SS/FF   +23.3 ps, +11.1 ps        +27.4 ps, +10.4 ps
==================================  ========================  ========================

The update counts from the later of the last input beat of a pair and the
last weight beat of the previous update, to the last weight beat of the
update, in the workload run without weight-stream back-pressure. The weight
stream itself is unchanged: one bin a beat, 512 beats an update in natural
bin order, with ``tlast`` on the last. Only the gap between two updates'
weight streams shrinks, by 512 cycles.

Pins
----

The pin sides are the base's, with the same fractions of the longer edges.
Pins on the north and south edges are on M5 and pins on the west edge on M4.
The spans are listed below in die coordinates, and the abstract holds each
pin's place.

========  ========================================  =====  ======================
Edge      Pins                                      Count  Span
========  ========================================  =====  ======================
South     ``core_clk``, ``core_rst_n``              2      x 1.212 and 2.412 µm
South     ``ahb_*``, ``scan_*``, ``fab_clk``,       121    x 5.0 to 119.0 µm
          ``fab_rst_n``
West      ``s_fwd_*``                               37     y 85.4 to 102.1 µm
West      ``s_fb_*``                                37     y 107.4 to 120.6 µm
North     ``m_wt_*``                                69     x 171.5 to 188.5 µm
========  ========================================  =====  ======================

Macros
------

The macros stand as in the base, placed by the same rules on the larger
core, as listed below (lower left corners in die coordinates). Each macro
has a 2 µm halo and blocks M1 to M4.

========  ==================================  ========================  ===========
Macro     x (µm)                              y (µm)                    Orientation
========  ==================================  ========================  ===========
A0..A3    14.418                              9.168 + 35.616 k          MY
B0..B3    72.792                              9.168 + 35.616 k          R0
W0..W3    142.776, 171.504, 190.242, 218.970  1.632                     MY, R0
F         142.776                             87.648                    MY
========  ==================================  ========================  ===========

Power and bumps
---------------

The grid is the block's, with M8 and M9 straps 2 µm wide at 5 µm for each
rail over the whole die. The bumps stand in columns 25 µm apart, VDD and VSS
in turn, and rows 50 µm apart, centred on the centres whose whole 16 µm pad
lies on the die, as listed below in die coordinates. The block's rule,
which centres the lattice on the core, would put 24 pads past the grade's
die edge. The sign-off IR analysis feeds each bump over its pad through the
M9 straps of its rail that hold a via of the pad (section Power and bumps);
here every strap that crosses a pad holds one, the strap at a VDD pad's east
edge over 0.14 µm and the one at a VSS pad's west edge over 0.36 µm.

====  ====================================================  =====================  =====
Rail  x (µm)                                                y (µm)                 Bumps
====  ====================================================  =====================  =====
VDD   19.07, 69.07, 119.07, 169.07 and 219.07               29.38, 79.38, 129.38   15
VSS   44.07, 94.07, 144.07 and 194.07                       29.38, 79.38, 129.38   12
====  ====================================================  =====================  =====

With the specification's macro powers the grade draws 145.5 mW in the
workload run, and the static drop reaches 1.100% on VDD and 1.395% on VSS
(at A1, in the west field; run 037), against the 2% that the block may use. The SRAM
power is their Liberty power plus the specification's allowance, so these
figures are estimates.

Clock insertion
---------------

``core_clk`` enters at the southwest corner as in the block and reaches
8,929 registers and the 13 SRAMs. The arrivals are listed below, in ps, as
in section Clock insertion. They lie 26 to 33 ps later than the base's at
SS, so a top level that balances its clock to the base must add that much to
the grade's branch or check the skew at the ports.

==========  ======  ========  =====  ======  ==============
Clock       Corner  Earliest  Mean   Latest  Reference
==========  ======  ========  =====  ======  ==============
core_clk    SS      233.3     267.8  307.0   246.7 / 289.0
core_clk    TT      181.4     207.6  236.0   191.6 / 223.6
core_clk    FF      151.0     175.9  199.5   163.6 / 188.3
fab_clk     SS      47.1      52.1   57.1    47.8 / 56.3
fab_clk     TT      36.8      40.7   44.6    37.5 / 43.9
fab_clk     FF      31.3      34.7   38.0    32.1 / 37.3
==========  ======  ========  =====  ======  ==============

Timing model
------------

The grade's models at SS, TT and FF are extracted as the base's (section
Timing model), with the base's functional constraints, and each serves the
check of its corner. Their minimum periods are 811.0, 594.0 and 478.9 ps for
``core_clk`` and 627.6, 467.7 and 378.2 ps for ``fab_clk`` at SS, TT and FF.
``make check-views`` holds the SS, TT and FF models within 0.97, 0.37 and
0.46 ps of the routed block's own timing at their corners in every port
group, the FF model's hold arcs included. The grade's worst hold slack inside
the block is +10.4 ps at FF, at the scan input of
``u_fft.u_butterfly0.product_re[13]`` from the core reset synchronizer, and
its ``s_fb_`` inputs keep +10.6 ps at FF with the constraints' driver.

