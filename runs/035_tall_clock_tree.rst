Run 035: SRAM clock taps of the tall derivative
================================================

In the tall derivative of release 1.6 the SRAM clock buffer of W3, in the
northeast corner, hung on the same net as those of the eight working banks
along the south edge. The clock check read 116.3 ps of clock-path slew at SS
at W3's buffer input, against 97.1 ps at worst in the block, and skew of
45.1 ps against the block's 37.4 ps, and the layout held 2,758 hold buffers
against 2,121.

Cause
-----

``clock_repair.tcl`` hangs each SRAM clock buffer two levels above the
register leaf whose driver lies nearest the SRAM's clock pin. On the tall
core the ungated register leaves lie in the west field and along the working
row, and none lies near W3. The nearest is ``clknet_leaf_61`` at the row's
east end (82 µm away), 8 µm nearer than the nearest leaf of the north part of the
tree (``clknet_leaf_17``, 90 µm). Two levels above every leaf of the row lies
``clknet_leaf_11``, the root of the tree's whole south part, whose driver
stands at the row's west end (35.3, 50.4 µm)::

    [INFO FLW-0921] u_wstore.u_bank3.u_mem clocked by clock_sram_buffer_0 from clknet_leaf_11_core_clk_tap
    [INFO FLW-0921] u_wstore.u_bank2.u_mem clocked by clock_sram_buffer_1 from clknet_1_0_0_core_clk_tap
    [INFO FLW-0921] u_wset_b.u_bank3.u_mem clocked by clock_sram_buffer_4 from clknet_leaf_11_core_clk_tap

That net thus fed three clock branches, a clock gate and nine SRAM clock
buffers, with W3's buffer 170 µm of Manhattan distance from its driver (the
block's farthest lies 76 µm from its own). The routed layout at SS shows
what followed::

    clock_sram_buffer_0 (W3)   net arrival 206.8 ps, buffer input 242.8 ps, slew 116.3 ps
    clock_sram_buffer_4 (B3)   net arrival 206.8 ps, buffer input 237.0 ps, slew 103.2 ps
    W3 clock pin 288.2 ps, W0 to W2 262.7 to 264.7 ps

The net's load delayed every register below it, so the crossbar's registers
at the east end of the row set the insertion (306.5 ps at
``u_xbar.bank_write_data[305]``) against 261.4 ps at F, which set the skew.
W3 was clocked 24 ps after the other weight banks and B0 to B3 up to 25 ps
after A0 and A1, so their inputs needed more hold delay. Of the 2,758 hold
buffers, 206 served W3 alone, against 20 in the block.

Fix
---

