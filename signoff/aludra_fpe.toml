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
# (12.5 + 50 i, 12.5 + 50 j) um and VSS at (37.5 + 50 i, 37.5 + 50 j) um from the
# core origin. Written by scripts/bump_sources.py from the routed DEF
# (python3 scripts/bump_sources.py build/layout/final.def --config flow/config.mk).
[power]
sources.VDD = [
    ["M9", 7.930, 6.120],
    ["M9", 7.930, 8.120],
    ["M9", 7.930, 10.120],
    ["M9", 7.930, 12.120],
    ["M9", 7.930, 14.120],
    ["M9", 7.930, 16.120],
    ["M9", 7.930, 18.120],
    ["M9", 7.930, 20.120],
    ["M9", 7.930, 22.120],
    ["M9", 12.930, 6.120],
    ["M9", 12.930, 8.120],
    ["M9", 12.930, 10.120],
    ["M9", 12.930, 12.120],
    ["M9", 12.930, 14.120],
    ["M9", 12.930, 16.120],
    ["M9", 12.930, 18.120],
    ["M9", 12.930, 20.120],
    ["M9", 12.930, 22.120],
    ["M9", 17.930, 6.120],
    ["M9", 17.930, 8.120],
    ["M9", 17.930, 10.120],
    ["M9", 17.930, 12.120],
    ["M9", 17.930, 14.120],
    ["M9", 17.930, 16.120],
    ["M9", 17.930, 18.120],
    ["M9", 17.930, 20.120],
    ["M9", 17.930, 22.120],
    ["M9", 22.930, 6.120],
    ["M9", 22.930, 8.120],
    ["M9", 22.930, 10.120],
    ["M9", 22.930, 12.120],
    ["M9", 22.930, 14.120],
    ["M9", 22.930, 16.120],
    ["M9", 22.930, 18.120],
    ["M9", 22.930, 20.120],
    ["M9", 22.930, 22.120],
    ["M9", 7.930, 56.120],
    ["M9", 7.930, 58.120],
    ["M9", 7.930, 60.120],
    ["M9", 7.930, 62.120],
    ["M9", 7.930, 64.120],
    ["M9", 7.930, 66.120],
    ["M9", 7.930, 68.120],
    ["M9", 7.930, 70.120],
    ["M9", 7.930, 72.120],
    ["M9", 12.930, 56.120],
    ["M9", 12.930, 58.120],
    ["M9", 12.930, 60.120],
    ["M9", 12.930, 62.120],
    ["M9", 12.930, 64.120],
    ["M9", 12.930, 66.120],
    ["M9", 12.930, 68.120],
    ["M9", 12.930, 70.120],
    ["M9", 12.930, 72.120],
    ["M9", 17.930, 56.120],
    ["M9", 17.930, 58.120],
    ["M9", 17.930, 60.120],
    ["M9", 17.930, 62.120],
    ["M9", 17.930, 64.120],
    ["M9", 17.930, 66.120],
    ["M9", 17.930, 68.120],
    ["M9", 17.930, 70.120],
    ["M9", 17.930, 72.120],
    ["M9", 22.930, 56.120],
    ["M9", 22.930, 58.120],
    ["M9", 22.930, 60.120],
    ["M9", 22.930, 62.120],
    ["M9", 22.930, 64.120],
    ["M9", 22.930, 66.120],
    ["M9", 22.930, 68.120],
    ["M9", 22.930, 70.120],
    ["M9", 22.930, 72.120],
    ["M9", 7.930, 106.120],
    ["M9", 7.930, 108.120],
    ["M9", 7.930, 110.120],
    ["M9", 7.930, 112.120],
    ["M9", 7.930, 114.120],
    ["M9", 7.930, 116.120],
    ["M9", 7.930, 118.120],
    ["M9", 7.930, 120.120],
    ["M9", 7.930, 122.120],
    ["M9", 12.930, 106.120],
    ["M9", 12.930, 108.120],
    ["M9", 12.930, 110.120],
    ["M9", 12.930, 112.120],
    ["M9", 12.930, 114.120],
    ["M9", 12.930, 116.120],
    ["M9", 12.930, 118.120],
    ["M9", 12.930, 120.120],
    ["M9", 12.930, 122.120],
    ["M9", 17.930, 106.120],
    ["M9", 17.930, 108.120],
    ["M9", 17.930, 110.120],
    ["M9", 17.930, 112.120],
    ["M9", 17.930, 114.120],
    ["M9", 17.930, 116.120],
    ["M9", 17.930, 118.120],
    ["M9", 17.930, 120.120],
    ["M9", 17.930, 122.120],
    ["M9", 22.930, 106.120],
    ["M9", 22.930, 108.120],
    ["M9", 22.930, 110.120],
    ["M9", 22.930, 112.120],
    ["M9", 22.930, 114.120],
    ["M9", 22.930, 116.120],
    ["M9", 22.930, 118.120],
    ["M9", 22.930, 120.120],
    ["M9", 22.930, 122.120],
    ["M9", 57.930, 6.120],
    ["M9", 57.930, 8.120],
    ["M9", 57.930, 10.120],
    ["M9", 57.930, 12.120],
    ["M9", 57.930, 14.120],
    ["M9", 57.930, 16.120],
    ["M9", 57.930, 18.120],
    ["M9", 57.930, 20.120],
    ["M9", 57.930, 22.120],
    ["M9", 62.930, 6.120],
    ["M9", 62.930, 8.120],
    ["M9", 62.930, 10.120],
    ["M9", 62.930, 12.120],
    ["M9", 62.930, 14.120],
    ["M9", 62.930, 16.120],
    ["M9", 62.930, 18.120],
    ["M9", 62.930, 20.120],
    ["M9", 62.930, 22.120],
    ["M9", 67.930, 6.120],
    ["M9", 67.930, 8.120],
    ["M9", 67.930, 10.120],
    ["M9", 67.930, 12.120],
    ["M9", 67.930, 14.120],
    ["M9", 67.930, 16.120],
    ["M9", 67.930, 18.120],
    ["M9", 67.930, 20.120],
    ["M9", 67.930, 22.120],
    ["M9", 72.930, 6.120],
    ["M9", 72.930, 8.120],
    ["M9", 72.930, 10.120],
    ["M9", 72.930, 12.120],
    ["M9", 72.930, 14.120],
    ["M9", 72.930, 16.120],
    ["M9", 72.930, 18.120],
    ["M9", 72.930, 20.120],
    ["M9", 72.930, 22.120],
    ["M9", 57.930, 56.120],
    ["M9", 57.930, 58.120],
    ["M9", 57.930, 60.120],
    ["M9", 57.930, 62.120],
    ["M9", 57.930, 64.120],
    ["M9", 57.930, 66.120],
    ["M9", 57.930, 68.120],
    ["M9", 57.930, 70.120],
    ["M9", 57.930, 72.120],
    ["M9", 62.930, 56.120],
    ["M9", 62.930, 58.120],
    ["M9", 62.930, 60.120],
    ["M9", 62.930, 62.120],
    ["M9", 62.930, 64.120],
    ["M9", 62.930, 66.120],
    ["M9", 62.930, 68.120],
    ["M9", 62.930, 70.120],
    ["M9", 62.930, 72.120],
    ["M9", 67.930, 56.120],
    ["M9", 67.930, 58.120],
    ["M9", 67.930, 60.120],
    ["M9", 67.930, 62.120],
    ["M9", 67.930, 64.120],
    ["M9", 67.930, 66.120],
    ["M9", 67.930, 68.120],
    ["M9", 67.930, 70.120],
    ["M9", 67.930, 72.120],
    ["M9", 72.930, 56.120],
    ["M9", 72.930, 58.120],
    ["M9", 72.930, 60.120],
    ["M9", 72.930, 62.120],
    ["M9", 72.930, 64.120],
    ["M9", 72.930, 66.120],
    ["M9", 72.930, 68.120],
    ["M9", 72.930, 70.120],
    ["M9", 72.930, 72.120],
    ["M9", 57.930, 106.120],
    ["M9", 57.930, 108.120],
    ["M9", 57.930, 110.120],
    ["M9", 57.930, 112.120],
    ["M9", 57.930, 114.120],
    ["M9", 57.930, 116.120],
    ["M9", 57.930, 118.120],
    ["M9", 57.930, 120.120],
    ["M9", 57.930, 122.120],
    ["M9", 62.930, 106.120],
    ["M9", 62.930, 108.120],
    ["M9", 62.930, 110.120],
    ["M9", 62.930, 112.120],
    ["M9", 62.930, 114.120],
    ["M9", 62.930, 116.120],
    ["M9", 62.930, 118.120],
    ["M9", 62.930, 120.120],
    ["M9", 62.930, 122.120],
    ["M9", 67.930, 106.120],
    ["M9", 67.930, 108.120],
    ["M9", 67.930, 110.120],
    ["M9", 67.930, 112.120],
    ["M9", 67.930, 114.120],
    ["M9", 67.930, 116.120],
    ["M9", 67.930, 118.120],
    ["M9", 67.930, 120.120],
    ["M9", 67.930, 122.120],
    ["M9", 72.930, 106.120],
    ["M9", 72.930, 108.120],
    ["M9", 72.930, 110.120],
    ["M9", 72.930, 112.120],
    ["M9", 72.930, 114.120],
    ["M9", 72.930, 116.120],
    ["M9", 72.930, 118.120],
    ["M9", 72.930, 120.120],
    ["M9", 72.930, 122.120],
    ["M9", 107.930, 6.120],
    ["M9", 107.930, 8.120],
    ["M9", 107.930, 10.120],
    ["M9", 107.930, 12.120],
    ["M9", 107.930, 14.120],
    ["M9", 107.930, 16.120],
    ["M9", 107.930, 18.120],
    ["M9", 107.930, 20.120],
    ["M9", 107.930, 22.120],
    ["M9", 112.930, 6.120],
    ["M9", 112.930, 8.120],
    ["M9", 112.930, 10.120],
    ["M9", 112.930, 12.120],
    ["M9", 112.930, 14.120],
    ["M9", 112.930, 16.120],
    ["M9", 112.930, 18.120],
    ["M9", 112.930, 20.120],
    ["M9", 112.930, 22.120],
    ["M9", 117.930, 6.120],
    ["M9", 117.930, 8.120],
    ["M9", 117.930, 10.120],
    ["M9", 117.930, 12.120],
    ["M9", 117.930, 14.120],
    ["M9", 117.930, 16.120],
    ["M9", 117.930, 18.120],
    ["M9", 117.930, 20.120],
    ["M9", 117.930, 22.120],
    ["M9", 122.930, 6.120],
    ["M9", 122.930, 8.120],
    ["M9", 122.930, 10.120],
    ["M9", 122.930, 12.120],
    ["M9", 122.930, 14.120],
    ["M9", 122.930, 16.120],
    ["M9", 122.930, 18.120],
    ["M9", 122.930, 20.120],
    ["M9", 122.930, 22.120],
    ["M9", 107.930, 56.120],
    ["M9", 107.930, 58.120],
    ["M9", 107.930, 60.120],
    ["M9", 107.930, 62.120],
    ["M9", 107.930, 64.120],
    ["M9", 107.930, 66.120],
    ["M9", 107.930, 68.120],
    ["M9", 107.930, 70.120],
    ["M9", 107.930, 72.120],
    ["M9", 112.930, 56.120],
    ["M9", 112.930, 58.120],
    ["M9", 112.930, 60.120],
    ["M9", 112.930, 62.120],
    ["M9", 112.930, 64.120],
    ["M9", 112.930, 66.120],
    ["M9", 112.930, 68.120],
    ["M9", 112.930, 70.120],
    ["M9", 112.930, 72.120],
    ["M9", 117.930, 56.120],
    ["M9", 117.930, 58.120],
    ["M9", 117.930, 60.120],
    ["M9", 117.930, 62.120],
    ["M9", 117.930, 64.120],
    ["M9", 117.930, 66.120],
    ["M9", 117.930, 68.120],
    ["M9", 117.930, 70.120],
    ["M9", 117.930, 72.120],
    ["M9", 122.930, 56.120],
    ["M9", 122.930, 58.120],
    ["M9", 122.930, 60.120],
    ["M9", 122.930, 62.120],
    ["M9", 122.930, 64.120],
    ["M9", 122.930, 66.120],
    ["M9", 122.930, 68.120],
    ["M9", 122.930, 70.120],
    ["M9", 122.930, 72.120],
    ["M9", 107.930, 106.120],
    ["M9", 107.930, 108.120],
    ["M9", 107.930, 110.120],
    ["M9", 107.930, 112.120],
    ["M9", 107.930, 114.120],
    ["M9", 107.930, 116.120],
    ["M9", 107.930, 118.120],
    ["M9", 107.930, 120.120],
    ["M9", 107.930, 122.120],
    ["M9", 112.930, 106.120],
    ["M9", 112.930, 108.120],
    ["M9", 112.930, 110.120],
    ["M9", 112.930, 112.120],
    ["M9", 112.930, 114.120],
    ["M9", 112.930, 116.120],
    ["M9", 112.930, 118.120],
    ["M9", 112.930, 120.120],
    ["M9", 112.930, 122.120],
    ["M9", 117.930, 106.120],
    ["M9", 117.930, 108.120],
    ["M9", 117.930, 110.120],
    ["M9", 117.930, 112.120],
    ["M9", 117.930, 114.120],
    ["M9", 117.930, 116.120],
    ["M9", 117.930, 118.120],
    ["M9", 117.930, 120.120],
    ["M9", 117.930, 122.120],
    ["M9", 122.930, 106.120],
    ["M9", 122.930, 108.120],
    ["M9", 122.930, 110.120],
    ["M9", 122.930, 112.120],
    ["M9", 122.930, 114.120],
    ["M9", 122.930, 116.120],
    ["M9", 122.930, 118.120],
    ["M9", 122.930, 120.120],
    ["M9", 122.930, 122.120],
    ["M9", 157.930, 6.120],
    ["M9", 157.930, 8.120],
    ["M9", 157.930, 10.120],
    ["M9", 157.930, 12.120],
    ["M9", 157.930, 14.120],
    ["M9", 157.930, 16.120],
    ["M9", 157.930, 18.120],
    ["M9", 157.930, 20.120],
    ["M9", 157.930, 22.120],
    ["M9", 162.930, 6.120],
    ["M9", 162.930, 8.120],
    ["M9", 162.930, 10.120],
    ["M9", 162.930, 12.120],
    ["M9", 162.930, 14.120],
    ["M9", 162.930, 16.120],
    ["M9", 162.930, 18.120],
    ["M9", 162.930, 20.120],
    ["M9", 162.930, 22.120],
    ["M9", 167.930, 6.120],
    ["M9", 167.930, 8.120],
    ["M9", 167.930, 10.120],
    ["M9", 167.930, 12.120],
    ["M9", 167.930, 14.120],
    ["M9", 167.930, 16.120],
    ["M9", 167.930, 18.120],
    ["M9", 167.930, 20.120],
    ["M9", 167.930, 22.120],
    ["M9", 172.930, 6.120],
    ["M9", 172.930, 8.120],
    ["M9", 172.930, 10.120],
    ["M9", 172.930, 12.120],
    ["M9", 172.930, 14.120],
    ["M9", 172.930, 16.120],
    ["M9", 172.930, 18.120],
    ["M9", 172.930, 20.120],
    ["M9", 172.930, 22.120],
    ["M9", 157.930, 56.120],
    ["M9", 157.930, 58.120],
    ["M9", 157.930, 60.120],
    ["M9", 157.930, 62.120],
    ["M9", 157.930, 64.120],
    ["M9", 157.930, 66.120],
    ["M9", 157.930, 68.120],
    ["M9", 157.930, 70.120],
    ["M9", 157.930, 72.120],
    ["M9", 162.930, 56.120],
    ["M9", 162.930, 58.120],
    ["M9", 162.930, 60.120],
    ["M9", 162.930, 62.120],
    ["M9", 162.930, 64.120],
    ["M9", 162.930, 66.120],
    ["M9", 162.930, 68.120],
    ["M9", 162.930, 70.120],
    ["M9", 162.930, 72.120],
    ["M9", 167.930, 56.120],
    ["M9", 167.930, 58.120],
    ["M9", 167.930, 60.120],
    ["M9", 167.930, 62.120],
    ["M9", 167.930, 64.120],
    ["M9", 167.930, 66.120],
    ["M9", 167.930, 68.120],
    ["M9", 167.930, 70.120],
    ["M9", 167.930, 72.120],
    ["M9", 172.930, 56.120],
    ["M9", 172.930, 58.120],
    ["M9", 172.930, 60.120],
    ["M9", 172.930, 62.120],
    ["M9", 172.930, 64.120],
    ["M9", 172.930, 66.120],
    ["M9", 172.930, 68.120],
    ["M9", 172.930, 70.120],
    ["M9", 172.930, 72.120],
    ["M9", 157.930, 106.120],
    ["M9", 157.930, 108.120],
    ["M9", 157.930, 110.120],
    ["M9", 157.930, 112.120],
    ["M9", 157.930, 114.120],
    ["M9", 157.930, 116.120],
    ["M9", 157.930, 118.120],
    ["M9", 157.930, 120.120],
    ["M9", 157.930, 122.120],
    ["M9", 162.930, 106.120],
    ["M9", 162.930, 108.120],
    ["M9", 162.930, 110.120],
    ["M9", 162.930, 112.120],
    ["M9", 162.930, 114.120],
    ["M9", 162.930, 116.120],
    ["M9", 162.930, 118.120],
    ["M9", 162.930, 120.120],
    ["M9", 162.930, 122.120],
    ["M9", 167.930, 106.120],
    ["M9", 167.930, 108.120],
    ["M9", 167.930, 110.120],
    ["M9", 167.930, 112.120],
    ["M9", 167.930, 114.120],
    ["M9", 167.930, 116.120],
    ["M9", 167.930, 118.120],
    ["M9", 167.930, 120.120],
    ["M9", 167.930, 122.120],
    ["M9", 172.930, 106.120],
    ["M9", 172.930, 108.120],
    ["M9", 172.930, 110.120],
    ["M9", 172.930, 112.120],
    ["M9", 172.930, 114.120],
    ["M9", 172.930, 116.120],
    ["M9", 172.930, 118.120],
    ["M9", 172.930, 120.120],
    ["M9", 172.930, 122.120],
    ["M9", 207.930, 6.120],
    ["M9", 207.930, 8.120],
    ["M9", 207.930, 10.120],
    ["M9", 207.930, 12.120],
    ["M9", 207.930, 14.120],
    ["M9", 207.930, 16.120],
    ["M9", 207.930, 18.120],
    ["M9", 207.930, 20.120],
    ["M9", 207.930, 22.120],
    ["M9", 212.930, 6.120],
    ["M9", 212.930, 8.120],
    ["M9", 212.930, 10.120],
    ["M9", 212.930, 12.120],
    ["M9", 212.930, 14.120],
    ["M9", 212.930, 16.120],
    ["M9", 212.930, 18.120],
    ["M9", 212.930, 20.120],
    ["M9", 212.930, 22.120],
    ["M9", 207.930, 56.120],
    ["M9", 207.930, 58.120],
    ["M9", 207.930, 60.120],
    ["M9", 207.930, 62.120],
    ["M9", 207.930, 64.120],
    ["M9", 207.930, 66.120],
    ["M9", 207.930, 68.120],
    ["M9", 207.930, 70.120],
    ["M9", 207.930, 72.120],
    ["M9", 212.930, 56.120],
    ["M9", 212.930, 58.120],
    ["M9", 212.930, 60.120],
    ["M9", 212.930, 62.120],
    ["M9", 212.930, 64.120],
    ["M9", 212.930, 66.120],
    ["M9", 212.930, 68.120],
    ["M9", 212.930, 70.120],
    ["M9", 212.930, 72.120],
    ["M9", 207.930, 106.120],
    ["M9", 207.930, 108.120],
    ["M9", 207.930, 110.120],
    ["M9", 207.930, 112.120],
    ["M9", 207.930, 114.120],
    ["M9", 207.930, 116.120],
    ["M9", 207.930, 118.120],
    ["M9", 207.930, 120.120],
    ["M9", 207.930, 122.120],
    ["M9", 212.930, 106.120],
    ["M9", 212.930, 108.120],
    ["M9", 212.930, 110.120],
    ["M9", 212.930, 112.120],
    ["M9", 212.930, 114.120],
    ["M9", 212.930, 116.120],
    ["M9", 212.930, 118.120],
    ["M9", 212.930, 120.120],
    ["M9", 212.930, 122.120],
]
sources.VSS = [
    ["M9", 35.430, 31.120],
    ["M9", 35.430, 33.120],
    ["M9", 35.430, 35.120],
    ["M9", 35.430, 37.120],
    ["M9", 35.430, 39.120],
    ["M9", 35.430, 41.120],
    ["M9", 35.430, 43.120],
    ["M9", 35.430, 45.120],
    ["M9", 35.430, 47.120],
    ["M9", 40.430, 31.120],
    ["M9", 40.430, 33.120],
    ["M9", 40.430, 35.120],
    ["M9", 40.430, 37.120],
    ["M9", 40.430, 39.120],
    ["M9", 40.430, 41.120],
    ["M9", 40.430, 43.120],
    ["M9", 40.430, 45.120],
    ["M9", 40.430, 47.120],
    ["M9", 45.430, 31.120],
    ["M9", 45.430, 33.120],
    ["M9", 45.430, 35.120],
    ["M9", 45.430, 37.120],
    ["M9", 45.430, 39.120],
    ["M9", 45.430, 41.120],
    ["M9", 45.430, 43.120],
    ["M9", 45.430, 45.120],
    ["M9", 45.430, 47.120],
    ["M9", 35.430, 81.120],
    ["M9", 35.430, 83.120],
    ["M9", 35.430, 85.120],
    ["M9", 35.430, 87.120],
    ["M9", 35.430, 89.120],
    ["M9", 35.430, 91.120],
    ["M9", 35.430, 93.120],
    ["M9", 35.430, 95.120],
    ["M9", 35.430, 97.120],
    ["M9", 40.430, 81.120],
    ["M9", 40.430, 83.120],
    ["M9", 40.430, 85.120],
    ["M9", 40.430, 87.120],
    ["M9", 40.430, 89.120],
    ["M9", 40.430, 91.120],
    ["M9", 40.430, 93.120],
    ["M9", 40.430, 95.120],
    ["M9", 40.430, 97.120],
    ["M9", 45.430, 81.120],
    ["M9", 45.430, 83.120],
    ["M9", 45.430, 85.120],
    ["M9", 45.430, 87.120],
    ["M9", 45.430, 89.120],
    ["M9", 45.430, 91.120],
    ["M9", 45.430, 93.120],
    ["M9", 45.430, 95.120],
    ["M9", 45.430, 97.120],
    ["M9", 35.430, 131.120],
    ["M9", 35.430, 133.140],
    ["M9", 35.430, 135.160],
    ["M9", 35.430, 137.180],
    ["M9", 35.430, 139.200],
    ["M9", 35.430, 141.220],
    ["M9", 35.430, 143.240],
    ["M9", 35.430, 145.260],
    ["M9", 40.430, 131.120],
    ["M9", 40.430, 133.140],
    ["M9", 40.430, 135.160],
    ["M9", 40.430, 137.180],
    ["M9", 40.430, 139.200],
    ["M9", 40.430, 141.220],
    ["M9", 40.430, 143.240],
    ["M9", 40.430, 145.260],
    ["M9", 45.430, 131.120],
    ["M9", 45.430, 133.140],
    ["M9", 45.430, 135.160],
    ["M9", 45.430, 137.180],
    ["M9", 45.430, 139.200],
    ["M9", 45.430, 141.220],
    ["M9", 45.430, 143.240],
    ["M9", 45.430, 145.260],
    ["M9", 85.430, 31.120],
    ["M9", 85.430, 33.120],
    ["M9", 85.430, 35.120],
    ["M9", 85.430, 37.120],
    ["M9", 85.430, 39.120],
    ["M9", 85.430, 41.120],
    ["M9", 85.430, 43.120],
    ["M9", 85.430, 45.120],
    ["M9", 85.430, 47.120],
    ["M9", 90.430, 31.120],
    ["M9", 90.430, 33.120],
    ["M9", 90.430, 35.120],
    ["M9", 90.430, 37.120],
    ["M9", 90.430, 39.120],
    ["M9", 90.430, 41.120],
    ["M9", 90.430, 43.120],
    ["M9", 90.430, 45.120],
    ["M9", 90.430, 47.120],
    ["M9", 95.430, 31.120],
    ["M9", 95.430, 33.120],
    ["M9", 95.430, 35.120],
    ["M9", 95.430, 37.120],
    ["M9", 95.430, 39.120],
    ["M9", 95.430, 41.120],
    ["M9", 95.430, 43.120],
    ["M9", 95.430, 45.120],
    ["M9", 95.430, 47.120],
    ["M9", 85.430, 81.120],
    ["M9", 85.430, 83.120],
    ["M9", 85.430, 85.120],
    ["M9", 85.430, 87.120],
    ["M9", 85.430, 89.120],
    ["M9", 85.430, 91.120],
    ["M9", 85.430, 93.120],
    ["M9", 85.430, 95.120],
    ["M9", 85.430, 97.120],
    ["M9", 90.430, 81.120],
    ["M9", 90.430, 83.120],
    ["M9", 90.430, 85.120],
    ["M9", 90.430, 87.120],
    ["M9", 90.430, 89.120],
    ["M9", 90.430, 91.120],
    ["M9", 90.430, 93.120],
    ["M9", 90.430, 95.120],
    ["M9", 90.430, 97.120],
    ["M9", 95.430, 81.120],
    ["M9", 95.430, 83.120],
    ["M9", 95.430, 85.120],
    ["M9", 95.430, 87.120],
    ["M9", 95.430, 89.120],
    ["M9", 95.430, 91.120],
    ["M9", 95.430, 93.120],
    ["M9", 95.430, 95.120],
    ["M9", 95.430, 97.120],
    ["M9", 85.430, 131.120],
    ["M9", 85.430, 133.140],
    ["M9", 85.430, 135.160],
    ["M9", 85.430, 137.180],
    ["M9", 85.430, 139.200],
    ["M9", 85.430, 141.220],
    ["M9", 85.430, 143.240],
    ["M9", 85.430, 145.260],
    ["M9", 90.430, 131.120],
    ["M9", 90.430, 133.140],
    ["M9", 90.430, 135.160],
    ["M9", 90.430, 137.180],
    ["M9", 90.430, 139.200],
    ["M9", 90.430, 141.220],
    ["M9", 90.430, 143.240],
    ["M9", 90.430, 145.260],
    ["M9", 95.430, 131.120],
    ["M9", 95.430, 133.140],
    ["M9", 95.430, 135.160],
    ["M9", 95.430, 137.180],
    ["M9", 95.430, 139.200],
    ["M9", 95.430, 141.220],
    ["M9", 95.430, 143.240],
    ["M9", 95.430, 145.260],
    ["M9", 135.430, 31.120],
    ["M9", 135.430, 33.120],
    ["M9", 135.430, 35.120],
    ["M9", 135.430, 37.120],
    ["M9", 135.430, 39.120],
    ["M9", 135.430, 41.120],
    ["M9", 135.430, 43.120],
    ["M9", 135.430, 45.120],
    ["M9", 135.430, 47.120],
    ["M9", 140.430, 31.120],
    ["M9", 140.430, 33.120],
    ["M9", 140.430, 35.120],
    ["M9", 140.430, 37.120],
    ["M9", 140.430, 39.120],
    ["M9", 140.430, 41.120],
    ["M9", 140.430, 43.120],
    ["M9", 140.430, 45.120],
    ["M9", 140.430, 47.120],
    ["M9", 145.430, 31.120],
    ["M9", 145.430, 33.120],
    ["M9", 145.430, 35.120],
    ["M9", 145.430, 37.120],
    ["M9", 145.430, 39.120],
    ["M9", 145.430, 41.120],
    ["M9", 145.430, 43.120],
    ["M9", 145.430, 45.120],
    ["M9", 145.430, 47.120],
    ["M9", 135.430, 81.120],
    ["M9", 135.430, 83.120],
    ["M9", 135.430, 85.120],
    ["M9", 135.430, 87.120],
    ["M9", 135.430, 89.120],
    ["M9", 135.430, 91.120],
    ["M9", 135.430, 93.120],
    ["M9", 135.430, 95.120],
    ["M9", 135.430, 97.120],
    ["M9", 140.430, 81.120],
    ["M9", 140.430, 83.120],
    ["M9", 140.430, 85.120],
    ["M9", 140.430, 87.120],
    ["M9", 140.430, 89.120],
    ["M9", 140.430, 91.120],
    ["M9", 140.430, 93.120],
    ["M9", 140.430, 95.120],
    ["M9", 140.430, 97.120],
    ["M9", 145.430, 81.120],
    ["M9", 145.430, 83.120],
    ["M9", 145.430, 85.120],
    ["M9", 145.430, 87.120],
    ["M9", 145.430, 89.120],
    ["M9", 145.430, 91.120],
    ["M9", 145.430, 93.120],
    ["M9", 145.430, 95.120],
    ["M9", 145.430, 97.120],
    ["M9", 135.430, 131.120],
    ["M9", 135.430, 133.140],
    ["M9", 135.430, 135.160],
    ["M9", 135.430, 137.180],
    ["M9", 135.430, 139.200],
    ["M9", 135.430, 141.220],
    ["M9", 135.430, 143.240],
    ["M9", 135.430, 145.260],
    ["M9", 140.430, 131.120],
    ["M9", 140.430, 133.140],
    ["M9", 140.430, 135.160],
    ["M9", 140.430, 137.180],
    ["M9", 140.430, 139.200],
    ["M9", 140.430, 141.220],
    ["M9", 140.430, 143.240],
    ["M9", 140.430, 145.260],
    ["M9", 145.430, 131.120],
    ["M9", 145.430, 133.140],
    ["M9", 145.430, 135.160],
    ["M9", 145.430, 137.180],
    ["M9", 145.430, 139.200],
    ["M9", 145.430, 141.220],
    ["M9", 145.430, 143.240],
    ["M9", 145.430, 145.260],
    ["M9", 185.430, 31.120],
    ["M9", 185.430, 33.120],
    ["M9", 185.430, 35.120],
    ["M9", 185.430, 37.120],
    ["M9", 185.430, 39.120],
    ["M9", 185.430, 41.120],
    ["M9", 185.430, 43.120],
    ["M9", 185.430, 45.120],
    ["M9", 185.430, 47.120],
    ["M9", 190.430, 31.120],
    ["M9", 190.430, 33.120],
    ["M9", 190.430, 35.120],
    ["M9", 190.430, 37.120],
    ["M9", 190.430, 39.120],
    ["M9", 190.430, 41.120],
    ["M9", 190.430, 43.120],
    ["M9", 190.430, 45.120],
    ["M9", 190.430, 47.120],
    ["M9", 195.430, 31.120],
    ["M9", 195.430, 33.120],
    ["M9", 195.430, 35.120],
    ["M9", 195.430, 37.120],
    ["M9", 195.430, 39.120],
    ["M9", 195.430, 41.120],
    ["M9", 195.430, 43.120],
    ["M9", 195.430, 45.120],
    ["M9", 195.430, 47.120],
    ["M9", 185.430, 81.120],
    ["M9", 185.430, 83.120],
    ["M9", 185.430, 85.120],
    ["M9", 185.430, 87.120],
    ["M9", 185.430, 89.120],
    ["M9", 185.430, 91.120],
    ["M9", 185.430, 93.120],
    ["M9", 185.430, 95.120],
    ["M9", 185.430, 97.120],
    ["M9", 190.430, 81.120],
    ["M9", 190.430, 83.120],
    ["M9", 190.430, 85.120],
    ["M9", 190.430, 87.120],
    ["M9", 190.430, 89.120],
    ["M9", 190.430, 91.120],
    ["M9", 190.430, 93.120],
    ["M9", 190.430, 95.120],
    ["M9", 190.430, 97.120],
    ["M9", 195.430, 81.120],
    ["M9", 195.430, 83.120],
    ["M9", 195.430, 85.120],
    ["M9", 195.430, 87.120],
    ["M9", 195.430, 89.120],
    ["M9", 195.430, 91.120],
    ["M9", 195.430, 93.120],
    ["M9", 195.430, 95.120],
    ["M9", 195.430, 97.120],
    ["M9", 185.430, 131.120],
    ["M9", 185.430, 133.140],
    ["M9", 185.430, 135.160],
    ["M9", 185.430, 137.180],
    ["M9", 185.430, 139.200],
    ["M9", 185.430, 141.220],
    ["M9", 185.430, 143.240],
    ["M9", 185.430, 145.260],
    ["M9", 190.430, 131.120],
    ["M9", 190.430, 133.140],
    ["M9", 190.430, 135.160],
    ["M9", 190.430, 137.180],
    ["M9", 190.430, 139.200],
    ["M9", 190.430, 141.220],
    ["M9", 190.430, 143.240],
    ["M9", 190.430, 145.260],
    ["M9", 195.430, 131.120],
    ["M9", 195.430, 133.140],
    ["M9", 195.430, 135.160],
    ["M9", 195.430, 137.180],
    ["M9", 195.430, 139.200],
    ["M9", 195.430, 141.220],
    ["M9", 195.430, 143.240],
    ["M9", 195.430, 145.260],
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
