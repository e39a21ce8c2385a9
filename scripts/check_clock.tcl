# ------------------------------------------------------------------
# check_clock.tcl  Clock insertion, skew and slew at one corner
# ------------------------------------------------------------------

set insertion_limit  350.0
set insertion_target 330.0
set skew_limit       80.0
set measured_clock   core_clk
set test_enable      scan_en

set corner      $::env(CLOCK_CORNER)
set mode        $::env(CLOCK_MODE)
set result_file $::env(CLOCK_RESULT)
set failures    {}

# Every line of the verdict also goes to the result file, which make reads.
set result [open $result_file.part w]

proc say {line} {
    puts $line
    puts $::result $line
}

proc finish {status} {
    close $::result
    file rename -force $::result_file.part $::result_file
    exit $status
}

proc fail_run {message} {
    say "RESULT FAIL $::corner $::mode could not run: $message"
    finish 1
}

# ------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------

if {[catch {
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CLOCK_DEF)
} message]} {
    fail_run $message
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# A SPEF is read only when the fingerprint beside it holds the sha256 of this DEF,
# of the extraction rules and RC settings, and of the SPEF itself. Any other SPEF,
# or none, is a failure, and the clock is then measured without wire parasitics.
proc fingerprint_problem {spef sources} {
    foreach path [list $spef $spef.sha256] {
        if {![file exists $path]} {
            return "[file tail $path] is missing"
        }
    }
    set recorded {}
    set handle [open $spef.sha256]
    foreach line [split [string trim [read $handle]] \n] {
        if {![regexp {^(def|rules|rc|spef)\s+([0-9a-f]{64})\s+(\S+)$} $line -> role hash path]} {
            close $handle
            return "unread fingerprint line '$line'"
        }
        dict set recorded $role [list $hash $path]
    }
    close $handle
    dict set sources spef $spef
    foreach role {def rules rc spef} {
        if {![dict exists $recorded $role]} {
            return "the fingerprint has no $role line"
        }
        lassign [dict get $recorded $role] hash path
        if {[sha256 [dict get $sources $role]] ne $hash} {
            set name [file tail $spef]
            switch -- $role {
                def     { return "$name belongs to another layout, $path" }
                rules   { return "$name was extracted with other rules, $path" }
                rc      { return "$name was extracted with other RC settings, $path" }
                default { return "$name changed after its extraction" }
            }
        }
    }
    return ""
}

# The drivers that report_parasitic_annotation lists, by section. A line that fits
# neither its headers nor a pin name stops the check.
proc unannotated_drivers {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set found   {unannotated {} partial {}}
    set counts  {}
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
            dict set counts $section $count
        } elseif {[string trim $line] eq ""} {
            continue
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend found $section $name
        } else {
            error "unread annotation line '$line'"
        }
    }
    dict for {section names} $found {
        if {![dict exists $counts $section] || [dict get $counts $section] != [llength $names]} {
            error "the annotation report lists [llength $names] $section drivers against its count"
        }
    }
    return $found
}

proc driven_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return [get_nets -quiet -of_objects $pin]
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm in {"" NULL}} {
        error "the annotation report names $name, which is neither pin nor port"
    }
    return [get_nets -quiet [[$bterm getNet] getName]]
}

