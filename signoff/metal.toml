# ------------------------------------------------------------------
# metal.toml  Revision 02 on the base, by metal only
# ------------------------------------------------------------------

design = "designs/rev02.json"

[files]
synth = "build/synth_rev02/aludra_fpe.v"
def   = "build/metal/final.def"
gds   = "build/metal/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aludra_fpe_func.sdc"]

[[goal]]
figure = "bench_update_cycles"

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

# The signed-off base is the start. Spares are reconnected from their ties and
# the changed nets are routed on M2 and M3 alone. The vias onto the cells' M1
# pins put their landing pads on M1, so M1 is not held.
[frozen]
start  = "build/layout/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 02 is a metal-only change: spare cells are reconnected and only the changed nets are routed, on M2 and M3, with vias onto M1 pins"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The changed nets of the plan: the counters' carry, QN, event, enable and
# hold nets, the address and read data nets of ID, the new spare outputs and
# the used tie nets
[[goal]]
figure = "nets_rerouted"
max    = 32
