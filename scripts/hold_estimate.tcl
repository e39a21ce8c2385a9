# ------------------------------------------------------------------
# hold_estimate.tcl  Hold slack per endpoint, estimated against extracted
# ------------------------------------------------------------------

set result_file $::env(RESULT)
file delete -force $result_file

# Any error ends the session with status 1, so that make sees no result.
if {[catch {

# ------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------

suppress_message STA 1212
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The sign-off timer reads the SPEF before the constraints, so that the port budgets
# take their reference register from the extracted clock tree, and again after them.
proc read_extracted {} {
    set spef $::env(SPEF)
    if {[info commands sta::set_path_divider] eq ""} {
        read_spef $spef
        return
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_extracted

set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Timer settings of the sign-off session, where the timer has them
foreach {command value} {set_analysis_type_cmd on_chip_variation set_recovery_removal_checks_enabled 1
                         set_gated_clk_checks_enabled 1} {
    if {[info commands sta::$command] ne ""} {
        sta::$command $value
    }
}
read_extracted

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        return other
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        return "SRAM pin"
    }
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(SDF|DFF)} [$master getName]] && $port in {D SI}} {
        return "flop $port"
    }
    return other
}

# Worst hold slack of every timed endpoint, in ps
proc hold_slacks {} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 1]} {
            dict set slacks $name [list $pin $slack]
        }
    }
    if {![dict size $slacks]} {
        error "no hold endpoints are timed"
    }
    return $slacks
}

proc summary {label slacks} {
    set worst [tcl::mathfunc::min {*}[lmap {name entry} $slacks { lindex $entry 1 }]]
    utl::report [format "%-28s %6d endpoints, worst hold slack %.2f ps" $label [dict size $slacks] $worst]
}

# ------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------

report_parasitic_annotation
set signoff [hold_slacks]
summary "extracted (SPEF)" $signoff

# ------------------------------------------------------------------
# Placement estimate
# ------------------------------------------------------------------

# As the clock tree stage of the flow sees it: platform RC, clock wires on one layer
source $::env(SET_RC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set placement [hold_slacks]
summary "placement estimate" $placement

# ------------------------------------------------------------------
# Global-route estimate
# ------------------------------------------------------------------

# As the flow's last hold repair sees it, from global routes of its own. The router
# skips nets that carry wires, so the detailed routes go first; the SPEF was read already.
set routed_estimate [expr {[info exists ::env(ROUTING_TCL)] && $::env(ROUTING_TCL) ne ""}]
if {$routed_estimate} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source $::env(ROUTING_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set global [hold_slacks]
    summary "global-route estimate" $global
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

# Endpoints timed under one set of parasitics only would bias the comparison.
set estimates [list placement $placement]
if {$routed_estimate} {
    lappend estimates "global-route" $global
}
foreach {label other} $estimates {
    set missing [llength [lmap name [dict keys $signoff] { if {[dict exists $other $name]} continue; set name }]]
    if {$missing || [dict size $other] != [dict size $signoff]} {
        error "the $label estimate times [dict size $other] endpoints, the extracted parasitics [dict size $signoff]"
    }
}

set out [open $result_file.part w]
set header [list pin class slack_estimate_ps slack_signoff_ps difference_ps]
if {$routed_estimate} {
    lappend header slack_global_route_ps difference_global_route_ps
}
puts $out [join $header \t]
dict for {name entry} $signoff {
    lassign $entry pin slack
    set estimate [lindex [dict get $placement $name] 1]
    set line [list $name [endpoint_class $pin] [format %.3f $estimate] [format %.3f $slack] \
                  [format %.3f [expr {$estimate - $slack}]]]
    if {$routed_estimate} {
        set routed [lindex [dict get $global $name] 1]
        lappend line [format %.3f $routed] [format %.3f [expr {$routed - $slack}]]
    }
    puts $out [join $line \t]
}
close $out
file rename -force $result_file.part $result_file

} message]} {
    puts "ERROR: $message"
    exit 1
}
