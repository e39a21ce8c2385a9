# ------------------------------------------------------------------
# pins.tcl  Pin sides by interface
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc ::port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

# A setting names the edge and the part of it as fractions of its length. The south
# edge keeps its first 5 um for the clock and reset at the corner.
proc ::pin_region {setting die_w die_h} {
    lassign $::env($setting) side from to
    set length [expr {$side in {top bottom} ? $die_w : $die_h}]
    if {$side ne "bottom" && $from == 0 && $to == 1} {
        return $side:*
    }
    set start [expr {int(ceil($from * $length))}]
    if {$side eq "bottom" && $start < 5} {
        set start 5
    }
    return $side:$start-[expr {int(floor($to * $length))}]
}

# The core clock enters at the south-west corner, beside its reset.
place_pin -pin_name core_clk   -layer M5 -location {1.2 0} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location {2.4 0} -force_to_die_boundary

set_io_pin_constraint -pin_names [::port_names {s_fwd_* s_fb_*}] -region [::pin_region PINS_STREAMS $die_w $die_h]
set_io_pin_constraint -pin_names [::port_names {m_wt_*}] -region [::pin_region PINS_WEIGHTS $die_w $die_h]
set_io_pin_constraint -pin_names [::port_names {ahb_* fab_clk fab_rst_n scan_*}] \
    -region [::pin_region PINS_CONTROL $die_w $die_h]
