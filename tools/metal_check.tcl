# ------------------------------------------------------------------
# metal_check.tcl  Layout tool's rule and wiring check
# ------------------------------------------------------------------

# The router's checker judges the loaded layout without routing it, and lists
# its wiring faults (open ends, overlaps) as markers of the same report.
detailed_route -check_only -output_drc $::env(METAL_CHECK_REPORT) -verbose 0
