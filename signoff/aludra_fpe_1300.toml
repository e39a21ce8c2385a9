# ------------------------------------------------------------------
# aludra_fpe_1300.toml  Sign-off configuration of the 1.3 GHz grade
# ------------------------------------------------------------------

# The grade's own file comes first, so that func is the first mode, as in the
# block's configuration.
include = ["signoff/1300.toml", "signoff/common.toml", "signoff/weights_256x128.toml", "signoff/bumps.toml",
           "signoff/aludra_fpe_1300.limits.toml"]
name    = "aludra_fpe_1300"