proc load_count {net} {
    if {$net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

set spef $::env(CLOCK_SPEF)
set unannotated {}
if {[catch {
    set def_hash [sha256 $::env(CLOCK_DEF)]
    set problem [fingerprint_problem $spef [dict create def $::env(CLOCK_DEF) \
                     rules $::env(CLOCK_RULES) rc $::env(CLOCK_RC)]]
    if {$problem ne ""} {
        lappend failures "no parasitics of this layout: $problem"
        set parasitics "none ($problem)"
    } else {
        set divider /
        set handle [open $spef]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
                break
            }
        }
        close $handle
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
        set parasitics "extracted from [file tail $::env(CLOCK_DEF)] sha256 [string range $def_hash 0 15]"

        # Nets without a load carry no wire and stay out of the SPEF, so only a
        # loaded net without parasitics counts.
        set drivers [unannotated_drivers]
        set bare {}
        foreach name [dict get $drivers unannotated] {
            dict set unannotated $name 1
            if {[load_count [driven_net $name]]} {
                lappend bare $name
            }
        }
        if {[llength $bare]} {
            lappend failures "[llength $bare] loaded nets have no parasitics, first driver [lindex $bare 0]"
        }
        set partial [dict get $drivers partial]
        if {[llength $partial]} {
            lappend failures "[llength $partial] nets are partly annotated, first driver [lindex $partial 0]"
        }
        set parasitics "$parasitics; [llength [dict get $drivers unannotated]] drivers without parasitics, [llength $bare] of them loaded"
    }
} message]} {
    fail_run $message
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Clock-path slew limits are noted as the SDC sets them. A limit without
# -clock_path or -data_path binds clock paths as well.
set slew_limits {}
rename ::set_max_transition ::check_clock_set_max_transition
proc ::set_max_transition {args} {
    set values {}
    set clock_path 0
    set data_path  0
    foreach word $args {
        switch -- $word {
            -clock_path { set clock_path 1 }
            -data_path  { set data_path 1 }
            -rise - -fall {}
            default     { lappend values $word }
        }
    }
    if {$clock_path || !$data_path} {
        lassign $values limit objects
        foreach object $objects {
            if {[string match *_p_Clock $object]} {
                dict set ::slew_limits [get_name $object] $limit
            } elseif {$object eq [current_design]} {
                dict set ::slew_limits * $limit
            }
        }
    }
    uplevel 1 [list ::check_clock_set_max_transition {*}$args]
}

if {[catch {
    set ::clock_tree_built 1
    source $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
} message]} {
    fail_run $message
}
set to_ps [expr {round([sta::time_ui_sta 1.0] * 1e15) / 1000.0}]

# ------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------

# Walks from a clock port through buffers, inverters and clock gates. Every
# other cell that the network reaches is a sink.
proc walk_clock {port} {
    set tree_pins {}
    set sinks     {}
    set buffers   0
    set gates     {}
    set levels    0
    set seen      {}
    set nets [get_nets -quiet [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set gate [get_property $cell is_clock_gate]
                if {!$gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                    lappend sinks $pin
                    continue
                }
                lappend tree_pins $pin
                if {$gate} {
                    lappend gates $cell
                } else {
                    incr buffers
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend tree_pins $output
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ni {"" NULL}} {
                        lappend next $output_net
                    }
                }
            }
        }
        set nets $next
        incr levels
    }
    return [list $tree_pins $sinks $buffers $gates [expr {$levels - 1}]]
}

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
        return ""
    }
    return [expr {$value * $::to_ps}]
}

proc verdict {value limit} {
    expr {$value > $limit ? "over" : "met"}
}

# ------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------

