# ------------------------------------------------------------------
# metal_load.tcl  Database of a spliced metal change
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_DEF)

# Rule and wiring check of the whole layout, for comparison with the start's
if {[info exists ::env(METAL_CHECK_TCL)] && $::env(METAL_CHECK_TCL) ne ""} {
    source $::env(METAL_CHECK_TCL)
}

if {[info exists ::env(METAL_DB)] && $::env(METAL_DB) ne ""} {
    write_db $::env(METAL_DB)
}
