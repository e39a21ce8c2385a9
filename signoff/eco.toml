# ------------------------------------------------------------------
# eco.toml  ECO revision, weight stream on the east edge
# ------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/synth/aludra_fpe.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

[[mode]]
name = "func"
sdc  = ["eco/aludra_fpe_eco_func.sdc"]

[[goal]]
figure = "bench_update_cycles"

# ------------------------------------------------------------------
# Stream budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "s_fwd_*"
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name      = "s_fb_*"
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name      = "m_wt_*"
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

# The base's routed layout is the start. Only the 69 m_wt_ pins move, and the
# input buffer of m_wt_tready is resized and moved beside its new pin.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["m_wt_*", "input702"]
reason = "m_wt_ pins move to the east edge; input702 is the m_wt_tready input buffer that the ECO resizes and moves"

# Share of the base's 42,752 standard cells (fill, decap and taps aside) that the
# ECO adds, resizes or moves
[[goal]]
figure = "eco_changed_cells_percent"
value  = "(cells_added + cells_resized + cells_moved) * 100.0 / 42752"
max    = 4

# Nets whose wires the ECO changes: the 69 port nets and the moved buffer's output
[[goal]]
figure = "nets_rerouted"
max    = 70
