# ------------------------------------------------------------------
# handoff.tcl  Views and clock insertion of one corner
# ------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_VIEWS)
set out    $::env(HANDOFF_OUT)
set work   $::env(HANDOFF_WORK)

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

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The technology LEF has no via resistance, so the platform's layer values are
# loaded ahead of the extraction. The extraction rules hold one corner, so every
# corner's SPEF comes from the same values.
source $::env(HANDOFF_RC)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX)
if {"spef" in $views} {
    set spef $out/${top}_$corner.spef
} else {
    set spef $work/${top}_$corner.spef
}
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock ports into every arc
# of the model. The functional constraints are therefore read with
# set_driving_cell turned into a no-op, and every port is driven ideally. The
# insertion delays below are taken the same way, so that they match the model.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

if {"model" in $views} {
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
}
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}

# ------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------

# One row a clock: sinks, earliest early arrival, mean of the midpoints and
# latest late arrival, then the early and late arrival at the register that the
# port budgets count from.
set rows       [open $work/insertion_$corner.txt w]
set references [open $work/reference_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set early  {}
    set late   {}
    set middle {}
    set srams  0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set min_arrival [get_property $pin arrival_min_rise]
        set max_arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $min_arrival] || ![string is double -strict $max_arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend early  $min_arrival
        lappend late   $max_arrival
        lappend middle [expr {($min_arrival + $max_arrival) / 2.0}]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            incr srams
        }
    }
    if {![llength $middle]} {
        error "$clock reaches no register"
    }

    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "the port budgets of $clock have no reference register"
    }
    set reference [lindex $words end]
    set name [get_full_name $reference]
    puts $rows [format "%-9s %-6s %9d %6d %9.1f %7.1f %7.1f %10.1f %9.1f" \
        $clock $corner [expr {[llength $middle] - $srams}] $srams \
        [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
        [tcl::mathfunc::max {*}$late] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
    puts $references [format "%-9s %-6s %s" $clock $corner $name]
}
close $rows
close $references
