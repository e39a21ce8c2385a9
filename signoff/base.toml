# ------------------------------------------------------------------
# base.toml  Base revision of the estimator block
# ------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/synth/aludra_fpe.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aludra_fpe_func.sdc"]

[[goal]]
figure = "bench_update_cycles"
