# ------------------------------------------------------------------
# eco.tcl  Weight stream to the east edge, on the base database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

# ------------------------------------------------------------------
# Constraints of the revision
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] aludra_fpe_eco_flow.sdc]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Pin map
# ------------------------------------------------------------------

# North to south: the handshake, then the band and the data from the top bit down.
set order {m_wt_tready m_wt_tvalid m_wt_tlast {m_wt_tuser[1]} {m_wt_tuser[0]}}
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend order "m_wt_tdata\[$bit\]"
}
set stream_ports {}
foreach bterm [$block getBTerms] {
    if {[string match m_wt_* [$bterm getName]]} {
        lappend stream_ports [$bterm getName]
    }
}
if {[llength $order] != 69 || [lsort $order] ne [lsort $stream_ports]} {
    utl::error FLW 960 "the pin map does not hold every m_wt_ port"
}

# Pins stand on M4 tracks, 16 tracks apart, from the top pin down. The lowest one
# must clear W3 and its halo, so that no pin wire runs over that bank.
set track_y0    [expr {0.012 * $dbu}]
set track_step  [expr {0.048 * $dbu}]
set pin_pitch   [expr {16 * $track_step}]
set top_pin_um  142.0
set top_pin_y   [expr {$track_y0 + round(($top_pin_um * $dbu - $track_y0) / $track_step) * $track_step}]
set east_x      [expr {[$die xMax] / double($dbu)}]

# W3 is the east-most weight bank.
set w3_top   0
set w3_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] xMax] > $w3_right} {
        set w3_top   [[$inst getBBox] yMax]
        set w3_right [[$inst getBBox] xMax]
    }
}
set lowest_y [expr {$top_pin_y - 68 * $pin_pitch}]
if {$lowest_y < $w3_top + 2 * $dbu} {
    utl::error FLW 961 "the lowest pin at [um $lowest_y] um does not clear W3 at [um $w3_top] um"
}

# Global routing follows every edit from here on. Each port is disconnected and
# connected again, so that its net counts as changed even where only the pin moved.
global_route -start_incremental

set index 0
foreach name $order {
    set y [expr {($top_pin_y - $index * $pin_pitch) / double($dbu)}]
    place_pin -pin_name $name -layer M4 -location [list $east_x $y] -force_to_die_boundary
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    incr index
}
utl::info FLW 962 "69 m_wt_ pins on M4 at the east edge, y [um $top_pin_y] to [um $lowest_y] um, pitch [um $pin_pitch] um"

# ------------------------------------------------------------------
# Input buffer of m_wt_tready
# ------------------------------------------------------------------

# The ready input drives the output stage's load enables through one buffer. Left
# beside the old north pin, it would hang about 75 um of wire on the outside
# driver, so it moves into the row of the new pin, next to the core's east edge,
# and is sized up to drive that wire itself.
set ready_net [[$block findBTerm m_wt_tready] getNet]
set ready_loads [$ready_net getITerms]
if {[llength $ready_loads] != 1} {
    utl::error FLW 963 "m_wt_tready has [llength $ready_loads] loads, not its one input buffer"
}
set ready_buffer [[lindex $ready_loads 0] getInst]
set ready_cell   BUFx6f_ASAP7_75t_SL
set ready_master [[ord::get_db] findMaster $ready_cell]
$ready_buffer swapMaster $ready_master

set ready_pin_y [lindex [[[lindex [[$block findBTerm m_wt_tready] getBPins] 0] getBBox] yMin] 0]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set target_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMin] <= $ready_pin_y && [$box yMax] > $ready_pin_y} {
        set target_row $row
    }
}
if {$target_row eq ""} {
    utl::error FLW 964 "no row reaches the core's east edge at the m_wt_tready pin"
}
set row_box [$target_row getBBox]
set buffer_x [expr {[$row_box xMax] - [$ready_master getWidth] - 2 * $site_width}]
set buffer_x [expr {[$row_box xMin] + (($buffer_x - [$row_box xMin]) / $site_width) * $site_width}]
set buffer_y [$row_box yMin]

# Fill and decap cells in the way give up their sites.
set cleared {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $buffer_y && [$box xMax] > $buffer_x
        && [$box xMin] < $buffer_x + [$ready_master getWidth]} {
        lappend cleared $inst
    }
}
foreach inst $cleared {
    odb::dbInst_destroy $inst
}
$ready_buffer setOrient [$target_row getOrient]
$ready_buffer setLocation $buffer_x $buffer_y
$ready_buffer setPlacementStatus PLACED
utl::info FLW 965 "[$ready_buffer getName] is now $ready_cell at ([um $buffer_x], [um $buffer_y]) um, [llength $cleared] fill cells removed"

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

# Only the 69 port nets and the net behind the moved buffer lose their wires,
# and global routing is redone for them alone. The frozen check counts the nets
# that the detailed router changes.
set changed_nets {}
foreach name $order {
    lappend changed_nets [[$block findBTerm $name] getNet]
}
foreach iterm [$ready_buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch $changed_nets $net] < 0} {
        lappend changed_nets $net
    }
}
if {[llength $changed_nets] != 70} {
    utl::error FLW 967 "[llength $changed_nets] nets changed, not the 69 port nets and the buffer's output"
}
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
utl::info FLW 966 "[llength $changed_nets] nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
source_step_tcl POST DETAIL_ROUTE

# Gaps that the moved buffer left are filled again.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Timing of the revision
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -from [get_ports m_wt_tready] -fields {cap slew fanout}
report_checks -path_delay max -to [get_ports m_wt_t*] -format end
report_checks -path_delay max -from [get_ports {s_fwd_t* s_fb_t*}] -format end
report_checks -path_delay max -to [get_ports {s_fwd_tready s_fb_tready}] -format end

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
