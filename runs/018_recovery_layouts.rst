Run 018: layouts of the area and power recovery
===============================================

The gated RTL (commit 8d46951) was taken to GDS five times as the layout
changes of the recovery plan went in, each layout judged by the sign-off
command and the clock check before the next change. The sign-off runs are
``build/runs/s1-base`` (layout 1), ``build/runs/s2-base`` and
``build/runs/s2-eco`` (layout 4) and ``build/runs/q5-base`` and
``build/runs/q5-eco`` (layout 5, slack and electrical only). The layouts are
listed below.

======  ==================================================  ======  =====  =========  ==========
Layout  Change                                              Placed  Hold   Insertion  Skew
                                                            cells   bufs   SS (ps)    SS (ps)
======  ==================================================  ======  =====  =========  ==========
1.0     release 1.0 (run 011)                               48,213  3,799  294.7      40.3
1       clock gates in the RTL, scan restitched by leaf     45,721  4,328  346.5      58.4
2       hold margin 14 ps, SRAM clock pins 1 ps more        44,414  3,768  340.7      51.9
3       SRAM clock buffers two levels above the leaf        43,130  2,479  332.0      49.0
4       gates over 600 registers copied (commit fff1cc0)    43,087  2,703  295.5      56.1
5       ECO ready budget kept in the base flow (3e37fb9)    42,728  2,673  see 019    see 019
======  ==================================================  ======  =====  =========  ==========

Layout 1
--------

The first layout passed every sign-off check but ``rtl`` and ``record``.
``rtl`` could not read the weight FIFO, whose entries the gating had made a
memory written from nine clocks (``$mem_v2``). The entries became a packed
array, and ``rtl`` passed from layout 2 on. Standard-cell power fell to
15.33 mW and both goals passed. The clock check, however, read 346.5 ps of
insertion at SS against the 330 ps target, with an SRAM clock pin latest: the
tree below the lane's pipeline gate (2,044 registers) took 164 to 175 ps, and
the distribution had to reach that gate about 190 ps before its last register.
Restitching kept 6,335 of the 6,627 scan hops within one leaf, and the buffers
on scan inputs alone fell from 1,688 to 673, but the SRAM inputs took more.

Splitting the pipeline gate in the RTL into two or four gates was tried and
left out: synthesis then gave the lane 1,450 to 1,570 more cells, whatever the
split.

Layouts 2 and 3
---------------

The derived hold margin (run 017) changed little. An SRAM input's hold path
showed why the SRAMs took so many buffers: the SRAM clock pin arrived 31 ps
after the launching register, so each input needed its 50 ps of hold almost
whole from buffers, two to four of them. The SRAM clock buffers were hung one
level higher, about 25 ps earlier, and the hold buffers fell from 3,768 to
2,479. Some hold moved to the registers that take the SRAMs' read data.

Layout 4
--------

With each gate of more than 600 registers copied before the tree, the
deepest branch took about 100 ps, and insertion came back to 295.5 ps at SS.
The base passed every check but ``record`` (setup +26.0 ps at SS, hold
+12.8 ps at FF, 15.34 mW, 43,087 cells). The ECO script ran unchanged on this
base, but the ECO revision failed setup at 417 ps::

    fail setup/func/SS: -0.057528 ns (at least 0), m_wt_tready to u_wout.m_wt_tvalid$_DFFE_PP_/D

The base's hold repair had put five hold buffers on the ready net's fan-out,
two of them on the shared trunk after the input buffer, because at the base's
330 ps the path had room (+41.0 ps). The hold that they fix is real: at FF the
ready input is referred to a register that arrives 29 ps before the output
valid register, and the OCV derate on both clock paths is not shared. At
417 ps, however, the base itself missed by 46.0 ps.

Layout 5
--------

The flow's constraints now give ``m_wt_tready`` its ECO budget of 417 ps, so
that repair keeps that room; sign-off still times the base at 330 ps. The
restitching also stopped at a chain's head net, which a repair buffer behind a
``scan_in`` buffer had let it prune. Both revisions then passed every slack
check at setup +23.7 ps (SS) and hold +11.3 ps (FF). Run 019 records the
sign-off of this layout.

The flow's hold estimate was compared with sign-off again on layout 4
(``make diagnose``): its largest error was 12.9 ps at flip-flop D pins,
9.4 ps at SI pins and 12.8 ps at SRAM inputs, within the 14 ps margin and the
1 ps more at SRAM inputs.