With ``SRAM_CLOCK_TAP = driver``, which only ``flow/config_tall.mk`` sets,
``clock_repair.tcl`` takes for each SRAM the net two levels above the leaves
whose driver lies nearest the SRAM's clock pin. On the tall tree this moves
W3 alone, to ``clknet_1_0_0`` with W0 to W2 and F (92 µm from its driver,
W2's buffer 86 µm). Without the setting the script runs the same commands as
before, and the new branch only reads the database. The base and the
256x64 derivative, laid out again with the changed script, came out byte for
byte as in release 1.6 (placed and final DEF, netlist, and the clock tree's
database), and the grade's clock tree stage, run on the grade's placed
database of release 1.6, gave its database byte for byte.

Results
-------

The tall derivative was laid out again from synthesis to GDS in a build
folder of its own, on four threads. The synthesized netlist and the placed
DEF came out byte for byte as in release 1.6. Sign-off with ``--release``
(the lock compared) gave::

    SIGNOFF PASS aludra_fpe_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks VARIANT=tall`` passed every check. The figures are listed
below against release 1.6. Timing is sign-off's, and the clock figures are
those of the clock check, both modes alike.

=========================================  ===========================  ===========================
Figure                                     Release 1.6                  Run 035
=========================================  ===========================  ===========================
Clock-path slew, largest at SS             116.3 ps, W3's buffer input  97.0 ps, B2's buffer output
Clock-path slew, largest at TT / FF        109.4 / 108.6 ps             73.6 / 73.7 ps
``core_clk`` insertion, SS / TT / FF (ps)  306.5 / 243.5 / 211.1        293.6 / 231.8 / 200.0
Skew, SS / TT / FF (ps)                    45.1 / 39.6 / 41.3           31.0 / 28.0 / 30.5
Setup, ``func``, SS / TT / FF (ps)         +24.8 / +238.0 / +315.4      +20.7 / +239.2 / +317.7
Hold, SS / TT / FF (ps), both modes        +30.5 / +20.3 / +10.3        +30.2 / +19.5 / +11.6
Setup, ``shift``, SS / TT / FF (ps)        +495.2 / +578.8 / +621.0     +498.6 / +579.7 / +621.9
Hold buffers                               2,758                        2,246
Placed cells (limit 44,900)                43,570                       43,220
SLVT share (limit 28%)                     24.2%                        17.9%
Standard-cell power (limit 16.0 mW)        15.44 mW                     15.22 mW
Block power with the SRAM powers           143.1 mW                     142.9 mW
Static IR drop, VDD / VSS                  1.297% / 1.436%              1.292% / 1.291%
Global route overflow                      3 edges, 3 tracks            3 edges, 3 tracks
=========================================  ===========================  ===========================

The largest clock-path slew at SS now lies at an SRAM clock buffer's output,
which drives the two clock pins of a working bank, as in the block
(97.1 ps). W3's buffer input keeps 49.8 ps, and the working banks' buffer
inputs 48.8 to 68.4 ps. W3 is clocked at 267.1 ps, with W0 to W2, and the
latest register below ``clknet_leaf_11`` at 293.6 ps. The worst setup path
is the lane's scaling and normalization at +20.7 ps, the class that was
already the worst at +24.8 ps. The repair after the tree met the flow's
setup target with fewer SLVT cells, and the 4.1 ps lost at SS were not
analyzed further.

The hold buffers by the class of their endpoints (``make diagnose``, which
runs ``scripts/hold_buffers.py``) are listed below.

==================  ===========  =======================  =======================
Endpoint class      Block, 1.6   Tall, release 1.6        Tall, run 035
==================  ===========  =======================  =======================
Scan only           326          300                      316
Scan and logic      10           1                        1
Data pin            442          503                      449
Logic               1,046        1,421                    1,144
SRAM                297          533                      336
Port                0            0                        0
Total               2,121        2,758                    2,246
==================  ===========  =======================  =======================

Most of the logic class drives inverters in front of SRAM inputs (959 of
1,144, against 1,171 of 1,421). Counted by the SRAM that a buffer's chain
reaches, W3 alone took 20 (206 before), the four weight banks together 153
(286), B0 to B3 476 (554) and A0 to A3 480 (497). The fix thus removed 512
of the 637 hold buffers that the derivative held above the block. Of the 125
left, F takes 51, the working banks 76 and W0 to W2 41, and the other
endpoints 43 fewer than in the block.

The same diagnosis measured the error of the flow's hold estimate after global
routing against sign-off at FF. At the SRAM inputs it erred by up to
20.2 ps in release 1.6 and by up to 11.2 ps now, inside the 15 ps that the
flow keeps there (specification, section Hold fixing). At flip-flop D and SI
pins the largest errors are 13.6 and 17.0 ps, against 11.0 and 14.3 ps.

The skew fell by 14.1 ps at SS. The latest register below
``clknet_leaf_11`` came 12.9 ps earlier, and F, the earliest sink, 1.2 ps
later with W3's buffer on its net. The shared net therefore accounts for all
of the 7.7 ps by which the derivative's skew exceeded the block's.

Not run or not judged
---------------------

The hand-off views and ``make report-paths`` were not made on the layout of
this run; the release run makes them on the same layout. The grade was not
laid out again in whole, because its synthesis (byte for byte as released at
two to ten threads, run 034) and its clock tree stage came out unchanged.
The ECO and metal-only revisions start from the base's final database. The
counts by SRAM come from a query of the netlists outside the project's
scripts.

The working banks still share ``clknet_leaf_11``, and B3's buffer lies
101 µm from its driver. A copy of that net's driver beside B0 to B3 was
timed on the placed tree only (skew 27.0 ps against 30.7 ps by the same
estimate), and was not laid out.
