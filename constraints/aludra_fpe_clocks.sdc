# ------------------------------------------------------------------
# aludra_fpe_clocks.sdc  Clocks, derates and clock-domain crossings
# ------------------------------------------------------------------

# Periods by mode
# The 1.3 GHz grade sets core_func_period to 769 before it sources these constraints.
if {![info exists core_func_period]} {
    set core_func_period 833
}
if {$mode eq "shift"} {
    set core_period 10000
    set fab_period  10000
} else {
    set core_period $core_func_period
    set fab_period  3333
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 100 [get_clocks fab_clk]
set_clock_uncertainty -hold  8   [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so their cells take a wider derate.
set sram_cells [get_lib_cells */fake*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# Configuration and status cross between the asynchronous clocks through four-phase
# handshakes with two-flop synchronizers, so only the data delay is bounded, to one
# period of the faster clock, and hold has no meaning between them.
set crossing_limit $core_func_period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
