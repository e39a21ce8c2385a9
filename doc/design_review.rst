========================
Aludra-FPE Design Review
========================

.. sectnum::

Findings
========

The plan was reviewed before design work by readers who had only the
specification and the plan (R1 to R10). A second review covered the framing,
reset and register rules of the fixes (S1 to S5). The findings are listed below
with their severity, the fix now in the datasheet and the covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``m_wt_tready`` registered, a one-cycle stall loses or repeats a
       beat, and sending at half rate makes the update 8,582 cycles.
     - high
     - ``m_wt_tready`` drives the output load enable and FIFO pop in its own
       cycle, within 349 ps in the ECO revision.
     - ``stalls``, sign-off timing of the ECO variant
   * - R2
     - With every AHB-Lite port registered, a read returns stale data or an
       IDLE transfer waits, and ``hreadyout`` is low in reset.
     - high
     - The address phase is decoded into the response flops, ``hreadyout`` is
       high in reset and ``fab_rst_n`` acts directly.
     - ``ahb``, ``fab_reset``
   * - R3
     - Alternating VDD and VSS bumps on one 50 µm grid leave 70.7 µm between
       bumps of a rail, and point feeds give 2.2% drop on a solid mesh.
     - high
     - Each rail on its own 50 µm lattice offset by 25 µm, 16 µm pads on M9,
       straps of 2 µm at 10 µm pitch, 2% split as 1.2% and 0.8%.
     - sign-off IR check with the bump map as power sources
   * - R4
     - A reset 100 ps before an edge lowers ``tready`` only after it, so a
       beat that the sender counts is discarded.
     - medium
     - Synchronous resets. Stage 2 clears ``tready``, stage 3 resets the
       logic a cycle later.
     - ``core_reset``, ``reset_sweep``
   * - R5
     - A register-side reset in a configuration transfer lets the core take a
       value nobody wrote, and a core reset leaves the core on defaults.
     - medium
     - The holding register has no reset and loads only while request and
       acknowledge are low. The core asks for a copy after its reset.
     - ``core_reset``, ``fab_reset``, ``reset_sweep``, ``both_resets``
   * - R6
     - A forward window dropped for an early ``tlast`` leaves its feedback
       partner stored, and every later update pairs windows one block apart.
     - medium
     - The pair is the unit. An error in either window drops both and sets
       the sticky error bit.
     - ``malformed``, ``test_convergence``
   * - R7
     - With the bank taken from the low two address bits, operands 0, 4, 1
       and 5 fall in two banks, and pass 2 writes 5 and 261 to one bank.
     - medium
     - Every address bit has a nonzero bank column, the partner bit is next
       to the stage bit, and the word address drops bits 0 and 1.
     - ``test_bank_mapping``, the crossbar's bank-conflict assertion
   * - R8
     - At ``LANES = 2`` pass 2 needs two feedback samples a cycle from a
       single-port bank, and pass 3 needs four lane operands from two ports.
     - medium
     - Pass 2 stays at 256 cycles, the total is about 7,560 cycles, and the
       crossbar has two lane read ports per lane.
     - ``update_cycles`` figure of ``workload``
   * - R9
     - Four working banks stack to 134.4 µm in a 145 µm core, so a 10 µm halo
       does not fit, and the channel held about 52% density.
     - medium
     - A 2 µm halo, banks at y = 0, 35.6, 71.2 and 106.8 µm, and set B moved
       east to widen the channel to about 70 µm.
     - ``scripts/check_floorplan`` (macro places, orientations and halos)
   * - R10
     - Trunk, distribution and leaves of 170, 150 and 30 ps reach the 350 ps
       cap before derates, and 367.5 ps with the 5% late derate.
     - medium
     - 90, 150 and 35 ps, 275 ps in all, with a derated target of 330 ps.
     - ``scripts/check_clock`` at every corner and mode on the routed design
   * - S1
     - A core reset alone, with a sender in mid-window, leaves the streams
       paired one block apart for good.
     - high
     - The stream senders are reset with ``core_rst_n`` and restart at the
       first beat of a pair, as the integration notes require.
     - ``core_reset``
   * - S2
     - The end of an overlong window was not defined, and one reading of it
       misaligned every later pair.
     - high
     - A window ends only at an accepted ``tlast``. Extra beats are consumed
       and discarded, and the window counts once as an error.
     - ``malformed``
   * - S3
     - Band enables applied at the next update could never be turned on again
       from all off, because no update starts.
     - high
     - Band enables are sampled at each pair's first accepted beat, step,
       smoothing and floor at the update start.
     - ``malformed``, ``enables`` (every band disabled and band 0 enabled
       again, and changes between a pair's feedback block and its forward
       window)
   * - S4
     - When every pair is dropped no update ends, so the sticky error bit
       never reached the register side.
     - medium
     - The core sends its status whenever it differs from what it last sent.
     - ``malformed`` (the dropped case, in which every pair is dropped and no
       update follows)
   * - S5
     - An AHB-Lite read directly after a write to the same register returned
       the old value.
     - medium
     - ``hwdata`` is forwarded into ``hrdata``.
     - ``ahb``

