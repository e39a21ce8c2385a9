# ------------------------------------------------------------------
# aludra_fpe_256x64.toml  Sign-off configuration of the 256x64 derivative
# ------------------------------------------------------------------

# The derivative's own file comes first, so that func is the first mode, as in the
# block's configuration.
include = ["signoff/256x64.toml", "signoff/common.toml", "signoff/bumps.toml", "signoff/aludra_fpe_256x64.limits.toml"]
name    = "aludra_fpe_256x64"
