# ------------------------------------------------------------------
# spares.tcl  Spare cell clusters after global placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Cluster contents
set grid_cells {NAND2x1 NAND3x1 NOR2x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 XNOR2x1 INVx1 INVx3 BUFx2 BUFx4}
set control_cells [concat $grid_cells {NAND2x1 NOR2x1 OAI22x1 XOR2x1 INVx1 INVx1 TIEHIx1}]
set control_flops {SDFHx1 SDFHx1}
set grid_pitch 23.7
set control_units {seq regs cdc framer wout}

# Registers farther than this from every cluster get a gap cluster of their own;
# the layout check allows 25 um after detailed placement.
set reach 23.0

set row_height  0.27
set site_width  0.054
set row_width   3.6
set keep_out_x  4.0
set keep_out_y  3.0

# Macro keep-out
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list \
            [expr {[$box xMin] / double($dbu) - $keep_out_x}] [expr {[$box yMin] / double($dbu) - $keep_out_y}] \
            [expr {[$box xMax] / double($dbu) + $keep_out_x}] [expr {[$box yMax] / double($dbu) + $keep_out_y}]]
    }
}

set ::spare_macro_boxes $macro_boxes
set ::spare_core [list $core_llx $core_urx]
set ::spare_rows [list $core_lly $core_ury]

proc ::spare_blocked {x y} {
    foreach box $::spare_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

# A control cluster whose centroid falls beside a macro moves to the nearer
# free side of that macro. Between macros that stand close side by side, it moves
# to the nearer free edge above or below instead.
proc ::spare_free_point {x y} {
    set start_x $x
    set start_y $y
    for {set step 0} {$step < 4} {incr step} {
        set box [::spare_blocked $x $y]
        if {$box eq {}} {
            return [list $x $y]
        }
        lassign $box x0 y0 x1 y1
        lassign $::spare_core left right
        if {$x - $x0 < $x1 - $x && $x0 > $left + 2} {
            set x [expr {$x0 - 0.1}]
        } elseif {$x1 < $right - 2} {
            set x [expr {$x1 + 0.1}]
        } else {
            set x [expr {$x0 - 0.1}]
        }
    }
    set x $start_x
    set y $start_y
    for {set step 0} {$step < 4} {incr step} {
        set box [::spare_blocked $x $y]
        if {$box eq {}} {
            return [list $x $y]
        }
        lassign $box x0 y0 x1 y1
        lassign $::spare_rows bottom top
        if {($y - $y0 < $y1 - $y && $y0 > $bottom + 2) || $y1 >= $top - 2} {
            set y [expr {$y0 - 0.1}]
        } else {
            set y [expr {$y1 + 0.1}]
        }
    }
    error "no free place for a spare cluster near ($start_x, $start_y)"
}

# Cluster places, on a grid of about the same pitch both ways whatever the outline
set clusters {}
set grid_columns [expr {max(1, round(($core_urx - $core_llx) / $grid_pitch))}]
set grid_rows    [expr {max(1, round(($core_ury - $core_lly) / $grid_pitch))}]
set pitch_x [expr {($core_urx - $core_llx) / $grid_columns}]
set pitch_y [expr {($core_ury - $core_lly) / $grid_rows}]
for {set column 0} {$column < $grid_columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set x [expr {$core_llx + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_lly + ($row + 0.5) * $pitch_y}]
        if {[::spare_blocked $x $y] eq {}} {
            lappend clusters [list [format "g%02d_%d" $column $row] $x $y $grid_cells {}]
        }
    }
}

foreach unit $control_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_${unit}.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x / double($dbu)}]
            set sum_y [expr {$sum_y + $y / double($dbu)}]
            incr count
        }
    }
    if {$count == 0} {
        error "unit u_$unit has no registers"
    }
    lassign [::spare_free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    lappend clusters [list $unit $x $y $control_cells $control_flops]
}