ECO plan
========

The ECO plan (the ECO revision of the specification) was reviewed by a reader
who had only the requirements and the plan, with the script and the base
layout to measure. The reader rebuilt the ECO from the base DEF and timed it.
The findings E1 to E7 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan gave 30 to 75 µm for the output wires to the east edge. Routed
       they are 38.6 to 116.3 µm, 25 of them over 75 µm. ``m_wt_tdata[4]``
       runs 116 µm, and the moved buffer's output net grows from 38 to 105 µm.
     - medium
     - The plan gives the routed range, names ``m_wt_tdata[4]`` as the
       longest with its slack (+179.3 ps) and pin slew (122 ps), and states
       the buffer net's length.
     - run 013, ``make report-paths VARIANT=eco``; sign-off ``electrical``
   * - E2
     - The 349 ps budget ignored the OCV derate on the clock. An input is
       launched from the reference register's late arrival and captured at
       an early one: ``m_wt_tready`` to ``u_wout.m_wt_tdata[23]`` is charged
       37 ps for registers 3 ps apart, so inputs have about 315 ps.
     - medium
     - The timing budgets give 402 ps (base) and 315 ps (ECO) for inputs and
       ``m_wt_tready``, and the plan quotes only slacks measured with the
       sign-off constraints.
     - sign-off ``slack`` of both revisions; path report
   * - E3
     - "The detailed router keeps every other wire" was not shown. A rebuild
       from the base DEF changed two more nets, a clock net among them, and
       the frozen clock tree does not cover wires.
     - medium
     - The claim is dropped. A goal bounds the frozen check's
       ``nets_rerouted`` at 70, and clock insertion and skew are measured
       again on the revision.
     - ``goals`` (``nets_rerouted`` = 70 in run 013), ``clocks``,
       ``make checks VARIANT=eco``
   * - E4
     - The script moved the pins and the buffer before starting incremental
       global routing, which only the layout tool follows. With OpenROAD's
       own commands no net is rerouted and detailed routing stops.
     - low
     - Every edit is made after ``global_route -start_incremental``, each
       moved port is disconnected and connected again, and the script stops
       unless exactly 70 nets are changed.
     - ``make eco`` (70 nets routed again); the layout is byte for byte
       that of run 013
   * - E5
     - The east strip above W3 was given as 93.1% fill and decap. Cells that
       straddle the strip's side were left out: it holds 98.9% fill and
       decap and 426 tap sites.
     - medium
     - The measurement counts a straddling cell's sites inside the region,
       and the table gives 98.9%.
     - ``scripts/eco_room.tcl`` on the base DEF
   * - E6
     - The ECO's configuration names only the functional mode, so scan shift
       seemed untimed for the revision.
     - low
     - No change is needed. The shift mode is in the main configuration,
       which both revisions include, and the plan now says so.
     - run 013 timed shift at every corner (setup +513.3 ps, hold +9.7 ps)
   * - E7
     - The pin map gave no coordinate frame, pin x or shape, and the
       floorplan's macro table disagreed with the layout (F at y = 100
       against 87.648 µm, W3 at x = 199.16 against 201.15 µm).
     - low
     - Pins and macros are given in die coordinates from the routed layout,
       with the pins' x, shape and pitch and the die size, and the plan names
       the revision's hand-off views.
     - ``check-floorplan-final VARIANT=eco``; ``check-views``

Area and power recovery plan
============================

