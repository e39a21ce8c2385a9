# ------------------------------------------------------------------
# 1300.toml  The 1.3 GHz grade's design, files and functional mode
# ------------------------------------------------------------------

design = "designs/rev02_1300.json"

[files]
synth = "build/synth_1300/aludra_fpe.v"
def   = "build/vt_1300/final.def"
gds   = "build/vt_1300/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aludra_fpe_1300_func.sdc"]

[[goal]]
figure = "bench_update_cycles"
