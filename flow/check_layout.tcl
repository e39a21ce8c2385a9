# ------------------------------------------------------------------
# check_layout.tcl  Constraints, macros and supplies of a saved stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# Slow corner only: the figures reported are setup at SS
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set faults {}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every object query of the SDC must find something.
set ::empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
}
foreach query $::empty_queries {
    lappend faults "constraint matches nothing: $query"
}

# Unconstrained endpoints, unclocked registers and ports without a delay; the scan
# inputs of the registers are open until the chains are stitched in placement.
if {[env_var_equals CHECK_PLACED 1]} {
    set setup_report $::env(CHECK_REPORT_DIR)/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -generated_clocks -loops > $setup_report

    # The spare flops are unclocked until a change connects them.
    set stream [open $setup_report]
    set findings {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]
                || [regexp {^\s+spare_\S+/CLK$} $line] || [string trim $line] eq ""} {
            continue
        }
        lappend findings $line
    }
    close $stream
    if {[llength $findings]} {
        lappend faults "check_setup reports findings in $setup_report"
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro [$inst getName] is turned to [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[env_var_equals CHECK_PLACED 1]} {
    set violations [check_placement -verbose -report_file_name $::env(CHECK_REPORT_DIR)/placement.txt]
    if {$violations ne "" && $violations != 0} {
        lappend faults "check_placement finds $violations faults"
    }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(CHECK_REPORT_DIR)/grid_$net.txt} message]} {
        lappend faults "power grid $net: $message"
    }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT: $fault"
    }
    error "[llength $faults] layout checks failed"
}
puts "Layout checks passed."
