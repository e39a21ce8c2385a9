# ------------------------------------------------------------------
# 2lane.toml  The two-lane grade's design, files and functional mode
# ------------------------------------------------------------------

design = "designs/rev02_2lane.json"

[files]
synth = "build/synth_2lane/aludra_fpe.v"
def   = "build/layout_2lane/final.def"
gds   = "build/layout_2lane/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aludra_fpe_func.sdc"]

[[goal]]
figure = "bench_update_cycles"
