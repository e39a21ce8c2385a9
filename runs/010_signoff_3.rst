Run 010: focused sign-off on the new grid
=========================================

Sign-off ran slack, electrical, clocks, ir, drc, routing, grid, placement and
macros on the layout of run 009 (``build/runs/ir-final``, 11.4
minutes on six threads), and all nine passed. The slack in ps is listed below.

======  ======  ======  ======  ======
Mode    Check   SS      TT      FF
======  ======  ======  ======  ======
func    setup   +27.0   +239.0  +290.8
func    hold    +29.9   +19.5   +9.8
shift   setup   +513.3  +588.9  +627.8
shift   hold    +29.9   +19.5   +9.8
======  ======  ======  ======  ======

The IR drop passed on both rails at a total power of 149 mW::

    drop/VDD: 0.89757 % (at most 2), 6.28 mV at clock_sram_buffer_8 (44.226, 141.75)
    drop/VSS: 1.117 % (at most 2), 7.82 mV at u_wset_b.u_bank0.u_mem (113.26, 19.776)

The clock-pin slew at TT was 44.5 ps, the skew 20.1 ps, and the port registers
lay within 7.8 ps of the mean. The router's checker found no marker. The deck
judged none in its 69 windows, nor in three further draws of 69 windows each
(``--seed`` 2, 3 and 4, in ``build/runs/ir-drc-seed2`` to
``ir-drc-seed4``). The four draws may overlap, so they cover at most 276 of the
345 windows.

==============================  ================  ================
Figure                          Run 008           Run 010
==============================  ================  ================
Setup WNS, SS func              +24.3 ps          +27.0 ps
Hold WNS, FF                    +11.5 ps          +9.8 ps
Clock-pin slew at TT            38.8 ps           44.5 ps
Clock skew                      16.4 ps           20.1 ps
IR drop VDD / VSS               2.452 / 2.774 %   0.898 / 1.117 %
DRC markers (judged)            0                 0
==============================  ================  ================

The hold margin at FF fell by 1.7 ps with the new placement and is the
smallest margin left. Lock, design, bench, the gate-level and power checks,
LVS, equivalence and the other checks of a full sign-off were not run here.
