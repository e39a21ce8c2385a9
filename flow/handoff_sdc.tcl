# ------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode as the timer writes them
# ------------------------------------------------------------------

# Layout and libraries
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
set top [[ord::get_db_block] getName]

# Timer settings of the tool layer
if {[info exists ::env(HANDOFF_TIMER_TCL)] && $::env(HANDOFF_TIMER_TCL) ne ""} {
    source $::env(HANDOFF_TIMER_TCL)
}

# The budgets' reference registers are picked from the routed arrivals, so the
# parasitics come first.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)/${top}_$::env(HANDOFF_MODE).sdc
