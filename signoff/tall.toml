# ------------------------------------------------------------------
# tall.toml  The tall derivative's design, files and functional mode
# ------------------------------------------------------------------

design = "designs/rev02_tall.json"

[files]
synth = "build/synth_tall/aludra_fpe.v"
def   = "build/layout_tall/final.def"
gds   = "build/layout_tall/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aludra_fpe_func.sdc"]

[[goal]]
figure = "bench_update_cycles"
