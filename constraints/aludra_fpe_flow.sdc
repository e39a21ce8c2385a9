# ------------------------------------------------------------------
# aludra_fpe_flow.sdc  Layout constraints covering both modes
# ------------------------------------------------------------------

# Functional clocks with the test controls left free, so that placement and repair
# see the shift paths (hold between chained flops) as well as the functional ones.
set mode func
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir aludra_fpe_clocks.sdc]
source [file join $constraints_dir aludra_fpe_ports.sdc]

# Weight stream ready
# The ECO revision gives m_wt_tready 417 ps outside the block. The base's flow keeps
# that room already, so that hold repair spends none of it on the ready net's fan-out;
# sign-off times the base at 330 ps.
set_input_delay {*}$core_outside -max 417 [get_ports m_wt_tready]

# SRAM inputs
# The flow's hold repair keeps HOLD_SLACK_MARGIN at every endpoint. The SRAM inputs
# need 1 ps more, where the flow's estimate errs most, so their clock pins alone
# carry that much more hold uncertainty than the core clock's 8 ps.
set sram_hold_extra 1
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
set_clock_uncertainty -hold [expr {8 + $sram_hold_extra}] \
    [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ *clk"]
