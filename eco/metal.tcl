# ------------------------------------------------------------------
# metal.tcl  Route of the nets of a metal-only change
# ------------------------------------------------------------------

# The scratch DEF already holds the change's connections, and every existing net
# as special wiring, so that the router moves none of it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_SCRATCH_DEF)

set block [ord::get_db_block]

set route_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend route_nets $net
    }
}
utl::info FLW 970 "[llength $route_nets] nets to route, on M2 to $::env(METAL_TOP_LAYER)"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set_routing_layers -signal M2-$::env(METAL_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_route_drc.rpt -droute_end_iter 20 \
    -or_seed $::env(OR_SEED) -verbose 1

set open_nets {}
foreach net $route_nets {
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    utl::error FLW 971 "[llength $open_nets] nets have no wire: [lrange $open_nets 0 4]"
}

write_def $::env(METAL_ROUTED_DEF)
