# ------------------------------------------------------------------
# 256x64.toml  The 256x64 derivative's design, files and macros
# ------------------------------------------------------------------

design = "designs/rev02_256x64.json"

[files]
synth = "build/synth_256x64/aludra_fpe.v"
def   = "build/layout_256x64/final.def"
gds   = "build/layout_256x64/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aludra_fpe_func.sdc"]

[[goal]]
figure = "bench_update_cycles"

# Weight banks
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
