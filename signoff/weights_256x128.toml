# ------------------------------------------------------------------
# weights_256x128.toml  Weight banks of the block and the grade
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