# Gap clusters, at the register farthest from any cluster, until every register is
# within reach
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
proc ::spare_farthest {registers clusters} {
    set worst -1.0
    set farthest {}
    foreach register $registers {
        lassign $register x y
        set nearest 1e9
        foreach cluster $clusters {
            set distance [expr {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest $register
        }
    }
    return [list $worst $farthest]
}

# A register whose own gap cluster had to move away from a macro leaves the search.
set open_registers $registers
set gap 0
while {1} {
    lassign [::spare_farthest $open_registers $clusters] worst farthest
    if {$worst <= $reach} {
        break
    }
    lassign [::spare_free_point {*}$farthest] x y
    lappend clusters [list [format "gap%d" $gap] $x $y $grid_cells {}]
    set open_registers [lsearch -all -inline -not -exact $open_registers $farthest]
    incr gap
}
# A register that global placement left over a macro moves to one of its sides when
# legalized, possibly the far one if the near side is another macro's back. Such a
# register, still out of reach, gets a cluster at the nearest free point east or west.
proc ::spare_side_point {x y} {
    set best {}
    foreach side {west east} {
        set point_x $x
        for {set step 0} {$step < 6} {incr step} {
            set box [::spare_blocked $point_x $y]
            if {$box eq {}} {
                if {$best eq {} || abs($point_x - $x) < abs([lindex $best 0] - $x)} {
                    set best [list $point_x $y]
                }
                break
            }
            lassign $box x0 y0 x1 y1
            set point_x [expr {$side eq "west" ? $x0 - 0.1 : $x1 + 0.1}]
            lassign $::spare_core left right
            if {$point_x < $left || $point_x > $right} {
                break
            }
        }
    }
    return $best
}

while {1} {
    lassign [::spare_farthest $registers $clusters] worst farthest
    if {$worst <= $reach} {
        break
    }
    set point [::spare_side_point {*}$farthest]
    if {$point eq {} || hypot([lindex $point 0] - [lindex $farthest 0], [lindex $point 1] - [lindex $farthest 1]) > $reach} {
        break
    }
    lappend clusters [list [format "gap%d" $gap] {*}$point $grid_cells {}]
    incr gap
}
puts [format "largest distance from a register to a spare cluster: %.1f um, at (%.1f, %.1f) um" $worst {*}$farthest]

# Cells, ties and places
proc ::spare_kind {cell} {
    regsub {x[0-9]+$} $cell {} kind
    return [string tolower $kind]
}

set spare_count 0
# The flops have a tie of their own, so that no tie drives more than about 30 inputs.
foreach cluster $clusters {
    lassign $cluster name center_x center_y cells flops

    set members {}
    set numbers [dict create]
    foreach {group tie_name net_name} [list $cells tielo tie $flops flop_tielo flop_tie] {
        if {![llength $group]} {
            continue
        }
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_$tie_name]
        set tie_net [odb::dbNet_create $block spare_${name}_$net_name]
        [$tie findITerm L] connect $tie_net
        lappend members $tie
        foreach cell $group {
            set kind [::spare_kind $cell]
            set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${name}_${kind}_$number]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
        $tie_net setDoNotTouch 1
    }

    # Rows of about 3.6 um, centred on the cluster point
    set total 0.0
    foreach inst $members {
        set total [expr {$total + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set rows [expr {int(ceil($total / $row_width))}]
    set left [expr {$center_x - $row_width / 2.0}]
    set x $left
    set row 0
    foreach inst $members {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$x + $width > $left + $row_width + 0.01} {
            set x $left
            incr row
        }
        set y [expr {$center_y + ($row - $rows / 2.0) * $row_height}]
        set site_x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
        set site_y [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
        $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        set x [expr {$x + $width}]
        incr spare_count
    }
    puts [format "spare cluster %-8s at (%.1f, %.1f) um: %d cells" $name $center_x $center_y [llength $members]]
}

global_connect
puts "spare cells: $spare_count in [llength $clusters] clusters"
