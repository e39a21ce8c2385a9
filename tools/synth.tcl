# ------------------------------------------------------------------
# synth.tcl  gatesyn script for aludra_fpe at the slow corner
# ------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# Libraries: standard cells set the units (ps, fF), SRAM views come last
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as the RTL writes them, so that sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped, for cell counts by instance
set_keep_hierarchy -all -across

# Sources and constraints
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $::env(DESIGN_NAME) -parameter LANES=$::env(LANES) {*}$defines $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The 1.3 GHz grade builds at a higher effort
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $::env(SYNTH_OUT)/stages

# Results
report_results
report_cell_usage > $::env(SYNTH_OUT)/cell_usage.txt
report_estimate > $::env(SYNTH_OUT)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_OUT)/paths.txt
write_register_record -flat $::env(SYNTH_OUT)/registers.tsv
write_netlist -flat -paths $::env(SYNTH_OUT)/$::env(DESIGN_NAME).v
