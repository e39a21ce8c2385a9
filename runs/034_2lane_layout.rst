Run 034: RTL and first layout of the two-lane grade
===================================================

The two-lane grade builds revision 02 with ``LANES = 2`` (define
``FPE_LANES_2``) on its own 3:2 outline, with ``make 2lane``
(``DERIVATIVE=2lane``, ``flow/config_2lane.mk``). The plan and its review (L1
to L6 of the design review) came before the RTL of the second lane and before
the first floorplan. The layouts ran on eight threads; synthesis takes about
2 minutes and a layout to GDS about 6.

RTL and the one-lane netlists
-----------------------------

The first RTL chose the paired forms of the lane by the module parameter
``PAIRED`` alone, so that with ``PAIRED = 0`` every added term folded to a
constant. The block, revision 02 and both derivatives synthesized byte for
byte as released, but the 1.3 GHz grade's netlist, synthesized at the higher
effort, did not::

    synth_1300/aludra_fpe.v differ: byte 47150, line 3100
    total  37024 cells (released)  against  37099

Synthesis runs with two threads and ten gave the released netlist from the
released RTL, so the difference came from the RTL. Swapping files between the
two RTL sets put it in ``bin_lane.sv``, and the module parameters alone (the
header with the released body) left the netlist as released, while the
folded terms with the parameters as constants changed it. The paired forms
are now chosen by the define as well (a macro in ``bin_lane.sv`` expands to
the paired or the released expression), so a one-lane build reads the
released tokens. All five one-lane netlists then came out byte for byte as
released, and they did again after each later RTL change.

The locked top-level bench passed all 14 items at two lanes in the first run,
with an update of 7,416 cycles as planned (7,928 at one lane). The first
two-lane run of the simulator with assertions stopped in the first two
``core_clk`` edges on the new ring check, whose reset was still unknown. It
now waits for four cycles of reset, as the store's and crossbar's checks do.

Synthesis
---------

The grade's synthesis gives 56,373 cells and 7,977.7 µm², against the plan's
52,400 and 7,680 µm², as listed below by unit against the release 1.3 base.
The core was derived from it (specification, section Two-lane grade,
Outline).

============  ================  ================
Unit          Release 1.3 base  Two-lane grade
============  ================  ================
u_lane0       15,898            17,220
g_lane1       none              16,751
u_fft         11,516            11,720
u_xbar        3,068             3,605
u_cdc         1,646             1,664
u_wout        1,207             1,316
u_wstore      771               1,175
u_framer      893               890
other         1,826             2,032
Total         36,825            56,373
Registers     6,627             9,206
============  ================  ================

The base's column is revision 01's synthesis; the block's revision 02 lane
synthesizes to 15,777 cells. Lane 1 holds 155 fewer registers than lane 0,
since it never runs pass 2 and its error power and feedback registers drive
nothing. The crossbar holds 88 more registers for lane 1's read ports, and
lane 1's second write port is tied off (L5).

Placement and routing
---------------------

The first placement passed every floorplan and scan check (47.07% starting
utilization, 16 chains of 595 to 596 registers and 277, 791 spares in 57
clusters, largest register distance 21.1 µm). The flow's placement estimate
read +28.8 ps with every class positive, and its repair added 4,819
buffers, 2,081 more than the base's 2,738, mostly on the longer wires of the
larger die. Lane 0 settled in the northeast (x 104 to 173 µm, y 92 to
148 µm) and lane 1 in the field between set B and the weight banks (x 83 to
138 µm, y 21 to 89 µm), both next to the crossbar's channel mouths and the
weight store's read register.

The path classes read lane 1's endpoints as "other, top" at placement, since
the class script knew only ``u_lane0``. Both lanes now count as lane classes;
the change touches reports only, and the placement came out the same.

Global routing converged to one gcell edge one track over its adjusted
capacity, with free tracks, the repair after it found no
setup violation and fixed 327 hold endpoints, and detailed routing ended
with the supply-strap spacing markers that every build leaves. The flow's
final report read +21.97 ps and no hold violation.

Sign-off
--------

