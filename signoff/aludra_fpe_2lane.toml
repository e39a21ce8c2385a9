# ------------------------------------------------------------------
# aludra_fpe_2lane.toml  Sign-off configuration of the two-lane grade
# ------------------------------------------------------------------

# The grade's own file comes first, so that func is the first mode, as in the
# block's configuration.
include = ["signoff/2lane.toml", "signoff/common.toml", "signoff/weights_256x128.toml", "signoff/bumps_2lane.toml",
           "signoff/aludra_fpe_2lane.limits.toml"]
name    = "aludra_fpe_2lane"