The recovery plan of release 1.1 (the sections Clock gating, Scan, Hold fixing
and Threshold voltages of the specification) was reviewed by a reader who had
only the requirements and the specification, before the gate slacks were
known. The findings A1 to A11 are listed below with what was measured on the
release 1.1 base (runs 018 and 019).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A gate closes on a register that was also written outside its
       enable: a block exponent behind the transform gate, a write-enable bit
       without a reset frozen at 1 when the lane goes idle, pass settings
       taken at every lane pass instead of at the update's start.
     - high
     - The rule is now written: valid, request and write-enable bits all
       have a reset and stay on the free clock, and a register goes behind a
       gate only where every earlier load had the enable high or its value is
       read only under such a bit. The block exponents are on the free clock,
       and the transform gate is that of release 1.0. The lane loads its pass
       settings at each pass start as before, from the sequencer's copy taken
       at the update's start.
     - the locked testbench on the RTL and on both netlists from random and
       all-ones starts (sign-off ``bench`` and ``gatesim``), the unit
       testbenches of the lane, framer, skid buffer and crossing. An
       equivalence proof against release 1.0 with each gate taken as a hold
       mux was not run.
   * - A2
     - With the gate at the top of its branch, the lane's 2,044 registers
       sit 160 ps below it and the whole tree must match that: insertion
       over the 330 ps target, skew toward the 80 ps cap.
     - high
     - Seen as stated: 346.5 ps at SS on the first layout. The layout copies
       every gate with more than 600 registers (four for the lane's pipeline,
       two for the transform engine) and splits the registers by location.
       Each gate drives only its branch's root buffer.
     - ``make checks``: 304.0 ps and 45.4 ps at SS in both modes; sign-off
       ``clocks`` (33.3 ps clock-pin slew at TT)
   * - A3
     - Nothing shows that 46,300 cells and 19.5 mW are reached.
     - high
     - Measured at each step: 36,825 cells after synthesis (40,363 before),
       42,728 placed, 15.23 mW of standard-cell power. Runs 018 and 019 give
       the before-and-after table.
     - sign-off ``goals`` of both revisions
   * - A4
     - Fewer cells raise the SLVT share, and swapping cells one at a time by
       slack double counts on shared paths.
     - high
     - The share is 21.1% (9,007 cells). No cell is swapped after routing,
       because the SLVT cells leak 0.12 mW at TT in all.
     - ``make checks`` (SLVT share), sign-off ``power``
   * - A5
     - The margin is the maximum of one layout, measured at FF in ``func``
       only, and the SRAM's extra 1 ps is void if sign-off reads the same
       9 ps.
     - high
     - The 9 ps stand in the flow's constraints alone; sign-off keeps 8 ps.
       The error was measured again on the release 1.1 base: at most 15.9 ps
       at D pins, on an endpoint that keeps over 40 ps, 12.6 ps at SI pins and
       14.0 ps at SRAM inputs; at most 13 ps on the endpoints under 30 ps. The
       finding stands in part: a maximum moves between layouts. Sign-off times
       hold in both modes at every corner, and an ECO on the routed database
       is the fallback for an endpoint that fails.
     - ``make diagnose`` on the release layout (run 019); sign-off ``slack``
       (hold +11.3 ps at FF)
   * - A6
     - "Status copy loads" names the ``fab_clk`` copies, which have a reset;
       gated, a read just after ``fab_rst_n`` returns stale data.
     - medium
     - The gate is on the core-side holding register, with the holding
       register's own load condition as its enable; the register-side copies
       are unchanged. The specification now names it.
     - sign-off ``crossings``, ``fab_reset`` and ``both_resets`` runs,
       ``make checks`` (four-state)
   * - A7
     - The ECO names ``input702`` and a position that a new base may not
       reproduce, and its budgets come from release 1.0.
     - medium
     - No change is needed. The script finds the buffer as the one load of
       ``m_wt_tready`` and ran unchanged: the port buffers keep their names,
       ``input702`` included, and the frozen check's exception still names it.
     - ``make eco`` (1 cell, 70 nets), ECO sign-off ``frozen`` and ``goals``,
       ``make eco-equivalence``
   * - A8
     - An enable is timed against the earlier clock at its gate, and the plan
       set no floor for it.
     - medium
     - Measured: the worst enable keeps 225.6 ps at SS in ``func`` (the
       lane's held weight) and 9,392 ps in ``shift``.
     - ``make report-paths`` (clock gate enables), sign-off ``slack``
   * - A9
     - A restitched chain crosses between gate branches with up to 80 ps of
       skew, and a same-leaf hop may not meet the margin at all.
     - medium
     - A same-leaf hop keeps about 15 ps at FF unbuffered. The chains are
       restitched before the hold repair, a leaf goes to the stripe of its
       registers' centroid, and the 337 buffers on scan inputs alone cover the
       hops between leaves and branches.
     - ``make checks`` (scan shift through every chain), ``check-floorplan``
       (chain balance and ends), sign-off hold in ``shift``
   * - A10
     - Gated clock nets are not in an RTL activity dump, so the power report
       could miss or overstate the saving.
     - medium
     - No change is needed. Sign-off takes the workload's activity from a
       simulation of the routed netlist, gated clock nets included, at TT:
       the lane's pipeline gate passes 23.2% of the edges and each FIFO entry
       gate 0.7%. Release 1.0 was measured the same way.
     - sign-off ``power``; ``make diagnose`` (gate activity)
   * - A11
     - Enable mutants such as ``busy | start`` stuck at 1 change no output,
       and ``start & !busy`` may be an unreachable branch.
     - low
     - Sign-off replaces a mutant that a proof shows changes no output. No
       survivor of the release 1.1 draw is a gate enable, and branch
       coverage is 99.76%.
     - sign-off ``mutants`` (27 of 30, 20 of 20) and ``coverage``

Floorplan of release 1.2
========================

The floorplan plan of release 1.2 (the sections Floorplan and Power grid of the
specification, with the core derived again from the release 1.1 netlist) was
reviewed by a reader who had only the requirements and the specification,
before the release layout was built. The findings F1 to F10 are listed below
with what was measured on the release 1.2 layouts (runs 020 and 021).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The ECO's pin map still gave the die of releases 1.0 and 1.1
       (220.32 × 146.88 µm), so pins centred at x = 220.278 µm would stand
       2.39 µm outside the new die, and the wire lengths and slacks of the
       ECO came from the old layout.
     - high
     - The script places the pins from the block's own die, so no script
       change was needed: the pins stand at x = 217.848 µm, on the new die
       edge. The pin map, the table of changes and the timing at 417 ps of
       the specification were written again from the release 1.2 ECO.
     - ``make eco``, floorplan check of the ECO (pin sides north of W3),
       ECO sign-off ``frozen``, ``slack`` and ``goals``
   * - F2
     - The room for the ECO was measured on the old layout, and the plan
       puts the output FIFO next to the east edge at a higher utilization.
     - high
     - ``make eco-room`` was run on the release 1.2 base before the ECO.
       The strip within 10 µm of the east edge above W3 (x 205.46 to
       215.46 µm, y 85.63 to 143.64 µm) holds no logic cell and is 98.4%
       fill and decap. No blockage was added.
     - ``make eco-room`` (run 021)
   * - F3
     - The 12 µm pin channels of the weight banks leave about 8 µm between
       the halos for some 530 bus nets each, all leaving through the north
       mouth.
     - medium
     - Measured, no change: global routing of the release 1.2 base had no
       overflow, and its tightest area (113% of what detailed routing can
       fill, over 0.1% of the die) lies over W1 at the south edge, not at a
       mouth. Detailed routing ended with no violation.
     - global route congestion report, sign-off ``routing`` and ``drc``
   * - F4
     - Only M6 runs east-west above the macros, so the traffic from the
       channel to the lane must cross set B on one layer, and F with its halo
       leaves the lane field joined to the northeast only by a 12 µm neck.
     - medium
     - F was tried at the north edge, which opens a gap between the weight
       banks and F instead (run 020, layout v3): it took 3.4 mm more wire
       and 306 more cells, with 140 fewer hold buffers and 1.2 ps less flow
       slack at the end. F stays above W0. M6 carries 14.7% of its capacity
       at global route, and no area overflows.
     - run 020 (layouts v2 and v3), global route congestion report
   * - F5
     - Centred as one 25 µm checkerboard, each rail's lattice is off centre,
       leaving a 33.5 µm strip along the north edge without a VDD bump and
       the southeast corner 46 µm from a VSS bump.
     - medium
     - Confirmed: that lattice gave 1.218% on VDD at the north edge. The
       two lattices now share rows centred on the core (21 µm from both
       edges) and are offset by 25 µm east-west only: 1.103% on VDD and
       1.135% on VSS on the release layout, which differs from the first only
       around ``m_wt_tready``.
     - sign-off ``ir`` (runs 020 and 021)
   * - F6
     - The ECO's changed-cell share was counted against release 1.0's
       48,213 cells.
     - medium
     - The goal now divides by the release 1.2 base's 42,875 cells. One
       cell is resized and moved, 0.0047%.
     - ECO sign-off ``goals``
   * - F7
     - The 14 ps hold margin lies below the 15.9 ps error measured on
       release 1.1, and the earlier SRAM clock takes about 25 ps of setup
       from the paths into the SRAMs.
     - medium
     - Measured on the release 1.2 base with ``make diagnose``: the largest
       error is 15.0 ps at a D pin and 14.3 ps at an SRAM input, and on the
       endpoints under 40 ps of sign-off slack a margin of 11 ps (SRAM inputs
       4 ps more) would keep every one positive. The margin stays 14 ps.
       Every SRAM input is timed at SS by sign-off, and the worst setup path
       of the block (+26.3 ps) lies in the butterflies.
     - ``make diagnose``, sign-off ``slack`` (hold +11.6 ps at FF)
   * - F8
     - The port budgets charge 34 ps of OCV derate for 234 ps of clock path,
       where 2 × 5% of 234 ps is 23.4 ps.
     - low
     - The derivation now uses the SS insertion of the release 1.2 tree
       (about 295 ps at the latest register, about 30 ps of derate). The
       budgets are estimates, and the port slacks are measured by sign-off
       with the derates.
     - sign-off ``slack`` (port budgets), ``make report-paths``
   * - F9
     - The halos of the weight banks reach 0.37 µm below the die and W3's
       1.98 µm past the core's east edge.
     - low
     - No change. A halo is a placement keep-out, and no rows lie outside
       the core, so nothing can be placed there. The floorplan check holds
       the halo recorded with each macro to at least 2 µm, as in releases
       1.0 and 1.1.
     - floorplan check (``macro halos``, ``macro keep-out``), sign-off
       ``placement`` and ``macros``
   * - F10
     - Figures left from the old outline: the core in the description, the
       360 µm clock reach, the ``fab_clk`` flops in the southwest and the
       power density.
     - low
     - Updated from the release 1.2 layout.
     - documents only

Late changes of release 1.3
===========================

The plan for spare cells and the metal-only revision 02 (the section Late
changes of the specification) was reviewed by a reader who had only the
requirements and the specification, before the release 1.3 layouts were
built. The findings L1 to L13 are listed below with the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 9 × 6 grid leaves no cluster in the west strip, the weight banks'
       pin channels or east of F, so a register at (5, 5) µm was 31 µm and
       one in the W0–W1 channel 36 µm from a cluster, against the 20 µm
       target, and the distance's metric was not stated.
     - high
     - The distance is a straight line between centres. After the grid and
       control clusters the script adds gap clusters at the farthest
       register until every register is within 23 µm at global placement
       (nine were needed), and the layout check requires 25 µm after
       detailed placement. Grid clusters shrank from 16 to 13 cells to keep
       the total at 622 (1.45%).
     - ``flow/spares.tcl`` log, floorplan check ``spare reach`` and
       ``spare clusters``, ``make check-spares-bad``
   * - L2
     - Routing every changed net again on M2 and M3 deletes its old wires,
       so a net that ran on M4 or M5 changes masks that the plan keeps, and
       freeing a spare's input from an M1 tie wire cuts M1.
     - high
     - Existing wires stay, every net held as special wiring while the
       change routes. A net that gains a load gets a branch from the nearest
       piece of its old wire, a net that loses a pin loses only the branch to
       that pin, and the script lists the layer of every shape it removes or
       adds and stops outside V1 to M3. The V1 vias put landing pads on M1,
       which sign-off counts as an M1 change, so five masks change.
     - ``make metal`` and ``make eco-metal`` layer report, sign-off
       ``frozen`` with its ``layers`` list
   * - L3
     - The requirements ask for an ECO's RTL change as a patch in ``eco/``
       applied to a copy, while the plan puts revision 02 into ``rtl/``; and
       a base laid out again with spares makes every figure measured on the
       release 1.2 layouts stale.
     - high
     - The change request asks for the RTL change under a project define in
       ``rtl/``, off by default, so the default build is release 1.2's
       design and its synthesis gives the same 36,825 cells. The base and the
       ECO revision are signed off again, and the figures of the
       specification (ECO room, pin wires, clock, hold buffers, SLVT) are
       measured again on the release 1.3 layouts.
     - ``git diff`` of ``rtl/`` against release 1.2, ``make synth``, the
       release 1.3 sign-off of all four revisions
   * - L4
     - UPDATES reaches 0xFFFF only after 65,535 updates of about 8,070
       cycles, so the top-level bench never sees the saturation, and a
       mutant that removes it would survive.
     - high
     - A unit testbench of the status crossing counts 65,520 events and goes
       past the top of both counters, with a core reset clearing a
       saturated count, for both revisions. The changed netlists are proved
       against revision 02's RTL and synthesis by sign-off's ``equiv`` and
       ``rtl``. The top-level bench is locked and is not changed.
     - ``make check-counters``, ``make check-counters-bad``, sign-off
       ``equiv`` and ``rtl`` of ``metal`` and ``eco-metal``
   * - L5
     - The pre-check tested the nets the patch reads, not the patched next
       states, so a bit mapped apart from the hold term or an inverted
       stored value would only show after routing.
     - medium
     - The script simulates the patched next state of the 32 counter bits
       over all 2^18 states of counter, event and enable, and of the read
       data bits over 8,192 vectors, against revision 02. It follows every
       load of each hold AND2 to its registers: DROPS's also feeds the
       sticky error bit and the status sender's dirty bit, so that load gets
       a copy of the old hold term (two spares more), and those registers'
       next states are checked unchanged. The specification gives the patch
       for inverted stored bits.
     - ``make metal`` pre-check log
   * - L6
     - One TIELO drives 34 inputs in a grid cluster and 50 in a control
       cluster, on ``dont_touch`` nets that no repair can split.
     - medium
     - The control cluster's flops get a TIELO of their own, and the grid
       cluster shrank, so a tie drives 26, 38 or 8 inputs, about 25 fF at
       most. Liberty sets no capacitance limit on the tie and the
       constraints no fanout limit.
     - sign-off ``electrical``
   * - L7
     - The counters' new paths were compared only with the increment path,
       with no slack of the base given, and no cell can be resized
       afterwards.
     - medium
     - The path report gives the SS slack of the counter bits on the base
       (+242.9 and +245.6 ps) and on each changed layout. The script does
       not time the patch before routing; sign-off times it after.
     - ``make report-paths`` of every revision, sign-off ``slack`` of
       ``metal`` and ``eco-metal``
   * - L8
     - Using a spare flop could join a chain of the other clock domain or a
       hop across leaves, and the chain scripts left out spares by name, so
       a used spare would be skipped.
     - medium
     - A used spare joins only a chain of its own domain between two
       registers on its leaf, with the cluster's BUFx2 kept for hold. The
       chain scripts and the scan flush now leave out a flop by its clock
       pin on a spare tie, not by its name.
     - ``make check-scan`` on every revision
   * - L9
     - The table of changed nets added to 28, not 29.
     - medium
     - Corrected to 28, and to 32 once the DROPS hold term needed its copy
       (finding L5). Every other net is held during routing, so the bound
       has no margin for touched neighbours.
     - sign-off goal ``nets_rerouted`` of ``metal`` and ``eco-metal``
   * - L10
     - 42,875 cells and 600 spares leave about 525 cells below the 44,000
       limit, while hold buffers have moved by hundreds between layouts.
     - medium-low
     - The headroom is stated, with the order in which spares are given up
       if the base grows.
     - sign-off goal ``placed_cells`` of all four revisions
   * - L11
     - The plan did not list the spare inventory after the change, the hand-off
       views of four layouts or the masks of each layout.
     - low
     - The spare-use report lists each reconnected spare and the spares
       left by kind and cluster. ``make handoff`` and ``make check-views``
       cover all four revisions, and the integration notes give each
       changed revision's masks.
     - spare-use report, ``make handoff``, ``make check-views``
   * - L12
     - Spare flops stand only at the five control clusters, and a grid
       cluster makes one 2:1 mux, so a change in the transform engine or the
       lane that needs a register or several muxes draws on far clusters.
     - low
     - Not changed. The capacity of each cluster is given in the
       specification. More flops or muxes in the grid clusters would take
       the spares past 1.5% of the placed cells.
     - none (listed as a limit)
   * - L13
     - Random vectors rarely reach the all-ones input of a 14-input NAND.
     - low
     - The pre-check covers every input of each cone, at most 18 inputs for
       a counter bit.
     - ``make metal`` pre-check log

1.3 GHz grade of release 1.4
============================

The plan of the 1.3 GHz grade (the section 1.3 GHz grade of the
specification) was reviewed by a reader who had only the requirements and the
specification, after the first trial layout of the grade (run 025) and before
the layouts that were signed off. The findings G1 to G12 are listed below
with the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Closure rested on the synthesis estimate alone (−25 ps at 769 ps
       against −27 ps at 833 ps). With 396 endpoints short by up to
       40.7 ps, a repair that recovered 30 ps rather than 50 ps would miss
       the grade, and the SLVT and repair-cell figures had no basis.
       "Lane, other" had no budget.
     - high
     - The plan gives the trial layout's figures at placement and after
       routing by path class, and a budget for "Lane, other". The grade is
       judged by sign-off timing at SS on extracted parasitics, and its
       SLVT share and cells by the checks.
     - runs 025 and 026, ``make checks VARIANT=1300`` (SLVT), sign-off
       ``slack`` and ``goals``
   * - G2
     - An RTL fallback that adds a stage to the butterfly breaks the
       requirements' limit of 10 cycles from a bank read to write-back
       through a butterfly, and costs 45 cycles an update.
     - high
     - The plan states that the butterfly must close in its two stages and
       that the lane is the only unit where a stage could be added. No RTL
       change was needed.
     - sign-off ``bench`` (update length) and ``rtl``, run 026
   * - G3
     - The stage budget of 680 ps left out the 5% late derate on the launch
       clock and the data path, about 35 ps at SS.
     - medium
     - The stage budget is about 645 ps of logic and wire.
     - sign-off ``slack`` at SS with the derates of the constraints
   * - G4
     - The path table is revision 01's timing, and its AHB-Lite class mixed
       ``fab_clk`` paths with the ``core_clk`` status counters, whose
       revision 02 logic cost 136 ps in the metal-only change.
     - medium
     - The classes split by capture clock, and the plan says that the
       table is revision 01's. The grade's counter paths are read on its own
       layout.
     - ``make report-paths VARIANT=1300`` (UPDATES and DROPS), run 026
   * - G5
     - The port registers' arrival spread was kept at 42 ps, which was 5% of
       833 ps; at 769 ps 5% is 38 ps.
     - low
     - The plan uses 38 ps, so inputs have about 346 ps and outputs 376 ps.
     - sign-off ``clocks`` (port register skew) and ``slack`` at the port
       budgets
   * - G6
     - IR drop at the higher power was not assessed, on a grid and bumps that
       can't change.
     - medium
     - The plan scales release 1.3's drop to about 1.19% and 1.30% at about
       151 mW.
     - sign-off ``ir`` at the grade's workload power, run 026
   * - G7
     - The plan gave 7,928 update cycles where the key figures say about
       8,070.
     - low
     - The plan names 7,928 as the workload run's figure and 8,070 as the
       plan's count.
     - sign-off ``bench`` figure ``bench_update_cycles``
   * - G8
     - Clock gate enables, the framer, the sequencer, the weight store and
       output and the glue were in no class.
     - low
     - The class report names clock gate enables and the other units, and
       the plan's table has rows for them.
     - ``flow/path_classes.tcl`` in the placement report and in
       ``make report-paths``
   * - G9
     - The ``core_rst_n`` limit, the 15-cycle status wait and the reset low
       times were not derived again at the clock ratio of 4.3, and no MTBF
       was given.
     - medium
     - The constraints take the crossing and ``core_rst_n`` limits from the
       core period (769 ps in the grade). The plan derives the wait at the
       new ratio and states that the kit gives no metastability data. The
       crossing testbench runs with ``core_clk`` at 769 ps as well.
     - sign-off ``sdc`` and ``exceptions``, ``make check-units``
       (``ahb_cdc_1300``)
   * - G10
     - The SRAMs' minimum period and pulse width were not checked, and a
       slowing derate at FF would make hold on the read path optimistic.
     - low
     - The SRAM views give a minimum period of 157 ps and no pulse width.
       The constraints derate the SRAM cells early by 0.90 and late by 1.10
       at every corner, so hold takes the faster figure.
     - sign-off ``clocks`` and ``slack`` (hold at FF)
   * - G11
     - The floorplan check's band around 47.2% would accept 47.7%, and "the
       settings change only the constraints" left out the define and the
       synthesis effort.
     - low
     - The die and core are fixed numbers of the block's settings, which
       the grade includes. The check holds the grade to its own 47.2%,
       which its netlist gives (47.17%) and which lies inside the block's
       band. The plan names the define and the effort.
     - ``make check-floorplan GRADE=1300``, ``make checks VARIANT=1300``
   * - G12
     - The cell estimate left out the 52 extra spares and the hold buffers,
       the power estimate the extra cells, and "spares as in release 1.3"
       could mean the count or the rule.
     - low
     - The plan keeps the rule, counts the spares and hold buffers in about
       44,100 cells and estimates about 16.8 mW.
     - floorplan check ``spare clusters`` and ``spare reach``, sign-off
       ``goals`` (placed cells, power)

256x64 derivative of release 1.5
================================

The plan of the 256x64 derivative (the section 256x64 derivative of the
specification) was reviewed by a reader who had only the requirements, the
derivative's requirements and locked limits, and the specification. The
derivative's first synthesis and a trial floorplan and placement (run 029)
had been run before the review, against the rule that the plan is reviewed
before any layout. No figure of that placement went into the plan, and the
layout was taken past placement only after the findings below were answered.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Nothing showed that the store's assertion can fire. Taken at the
       macros' enables, a read and a write in one cycle would look like a
       plain write and the read would return stale data, and "armed after
       four cycles of reset" did not name the reset.
     - medium
     - The assertion judges the store's decoded requests ahead of the
       enables and is disabled by the store's reset, the synchronized core
       reset. A bad run of the lane's unit bench takes the read select from
       the write's bank pair and must be stopped by the assertion.
     - ``make check-units-bad`` (``bin_lane_256x64_collision``)
   * - D2
     - The pass 3 argument ("an odd latency") holds for one lane only. With
       two lanes a pair is read every cycle, and a write-back latency that
       is a multiple of 4 would meet a read of its own bank pair.
     - low
     - The plan states the conditions for one and two lanes and that only
       ``LANES = 1`` is built, which the top level enforces.
     - sign-off ``bench`` (the assertion in every run)
   * - D3
     - The IR estimate counted one clock edge of the four added banks
       (6 mW, not 13 mW) and claimed that the drop over the macros does not
       grow, while each weight column draws up to 35% more.
     - low
     - The plan counts both edges (about 156 mW), places the block's worst
       drop in the west field (1.119% and 1.225%, against 0.58% and 0.61% in
       the weight field) and scales the weight field alone.
     - sign-off ``ir``
   * - D4
     - A pin channel carries four banks' pins (556), not two (278), and the
       write data does not reach both banks of a pair, only the address
       does.
     - low
     - Counts and the SRAM input budget corrected. The odd bank's write
       data, enables and read data are named as the paths that grow.
     - sign-off ``slack``, ``make report-paths VARIANT=256x64``
   * - D5
     - The netlist had 697 more cells than the block's revision 01, 938 of
       them in the lane, whose RTL is unchanged, and the estimates of cells
       and power were scaled from it unexplained.
     - low
     - The plan compares with the block's revision 02 by the same script
       (36,437 cells; 1,085 more, 1,059 of them in the lane), states that
       the lane's synthesis varies by about 6% and that the margins exceed
       it.
     - sign-off ``goals`` (placed cells, power)

Tall derivative of release 1.6
==============================

The plan of the tall derivative (the section Tall derivative of the
specification) was reviewed by a reader who had only the requirements, the
derivative's requirements and the specification, with the kit's LEF files to
check sizes, pins and tracks. The review came before any floorplan or
placement of the derivative. The reader recomputed the outline, the macro
places, the pin map, the channel tracks, the field areas, the clock tree
distances, the path budgets, the spare grid and the cell and power estimates,
and found them to hold but for the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The IR estimate assumed a bump of each rail every 25 µm along the
       working row. With the block's rule, whole columns on one rail, each
       rail has a bump every 50 µm, and B3 at the row's east end stands
       25 to 34 µm beyond the last VDD column (A0 likewise for VSS). A
       resistive-sheet model scaled to the block puts the drop at 1.45 to
       2.0% per rail, against the plan's 1.1 to 1.2% and the 2% limit.
     - high
     - The rails alternate along the rows as well as the columns on the
       same 30 sites (VDD where i + j is even), so each end of the row has
       both rails within 8.5 µm. The same model gives about 1.2 to 1.3%.
       ``scripts/bump_sources.py --lattice alternating`` writes the
       sources.
     - sign-off ``ir`` on the routed layout
   * - T2
     - The bump rule was called the block's but is not, and the distance
       between pads of opposite rails (25 µm, 9 µm between pads) was not
       stated for the chip.
     - low
     - The plan describes the lattice as the derivative's own, and the
       integration notes give its sites and the 25 µm pitch.
     - integration notes, section Tall derivative
   * - T3
     - The channel sum read "142.02 − 8 × 8.36 − 3 × 4 = 75.14 µm", which
       is 63.14 µm. The channel width of 15.78 µm was right.
     - low
     - Corrected.
     - floorplan check (macro places)
   * - T4
     - The pin ranges ran into the corners and past the core's span (north
       from x 0, west to y 217, south to x 145), so a north and a west pin
       could stand about 1 µm apart at the northwest corner.
     - low
     - The ranges keep 2 µm from every corner and lie inside the core's
       span: south x 5 to 140 µm, north 3 to 46 µm, west y 55 to 212 µm.
     - floorplan check (pin sides)
   * - T5
     - Unflipped on the north edge, the weight banks put their address,
       enables and clock at the closed end of their channels, 78 to 84 µm
       from the mouth, where the block has them at the mouth. Hold buffers
       and the SRAM clock buffer would sit at the dead end, and the block's
       hold-estimate figures at those inputs would not carry over.
     - low
     - The weight banks are flipped about the x axis (W0 and W2 R180, W1
       and W3 MX), which keeps their pins horizontal on the same edge and
       puts the control pins at the mouth, as in the block.
     - floorplan check (macro orientation)

