Run 032: port budgets read again at the route stage
===================================================

The 256x64 derivative of release 1.5 kept +5.4 ps of hold at FF, at the scan
input of ``u_wstore.read_data[41]``, which the flow's repair after global
routing had left at +8.9 ps by its own estimate, under its 14 ps target.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
picked when the constraints are read. The flow read them after the clock
tree, on the placement estimate, and the route stage loaded that pick with
its constraints. On the global-route estimate the picked register
(``u_lane0.u_scale.high_re[23]``) clocked 8.0 ps later than the one then
nearest the mean, so every path from an input port looked 8 ps better than it
was. The path from ``scan_in[13]`` has only the port buffer::

    as the repair saw it:   162.9 ps  u_lane0.u_scale.high_re[23]$_DFF_P_/CLK (reference)
                            17.57 ps  slack (MET), no buffer added
    budgets read again:     154.96 ps u_lane0.u_align_im.result[20]$_DFF_P_/CLK (reference)
                             9.62 ps  slack, under the 14 ps target

The stage logs show no message of a limit (no RSZ-0062 or RSZ-0064), 49.3%
utilization and no dont-touch object on the path. Re-timed with the budgets
read again, the release 1.5 layouts left no endpoint under 14 ps in the base,
four AHB-Lite inputs of the grade at 13.3 to 13.8 ps and 20 port-launched
endpoints of the 256x64 derivative down to 9.6 ps.

Fix
---

``flow/route_budgets.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) wraps the route
stage's repair so that it reads the constraints again on its own estimate.
The grade and both derivatives take it. With it in the block's settings, the
base's layout changed (21 more hold buffers), and the metal-only revision
made on that base failed its own check, since its route on M2 and M3 met a
new hold buffer's wire near the register file's spares::

    FAIL  rule markers: 139 in the start, 147 now; the change adds 1 DeadEnd,
          2 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine, 4 Overlap, of which 3 are faults

The base already meets the repair's target at every endpoint with the budgets
read again, so it keeps its route stage. The base, the ECO and both metal-only
revisions then rebuilt byte for byte as in release 1.5 (compared with a
clean build of its commit), and the placed layouts of the grade and the
256x64 derivative did not change.

Results
-------

The grade and the 256x64 derivative were laid out again from their placed
databases, the grade through its threshold recovery, and each was signed off
with ``--record`` (the lock compared): SIGNOFF PASS with 28 checks passed for
both. The repair after global routing now ends at 14.007 ps (grade) and
14.014 ps (derivative) by its own estimate with the budgets as read there.
Figures in ps, sign-off at each corner in both modes.

=================================  =========================  =========================
Figure                             Release 1.5                Run 032
=================================  =========================  =========================
256x64, setup ``func`` SS/TT/FF    +20.8 / +244.9 / +312.4    +25.0 / +225.6 / +278.9
256x64, hold SS/TT/FF              +16.6 / +9.5 / +5.4        +22.6 / +14.3 / +9.2
256x64, setup ``shift`` SS/TT/FF   +509.3 / +587.0 / +628.3   +507.5 / +586.3 / +627.5
256x64, hold buffers               2,164                      2,241
256x64, standard-cell power        15.14 mW                   15.15 mW
Grade, setup ``func`` SS/TT/FF     +22.7 / +209.1 / +251.0    +22.7 / +207.6 / +250.7
Grade, hold SS/TT/FF               +32.8 / +20.1 / +11.5      +32.8 / +20.0 / +12.3
Grade, SLVT after the recovery     15.8%                      15.9%
Grade, standard-cell power         15.87 mW                   15.87 mW
=================================  =========================  =========================

The derivative's scan input of ``u_wstore.read_data[41]`` now keeps
+22.8 ps, and its worst hold is the scan input of
``u_lane0.u_align_im.result[4]`` from ``scan_in[11]`` at +9.2 ps, which the
repair estimated at 14.4 ps, an ordinary error of the estimate. The
derivative's setup at TT and FF fell by 19 to 34 ps while SS, the limiting
corner, rose by 4.2 ps; that shift was not analyzed.

``make diagnose`` on both layouts measured the estimate's error again
(specification, section Hold fixing). ``make checks`` and ``make
report-paths`` passed on both, and the hand-off views of both passed
``make check-views`` and ``make check-views-bad``.

Not run or not judged
---------------------

The base, ECO and metal-only revisions were not signed off again in this
run, since their layouts did not change; the clean release run signs off
all seven builds.
