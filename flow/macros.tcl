# ------------------------------------------------------------------
# macros.tcl  SRAM placement along the data flow
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set site_w  0.054
set row_h   0.270
set track_h 0.048
set halo    2.0

proc ::snap {value step} {
    expr {round($value / $step) * $step}
}

proc ::snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc ::snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Each macro is found by its instance path, whatever separator the netlist uses
# between levels; * stands for any levels in between.
proc ::find_macro {path} {
    set pattern [string map {/ [./] * .*} $path]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $path"
    }
    return [lindex $found 0]
}

# Every macro whose path matches, in the netlist's order
proc ::find_macros {path} {
    set pattern [string map {/ [./] * .*} $path]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {$found eq {}} {
        error "no macro matches $path"
    }
    return $found
}

# The halo is kept with the instance, so that the DEF records it; the rows are cut to
# it by the tap cell step (MACRO_ROWS_HALO_X and _Y).
proc ::put_macro {path x y orientation halo} {
    set inst [::find_macro $path]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * [[ord::get_db_block] getDefUnits])}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    return $inst
}

# ------------------------------------------------------------------
# Arrangement
# ------------------------------------------------------------------

switch -- $::env(FLOORPLAN_FLOW) {
    south-to-north {
        # Data flows from the south edge to the north. The eight working banks stand in
        # one row across the core above the framer's strip, in facing pairs around pin
        # channels that open north; neighbouring pairs stand back to back two halos
        # apart, and the channels share the rest of the width.
        set bank_master [[lindex [::find_macros u_wset_a/u_bank*/u_mem] 0] getMaster]
        set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
        set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
        set strip_h 12.0
        set gap [expr {2 * $halo}]
        set row_y [::snap [expr {$core_y0 + $strip_h}] $track_h]
        set row_top [expr {$row_y + $bank_h}]
        set channel_w [expr {($core_w - 8 * $bank_w - 3 * $gap) / 4}]
        set mouth_h 6.0

        # Every pair stands on the same phase of the site grid and the M5 track pitch as
        # the first, 0.432 um apart (8 sites, 9 tracks); off that phase the router found no
        # clean access to the banks' pins.
        set phase_step [expr {8 * $site_w}]
        set east_offset [::snap [expr {$bank_w + $channel_w}] $site_w]
        set x $core_x0
        foreach {west east} {u_wset_a/u_bank0 u_wset_a/u_bank1 u_wset_a/u_bank2 u_wset_a/u_bank3
                             u_wset_b/u_bank0 u_wset_b/u_bank1 u_wset_b/u_bank2 u_wset_b/u_bank3} {
            set west_x [expr {$core_x0 + [::snap_down [expr {$x - $core_x0}] $phase_step]}]
            set east_x [expr {$west_x + $east_offset}]
            ::put_macro $west/u_mem $west_x $row_y MY $halo
            ::put_macro $east/u_mem $east_x $row_y R0 $halo
            create_blockage -region [list [expr {$west_x + $bank_w}] [expr {$row_top - $mouth_h}] $east_x [expr {$row_top + $halo}]] -soft
            set x [expr {$east_x + $bank_w + $gap}]
        }
        utl::info FLW 905 [format "working row at y %.3f um, pin channels %.3f um wide" $row_y $channel_w]

        # Weight banks against the north edge, packed east as in the block, with their
        # channels opening south into the lane's field. Flipped about the x axis, each
        # bank has its address, enables and clock at the open end of its channel.
        set weight_master [[lindex [::find_macros u_wstore/u_bank*/u_mem] 0] getMaster]
        set weight_w [expr {[$weight_master getWidth] / double($dbu)}]
        set weight_h [expr {[$weight_master getHeight] / double($dbu)}]
        set pins_w 12.0
        set w3_x [::snap [expr {$core_x1 - $weight_w}] $site_w]
        set w2_x [::snap [expr {$w3_x - $pins_w - $weight_w}] $site_w]
        set w1_x [::snap [expr {$w2_x - $halo - $weight_w}] $site_w]
        set w0_x [::snap [expr {$w1_x - $pins_w - $weight_w}] $site_w]
        # Flipped, a pin 0.060 um above the outline's foot on the track pitch lies that
        # far below its head, so the bank stands off the pitch by the difference.
        set flip_offset [expr {fmod(fmod(2 * 0.060 - $weight_h, $track_h) + $track_h, $track_h)}]
        set weight_y [expr {[::snap_down [expr {$core_y1 - $weight_h - $flip_offset}] $track_h] + $flip_offset}]
        ::put_macro u_wstore/u_bank0/u_mem $w0_x $weight_y R180 $halo
        ::put_macro u_wstore/u_bank1/u_mem $w1_x $weight_y MX $halo
        ::put_macro u_wstore/u_bank2/u_mem $w2_x $weight_y R180 $halo
        ::put_macro u_wstore/u_bank3/u_mem $w3_x $weight_y MX $halo
        foreach {left right} [list [expr {$w0_x + $weight_w}] $w1_x [expr {$w2_x + $weight_w}] $w3_x] {
            create_blockage -region [list $left [expr {$weight_y - $halo}] $right [expr {$weight_y + $mouth_h}]] -soft
        }

        # F in W0's column, directly below it, facing east into the lane
        set feedback [::find_macro u_fbbank/*u_mem]
        set feedback_h [expr {[[$feedback getMaster] getHeight] / double($dbu)}]
        set feedback_y [::snap_down [expr {$weight_y - $halo - $feedback_h}] $track_h]
        ::put_macro u_fbbank/*u_mem $w0_x $feedback_y MY $halo
        utl::info FLW 906 [format "weight banks at y %.3f um, F at y %.3f um" $weight_y $feedback_y]
    }
    west-to-east {

        # ------------------------------------------------------------------
        # Working sets
        # ------------------------------------------------------------------

        # Both columns are four banks at a 2 um halo, centred on the core height. Set A
        # faces east (MY) and set B west (R0), across the butterfly and crossbar channel.
        # The SRAM pins lie 0.060 um above a multiple of the M4 track pitch, so every macro
        # stands on that pitch, or the router finds no access to its pins.
        set bank_h     33.6
        set bank_w     8.36
        set bank_pitch [::snap_up [expr {$bank_h + $halo}] $track_h]
        set column_h   [expr {3 * $bank_pitch + $bank_h}]
        set column_y   [::snap [expr {$core_y0 + ($core_h - $column_h) / 2}] $track_h]

        # Set A leaves a strip for the framer and the stream input registers on its west
        # side. The channel to set B holds the transform engine and the crossbar only;
        # the lane lies east of set B.
        set framer_w   12.0
        set channel_w  46.0
        set set_a_x    [::snap [expr {$core_x0 + $framer_w}] $site_w]
        set set_b_x    [::snap [expr {$set_a_x + $bank_w + $halo + $channel_w + $halo}] $site_w]

        for {set bank 0} {$bank < 4} {incr bank} {
            set y [expr {$column_y + $bank * $bank_pitch}]
            ::put_macro u_wset_a/u_bank$bank/u_mem $set_a_x $y MY $halo
            ::put_macro u_wset_b/u_bank$bank/u_mem $set_b_x $y R0 $halo
        }

        # ------------------------------------------------------------------
        # Weight banks
        # ------------------------------------------------------------------

        # Two facing pairs of columns on the south edge, packed against the east edge of the
        # core: W0 (MY) and W1 (R0) share a pin channel, as do W2 (MY) and W3 (R0). The lane's
        # field lies between set B and W0 and north of the banks. The block has one 256x128
        # bank in each column. The 256x64 derivative stacks the two banks of a bank pair in
        # it, the even bin's bank at the south edge, so that both take the same wires as the
        # block's bank and the column grows only by the halo.
        set weight_banks [::find_macros u_wstore/u_bank*/u_mem]
        set weight_master [[lindex $weight_banks 0] getMaster]
        set weight_w  [expr {[$weight_master getWidth] / double($dbu)}]
        set weight_h  [expr {[$weight_master getHeight] / double($dbu)}]
        set pins_w    12.0
        set w3_x      [::snap [expr {$core_x1 - $weight_w}] $site_w]
        set w2_x      [::snap [expr {$w3_x - $pins_w - $weight_w}] $site_w]
        set w1_x      [::snap [expr {$w2_x - $halo - $weight_w}] $site_w]
        set w0_x      [::snap [expr {$w1_x - $pins_w - $weight_w}] $site_w]
        set weight_y  [::snap_up $core_y0 $track_h]

        if {[llength $weight_banks] == 4} {
            set column_banks 1
            set weight_column_h $weight_h
            ::put_macro u_wstore/u_bank0/u_mem $w0_x $weight_y MY $halo
            ::put_macro u_wstore/u_bank1/u_mem $w1_x $weight_y R0 $halo
            ::put_macro u_wstore/u_bank2/u_mem $w2_x $weight_y MY $halo
            ::put_macro u_wstore/u_bank3/u_mem $w3_x $weight_y R0 $halo
        } elseif {[llength $weight_banks] == 8} {
            set column_banks 2
            set stack_pitch [::snap_up [expr {$weight_h + $halo}] $track_h]
            set weight_column_h [expr {$stack_pitch + $weight_h}]
            foreach {column x orientation} [list 0 $w0_x MY 1 $w1_x R0 2 $w2_x MY 3 $w3_x R0] {
                ::put_macro u_wstore/u_bank[expr {2 * $column}]/u_mem $x $weight_y $orientation $halo
                ::put_macro u_wstore/u_bank[expr {2 * $column + 1}]/u_mem $x [expr {$weight_y + $stack_pitch}] $orientation $halo
            }
        } else {
            error "[llength $weight_banks] weight banks, not 4 or 8"
        }
        utl::info FLW 904 [format "%d weight banks, %d to a column %.3f um tall" [llength $weight_banks] $column_banks $weight_column_h]

        # ------------------------------------------------------------------
        # Feedback bank
        # ------------------------------------------------------------------

        # Above W0, facing east into the lane and output FIFO region.
        set feedback_y [::snap_up [expr {$weight_y + $weight_column_h + $halo}] $track_h]
        ::put_macro u_fbbank/*u_mem $w0_x $feedback_y MY $halo

        # ------------------------------------------------------------------
        # Channel mouths
        # ------------------------------------------------------------------

        # The weight-bank pin channels open north into the lane region; a soft blockage
        # at each mouth keeps the placer from closing the exit of their 266 bus wires.
        set mouth_h 6.0
        set mouth_y [expr {$weight_y + $weight_column_h - $mouth_h}]
        foreach {left right} [list [expr {$w0_x + $weight_w}] $w1_x [expr {$w2_x + $weight_w}] $w3_x] {
            create_blockage -region [list $left $mouth_y $right [expr {$weight_y + $weight_column_h + $halo}]] -soft
        }

        # The butterfly channel between the working sets opens at its north and south ends.
        set channel_left  [expr {$set_a_x + $bank_w + $halo}]
        set channel_right [expr {$set_b_x - $halo}]
        set column_top    [expr {$column_y + $column_h}]
        create_blockage -region [list $channel_left $column_y $channel_right [expr {$column_y + $mouth_h}]] -soft
        create_blockage -region [list $channel_left [expr {$column_top - $mouth_h}] $channel_right $column_top] -soft
    }
    default {
        error "FLOORPLAN_FLOW is '$::env(FLOORPLAN_FLOW)', not west-to-east or south-to-north"
    }
}
