# ------------------------------------------------------------------
# clock_repair.tcl  SRAM clocks, port budgets and repair after the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

proc ::location {object} {
    set dbu [[ord::get_db_block] getDefUnits]
    if {[string match *dbITerm* $object]} {
        lassign [$object getAvgXY] found x y
        if {$found} {
            return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        set object [$object getInst]
    }
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ------------------------------------------------------------------
# Leaves of the ungated register tree
# ------------------------------------------------------------------

# Leaves are the nets of the tap's tree that reach register clock pins; nets behind a
# clock gate are left out, because the SRAMs take the free-running clock.
set leaves {}
set pending [list [$block findNet core_clk_tap]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match SDF* $name] || [string match DFF* $name]} {
            incr registers
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {$registers} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend leaves [list $net {*}[::location $driver]]
        }
    }
}
utl::info FLW 920 "[llength $leaves] leaf nets on the core_clk register tree"

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# An SRAM clock pin loads 25 fF, as much as forty registers, so each SRAM gets a buffer
# of its own beside its pins. The buffer hangs two levels above the nearest leaf, so
# that the SRAM is clocked about 25 ps before the registers around it. Its inputs need
# 50 ps of hold, and at the leaves' level they took two to four hold buffers a pin.
set ::sram_clock_levels 2

proc ::sram_tap {leaf} {
    set parent $leaf
    for {set level 0} {$level < $::sram_clock_levels} {incr level} {
        set above [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
        if {[$above getName] in $::trunk_nets} {
            break
        }
        set parent $above
    }
    return $parent
}

# With SRAM_CLOCK_TAP = driver the buffer takes, of the nets two levels above the
# leaves, the one whose driver lies nearest its pin. The nearest leaf alone can
# belong to another part of the tree, whose net then runs across the core.
set tap_by_driver [expr {[info exists ::env(SRAM_CLOCK_TAP)] && $::env(SRAM_CLOCK_TAP) eq "driver"}]
set taps {}
if {$tap_by_driver} {
    foreach leaf $leaves {
        set tap [::sram_tap [lindex $leaf 0]]
        if {$tap ni $taps} {
            lappend taps $tap
        }
    }
}
set sram_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set dbu [$block getDefUnits]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend sram_pins $inst_name $pin_name
}
set sram_buffers {}
set index 0
dict for {inst_name pin_names} $sram_pins {
    set macro [$block findInst $inst_name]
    set iterms [lmap pin_name $pin_names { $macro findITerm $pin_name }]
    lassign [::location [lindex $iterms 0]] pin_x pin_y
    set best ""
    set best_distance 1e9
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent [::sram_tap $best]
    if {$tap_by_driver} {
        set best_distance 1e9
        foreach tap $taps {
            lassign [::location [$tap getFirstOutput]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set parent $tap
                set best_distance $distance
            }
        }
    }

    # Just outside the halo, on the pin edge of the macro
    set box [$macro getBBox]
    set east [expr {abs($pin_x * $dbu - [$box xMax]) < abs($pin_x * $dbu - [$box xMin])}]
    set x [expr {$east ? $pin_x + 3.0 : $pin_x - 3.5}]
    set buffer [odb::dbInst_create $block $sram_master "clock_sram_buffer_$index"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend sram_buffers "clock_sram_buffer_$index"
    utl::info FLW 921 [format "%s clocked by clock_sram_buffer_%d from %s" $inst_name $index [$parent getName]]
    incr index
}
global_connect
detailed_placement
set_dont_touch $sram_buffers

# ------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------

source $::env(SCAN_RESTITCH_TCL)

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_clock_skew -hold

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The restitched scan nets are new, so their slew and load are repaired first.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
