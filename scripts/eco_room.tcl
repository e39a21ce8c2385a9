# ------------------------------------------------------------------
# eco_room.tcl  Free sites for the ECO near the east edge
# ------------------------------------------------------------------

foreach lef $::env(ROOM_LEFS) {
    read_lef $lef
}
read_def $::env(ROOM_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set strip [expr {round($::env(ROOM_STRIP_UM) * $dbu)}]

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

# ------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------

# W3 is the east-most weight bank.
set w3 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        if {$w3 eq "" || [[$inst getBBox] xMax] > [[$w3 getBBox] xMax]} {
            set w3 $inst
        }
    }
}
set w3_top [[$w3 getBBox] yMax]

# Registers of the output FIFO and the output stage, and the loads of m_wt_tready
set targets {}
foreach inst [$block getInsts] {
    if {[string match "u_wout.*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend targets $inst
    }
}
set tready [$block findNet m_wt_tready]
foreach iterm [$tready getITerms] {
    lappend targets [$iterm getInst]
}
set x0 [$core xMax]
set y0 [$core yMax]
foreach inst $targets {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
}

# ------------------------------------------------------------------
# Site use in a region
# ------------------------------------------------------------------

# Sites of every row inside the box, and the sites that fill and decap cells
# hold there; both kinds can give way to new cells.
proc site_use {x_min y_min x_max y_max} {
    set block [ord::get_db_block]
    set total 0
    set filler 0
    set decap 0
    set logic 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_min || [$box yMax] > $y_max} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set left [expr {max([$box xMin], $x_min)}]
        set right [expr {min([$box xMax], $x_max)}]
        if {$right > $left} {
            incr total [expr {($right - $left) / $site_width}]
        }
    }
    # A cell that straddles the region's side counts with its sites inside.
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] < $y_min || [$box yMax] > $y_max || [[$inst getMaster] isBlock]} {
            continue
        }
        set left [expr {max([$box xMin], $x_min)}]
        set right [expr {min([$box xMax], $x_max)}]
        if {$right <= $left} {
            continue
        }
        set master [[$inst getMaster] getName]
        set sites [expr {($right - $left) / 54}]
        if {[string match "FILLER*" $master]} {
            incr filler $sites
        } elseif {[string match "DECAP*" $master]} {
            incr decap $sites
        } elseif {![string match "TAPCELL*" $master]} {
            incr logic $sites
        }
    }
    return [list $total $logic $filler $decap]
}

proc report_region {name x_min y_min x_max y_max} {
    lassign [site_use $x_min $y_min $x_max $y_max] total logic filler decap
    puts [format "%-34s x %7s..%-7s y %7s..%-7s sites %7d  logic %6d  filler %6d  decap %6d  taps %5d  free %5.1f%%" \
              $name [um $x_min] [um $x_max] [um $y_min] [um $y_max] $total $logic $filler $decap \
              [expr {$total - $logic - $filler - $decap}] [expr {100.0 * ($filler + $decap) / max($total, 1)}]]
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

puts "W3 [$w3 getName]: top edge at y = [um $w3_top] um; core east edge at x = [um [$core xMax]] um"
puts "output stage and m_wt_tready loads: [llength $targets] cells, south-west corner of their box ([um $x0], [um $y0]) um"
report_region "east strip above W3" [expr {[$core xMax] - $strip}] $w3_top [$core xMax] [$core yMax]
report_region "output stage to east edge" $x0 [expr {max($y0, $w3_top)}] [$core xMax] [$core yMax]
report_region "whole core" [$core xMin] [$core yMin] [$core xMax] [$core yMax]
