# ------------------------------------------------------------------
# report_paths.tcl  Worst paths and stream port paths of a layout
# ------------------------------------------------------------------

foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_def $::env(PATHS_DEF)

# The parasitics go in before the constraints as well, so that the port budgets take
# their reference register from the extracted clock tree, as the sign-off timer does.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
report_parasitic_annotation -report_unannotated

set out [open $::env(PATHS_RESULT) w]
set corner $::env(PATHS_CORNER)

# ------------------------------------------------------------------
# Path summaries
# ------------------------------------------------------------------

# The unit of a pin is its first level of hierarchy, or top for the glue. Buffers
# that the layout added stand at the top level and belong to no unit.
proc unit_of {pin_name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $pin_name -> unit]} {
        return $unit
    }
    if {[regexp {^(hold|rebuffer|remap|input|output|split|wire|max_length|buffer|clkbuf|load_slew)[0-9]+/} $pin_name]} {
        return ""
    }
    if {[regexp {/} $pin_name]} {
        return top
    }
    return port
}

# Times are in the library's unit, ps.
proc ps {value} {
    return [format %.1f $value]
}

# Start, end, slack, the units in path order, and the three largest stage delays
proc describe {path_end} {
    set points [get_property $path_end points]
    set units {}
    set stages {}
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        set unit [unit_of $name]
        if {$unit ne "" && [lindex $units end] ne $unit} {
            lappend units $unit
        }
        if {$previous ne ""} {
            lappend stages [list [expr {$arrival - [lindex $previous 1]}] [lindex $previous 0] $name]
        }
        set previous [list $name $arrival]
    }
    set largest {}
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        lappend largest "[ps [lindex $stage 0]] ps to [lindex $stage 2]"
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    return [list $start $end [ps [get_property $path_end slack]] [join $units " > "] [join $largest "; "]]
}

proc write_paths {out title path_ends} {
    puts $out "== $title"
    set index 1
    foreach path_end $path_ends {
        lassign [describe $path_end] start end slack units largest
        puts $out "$index. slack $slack ps"
        puts $out "   from   $start"
        puts $out "   to     $end"
        puts $out "   units  $units"
        puts $out "   delays $largest"
        incr index
    }
    puts $out ""
}

# ------------------------------------------------------------------
# Worst register paths
# ------------------------------------------------------------------

# Five worst endpoints over every path group
proc worst_five {delay} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
                       -unique_paths_to_endpoint]
    set ranked {}
    foreach path_end $path_ends {
        lappend ranked [list [get_property $path_end slack] $path_end]
    }
    set worst {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
        lappend worst [lindex $entry 1]
    }
    return $worst
}

if {$::env(PATHS_KIND) eq "setup"} {
    write_paths $out "worst setup paths, $corner" [worst_five max]
    source [file join [file dirname [file dirname [file normalize [info script]]]] flow path_classes.tcl]
    report_path_classes 150 64 $out
} else {
    write_paths $out "worst hold paths, $corner" [worst_five min]
}

# ------------------------------------------------------------------
# Stream ports
# ------------------------------------------------------------------

# Worst path of each port group, from inputs and to outputs, and from m_wt_tready
# to each register that it enables.
set delay max
if {$::env(PATHS_KIND) ne "setup"} {
    set delay min
}
foreach group {s_fwd_t* s_fb_t* m_wt_t*} {
    set inputs [get_ports -quiet $group -filter "direction == input"]
    set outputs [get_ports -quiet $group -filter "direction == output"]
    if {[llength $inputs]} {
        write_paths $out "$group inputs, $corner" \
            [find_timing_paths -path_delay $delay -from $inputs -group_path_count 1]
    }
    if {[llength $outputs]} {
        write_paths $out "$group outputs, $corner" \
            [find_timing_paths -path_delay $delay -to $outputs -group_path_count 1]
    }
}
set ready_paths [find_timing_paths -path_delay $delay -from [get_ports m_wt_tready] -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]
set load_enable {}
set fifo_pop {}
foreach path_end $ready_paths {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[string match {u_wout.m_wt_t*} $end]} {
        if {[llength $load_enable] < 3} {
            lappend load_enable $path_end
        }
    } elseif {[llength $fifo_pop] < 3} {
        lappend fifo_pop $path_end
    }
}
write_paths $out "m_wt_tready to the output registers' load enable, $corner" $load_enable
write_paths $out "m_wt_tready to the FIFO pop and other registers, $corner" $fifo_pop
puts $out "m_wt_tready reaches [llength $ready_paths] register endpoints"
puts $out ""

# ------------------------------------------------------------------
# Registers of revision 02
# ------------------------------------------------------------------

# The status counters and the two read data bits that revision 02 changes, so
# that every revision shows the paths before and after the metal-only change.
proc data_pins {pattern bits} {
    set pins {}
    foreach cell [get_cells $pattern] {
        if {$bits ne "" && ![regexp $bits [get_full_name $cell]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        error "no register matches $pattern"
    }
    return $pins
}

foreach {title pattern bits} {
    "UPDATES counter"       u_cdc.core_updates* ""
    "DROPS counter"         u_cdc.core_drops*   ""
    "read data bits 0 and 1" u_regs.hrdata*     {hrdata\[[01]\]}
} {
    write_paths $out "$title, $corner" \
        [find_timing_paths -path_delay $delay -to [data_pins $pattern $bits] -group_path_count 1]
}

# ------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------

# Worst path to the enable of each clock gate
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
    error "no clock gate found"
}
puts $out "== clock gate enables, $corner"
foreach gate [lsort [lmap cell $gates { get_full_name $cell }]] {
    set path_ends [find_timing_paths -path_delay $delay -to [get_pins $gate/ENA] -group_path_count 1]
    if {![llength $path_ends]} {
        error "the enable of $gate is not timed"
    }
    lassign [describe [lindex $path_ends 0]] start end slack
    puts $out [format "%-44s slack %7s ps  from %s" $gate $slack $start]
}
close $out
