# ------------------------------------------------------------------
# check_views.tcl  Port slacks of the block or of its model
# ------------------------------------------------------------------

# Each line of the result file holds a port with its worst setup and hold slack
# in ps, or "none" where no constrained path starts or ends there. The last line
# is "END", so that a session that stops early is told apart.

set result [open $::env(VIEW_RESULT).part w]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# The LEF lets the budgets' helper tell the SRAMs from the registers, as in the
# sign-off timer. The first library sets the units of the session, so the model
# comes first.
if {[info exists ::env(VIEW_LEFS)]} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

if {$::env(VIEW_DESIGN) eq "block"} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The model was written without driving cells, so both sides drop them.
rename set_driving_cell check_views_set_driving_cell
proc set_driving_cell {args} {}

# In the block the budgets count from the clock arrival at a reference register,
# which the model cannot show. The wrapper's port delays take that arrival
# instead: late for setup, early for hold, added at inputs and taken off at
# outputs.
if {$::env(VIEW_DESIGN) eq "model"} {
    foreach {clock early late} $::env(VIEW_REFERENCE) {
        set ::reference($clock,min) $early
        set ::reference($clock,max) $late
    }
    proc shifted_delay {command sign args} {
        set clock ""
        set sides {}
        set value ""
        set rest {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -clock          { incr index; set clock [lindex $args $index]; lappend rest -clock $clock }
                -reference_pin  { error "$command with -reference_pin in the wrapper" }
                -max            { lappend sides max }
                -min            { lappend sides min }
                default {
                    if {$value eq "" && [string is double -strict $word]} {
                        set value $word
                    } else {
                        lappend rest $word
                    }
                }
            }
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach side $sides {
            set offset 0.0
            if {$clock ne ""} {
                set name [get_name [get_clocks $clock]]
                if {![info exists ::reference($name,$side)]} {
                    error "no reference arrival of $name"
                }
                set offset $::reference($name,$side)
            }
            uplevel 1 [list check_views_$command -$side [expr {$value + $sign * $offset}] {*}$rest]
        }
    }
    rename set_input_delay check_views_set_input_delay
    rename set_output_delay check_views_set_output_delay
    proc set_input_delay {args} { uplevel 1 [list shifted_delay set_input_delay 1 {*}$args] }
    proc set_output_delay {args} { uplevel 1 [list shifted_delay set_output_delay -1 {*}$args] }
}

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------

# Drivers that the SPEF leaves out are counted where their net has loads;
# outputs left open, such as unused SRAM data bits, carry no timing.
if {$::env(VIEW_DESIGN) eq "block"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set loaded 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
            continue
        }
        incr unannotated
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "unannotated driver $name not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
    puts $result "annotation $loaded $unannotated"
}

proc worst {direction port side} {
    set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1]
    set slack ""
    foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return none
    }
    return [format %.2f $slack]
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    switch [get_property $port direction] {
        input   { set direction from }
        output  { set direction to }
        default { continue }
    }
    puts $result "port $name [get_property $port direction] [worst $direction $port max] [worst $direction $port min]"
}
puts $result END
close $result
file rename -force $::env(VIEW_RESULT).part $::env(VIEW_RESULT)
