# ------------------------------------------------------------------
# scan_restitch.tcl  Restitch the scan chains leaf by leaf
# ------------------------------------------------------------------

# Sourced by clock_repair.tcl once the tree is built. Neighbours on a chain then
# share a clock leaf wherever possible, so that a shift path sees almost no skew
# and needs no hold buffer. Chain count, membership by domain and balance stay
# as placement stitched them.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count 16
set fab_chain   15
set async_ports {core_rst_n}

proc ::restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::restitch_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The repair may put a clock-class inverter (CKINVDC) on a scan path too.
proc ::restitch_is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]
}

proc ::restitch_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes a driver left with nothing to drive, and the single-input cells behind it.
proc ::restitch_prune {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && ![dict exists $::restitch_kept [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return $removed
            }
        }
        set driver [::restitch_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return $removed
        }
        set inst [$driver getInst]
        set inputs [::restitch_inputs $inst]
        if {[llength $inputs] != 1 || ![::restitch_is_buffer $inst]} {
            return $removed
        }
        set next [[lindex $inputs 0] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

# Nearest neighbour from a start point, within one leaf
proc ::restitch_path {insts start_x start_y} {
    set left {}
    foreach inst $insts {
        lappend left [list $inst {*}[::restitch_xy $inst]]
    }
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $entry 0]
        set x [lindex $entry 1]
        set y [lindex $entry 2]
    }
    return $order
}

# ------------------------------------------------------------------
# Chains as placement stitched them
# ------------------------------------------------------------------

# Each chain runs from the net behind its scan_in buffer to the input of its
# scan_out buffer; both ends stay where they are.
proc ::restitch_next_register {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[::restitch_is_buffer $inst]} {
            set output [::restitch_driver_of_inst $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[::restitch_next_register [$output getNet]]
            }
        }
    }
    return $found
}

proc ::restitch_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set members {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan ports of chain $index not found"
    }

    # Head: the scan_in net, or the output of the buffer on it
    set head [$scan_in getNet]
    foreach iterm [$head getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [::restitch_is_buffer $inst]} {
            set head [[::restitch_driver_of_inst $inst] getNet]
        }
    }
    set head_net($index) $head

    # Tail: the input of the scan_out buffer, or the port itself
    set out_net [$scan_out getNet]
    set driver [::restitch_driver $out_net]
    if {$driver ne "NULL" && [::restitch_is_buffer [$driver getInst]]} {
        set tail($index) [lindex [::restitch_inputs [$driver getInst]] 0]
    } else {
        set tail($index) $scan_out
    }

    set traced {}
    set net $head
    while {1} {
        set next [::restitch_next_register $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] != 1} {
            error "chain $index forks after [llength $traced] registers"
        }
        set inst [lindex $next 0]
        if {[dict exists $members $inst]} {
            error "chain $index loops at [$inst getName]"
        }
        dict set members $inst $index
        lappend traced $inst
        set net [[$inst findITerm QN] getNet]
    }
    set old_chain($index) $traced
}

# A spare flop stays out of the chains while its clock pin is on its tie.
set stitched [dict size $members]
set registers 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
            && ![string match spare_* [[[$inst findITerm CLK] getNet] getName]]} {
        incr registers
    }
}
if {$stitched != $registers} {
    error "chains hold $stitched of $registers scan registers"
}

# ------------------------------------------------------------------
# Receivers across domains
# ------------------------------------------------------------------

# A register that takes data from the other domain or an asynchronous port must
# not end a chain, as at placement.
foreach index [array names old_chain] {
    foreach inst $old_chain($index) {
        set ::restitch_domain($inst) [expr {$index == $fab_chain ? "fab" : "core"}]
    }
}

proc ::restitch_crosses {inst async_ports depth} {
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $async_ports} {
                    return 1
                }
            }
            set driver [::restitch_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[string match SDFH* [[$source getMaster] getName]]} {
                if {$::restitch_domain($source) ne $::restitch_domain($inst)} {
                    return 1
                }
                continue
            }
            foreach iterm [::restitch_inputs $source] {
                lappend next [$iterm getNet]
            }
        }
        set nets $next
    }
    return 0
}