proc check_insertion {clock} {
    lassign [walk_clock $clock] tree_pins sinks buffers gates levels
    set memories 0
    set late     {}
    set early    {}
    set unread   {}
    foreach pin $sinks {
        set max_arrival [pin_value $pin arrival_max_rise]
        set min_arrival [pin_value $pin arrival_min_rise]
        if {$max_arrival eq "" || $min_arrival eq ""} {
            lappend unread [get_full_name $pin]
            continue
        }
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            incr memories
        }
        lappend late  [list $max_arrival [get_full_name $pin]]
        lappend early [list $min_arrival [get_full_name $pin]]
    }
    say [format "%-16s %d sinks (%d SRAM clock pins), %d buffers and inverters, %d clock gates, %d levels" \
             $clock [llength $sinks] $memories $buffers [llength $gates] $levels]

    set bare {}
    foreach name [concat [list $clock] [lmap pin $tree_pins { get_full_name $pin }]] {
        if {[dict exists $::unannotated $name]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        lappend ::failures "the SPEF has no parasitics for [llength $bare] clock-tree drivers, first [lindex $bare 0]"
    }

    if {[llength $unread]} {
        lappend ::failures "no clock arrival at [llength $unread] sinks, first [lindex $unread 0]"
    }
    if {$buffers == 0} {
        lappend ::failures "no clock tree: $clock reaches its sinks through no buffer"
    }
    if {![llength $late]} {
        lappend ::failures "no sink has a clock arrival"
        return
    }

    # Skew is the spread of late arrivals or of early ones, whichever is wider.
    set late  [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    lassign [lindex $late end] insertion latest
    lassign [lindex $late 0] first_late earliest
    set first_early [lindex $early 0 0]
    set last_early  [lindex $early end 0]
    set skew [expr {max($insertion - $first_late, $last_early - $first_early)}]
    say [format "insertion_ps     %8.1f  limit %3.0f %-4s  target %3.0f %-4s  (late, derated; %s)" \
             $insertion $::insertion_limit [verdict $insertion $::insertion_limit] \
             $::insertion_target [verdict $insertion $::insertion_target] $latest]
    say [format "earliest_ps      %8.1f  early %.1f  (%s)" $first_late $first_early $earliest]

    # The SDC's driving cell on the clock port counts into every arrival, as in
    # OpenSTA's network latency, so the share up to the first cell is shown.
    set entry 0.0
    set port_net [get_nets -quiet [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
    foreach pin [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
        set arrival [pin_value $pin arrival_max_rise]
        if {$arrival ne ""} {
            set entry [expr {max($entry, $arrival)}]
        }
    }
    say [format "entry_ps         %8.1f  (port to the first cell of the tree, included above)" $entry]
    say [format "skew_ps          %8.1f  limit %3.0f %-4s" $skew $::skew_limit [verdict $skew $::skew_limit]]
    if {$insertion > $::insertion_limit} {
        lappend ::failures [format "insertion %.1f ps over %.0f" $insertion $::insertion_limit]
    }
    if {$skew > $::skew_limit} {
        lappend ::failures [format "skew %.1f ps over %.0f" $skew $::skew_limit]
    }
}

# ------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------

proc check_slew {clock limit} {
    lassign [walk_clock $clock] tree_pins sinks
    set pins      [concat $tree_pins $sinks]
    set worst     0.0
    set worst_pin ""
    set over      0
    set first     ""
    foreach pin $pins {
        set rise [pin_value $pin slew_max_rise]
        set fall [pin_value $pin slew_max_fall]
        if {$rise eq "" || $fall eq ""} {
            lappend ::failures "no slew at [get_full_name $pin]"
            continue
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$first eq ""} {
                set first [get_full_name $pin]
            }
        }
    }
    if {$limit eq ""} {
        say [format "slew_ps %-8s %8.1f  no limit, at %d pins  (worst %s)" \
                 $clock $worst [llength $pins] $worst_pin]
        return
    }
    say [format "slew_ps %-8s %8.1f  limit %5.1f at %d pins, %d over  (worst %s)" \
             $clock $worst $limit [llength $pins] $over $worst_pin]
    if {$over} {
        lappend ::failures [format "%s slew over %.1f ps at %d pins, first %s" $clock $limit $over $first]
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[catch {
    say "corner $corner  mode $mode  parasitics $parasitics"

    # OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
    # which leaves the gated registers without a clock arrival in shift mode. The
    # hold on the test enable is lifted here, since it reaches no clock pin.
    lassign [walk_clock $measured_clock] tree_pins sinks buffers gates
    set held {}
    foreach gate $gates {
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held [get_full_name $pin]
            }
        }
    }
    if {[llength $held]} {
        unset_case_analysis [get_ports $test_enable]
        say "note: case analysis on $test_enable lifted, it held [llength $held] clock-gate pins at 1"
    }

    check_insertion $measured_clock

    # Without a clock-path limit in the SDC the slew is measured and shown only;
    # sign-off judges the clock pins' slew at its own corner.
    if {![dict size $slew_limits]} {
        say "slew             no clock-path slew limit in the SDC, measured only"
    }
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        if {[dict exists $slew_limits $clock]} {
            check_slew $clock [expr {[dict get $slew_limits $clock] * $to_ps}]
        } elseif {[dict exists $slew_limits *]} {
            check_slew $clock [expr {[dict get $slew_limits *] * $to_ps}]
        } else {
            check_slew $clock ""
        }
    }
} message]} {
    fail_run $message
}

if {[llength $failures]} {
    say "RESULT FAIL $corner $mode [join $failures {; }]"
} else {
    say "RESULT PASS $corner $mode"
}
finish 0