Two-lane grade of release 1.7
=============================

The plan of the two-lane grade (the section Two-lane grade of the
specification) was reviewed by a reader who had only the requirements, the
specification and the grade's locked limits. The review came before any RTL
of the second lane and before any floorplan of the grade. The reader worked
the bank hash through passes 1 and 3 for both lanes, the single-port schedule
of the weight banks with the pass 4 alternation and the clear, the crossbar's
ports and guard flags, the cycle table, the outline and die, the pin map, the
clock distances, the bump lattice, the path budgets and the cell and power
estimates, and found them to hold but for the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The block's bump rule centred on the grade's core (offsets 3.33 and
       2.22 µm) puts 12 of 20 VDD pads and 3 of 15 VSS pads up to 4.2 µm
       past the die edge, so the plan's 35 bumps and its area per bump
       rest on pads that can't be built.
     - medium
     - The lattice is centred on the range of centres whose whole pad lies
       on the die: 9 columns from x = 15.83 µm and 3 rows from y = 27.22 µm,
       15 VDD and 12 VSS bumps. The sources script refuses a lattice with a
       pad off the die, and is seen to refuse the core-centred one.
     - ``check-bumps-2lane-bad``, sign-off ``ir``
   * - L2
     - The register stage at the lane's inputs was to be added if placement
       left less than 5% of the period, a rule that the block's own lane
       multiply class (+35.5 ps) already fails, and its effect on the lane
       latencies, the weight-store schedule and the cycle table was not
       stated.
     - medium
     - The rule is stated as the placed timing at SS missing by more than
       about 5% of the period (42 ps). The stage, if added, covers the
       crossbar's and the weight store's operands alike, gated by
       ``PAIRED``, and the plan states what it moves (one cycle on every
       lane latency, 4 cycles an update, the write-back 10 cycles after the
       read).
     - the grade's first placement (run record)
   * - L3
     - The plan said the block writes back 8 cycles after the read, where
       the block's access schedule gives 9, and sized the ring of 8 for a
       latency that it did not derive from the read register.
     - medium
     - The schedule is given in the block's terms: with two lanes both bins
       issue in the cycle before the read, their powers are ready 8 cycles
       after it, and a one-cycle hold keeps the block's 9. The ring depth
       is derived from the load edge (``t + 3``) and the write-back cycle
       (``t + 10``), and an assertion checks that no ring entry is loaded
       again before its write-back.
     - lane unit bench at ``LANES = 2`` with the store's assertion and the
       ring assertion; ``check-unit-bin-lane-2lane-collision-bad``
   * - L4
     - The power estimate left out that the shorter update raises the
       workload's rate by 6.9% with the same transform work, about 0.8 mW,
       so the margin to 19.0 mW is about 0.8 mW and not 1.6 mW.
     - low
     - The estimate is 18.2 mW, and power is read at the first placement.
     - sign-off ``power`` on the workload run
   * - L5
     - Lane 1 never runs pass 2, so its second write port, and the ninth
       input of every write select, would be built and never used.
     - low
     - The top level ties lane 1's second write enable to zero, and
       synthesis removes its select inputs.
     - synthesis counts of the crossbar by unit
   * - L6
     - The spare estimate counted 80 more spares, where the 70 grid sites
       of the larger core leave about 44 clusters, about 200 more spares.
     - low
     - Derived from the grid, about 61,200 placed cells.
     - the first placement (run record)
