# ------------------------------------------------------------------
# route_budgets.tcl  Port budgets on the global-route estimate
# ------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival, picked
# when the constraints are read. The stage's constraints keep the pick made on the
# placement estimate after the tree, which by the global-route estimate can clock
# several ps later than the mean, so the repair would credit every port path with
# hold slack it does not have. The stock repair step is wrapped so that the
# constraints are read again on the estimate that the repair times with.
if {[info commands repair_timing_helper] eq ""} {
    error "no repair_timing_helper to wrap in the global route stage"
}
rename repair_timing_helper repair_timing_stock

proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -min
    repair_timing_stock {*}$args
}
