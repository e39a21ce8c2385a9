# ------------------------------------------------------------------
# clock_trunk.tcl  Core clock trunk from the corner pin to the tap
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# The platform estimates clock wires at the average of all layers; the tree runs on M5.
set_wire_rc -clock -layer M5

proc ::microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc ::pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [::microns $x] [::microns $y]
}

# ------------------------------------------------------------------
# Sinks and their centroid
# ------------------------------------------------------------------

# The SRAM clock pins leave the net before the tree is built, so that the builder does not
# give them a macro tree of their own; clock_repair.tcl hangs them on the register tree.
set root_net [$block findNet core_clk]
set ::sram_clock_pins {}
set sink_count 0
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        continue
    }
    # A clock gate weighs as much as the registers behind it.
    set points [list [::pin_xy $iterm]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set points {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend points [::pin_xy $load]
            }
        }
    }
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr sink_count
    }
}
set centroid_x [expr {$sum_x / $sink_count}]
set centroid_y [expr {$sum_y / $sink_count}]
utl::info FLW 910 [format "core_clk: %d sinks, centroid (%.1f, %.1f) um, %d SRAM clock pins held back" \
    $sink_count $centroid_x $centroid_y [llength $::sram_clock_pins]]

# The tap moves west out of any macro halo that the centroid falls into.
set tap_x $centroid_x
set tap_y $centroid_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo 2.0
    set x0 [expr {[::microns [$box xMin]] - $halo}]
    set x1 [expr {[::microns [$box xMax]] + $halo}]
    set y0 [expr {[::microns [$box yMin]] - $halo}]
    set y1 [expr {[::microns [$box yMax]] + $halo}]
    if {$tap_x > $x0 && $tap_x < $x1 && $tap_y > $y0 && $tap_y < $y1} {
        set tap_x [expr {$x0 - 1.0}]
    }
}

# ------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------

# One SLVT buffer at the pin, one at the tap, and one every 100 um of Manhattan distance
# between them; the wire of such a span on M6 or M7 adds under 10 ps.
set port [$block findBTerm core_clk]
set pin_box [$port getBBox]
set pin_x [::microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [::microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set start_x [expr {$pin_x + 2.0}]
set start_y [expr {$pin_y + 2.0}]
set span    [expr {abs($tap_x - $start_x) + abs($tap_y - $start_y)}]
set steps   [expr {max(1, int(ceil($span / 100.0)))}]

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set site_w 0.054
set row_h  0.270
set ::trunk_nets [list core_clk]
set ::trunk_insts {}
set input_net $root_net
for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$start_x + ($tap_x - $start_x) * $step / double($steps)}]
    set y [expr {$start_y + ($tap_y - $start_y) * $step / double($steps)}]
    set name [expr {$step == $steps ? "clock_tap" : "clock_trunk_$step"}]
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round(round($x / $site_w) * $site_w * $dbu)}] [expr {round(round($y / $row_h) * $row_h * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block [expr {$step == $steps ? "core_clk_tap" : "core_clk_trunk_$step"}]]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    lappend ::trunk_insts $inst
    lappend ::trunk_nets [$output_net getName]
    set input_net $output_net
}
global_connect

# Every sink of the corner pin moves to the tap.
set tap_net $input_net
set first_input [[lindex $::trunk_insts 0] findITerm A]
foreach iterm [$root_net getITerms] {
    if {$iterm ne $first_input} {
        $iterm disconnect
        $iterm connect $tap_net
    }
}
utl::info FLW 911 [format "core_clk trunk: %d buffers to the tap at (%.1f, %.1f) um" [llength $::trunk_insts] $tap_x $tap_y]

# ------------------------------------------------------------------
# Trunk wires
# ------------------------------------------------------------------

# Double width and spacing on the trunk layers; the span above the tap is routed on M6
# and M7 only, which the router is told by the tool hook below.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name [lrange $::trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net $name
}
set ::trunk_span_nets [lrange $::trunk_nets 1 end-1]
source_env_var_if_exists TRUNK_ROUTING_TCL

# ------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------

# A gate with more than 600 registers behind it is copied, and its registers are split
# between the copies by halving along the longer side of their spread. One gate for the
# lane's 2,044 pipeline registers took 170 ps of tree below it, which the whole tree then
# had to match; each copy has the same enable, test enable and clock.
set gate_limit 600

proc ::split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [::split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [::split_sinks [lrange $sorted $half end] $limit]
}

set copied_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[::pin_xy $iterm]]
        }
    }
    set groups [::split_sinks $sinks $gate_limit]
    if {[llength $groups] == 1} {
        continue
    }
    set copy 0
    foreach group $groups {
        if {$copy == 0} {
            set gate $inst
            set net $gated_net
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            incr copied_gates
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set iterm [lindex $sink 0]
            if {$copy > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $gate setLocation [expr {round(round($x / $site_w) * $site_w * $dbu)}] \
            [expr {round(round($y / $row_h) * $row_h * $dbu)}]
        $gate setPlacementStatus PLACED
        incr copy
    }
    utl::info FLW 913 [format "%s copied into %d gates of %s registers" [$inst getName] [llength $groups] \
        [join [lmap group $groups { llength $group }] ", "]]
}
global_connect

detailed_placement
foreach inst $::trunk_insts {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $::trunk_insts { $inst getName }]

# ------------------------------------------------------------------
# Distribution
# ------------------------------------------------------------------

# The trees behind the clock gates and at the fabric clock's pin come first, so that the
# tap's tree sees their delay as the gates' insertion and balances the branches.
set tree_args [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
set branch_nets [list fab_clk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branch_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $branch_nets {*}$tree_args
set ::env(CTS_ARGS) [list -clk_nets core_clk_tap {*}$tree_args]
utl::info FLW 912 "Clock trees on [join $branch_nets {, }], then on core_clk_tap"
