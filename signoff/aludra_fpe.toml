# ------------------------------------------------------------------
# aludra_fpe.toml  Sign-off configuration of the estimator block
# ------------------------------------------------------------------

include = ["signoff/$variant.toml", "signoff/common.toml", "signoff/weights_256x128.toml", "signoff/bumps.toml",
           "signoff/aludra_fpe.limits.toml"]
name    = "aludra_fpe-$variant"

[vars]
variant = "base"
