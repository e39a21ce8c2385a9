# ------------------------------------------------------------------
# aludra_fpe_eco_flow.sdc  Layout constraints of the ECO revision
# ------------------------------------------------------------------

set constraints_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
source [file join $constraints_dir aludra_fpe_flow.sdc]

# Sample streams and weight stream
# The ECO revision gives both sample streams and the weight stream 417 ps outside
# the block. These lines replace the base's 330 ps maximum delays on the same ports.
set stream_budget 417
set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
