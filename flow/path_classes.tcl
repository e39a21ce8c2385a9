# ------------------------------------------------------------------
# path_classes.tcl  Setup endpoints by path class
# ------------------------------------------------------------------

# Classes of the timing budgets, first match wins
proc path_class {start_pin end_pin end_clock} {
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start_pin]]
    set end_cell [get_cells -quiet -of_objects [get_pins -quiet $end_pin]]
    if {[regexp {^(s_fwd_|s_fb_|m_wt_)} $start] || [regexp {^(s_fwd_|s_fb_|m_wt_)} $end]} {
        return "stream ports"
    }
    if {[regexp {^(ahb_|fab_rst_n)} $start] || [regexp {^ahb_} $end]} {
        return "AHB-Lite ports"
    }
    if {$start_cell eq "" || $end_cell eq ""} {
        return "other ports"
    }
    if {[string match fake* [get_property $end_cell ref_name]]} {
        return "SRAM inputs"
    }
    if {[string match ICG* [get_property $end_cell ref_name]]} {
        return "clock gate enables"
    }
    if {[string match fake* [get_property $start_cell ref_name]]} {
        return "bank read and select"
    }
    if {[regexp {^u_(cdc|regs)[./]} $end]} {
        if {$end_clock eq "fab_clk"} {
            return "AHB-Lite registers, fab_clk"
        }
        return "crossing and status, core_clk"
    }
    if {[regexp {^u_fft[./]u_(butterfly|rom)} $end]} {
        return "butterfly and twiddle multiply"
    }
    # Either lane of the two-lane grade
    if {[regexp {^(u_lane0|g_lane1[./]u_lane1)[./]u_cmul[./]} $end]} {
        return "lane complex multiply"
    }
    if {[regexp {^(u_lane0|g_lane1[./]u_lane1)[./]u_(scale|normalize)[./]} $end]} {
        return "scaling and normalization"
    }
    if {[regexp {^(u_lane0|g_lane1[./]u_lane1)[./]} $end]} {
        return "lane, other"
    }
    if {[regexp {^u_fft[./]} $end]} {
        return "FFT engine, other"
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $end -> unit]} {
        return "other, $unit"
    }
    return "other, top"
}

# One line a class: endpoints under the limit, failing, under the step, and the
# worst slack. Times are in the library's unit, ps.
proc report_path_classes {limit step {channel stdout}} {
    set counts [dict create]
    set failing [dict create]
    set shifted [dict create]
    set worst [dict create]
    set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                       -slack_max $limit -sort_by_slack]
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        set end_clock [get_full_name [get_property $path_end endpoint_clock]]
        set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint] $end_clock]
        dict incr counts $class
        dict incr failing $class [expr {$slack < 0}]
        dict incr shifted $class [expr {$slack < $step}]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
    }
    puts $channel "== setup endpoints by path class, slack under $limit ps"
    puts $channel [format "%-34s %9s %9s %9s %10s" class endpoints "< 0 ps" "< $step ps" "worst ps"]
    foreach class [lsort [dict keys $counts]] {
        puts $channel [format "%-34s %9d %9d %9d %10.1f" $class [dict get $counts $class] \
                           [dict get $failing $class] [dict get $shifted $class] [dict get $worst $class]]
    }
    puts $channel [format "%-34s %9d" total [llength $path_ends]]
    puts $channel ""
}
