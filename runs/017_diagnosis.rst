Run 017: diagnosis of release 1.0 for the area and power recovery
=================================================================

``make diagnose`` read the routed base of release 1.0 (the layout of run 011,
signed off in run 015) and the sign-off run of that layout, at commit 22b6ff0.
It changed nothing. Its five reports are summarized below; the commands were::

    make diagnose DIAG_NETLIST=<release 1.0>/final.v DIAG_DEF=<release 1.0>/final.def \
        DIAG_RUN=<release 1.0 sign-off run> DIAG_DIR=<folder>
    make diagnose-bad

``diagnose-bad`` showed the hold buffer count refusing a netlist whose first
hold buffer drives no load and one with a garbled line. The power report
reconciles with the sign-off report to 0.000% in every total.

Hold buffers
------------

The 3,799 buffers named ``hold*`` form 2,327 chains (20 placed at placement,
3,117 after the clock tree and 662 after global routing, with a 15 ps margin).
Each chain is classed by the pins that its last buffer reaches.

====================  =========  =========  =====
Class                 BUFx2      BUFx4      Total
====================  =========  =========  =====
Scan inputs only      1,499      189        1,688
Scan and logic        61         62         123
Flip-flop D pins      87         169        256
Other logic           478        1,065      1,543
SRAM pins             151        38         189
====================  =========  =========  =====

Followed through inverters, 1,316 of the 1,543 "other logic" buffers reach
only SRAM pins and 125 reach SRAM pins and other logic, so about 1,630
buffers serve the 50 ps hold of the SRAM inputs. The release 1.0 README and
release notes gave "about 6,000", the figure of run 001.

Power
-----

The workload run's standard-cell power is 21.74 mW (``power_mw`` 149.50 less
``macro_power_mw`` 127.75). By group and by unit it splits as listed below, in
mW.

===============================  ======  ======
Group                            Cells   Power
===============================  ======  ======
Registers                        6,627   10.78
Clock tree buffers               226     4.39
Other combinational              37,559  6.02
Hold buffers                     3,799   0.55
Clock gates                      2       0.01
===============================  ======  ======

=========  =========  ==============  =====
Unit       Registers  Other cells     Total
=========  =========  ==============  =====
u_fft      2.60       2.80            5.40
u_lane0    4.30       0.89            5.19
u_xbar     1.40       0.59            1.99
u_wout     1.00       0.01            1.01
u_cdc      0.62       0.00            0.62
u_framer   0.52       0.00            0.52
=========  =========  ==============  =====

The clock tree (4.39 mW), repair buffers (1.16 mW) and hold buffers
(0.55 mW) stand apart from the units. Leakage is 1.85 mW of the 21.74 mW.

Gating and activity
-------------------

Only the transform engine (1,176 of 1,362 registers) and the crossbar's read
registers (216 of 719) sat behind a gate, 1,392 of 6,627 registers in all. The
lane's 2,648 registers were clocked at every edge while the lane was busy for
23.2% of the workload (14,938 of 64,459 cycles), and the output FIFO's 603
entry registers while it held data for 6.4% (4,096 cycles). Their data inputs
toggled 0.048 and 0.004 times a cycle, against 0.35 in the transform engine.
2,412 registers had a load enable, which synthesis builds as a mux in front
of the flip-flop.

Hold estimate against sign-off
------------------------------

``scripts/hold_estimate.tcl`` timed hold at FF in ``func`` on the routed DEF,
once with the sign-off SPEF (which reproduced every sign-off slack within
0.5 ps) and once with the flow's own estimates. The error below is the flow's
global-route estimate less the sign-off slack, in ps, on the 12,490 endpoints
whose sign-off slack is under 60 ps. A positive error is an optimistic
estimate.

==============  =========  ======  =====  =======
Endpoint        Endpoints  Mean    99%    Maximum
==============  =========  ======  =====  =======
Flip-flop D     4,676      −0.7    6.0    13.4
Flip-flop SI    6,604      0.5     5.4    11.8
SRAM input      1,099      2.7     11.9   14.7
==============  =========  ======  =====  =======

The placement estimate errs more at the SRAM inputs (up to 34.5 ps), so the
repair after the clock tree leaves some of them short and the repair after
global routing catches them. The margin that keeps every endpoint judged
positive at sign-off is 14 ps, and 1 ps more at the SRAM inputs. These replace
the blanket 15 ps of release 1.0 (specification, Hold fixing).

What was not compared: only FF in ``func`` was read, on one layout, after every
repair. The flow's global route was reproduced by the flow's own tool; a
global route by the open router was also tried and left out, because it puts
far less wire on M6 and M7 than the flow does.
