# ------------------------------------------------------------------
# scan_stitch.tcl  Stitch sixteen scan chains by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count 16
set fab_chain   15
set async_ports {core_rst_n}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The port or register behind a net, through clock gates, buffers and inverters.
proc ::source_of {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list port [[lindex $bterms 0] getName]]
        }
        set driver [::driver_of $net]
        if {$driver eq "NULL"} {
            return {open {}}
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list register $inst]
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [::signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return [list logic $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {open {}}
}

proc ::net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes a driver left with nothing to drive, and the tie cell behind it.
proc ::prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        set driver [::driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set inputs [::signal_inputs $inst]
        set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Out along one half of a stripe and back along the other, so that both ends lie
# near the edge of the scan ports. Stripes are cut across the x axis (index 0) when
# the ports are on the south edge, and across the y axis (index 1) when they are on
# the west edge.
proc ::serpentine {insts across} {
    set along [expr {1 - $across}]
    set by_place [lsort -real -index [expr {1 + $across}] \
        [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set half [expr {[llength $by_place] / 2}]
    set out  [lsort -integer -index [expr {1 + $along}] [lrange $by_place 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index [expr {1 + $along}] [lrange $by_place $half end]]
    return [lmap entry [concat $out $back] { lindex $entry 0 }]
}

switch -- [lindex $::env(PINS_CONTROL) 0] {
    bottom  { set across 0 }
    left    { set across 1 }
    default { error "scan ports on the [lindex $::env(PINS_CONTROL) 0] edge, not the south or west edge" }
}

# ------------------------------------------------------------------
# Registers by clock domain
# ------------------------------------------------------------------

set core_registers {}
set fab_registers  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [::source_of [[$inst findITerm CLK] getNet]] kind root
    switch -- "$kind $root" {
        "port core_clk" { lappend core_registers $inst }
        "port fab_clk"  { lappend fab_registers $inst }
        default         { error "[$inst getName] is clocked by $kind $root" }
    }
    set domain($inst) $root
}

# A register that takes data from the other domain or an asynchronous port, a
# synchronizer's first stage among them, must not end a chain. Its data cone is
# searched a few gates deep, which covers synchronous resets and capture enables.
proc ::crosses {inst domains async_ports depth} {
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
            set driver [::driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[string match SDFH* [[$source getMaster] getName]]} {
                if {[dict get $domains $source] ne [dict get $domains $inst]} {
                    return 1
                }
                continue
            }
            foreach iterm [::signal_inputs $source] {
                lappend next [$iterm getNet]
            }
        }
        set nets $next
    }
    return 0
}

set domains [array get domain]
set receivers {}
foreach inst [concat $core_registers $fab_registers] {
    if {[::crosses $inst $domains $async_ports 4]} {
        lappend receivers $inst
    }
}
utl::info FLW 903 "[llength $receivers] registers take data across domains and end no chain."

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Core registers go to fifteen stripes of equal count, west to east or south to north.
set stripes [expr {$chain_count - 1}]
set core_by_place [lsort -integer -index 1 [lmap inst $core_registers { list $inst [lindex [$inst getLocation] $across] }]]
set total [llength $core_by_place]
set chain_index 0
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {$chain_index == $fab_chain} {
        incr chain_index
    }
    set first [expr {$stripe * $total / $stripes}]
    set last  [expr {($stripe + 1) * $total / $stripes - 1}]
    set chain($chain_index) [::serpentine [lmap entry [lrange $core_by_place $first $last] { lindex $entry 0 }] $across]
    incr chain_index
}
set chain($fab_chain) [::serpentine $fab_registers $across]

# No chain may end on such a register: the nearest other one takes its place.
for {set index 0} {$index < $chain_count} {incr index} {
    set order $chain($index)
    set end [expr {[llength $order] - 1}]
    for {set position $end} {$position >= 0} {incr position -1} {
        if {[lindex $order $position] ni $receivers} {
            break
        }
    }
    if {$position < 0} {
        error "scan chain $index holds only registers that take data across domains"
    }
    if {$position != $end} {
        set moved [lindex $order $position]
        set order [linsert [lreplace $order $position $position] end $moved]
        set chain($index) $order
    }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan ports of chain $index not found"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain($index) {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$inst getName] is stitched twice"
        }
        $si connect $previous
        set previous [::net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        ::prune $old
    }
    $scan_out connect $previous
    utl::info FLW 902 "Scan chain $index: [llength $chain($index)] registers."
}
