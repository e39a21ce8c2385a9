# ------------------------------------------------------------------
# aludra_fpe.toml  Sign-off configuration of the estimator block
# ------------------------------------------------------------------

include = ["signoff/$variant.toml", "signoff/aludra_fpe.limits.toml"]
name    = "aludra_fpe-$variant"
design  = "design.json"

[vars]
variant = "base"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# Each revision gives its own functional mode; scan shift is common to both.

[[mode]]
name = "shift"
sdc  = ["constraints/aludra_fpe_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------
# Ports outside the locked budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name     = "fab_rst_n"
input_ns = [0.0, 1.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 3

# ------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------

# Each bump is fed over its 16 um pad on the M9 straps of its rail, VDD at
# (6.515 + 50 i, 8.51 + 50 j) um and VSS at (31.515 + 50 i, 33.51 + 50 j) um from
# the core origin, a lattice centred on the core. Written by scripts/bump_sources.py from the routed DEF
# (python3 scripts/bump_sources.py build/layout/final.def --config flow/config.mk).
[power]
sources.VDD = [
    ["M9", 7.930, 2.130],
    ["M9", 7.930, 4.130],
    ["M9", 7.930, 6.130],
    ["M9", 7.930, 8.130],
    ["M9", 7.930, 10.130],
    ["M9", 7.930, 12.130],
    ["M9", 7.930, 14.130],
    ["M9", 7.930, 16.130],
    ["M9", 7.930, 18.130],
    ["M9", 12.930, 2.130],
    ["M9", 12.930, 4.130],
    ["M9", 12.930, 6.130],
    ["M9", 12.930, 8.130],
    ["M9", 12.930, 10.130],
    ["M9", 12.930, 12.130],
    ["M9", 12.930, 14.130],
    ["M9", 12.930, 16.130],
    ["M9", 12.930, 18.130],
    ["M9", 17.930, 2.130],
    ["M9", 17.930, 4.130],
    ["M9", 17.930, 6.130],
    ["M9", 17.930, 8.130],
    ["M9", 17.930, 10.130],
    ["M9", 17.930, 12.130],
    ["M9", 17.930, 14.130],
    ["M9", 17.930, 16.130],
    ["M9", 17.930, 18.130],
    ["M9", 7.930, 52.130],
    ["M9", 7.930, 54.130],
    ["M9", 7.930, 56.130],
    ["M9", 7.930, 58.130],
    ["M9", 7.930, 60.130],
    ["M9", 7.930, 62.130],
    ["M9", 7.930, 64.130],
    ["M9", 7.930, 66.130],
    ["M9", 7.930, 68.130],
    ["M9", 12.930, 52.130],
    ["M9", 12.930, 54.130],
    ["M9", 12.930, 56.130],
    ["M9", 12.930, 58.130],
    ["M9", 12.930, 60.130],
    ["M9", 12.930, 62.130],
    ["M9", 12.930, 64.130],
    ["M9", 12.930, 66.130],
    ["M9", 12.930, 68.130],
    ["M9", 17.930, 52.130],
    ["M9", 17.930, 54.130],
    ["M9", 17.930, 56.130],
    ["M9", 17.930, 58.130],
    ["M9", 17.930, 60.130],
    ["M9", 17.930, 62.130],
    ["M9", 17.930, 64.130],
    ["M9", 17.930, 66.130],
    ["M9", 17.930, 68.130],
    ["M9", 7.930, 102.130],
    ["M9", 7.930, 104.130],
    ["M9", 7.930, 106.130],
    ["M9", 7.930, 108.130],
    ["M9", 7.930, 110.130],
    ["M9", 7.930, 112.130],
    ["M9", 7.930, 114.130],
    ["M9", 7.930, 116.130],
    ["M9", 7.930, 118.130],
    ["M9", 12.930, 102.130],
    ["M9", 12.930, 104.130],
    ["M9", 12.930, 106.130],
    ["M9", 12.930, 108.130],
    ["M9", 12.930, 110.130],
    ["M9", 12.930, 112.130],
    ["M9", 12.930, 114.130],
    ["M9", 12.930, 116.130],
    ["M9", 12.930, 118.130],
    ["M9", 17.930, 102.130],
    ["M9", 17.930, 104.130],
    ["M9", 17.930, 106.130],
    ["M9", 17.930, 108.130],
    ["M9", 17.930, 110.130],
    ["M9", 17.930, 112.130],
    ["M9", 17.930, 114.130],
    ["M9", 17.930, 116.130],
    ["M9", 17.930, 118.130],
    ["M9", 52.930, 2.130],
    ["M9", 52.930, 4.130],
    ["M9", 52.930, 6.130],
    ["M9", 52.930, 8.130],
    ["M9", 52.930, 10.130],
    ["M9", 52.930, 12.130],
    ["M9", 52.930, 14.130],
    ["M9", 52.930, 16.130],
    ["M9", 52.930, 18.130],
    ["M9", 57.930, 2.130],
    ["M9", 57.930, 4.130],
    ["M9", 57.930, 6.130],
    ["M9", 57.930, 8.130],
    ["M9", 57.930, 10.130],
    ["M9", 57.930, 12.130],
    ["M9", 57.930, 14.130],
    ["M9", 57.930, 16.130],
    ["M9", 57.930, 18.130],
    ["M9", 62.930, 2.130],
    ["M9", 62.930, 4.130],
    ["M9", 62.930, 6.130],
    ["M9", 62.930, 8.130],
    ["M9", 62.930, 10.130],
    ["M9", 62.930, 12.130],
    ["M9", 62.930, 14.130],
    ["M9", 62.930, 16.130],
    ["M9", 62.930, 18.130],
    ["M9", 67.930, 2.130],
    ["M9", 67.930, 4.130],
    ["M9", 67.930, 6.130],
    ["M9", 67.930, 8.130],
    ["M9", 67.930, 10.130],
    ["M9", 67.930, 12.130],
    ["M9", 67.930, 14.130],
    ["M9", 67.930, 16.130],
    ["M9", 67.930, 18.130],
    ["M9", 52.930, 52.130],
    ["M9", 52.930, 54.130],
    ["M9", 52.930, 56.130],
    ["M9", 52.930, 58.130],
    ["M9", 52.930, 60.130],
    ["M9", 52.930, 62.130],
    ["M9", 52.930, 64.130],
    ["M9", 52.930, 66.130],
    ["M9", 52.930, 68.130],
    ["M9", 57.930, 52.130],
    ["M9", 57.930, 54.130],
    ["M9", 57.930, 56.130],
    ["M9", 57.930, 58.130],
    ["M9", 57.930, 60.130],
    ["M9", 57.930, 62.130],
    ["M9", 57.930, 64.130],
    ["M9", 57.930, 66.130],
    ["M9", 57.930, 68.130],
    ["M9", 62.930, 52.130],
    ["M9", 62.930, 54.130],
    ["M9", 62.930, 56.130],
    ["M9", 62.930, 58.130],
    ["M9", 62.930, 60.130],
    ["M9", 62.930, 62.130],
    ["M9", 62.930, 64.130],
    ["M9", 62.930, 66.130],
    ["M9", 62.930, 68.130],
    ["M9", 67.930, 52.130],
    ["M9", 67.930, 54.130],
    ["M9", 67.930, 56.130],
    ["M9", 67.930, 58.130],
    ["M9", 67.930, 60.130],
    ["M9", 67.930, 62.130],
    ["M9", 67.930, 64.130],
    ["M9", 67.930, 66.130],
    ["M9", 67.930, 68.130],
    ["M9", 52.930, 102.130],
    ["M9", 52.930, 104.130],
    ["M9", 52.930, 106.130],
    ["M9", 52.930, 108.130],
    ["M9", 52.930, 110.130],
    ["M9", 52.930, 112.130],
    ["M9", 52.930, 114.130],
    ["M9", 52.930, 116.130],
    ["M9", 52.930, 118.130],
    ["M9", 57.930, 102.130],
    ["M9", 57.930, 104.130],
    ["M9", 57.930, 106.130],
    ["M9", 57.930, 108.130],
    ["M9", 57.930, 110.130],
    ["M9", 57.930, 112.130],
    ["M9", 57.930, 114.130],
    ["M9", 57.930, 116.130],
    ["M9", 57.930, 118.130],
    ["M9", 62.930, 102.130],
    ["M9", 62.930, 104.130],
    ["M9", 62.930, 106.130],
    ["M9", 62.930, 108.130],
    ["M9", 62.930, 110.130],
    ["M9", 62.930, 112.130],
    ["M9", 62.930, 114.130],
    ["M9", 62.930, 116.130],
    ["M9", 62.930, 118.130],
    ["M9", 67.930, 102.130],
    ["M9", 67.930, 104.130],
    ["M9", 67.930, 106.130],
    ["M9", 67.930, 108.130],
    ["M9", 67.930, 110.130],
    ["M9", 67.930, 112.130],
    ["M9", 67.930, 114.130],
    ["M9", 67.930, 116.130],
    ["M9", 67.930, 118.130],
    ["M9", 102.930, 2.130],
    ["M9", 102.930, 4.130],
    ["M9", 102.930, 6.130],
    ["M9", 102.930, 8.130],
    ["M9", 102.930, 10.130],
    ["M9", 102.930, 12.130],
    ["M9", 102.930, 14.130],
    ["M9", 102.930, 16.130],
    ["M9", 102.930, 18.130],
    ["M9", 107.930, 2.130],
    ["M9", 107.930, 4.130],
    ["M9", 107.930, 6.130],
    ["M9", 107.930, 8.130],
    ["M9", 107.930, 10.130],
    ["M9", 107.930, 12.130],
    ["M9", 107.930, 14.130],
    ["M9", 107.930, 16.130],
    ["M9", 107.930, 18.130],
    ["M9", 112.930, 2.130],
    ["M9", 112.930, 4.130],
    ["M9", 112.930, 6.130],
    ["M9", 112.930, 8.130],
    ["M9", 112.930, 10.130],
    ["M9", 112.930, 12.130],
    ["M9", 112.930, 14.130],
    ["M9", 112.930, 16.130],
    ["M9", 112.930, 18.130],
    ["M9", 117.930, 2.130],
    ["M9", 117.930, 4.130],
    ["M9", 117.930, 6.130],
    ["M9", 117.930, 8.130],
    ["M9", 117.930, 10.130],
    ["M9", 117.930, 12.130],
    ["M9", 117.930, 14.130],
    ["M9", 117.930, 16.130],
    ["M9", 117.930, 18.130],
    ["M9", 102.930, 52.130],
    ["M9", 102.930, 54.130],
    ["M9", 102.930, 56.130],
    ["M9", 102.930, 58.130],
    ["M9", 102.930, 60.130],
    ["M9", 102.930, 62.130],
    ["M9", 102.930, 64.130],
    ["M9", 102.930, 66.130],
    ["M9", 102.930, 68.130],
    ["M9", 107.930, 52.130],
    ["M9", 107.930, 54.130],
    ["M9", 107.930, 56.130],
    ["M9", 107.930, 58.130],
    ["M9", 107.930, 60.130],
    ["M9", 107.930, 62.130],
    ["M9", 107.930, 64.130],
    ["M9", 107.930, 66.130],
    ["M9", 107.930, 68.130],
    ["M9", 112.930, 52.130],
    ["M9", 112.930, 54.130],
    ["M9", 112.930, 56.130],
    ["M9", 112.930, 58.130],
    ["M9", 112.930, 60.130],
    ["M9", 112.930, 62.130],
    ["M9", 112.930, 64.130],
    ["M9", 112.930, 66.130],
    ["M9", 112.930, 68.130],
    ["M9", 117.930, 52.130],
    ["M9", 117.930, 54.130],
    ["M9", 117.930, 56.130],
    ["M9", 117.930, 58.130],
    ["M9", 117.930, 60.130],
    ["M9", 117.930, 62.130],
    ["M9", 117.930, 64.130],
    ["M9", 117.930, 66.130],
    ["M9", 117.930, 68.130],
    ["M9", 102.930, 102.130],
    ["M9", 102.930, 104.130],
    ["M9", 102.930, 106.130],
    ["M9", 102.930, 108.130],
    ["M9", 102.930, 110.130],
    ["M9", 102.930, 112.130],
    ["M9", 102.930, 114.130],
    ["M9", 102.930, 116.130],
    ["M9", 102.930, 118.130],
    ["M9", 107.930, 102.130],
    ["M9", 107.930, 104.130],
    ["M9", 107.930, 106.130],
    ["M9", 107.930, 108.130],
    ["M9", 107.930, 110.130],
    ["M9", 107.930, 112.130],
    ["M9", 107.930, 114.130],
    ["M9", 107.930, 116.130],
    ["M9", 107.930, 118.130],
    ["M9", 112.930, 102.130],
    ["M9", 112.930, 104.130],
    ["M9", 112.930, 106.130],
    ["M9", 112.930, 108.130],
    ["M9", 112.930, 110.130],
    ["M9", 112.930, 112.130],
    ["M9", 112.930, 114.130],
    ["M9", 112.930, 116.130],
    ["M9", 112.930, 118.130],
    ["M9", 117.930, 102.130],
    ["M9", 117.930, 104.130],
    ["M9", 117.930, 106.130],
    ["M9", 117.930, 108.130],
    ["M9", 117.930, 110.130],
    ["M9", 117.930, 112.130],
    ["M9", 117.930, 114.130],
    ["M9", 117.930, 116.130],
    ["M9", 117.930, 118.130],
    ["M9", 152.930, 2.130],
    ["M9", 152.930, 4.130],
    ["M9", 152.930, 6.130],
    ["M9", 152.930, 8.130],
    ["M9", 152.930, 10.130],
    ["M9", 152.930, 12.130],
    ["M9", 152.930, 14.130],
    ["M9", 152.930, 16.130],
    ["M9", 152.930, 18.130],
    ["M9", 157.930, 2.130],
    ["M9", 157.930, 4.130],
    ["M9", 157.930, 6.130],
    ["M9", 157.930, 8.130],
    ["M9", 157.930, 10.130],
    ["M9", 157.930, 12.130],
    ["M9", 157.930, 14.130],
    ["M9", 157.930, 16.130],
    ["M9", 157.930, 18.130],
    ["M9", 162.930, 2.130],
    ["M9", 162.930, 4.130],
    ["M9", 162.930, 6.130],
    ["M9", 162.930, 8.130],
    ["M9", 162.930, 10.130],
    ["M9", 162.930, 12.130],
    ["M9", 162.930, 14.130],
    ["M9", 162.930, 16.130],
    ["M9", 162.930, 18.130],
    ["M9", 167.930, 2.130],
    ["M9", 167.930, 4.130],
    ["M9", 167.930, 6.130],
    ["M9", 167.930, 8.130],
    ["M9", 167.930, 10.130],
    ["M9", 167.930, 12.130],
    ["M9", 167.930, 14.130],
    ["M9", 167.930, 16.130],
    ["M9", 167.930, 18.130],
    ["M9", 152.930, 52.130],
    ["M9", 152.930, 54.130],
    ["M9", 152.930, 56.130],
    ["M9", 152.930, 58.130],
    ["M9", 152.930, 60.130],
    ["M9", 152.930, 62.130],
    ["M9", 152.930, 64.130],
    ["M9", 152.930, 66.130],
    ["M9", 152.930, 68.130],
    ["M9", 157.930, 52.130],
    ["M9", 157.930, 54.130],
    ["M9", 157.930, 56.130],
    ["M9", 157.930, 58.130],
    ["M9", 157.930, 60.130],
    ["M9", 157.930, 62.130],
    ["M9", 157.930, 64.130],
    ["M9", 157.930, 66.130],
    ["M9", 157.930, 68.130],
    ["M9", 162.930, 52.130],
    ["M9", 162.930, 54.130],
    ["M9", 162.930, 56.130],
    ["M9", 162.930, 58.130],
    ["M9", 162.930, 60.130],
    ["M9", 162.930, 62.130],
    ["M9", 162.930, 64.130],
    ["M9", 162.930, 66.130],
    ["M9", 162.930, 68.130],
    ["M9", 167.930, 52.130],
    ["M9", 167.930, 54.130],
    ["M9", 167.930, 56.130],
    ["M9", 167.930, 58.130],
    ["M9", 167.930, 60.130],
    ["M9", 167.930, 62.130],
    ["M9", 167.930, 64.130],
    ["M9", 167.930, 66.130],
    ["M9", 167.930, 68.130],
    ["M9", 152.930, 102.130],
    ["M9", 152.930, 104.130],
    ["M9", 152.930, 106.130],
    ["M9", 152.930, 108.130],
    ["M9", 152.930, 110.130],
    ["M9", 152.930, 112.130],
    ["M9", 152.930, 114.130],
    ["M9", 152.930, 116.130],
    ["M9", 152.930, 118.130],
    ["M9", 157.930, 102.130],
    ["M9", 157.930, 104.130],
    ["M9", 157.930, 106.130],
    ["M9", 157.930, 108.130],
    ["M9", 157.930, 110.130],
    ["M9", 157.930, 112.130],
    ["M9", 157.930, 114.130],
    ["M9", 157.930, 116.130],
    ["M9", 157.930, 118.130],
    ["M9", 162.930, 102.130],
    ["M9", 162.930, 104.130],
    ["M9", 162.930, 106.130],
    ["M9", 162.930, 108.130],
    ["M9", 162.930, 110.130],
    ["M9", 162.930, 112.130],
    ["M9", 162.930, 114.130],
    ["M9", 162.930, 116.130],
    ["M9", 162.930, 118.130],
    ["M9", 167.930, 102.130],
    ["M9", 167.930, 104.130],
    ["M9", 167.930, 106.130],
    ["M9", 167.930, 108.130],
    ["M9", 167.930, 110.130],
    ["M9", 167.930, 112.130],
    ["M9", 167.930, 114.130],
    ["M9", 167.930, 116.130],
    ["M9", 167.930, 118.130],
    ["M9", 202.930, 2.130],
    ["M9", 202.930, 4.130],
    ["M9", 202.930, 6.130],
    ["M9", 202.930, 8.130],
    ["M9", 202.930, 10.130],
    ["M9", 202.930, 12.130],
    ["M9", 202.930, 14.130],
    ["M9", 202.930, 16.130],
    ["M9", 202.930, 18.130],
    ["M9", 207.930, 2.130],
    ["M9", 207.930, 4.130],
    ["M9", 207.930, 6.130],
    ["M9", 207.930, 8.130],
    ["M9", 207.930, 10.130],
    ["M9", 207.930, 12.130],
    ["M9", 207.930, 14.130],
    ["M9", 207.930, 16.130],
    ["M9", 207.930, 18.130],
    ["M9", 212.930, 2.130],
    ["M9", 212.930, 4.130],
    ["M9", 212.930, 6.130],
    ["M9", 212.930, 8.130],
    ["M9", 212.930, 10.130],
    ["M9", 212.930, 12.130],
    ["M9", 212.930, 14.130],
    ["M9", 212.930, 16.130],
    ["M9", 212.930, 18.130],
    ["M9", 202.930, 52.130],
    ["M9", 202.930, 54.130],
    ["M9", 202.930, 56.130],
    ["M9", 202.930, 58.130],
    ["M9", 202.930, 60.130],
    ["M9", 202.930, 62.130],
    ["M9", 202.930, 64.130],
    ["M9", 202.930, 66.130],
    ["M9", 202.930, 68.130],
    ["M9", 207.930, 52.130],
    ["M9", 207.930, 54.130],
    ["M9", 207.930, 56.130],
    ["M9", 207.930, 58.130],
    ["M9", 207.930, 60.130],
    ["M9", 207.930, 62.130],
    ["M9", 207.930, 64.130],
    ["M9", 207.930, 66.130],
    ["M9", 207.930, 68.130],
    ["M9", 212.930, 52.130],
    ["M9", 212.930, 54.130],
    ["M9", 212.930, 56.130],
    ["M9", 212.930, 58.130],
    ["M9", 212.930, 60.130],
    ["M9", 212.930, 62.130],
    ["M9", 212.930, 64.130],
    ["M9", 212.930, 66.130],
    ["M9", 212.930, 68.130],
    ["M9", 202.930, 102.130],
    ["M9", 202.930, 104.130],
    ["M9", 202.930, 106.130],
    ["M9", 202.930, 108.130],
    ["M9", 202.930, 110.130],
    ["M9", 202.930, 112.130],
    ["M9", 202.930, 114.130],
    ["M9", 202.930, 116.130],
    ["M9", 202.930, 118.130],
    ["M9", 207.930, 102.130],
    ["M9", 207.930, 104.130],
    ["M9", 207.930, 106.130],
    ["M9", 207.930, 108.130],
    ["M9", 207.930, 110.130],
    ["M9", 207.930, 112.130],
    ["M9", 207.930, 114.130],
    ["M9", 207.930, 116.130],
    ["M9", 207.930, 118.130],
    ["M9", 212.930, 102.130],
    ["M9", 212.930, 104.130],
    ["M9", 212.930, 106.130],
    ["M9", 212.930, 108.130],
    ["M9", 212.930, 110.130],
    ["M9", 212.930, 112.130],
    ["M9", 212.930, 114.130],
    ["M9", 212.930, 116.130],
    ["M9", 212.930, 118.130],
]
sources.VSS = [
    ["M9", 25.430, 27.130],
    ["M9", 25.430, 29.130],
    ["M9", 25.430, 31.130],
    ["M9", 25.430, 33.130],
    ["M9", 25.430, 35.130],
    ["M9", 25.430, 37.130],
    ["M9", 25.430, 39.130],
    ["M9", 25.430, 41.130],
    ["M9", 25.430, 43.130],
    ["M9", 30.430, 27.130],
    ["M9", 30.430, 29.130],
    ["M9", 30.430, 31.130],
    ["M9", 30.430, 33.130],
    ["M9", 30.430, 35.130],
    ["M9", 30.430, 37.130],
    ["M9", 30.430, 39.130],
    ["M9", 30.430, 41.130],
    ["M9", 30.430, 43.130],
    ["M9", 35.430, 27.130],
    ["M9", 35.430, 29.130],
    ["M9", 35.430, 31.130],
    ["M9", 35.430, 33.130],
    ["M9", 35.430, 35.130],
    ["M9", 35.430, 37.130],
    ["M9", 35.430, 39.130],
    ["M9", 35.430, 41.130],
    ["M9", 35.430, 43.130],
    ["M9", 40.430, 27.130],
    ["M9", 40.430, 29.130],
    ["M9", 40.430, 31.130],
    ["M9", 40.430, 33.130],
    ["M9", 40.430, 35.130],
    ["M9", 40.430, 37.130],
    ["M9", 40.430, 39.130],
    ["M9", 40.430, 41.130],
    ["M9", 40.430, 43.130],
    ["M9", 25.430, 77.130],
    ["M9", 25.430, 79.130],
    ["M9", 25.430, 81.130],
    ["M9", 25.430, 83.130],
    ["M9", 25.430, 85.130],
    ["M9", 25.430, 87.130],
    ["M9", 25.430, 89.130],
    ["M9", 25.430, 91.130],
    ["M9", 25.430, 93.130],
    ["M9", 30.430, 77.130],
    ["M9", 30.430, 79.130],
    ["M9", 30.430, 81.130],
    ["M9", 30.430, 83.130],
    ["M9", 30.430, 85.130],
    ["M9", 30.430, 87.130],
    ["M9", 30.430, 89.130],
    ["M9", 30.430, 91.130],
    ["M9", 30.430, 93.130],
    ["M9", 35.430, 77.130],
    ["M9", 35.430, 79.130],
    ["M9", 35.430, 81.130],
    ["M9", 35.430, 83.130],
    ["M9", 35.430, 85.130],
    ["M9", 35.430, 87.130],
    ["M9", 35.430, 89.130],
    ["M9", 35.430, 91.130],
    ["M9", 35.430, 93.130],
    ["M9", 40.430, 77.130],
    ["M9", 40.430, 79.130],
    ["M9", 40.430, 81.130],
    ["M9", 40.430, 83.130],
    ["M9", 40.430, 85.130],
    ["M9", 40.430, 87.130],
    ["M9", 40.430, 89.130],
    ["M9", 40.430, 91.130],
    ["M9", 40.430, 93.130],
    ["M9", 25.430, 127.130],
    ["M9", 25.430, 129.130],
    ["M9", 25.430, 131.130],
    ["M9", 25.430, 133.130],
    ["M9", 25.430, 135.130],
    ["M9", 25.430, 137.130],
    ["M9", 25.430, 139.130],
    ["M9", 25.430, 141.130],
    ["M9", 25.430, 143.130],
    ["M9", 30.430, 127.130],
    ["M9", 30.430, 129.130],
    ["M9", 30.430, 131.130],
    ["M9", 30.430, 133.130],
    ["M9", 30.430, 135.130],
    ["M9", 30.430, 137.130],
    ["M9", 30.430, 139.130],
    ["M9", 30.430, 141.130],
    ["M9", 30.430, 143.130],
    ["M9", 35.430, 127.130],
    ["M9", 35.430, 129.130],
    ["M9", 35.430, 131.130],
    ["M9", 35.430, 133.130],
    ["M9", 35.430, 135.130],
    ["M9", 35.430, 137.130],
    ["M9", 35.430, 139.130],
    ["M9", 35.430, 141.130],
    ["M9", 35.430, 143.130],
    ["M9", 40.430, 127.130],
    ["M9", 40.430, 129.130],
    ["M9", 40.430, 131.130],
    ["M9", 40.430, 133.130],
    ["M9", 40.430, 135.130],
    ["M9", 40.430, 137.130],
    ["M9", 40.430, 139.130],
    ["M9", 40.430, 141.130],
    ["M9", 40.430, 143.130],
    ["M9", 75.430, 27.130],
    ["M9", 75.430, 29.130],
    ["M9", 75.430, 31.130],
    ["M9", 75.430, 33.130],
    ["M9", 75.430, 35.130],
    ["M9", 75.430, 37.130],
    ["M9", 75.430, 39.130],
    ["M9", 75.430, 41.130],
    ["M9", 75.430, 43.130],
    ["M9", 80.430, 27.130],
    ["M9", 80.430, 29.130],
    ["M9", 80.430, 31.130],
    ["M9", 80.430, 33.130],
    ["M9", 80.430, 35.130],
    ["M9", 80.430, 37.130],
    ["M9", 80.430, 39.130],
    ["M9", 80.430, 41.130],
    ["M9", 80.430, 43.130],
    ["M9", 85.430, 27.130],
    ["M9", 85.430, 29.130],
    ["M9", 85.430, 31.130],
    ["M9", 85.430, 33.130],
    ["M9", 85.430, 35.130],
    ["M9", 85.430, 37.130],
    ["M9", 85.430, 39.130],
    ["M9", 85.430, 41.130],
    ["M9", 85.430, 43.130],
    ["M9", 90.430, 27.130],
    ["M9", 90.430, 29.130],
    ["M9", 90.430, 31.130],
    ["M9", 90.430, 33.130],
    ["M9", 90.430, 35.130],
    ["M9", 90.430, 37.130],
    ["M9", 90.430, 39.130],
    ["M9", 90.430, 41.130],
    ["M9", 90.430, 43.130],
    ["M9", 75.430, 77.130],
    ["M9", 75.430, 79.130],
    ["M9", 75.430, 81.130],
    ["M9", 75.430, 83.130],
    ["M9", 75.430, 85.130],
    ["M9", 75.430, 87.130],
    ["M9", 75.430, 89.130],
    ["M9", 75.430, 91.130],
    ["M9", 75.430, 93.130],
    ["M9", 80.430, 77.130],
    ["M9", 80.430, 79.130],
    ["M9", 80.430, 81.130],
    ["M9", 80.430, 83.130],
    ["M9", 80.430, 85.130],
    ["M9", 80.430, 87.130],
    ["M9", 80.430, 89.130],
    ["M9", 80.430, 91.130],
    ["M9", 80.430, 93.130],
    ["M9", 85.430, 77.130],
    ["M9", 85.430, 79.130],
    ["M9", 85.430, 81.130],
    ["M9", 85.430, 83.130],
    ["M9", 85.430, 85.130],
    ["M9", 85.430, 87.130],
    ["M9", 85.430, 89.130],
    ["M9", 85.430, 91.130],
    ["M9", 85.430, 93.130],
    ["M9", 90.430, 77.130],
    ["M9", 90.430, 79.130],
    ["M9", 90.430, 81.130],
    ["M9", 90.430, 83.130],
    ["M9", 90.430, 85.130],
    ["M9", 90.430, 87.130],
    ["M9", 90.430, 89.130],
    ["M9", 90.430, 91.130],
    ["M9", 90.430, 93.130],
    ["M9", 75.430, 127.130],
    ["M9", 75.430, 129.130],
    ["M9", 75.430, 131.130],
    ["M9", 75.430, 133.130],
    ["M9", 75.430, 135.130],
    ["M9", 75.430, 137.130],
    ["M9", 75.430, 139.130],
    ["M9", 75.430, 141.130],
    ["M9", 75.430, 143.130],
    ["M9", 80.430, 127.130],
    ["M9", 80.430, 129.130],
    ["M9", 80.430, 131.130],
    ["M9", 80.430, 133.130],
    ["M9", 80.430, 135.130],
    ["M9", 80.430, 137.130],
    ["M9", 80.430, 139.130],
    ["M9", 80.430, 141.130],
    ["M9", 80.430, 143.130],
    ["M9", 85.430, 127.130],
    ["M9", 85.430, 129.130],
    ["M9", 85.430, 131.130],
    ["M9", 85.430, 133.130],
    ["M9", 85.430, 135.130],
    ["M9", 85.430, 137.130],
    ["M9", 85.430, 139.130],
    ["M9", 85.430, 141.130],
    ["M9", 85.430, 143.130],
    ["M9", 90.430, 127.130],
    ["M9", 90.430, 129.130],
    ["M9", 90.430, 131.130],
    ["M9", 90.430, 133.130],
    ["M9", 90.430, 135.130],
    ["M9", 90.430, 137.130],
    ["M9", 90.430, 139.130],
    ["M9", 90.430, 141.130],
    ["M9", 90.430, 143.130],
    ["M9", 125.430, 27.130],
    ["M9", 125.430, 29.130],
    ["M9", 125.430, 31.130],
    ["M9", 125.430, 33.130],
    ["M9", 125.430, 35.130],
    ["M9", 125.430, 37.130],
    ["M9", 125.430, 39.130],
    ["M9", 125.430, 41.130],
    ["M9", 125.430, 43.130],
    ["M9", 130.430, 27.130],
    ["M9", 130.430, 29.130],
    ["M9", 130.430, 31.130],
    ["M9", 130.430, 33.130],
    ["M9", 130.430, 35.130],
    ["M9", 130.430, 37.130],
    ["M9", 130.430, 39.130],
    ["M9", 130.430, 41.130],
    ["M9", 130.430, 43.130],
    ["M9", 135.430, 27.130],
    ["M9", 135.430, 29.130],
    ["M9", 135.430, 31.130],
    ["M9", 135.430, 33.130],
    ["M9", 135.430, 35.130],
    ["M9", 135.430, 37.130],
    ["M9", 135.430, 39.130],
    ["M9", 135.430, 41.130],
    ["M9", 135.430, 43.130],
    ["M9", 140.430, 27.130],
    ["M9", 140.430, 29.130],
    ["M9", 140.430, 31.130],
    ["M9", 140.430, 33.130],
    ["M9", 140.430, 35.130],
    ["M9", 140.430, 37.130],
    ["M9", 140.430, 39.130],
    ["M9", 140.430, 41.130],
    ["M9", 140.430, 43.130],
    ["M9", 125.430, 77.130],
    ["M9", 125.430, 79.130],
    ["M9", 125.430, 81.130],
    ["M9", 125.430, 83.130],
    ["M9", 125.430, 85.130],
    ["M9", 125.430, 87.130],
    ["M9", 125.430, 89.130],
    ["M9", 125.430, 91.130],
    ["M9", 125.430, 93.130],
    ["M9", 130.430, 77.130],
    ["M9", 130.430, 79.130],
    ["M9", 130.430, 81.130],
    ["M9", 130.430, 83.130],
    ["M9", 130.430, 85.130],
    ["M9", 130.430, 87.130],
    ["M9", 130.430, 89.130],
    ["M9", 130.430, 91.130],
    ["M9", 130.430, 93.130],
    ["M9", 135.430, 77.130],
    ["M9", 135.430, 79.130],
    ["M9", 135.430, 81.130],
    ["M9", 135.430, 83.130],
    ["M9", 135.430, 85.130],
    ["M9", 135.430, 87.130],
    ["M9", 135.430, 89.130],
    ["M9", 135.430, 91.130],
    ["M9", 135.430, 93.130],
    ["M9", 140.430, 77.130],
    ["M9", 140.430, 79.130],
    ["M9", 140.430, 81.130],
    ["M9", 140.430, 83.130],
    ["M9", 140.430, 85.130],
    ["M9", 140.430, 87.130],
    ["M9", 140.430, 89.130],
    ["M9", 140.430, 91.130],
    ["M9", 140.430, 93.130],
    ["M9", 125.430, 127.130],
    ["M9", 125.430, 129.130],
    ["M9", 125.430, 131.130],
    ["M9", 125.430, 133.130],
    ["M9", 125.430, 135.130],
    ["M9", 125.430, 137.130],
    ["M9", 125.430, 139.130],
    ["M9", 125.430, 141.130],
    ["M9", 125.430, 143.130],
    ["M9", 130.430, 127.130],
    ["M9", 130.430, 129.130],
    ["M9", 130.430, 131.130],
    ["M9", 130.430, 133.130],
    ["M9", 130.430, 135.130],
    ["M9", 130.430, 137.130],
    ["M9", 130.430, 139.130],
    ["M9", 130.430, 141.130],
    ["M9", 130.430, 143.130],
    ["M9", 135.430, 127.130],
    ["M9", 135.430, 129.130],
    ["M9", 135.430, 131.130],
    ["M9", 135.430, 133.130],
    ["M9", 135.430, 135.130],
    ["M9", 135.430, 137.130],
    ["M9", 135.430, 139.130],
    ["M9", 135.430, 141.130],
    ["M9", 135.430, 143.130],
    ["M9", 140.430, 127.130],
    ["M9", 140.430, 129.130],
    ["M9", 140.430, 131.130],
    ["M9", 140.430, 133.130],
    ["M9", 140.430, 135.130],
    ["M9", 140.430, 137.130],
    ["M9", 140.430, 139.130],
    ["M9", 140.430, 141.130],
    ["M9", 140.430, 143.130],
    ["M9", 175.430, 27.130],
    ["M9", 175.430, 29.130],
    ["M9", 175.430, 31.130],
    ["M9", 175.430, 33.130],
    ["M9", 175.430, 35.130],
    ["M9", 175.430, 37.130],
    ["M9", 175.430, 39.130],
    ["M9", 175.430, 41.130],
    ["M9", 175.430, 43.130],
    ["M9", 180.430, 27.130],
    ["M9", 180.430, 29.130],
    ["M9", 180.430, 31.130],
    ["M9", 180.430, 33.130],
    ["M9", 180.430, 35.130],
    ["M9", 180.430, 37.130],
    ["M9", 180.430, 39.130],
    ["M9", 180.430, 41.130],
    ["M9", 180.430, 43.130],
    ["M9", 185.430, 27.130],
    ["M9", 185.430, 29.130],
    ["M9", 185.430, 31.130],
    ["M9", 185.430, 33.130],
    ["M9", 185.430, 35.130],
    ["M9", 185.430, 37.130],
    ["M9", 185.430, 39.130],
    ["M9", 185.430, 41.130],
    ["M9", 185.430, 43.130],
    ["M9", 190.430, 27.130],
    ["M9", 190.430, 29.130],
    ["M9", 190.430, 31.130],
    ["M9", 190.430, 33.130],
    ["M9", 190.430, 35.130],
    ["M9", 190.430, 37.130],
    ["M9", 190.430, 39.130],
    ["M9", 190.430, 41.130],
    ["M9", 190.430, 43.130],
    ["M9", 175.430, 77.130],
    ["M9", 175.430, 79.130],
    ["M9", 175.430, 81.130],
    ["M9", 175.430, 83.130],
    ["M9", 175.430, 85.130],
    ["M9", 175.430, 87.130],
    ["M9", 175.430, 89.130],
    ["M9", 175.430, 91.130],
    ["M9", 175.430, 93.130],
    ["M9", 180.430, 77.130],
    ["M9", 180.430, 79.130],
    ["M9", 180.430, 81.130],
    ["M9", 180.430, 83.130],
    ["M9", 180.430, 85.130],
    ["M9", 180.430, 87.130],
    ["M9", 180.430, 89.130],
    ["M9", 180.430, 91.130],
    ["M9", 180.430, 93.130],
    ["M9", 185.430, 77.130],
    ["M9", 185.430, 79.130],
    ["M9", 185.430, 81.130],
    ["M9", 185.430, 83.130],
    ["M9", 185.430, 85.130],
    ["M9", 185.430, 87.130],
    ["M9", 185.430, 89.130],
    ["M9", 185.430, 91.130],
    ["M9", 185.430, 93.130],
    ["M9", 190.430, 77.130],
    ["M9", 190.430, 79.130],
    ["M9", 190.430, 81.130],
    ["M9", 190.430, 83.130],
    ["M9", 190.430, 85.130],
    ["M9", 190.430, 87.130],
    ["M9", 190.430, 89.130],
    ["M9", 190.430, 91.130],
    ["M9", 190.430, 93.130],
    ["M9", 175.430, 127.130],
    ["M9", 175.430, 129.130],
    ["M9", 175.430, 131.130],
    ["M9", 175.430, 133.130],
    ["M9", 175.430, 135.130],
    ["M9", 175.430, 137.130],
    ["M9", 175.430, 139.130],
    ["M9", 175.430, 141.130],
    ["M9", 175.430, 143.130],
    ["M9", 180.430, 127.130],
    ["M9", 180.430, 129.130],
    ["M9", 180.430, 131.130],
    ["M9", 180.430, 133.130],
    ["M9", 180.430, 135.130],
    ["M9", 180.430, 137.130],
    ["M9", 180.430, 139.130],
    ["M9", 180.430, 141.130],
    ["M9", 180.430, 143.130],
    ["M9", 185.430, 127.130],
    ["M9", 185.430, 129.130],
    ["M9", 185.430, 131.130],
    ["M9", 185.430, 133.130],
    ["M9", 185.430, 135.130],
    ["M9", 185.430, 137.130],
    ["M9", 185.430, 139.130],
    ["M9", 185.430, 141.130],
    ["M9", 185.430, 143.130],
    ["M9", 190.430, 127.130],
    ["M9", 190.430, 129.130],
    ["M9", 190.430, 131.130],
    ["M9", 190.430, 133.130],
    ["M9", 190.430, 135.130],
    ["M9", 190.430, 137.130],
    ["M9", 190.430, 139.130],
    ["M9", 190.430, 141.130],
    ["M9", 190.430, 143.130],
]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, and every register field lies in the low half of the word"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_rst_core.u_sync.stage1"]
modes  = ["func"]
reason = "core_rst_n is asynchronous at the pin and enters the three-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_req", "u_cdc.config_ack", "u_cdc.copy_request",
          "u_cdc.status_req", "u_cdc.status_ack", "u_cdc.status_need"]
reason = "request, acknowledge and copy-request levels of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_hold"]
to     = ["u_cdc.band_enable", "u_cdc.core_error", "u_cdc.floor", "u_cdc.smooth",
          "u_cdc.status_dirty", "u_cdc.step"]
reason = "configuration holding register, stable while the synchronized request is high and captured on its rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold"]
to     = ["u_cdc.status_drops", "u_cdc.status_error", "u_cdc.status_error_power",
          "u_cdc.status_ready", "u_cdc.status_updates"]
reason = "status holding register, stable while the synchronized request is high and captured on its rising edge"