The first sign-off run (``--release``) passed every check but ``record``::

    SIGNOFF FAIL aludra_fpe_2lane (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The record run (``--record``) wrote the grade's rows in ``runs/signoff.csv``.
``make checks VARIANT=2lane`` passed every check (scan shift through the 16
chains, four-state, clock insertion and skew at every corner and mode, SLVT
share 25.3%, floorplan with the grade's settings), and ``make report-paths
VARIANT=2lane`` and the hand-off views ran on the first run's parasitics. The
mutants left four survivors, the block's three and one in lane 1's scaler,
which the testbench notes discuss. The equivalence of RTL and netlist rests
on random cycles for 1,636 of 29,489 compare points (lane 1's multiplier),
as the base's does for 1,096 in its butterflies.

Before and after
----------------

The grade is compared below with the release 1.3 base. Power is at TT in
``func`` on the workload run.

=============================================  ======================  ======================
Figure                                         Release 1.3 base        Two-lane grade
=============================================  ======================  ======================
Die (locked 36,000 to 40,500 µm² for the       217.89 × 145.26 µm      238.14 × 158.76 µm
grade)                                         (31,651 µm²)            (37,807 µm²)
Synthesized cells                              36,825                  56,373
Placed cells (limit 44,000 / 68,000)           42,752                  66,437
Starting and placed utilization                47.08% / 48.1%          47.07% / 49.9%
Standard-cell power (limit 16.0 / 19.0 mW)     15.07 mW                17.69 mW
Block power with the SRAM powers               142.8 mW                145.5 mW
Setup, ``func``, SS / TT / FF (ps)             +23.3 / +232.6 /        +27.4 / +232.0 /
                                               +288.6                  +285.6
Hold, SS / TT / FF (ps), both modes            +30.3 / +18.9 / +11.1   +24.5 / +17.8 / +10.4
Setup, ``shift``, SS / TT / FF (ps)            +497.7 / +579.9 /       +479.9 / +567.5 /
                                               +624.2                  +609.8
Hold buffers                                   2,121                   2,881
Global route overflow                          2 edges on M6           1 edge, 1 track
Static IR drop, VDD / VSS                      1.119% / 1.225%         1.100% / 1.395%
``core_clk`` insertion, SS / TT / FF (ps)      288.2 / 224.5 / 191.3   320.3 / 245.6 / 207.5
Skew, SS / TT / FF (ps)                        37.4 / 31.4 / 28.9      38.8 / 27.9 / 27.5
Largest clock-path slew, SS / TT / FF (ps)     about 97 at SS          97.4 / 67.2 / 63.5
SLVT share (limit 28%)                         20.5%                   25.3%
Update length, workload run                    7,928 cycles            7,416 cycles
=============================================  ======================  ======================

TNS is zero at every corner in both modes. The update length is the
workload run's, the only bench run that measures it; its eight updates all
take 7,416 cycles (bench minimum and maximum alike), and the other cases
report no update length. Standard-cell power by unit is listed below (the
layout's buffers and clock tree stand apart).

====================================  ===============  ===============
Unit or group                         Base (mW)        Grade (mW)
====================================  ===============  ===============
u_fft                                 5.43             5.65
Clock tree                            2.99             3.77
u_lane0                               2.07             1.60
g_lane1                               none             1.32
u_xbar                                2.02             2.23
Repair buffers and logic              1.03             1.51
Hold buffers                          0.27             0.36
Other units                           1.26             1.25
Total                                 15.07            17.69
====================================  ===============  ===============

Each lane runs half the bins of passes 1, 3 and 4, so lane 0 draws less than
the block's lane, and the two together 0.85 mW more. The clock tree takes
0.78 mW more for its 2,580 more registers. The transform engine's share
rises by 4% with the update rate, less than the plan's 6.9%, since it
already idled during the lane passes.

Paths by class
--------------

The sign-off timing at SS, read by class with the first run's parasitics, is
listed below. The port paths are grouped by edge.

===================================  ======================  ======================  ==========
Path class                           Release 1.3 base,       Two-lane grade,         Grade,
                                     worst (ps)              worst (ps)              under 64 ps
===================================  ======================  ======================  ==========
Butterfly and twiddle multiply       +25.4                   +27.4                   120
Lane complex multiply                +35.5                   +28.9                   193
Scaling and normalization            +23.3                   +27.4                   160
Lane, other                          +30.1                   +32.2                   60
FFT engine, other                    +85.0                   +76.8                   0
Crossbar                             +116.6                  +106.5                  0
SRAM inputs                          +127.7                  +72.6                   0
West: ``s_fwd_`` inputs / outputs    +259.5 / +308.5         +245.3 / +325.4         0
West: ``s_fb_`` inputs / outputs     not listed              +264.3 / +300.2         0
North: ``m_wt_`` outputs             +327.6                  +328.1                  0
North: ``m_wt_tready``               +130.2                  +126.0                  0
South: AHB-Lite read data            not listed              +1,199.8                0
UPDATES, DROPS (revision 02)         not applicable          +167.4, +196.3          0
===================================  ======================  ======================  ==========

The crossbar register to lane path, the plan's tightest crossing (L2), sits
in the lane complex multiply class, which kept +28.9 ps against +35.5 ps in
the block, so no register stage was added at the lanes' inputs. The SRAM
inputs lost 55 ps, to the pass 3 write-back of lane 1, whose data crosses
the lane field to the weight banks. At FF the worst hold paths are +10.4 ps
(a scan input in the transform engine) and +10.6 ps at the ``s_fb_`` inputs.

Not run or not judged
---------------------

No ECO of timing was needed, since the routed grade met every corner and
every check. The SRAM timing is the typical view with a 10% derate, so the
SRAM paths are estimates, and the macros' power and the IR drop rest on
their Liberty power and the specification's figures. The DRC deck judged a
sample of the die's windows. Clock-path slew has no limit in the constraints
and is measured only. The hold buffers were not read by endpoint class on
this layout.
