# ------------------------------------------------------------------
# aludra_fpe_1300.toml  Sign-off configuration of the 1.3 GHz grade
# ------------------------------------------------------------------

include = ["signoff/common.toml", "signoff/aludra_fpe_1300.limits.toml"]
name    = "aludra_fpe_1300"
design  = "designs/rev02_1300.json"

[files]
synth = "build/synth_1300/aludra_fpe.v"
def   = "build/vt_1300/final.def"
gds   = "build/vt_1300/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aludra_fpe_1300_func.sdc"]

[[goal]]
figure = "bench_update_cycles"
