# ------------------------------------------------------------------
# vt_recovery.tcl  SLVT logic back to LVT where setup has room
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design vt_start.odb vt_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Parasitics of the routed layout
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_vt_start.spef
read_spef $::env(RESULTS_DIR)/6_vt_start.spef
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

# Standard cells as the SLVT check counts them: macros, taps, fill and decap aside
proc ::vt_counts {} {
    set slvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {TAPCELL|FILLER|DECAP} [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

# Worst setup slack at the cell's outputs, in ps
proc ::vt_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Clock tree cells stay SLVT by plan, and dont_touch cells stay as they are. Fill
# and decap are not counted.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]] || [$inst isDoNotTouch]
        || [regexp {TAPCELL|FILLER|DECAP} [$master getName]]} {
        continue
    }
    set lvt_master [$db findMaster [regsub {_SL$} [$master getName] _L]]
    if {$lvt_master eq "NULL"} {
        continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {$clock_cell} {
        continue
    }
    lappend candidates [list [::vt_slack $inst] $inst $lvt_master]
}
utl::info FLW 970 "[llength $candidates] SLVT logic cells may move to LVT"

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

# Cells with the most slack go first, and each cell's slack is read again before
# and after its swap, so that the swaps already made on its paths count. A cell
# whose own delay would take a path under the floor goes back to SLVT, so that
# no path through a swapped cell ends under the floor.
set floor $::env(VT_SLACK_FLOOR)
set swapped 0
set restored 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate first_slack inst lvt_master
    if {[::vt_slack $inst] < $floor} {
        continue
    }
    set slvt_master [$inst getMaster]
    $inst swapMaster $lvt_master
    if {[::vt_slack $inst] < $floor} {
        $inst swapMaster $slvt_master
        incr restored
        continue
    }
    incr swapped
}
utl::info FLW 973 "$restored cells kept SLVT, their swap would end a path under $floor ps"
lassign [::vt_counts] slvt total
utl::info FLW 971 [format "%d cells swapped to LVT, SLVT %d of %d cells (%.2f %%)" \
    $swapped $slvt $total [expr {100.0 * $slvt / $total}]]

set limit [expr {$::env(VT_SHARE_LIMIT) / 100.0}]
if {$slvt > $limit * $total} {
    utl::error FLW 972 "SLVT share above $::env(VT_SHARE_LIMIT) % with every cell over $floor ps swapped"
}

report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
