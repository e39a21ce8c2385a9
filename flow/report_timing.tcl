# ------------------------------------------------------------------
# report_timing.tcl  Setup at the slow corner in one sign-off mode
# ------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout}

source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes 150 64

# Threshold flavours of the standard cells, taps left out
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
dict for {flavour count} $counts {
    puts [format "cells %-3s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
report_design_area
