# ------------------------------------------------------------------
# place_repair.tcl  Setup repair before detailed placement
# ------------------------------------------------------------------

# Threshold swaps are held back here: the repair would spend SLVT on paths that
# meet, and the SLVT share (28 % of cells at most) must last through the clock
# tree and routing repairs.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_vt_swap -verbose

# The ECO swaps and moves the input buffer of m_wt_tready, so that buffer must stay
# the port's one load: later repairs put their hold buffers behind it. The net is
# released after global routing (port_release.tcl).
set_dont_touch [get_nets m_wt_tready]
