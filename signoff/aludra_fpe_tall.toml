# ------------------------------------------------------------------
# aludra_fpe_tall.toml  Sign-off configuration of the tall derivative
# ------------------------------------------------------------------

# The derivative's own file comes first, so that func is the first mode, as in the
# block's configuration.
include = ["signoff/tall.toml", "signoff/common.toml", "signoff/weights_256x128.toml", "signoff/bumps_tall.toml",
           "signoff/aludra_fpe_tall.limits.toml"]
name    = "aludra_fpe_tall"