set receivers {}
foreach inst [dict keys $members] {
    if {[::restitch_crosses $inst $async_ports 4]} {
        dict set receivers $inst 1
    }
}

# ------------------------------------------------------------------
# New order
# ------------------------------------------------------------------

# Leaves are the nets on the clock pins. They are visited in vertical stripes of
# 20 um, up one stripe and down the next, and each leaf's registers by nearest
# neighbour from where the last leaf ended.
proc ::restitch_order {insts} {
    set dbu [[ord::get_db_block] getDefUnits]
    set stripe [expr {20 * $dbu}]
    set leaves {}
    foreach inst $insts {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set keyed {}
    dict for {net group} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [::restitch_xy $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set column [expr {$x / $stripe}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $net $column $key]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set order {}
    set x 0
    set y 0
    foreach entry $keyed {
        set path [::restitch_path [dict get $leaves [lindex $entry 0]] $x $y]
        lappend order {*}$path
        lassign [::restitch_xy [lindex $path end]] x y
    }
    return [list $order [dict size $leaves]]
}

set core_registers {}
set fab_registers  {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {$index == $fab_chain} {
        lappend fab_registers {*}$old_chain($index)
    } else {
        lappend core_registers {*}$old_chain($index)
    }
}

lassign [::restitch_order $core_registers] core_order core_leaves
lassign [::restitch_order $fab_registers] fab_order fab_leaves
utl::info FLW 930 "Scan order: $core_leaves core_clk leaves, $fab_leaves fab_clk leaves"

set total [llength $core_order]
set stripes [expr {$chain_count - 1}]
set chain_index 0
for {set part 0} {$part < $stripes} {incr part} {
    if {$chain_index == $fab_chain} {
        incr chain_index
    }
    set first [expr {$part * $total / $stripes}]
    set last  [expr {($part + 1) * $total / $stripes - 1}]
    set chain($chain_index) [lrange $core_order $first $last]
    incr chain_index
}
set chain($fab_chain) $fab_order

# No chain may end on a receiver: the last other register takes its place.
for {set index 0} {$index < $chain_count} {incr index} {
    set order $chain($index)
    set end [expr {[llength $order] - 1}]
    for {set position $end} {$position >= 0} {incr position -1} {
        if {![dict exists $receivers [lindex $order $position]]} {
            break
        }
    }
    if {$position < 0} {
        error "scan chain $index holds only registers that take data across domains"
    }
    if {$position != $end} {
        set moved [lindex $order $position]
        set chain($index) [linsert [lreplace $order $position $position] end $moved]
    }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Old scan connections go first, with any buffer that drove only scan inputs.
# The nets behind the scan_in buffers stay, and pruning stops at them.
set ::restitch_kept {}
for {set index 0} {$index < $chain_count} {incr index} {
    dict set ::restitch_kept [$head_net($index) getName] 1
}
set old_nets {}
foreach inst [dict keys $members] {
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] 1
    }
}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [$tail($index) getNet]
    $tail($index) disconnect
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] 1
    }
}
set pruned 0
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $::restitch_kept $name]} {
        incr pruned [::restitch_prune $net]
    }
}
utl::info FLW 933 "$pruned buffers that drove only scan inputs removed"

set shared_leaf 0
set hops 0
for {set index 0} {$index < $chain_count} {incr index} {
    set previous $head_net($index)
    set previous_leaf NULL
    foreach inst $chain($index) {
        [$inst findITerm SI] connect $previous
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq $previous_leaf} {
            incr shared_leaf
        }
        incr hops
        set previous_leaf $leaf
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    $tail($index) connect $previous
    utl::info FLW 931 "Scan chain $index: [llength $chain($index)] registers."
}
utl::info FLW 932 "Scan hops within one clock leaf: $shared_leaf of $hops"
