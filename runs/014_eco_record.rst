Run 014: ECO revision signed off and recorded
==============================================

The whole sign-off of the ``eco`` variant ran with ``--record`` on the ECO
layout of commit 38a3d4f (``build/runs/eco_record``, 18 minutes on six
threads, beside a clean-checkout ``make signoff``). The layout was the same
DEF as run 013's, byte for byte, after the script was changed to make every
edit inside the incremental global route (finding E4). The verdict was::

    PASS  frozen       8 of 8 items passed, 195 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aludra_fpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals held the outline (32,361 µm²), the share of changed cells (0.004%,
bound 4%) and the rerouted nets (70, bound 70). The rows of
``aludra_fpe-eco`` in runs/signoff.csv come from this run.

The clean-checkout ``make signoff`` that ran beside it (45.5 minutes on
eight threads, both revisions from an empty build folder) gave SIGNOFF PASS
for the base, all own checks and path reports passing for both revisions and
the equivalence proof passing. Its ECO sign-off failed only ``record``, since
the ECO's rows were not yet committed. Its excerpt also showed that the own
checks' echoed command lines filled the excerpt, which is now filtered to
verdict lines.
