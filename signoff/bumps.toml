# ------------------------------------------------------------------
# bumps.toml  Bump feeds of the block's 3:2 outline
# ------------------------------------------------------------------

# Each bump is fed over its 16 um pad on the M9 straps of its rail, VDD at
# (6.515 + 50 i, 21.01 + 50 j) um and VSS at (31.515 + 50 i, 21.01 + 50 j) um from
# the core origin, rows and columns centred on the core. A strap is fed only where
# its overlap with the pad holds a via of the pad (the technology LEF's generated
# via between M9 and the pad layer), on a line at the middle of that room. Written
# by scripts/bump_sources.py from the placed DEF, whose grid is the routed one
# (python3 scripts/bump_sources.py build/layout/placed.def --config flow/config.mk
# --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef);
# make check-bumps compares this file with the script's output.
[power]
mode = "func"        # the workload runs in func, never in shift
sources.VDD = [
    ["M9", 7.930, 14.657],
    ["M9", 7.930, 16.650],
    ["M9", 7.930, 18.644],
    ["M9", 7.930, 20.637],
    ["M9", 7.930, 22.630],
    ["M9", 7.930, 24.623],
    ["M9", 7.930, 26.617],
    ["M9", 7.930, 28.610],
    ["M9", 7.930, 30.603],
    ["M9", 12.930, 14.657],
    ["M9", 12.930, 16.650],
    ["M9", 12.930, 18.644],
    ["M9", 12.930, 20.637],
    ["M9", 12.930, 22.630],
    ["M9", 12.930, 24.623],
    ["M9", 12.930, 26.617],
    ["M9", 12.930, 28.610],
    ["M9", 12.930, 30.603],
    ["M9", 7.930, 64.657],
    ["M9", 7.930, 66.650],
    ["M9", 7.930, 68.643],
    ["M9", 7.930, 70.637],
    ["M9", 7.930, 72.630],
    ["M9", 7.930, 74.623],
    ["M9", 7.930, 76.617],
    ["M9", 7.930, 78.610],
    ["M9", 7.930, 80.603],
    ["M9", 12.930, 64.657],
    ["M9", 12.930, 66.650],
    ["M9", 12.930, 68.643],
    ["M9", 12.930, 70.637],
    ["M9", 12.930, 72.630],
    ["M9", 12.930, 74.623],
    ["M9", 12.930, 76.617],
    ["M9", 12.930, 78.610],
    ["M9", 12.930, 80.603],
    ["M9", 7.930, 114.657],
    ["M9", 7.930, 116.650],
    ["M9", 7.930, 118.644],
    ["M9", 7.930, 120.637],
    ["M9", 7.930, 122.630],
    ["M9", 7.930, 124.623],
    ["M9", 7.930, 126.617],
    ["M9", 7.930, 128.610],
    ["M9", 7.930, 130.603],
    ["M9", 12.930, 114.657],
    ["M9", 12.930, 116.650],
    ["M9", 12.930, 118.644],
    ["M9", 12.930, 120.637],
    ["M9", 12.930, 122.630],
    ["M9", 12.930, 124.623],
    ["M9", 12.930, 126.617],
    ["M9", 12.930, 128.610],
    ["M9", 12.930, 130.603],
    ["M9", 52.930, 14.657],
    ["M9", 52.930, 16.650],
    ["M9", 52.930, 18.644],
    ["M9", 52.930, 20.637],
    ["M9", 52.930, 22.630],
    ["M9", 52.930, 24.623],
    ["M9", 52.930, 26.617],
    ["M9", 52.930, 28.610],
    ["M9", 52.930, 30.603],
    ["M9", 57.930, 14.657],
    ["M9", 57.930, 16.650],
    ["M9", 57.930, 18.644],
    ["M9", 57.930, 20.637],
    ["M9", 57.930, 22.630],
    ["M9", 57.930, 24.623],
    ["M9", 57.930, 26.617],
    ["M9", 57.930, 28.610],
    ["M9", 57.930, 30.603],
    ["M9", 62.930, 14.657],
    ["M9", 62.930, 16.650],
    ["M9", 62.930, 18.644],
    ["M9", 62.930, 20.637],
    ["M9", 62.930, 22.630],
    ["M9", 62.930, 24.623],
    ["M9", 62.930, 26.617],
    ["M9", 62.930, 28.610],
    ["M9", 62.930, 30.603],
    ["M9", 52.930, 64.657],
    ["M9", 52.930, 66.650],
    ["M9", 52.930, 68.643],
    ["M9", 52.930, 70.637],
    ["M9", 52.930, 72.630],
    ["M9", 52.930, 74.623],
    ["M9", 52.930, 76.617],
    ["M9", 52.930, 78.610],
    ["M9", 52.930, 80.603],
    ["M9", 57.930, 64.657],
    ["M9", 57.930, 66.650],
    ["M9", 57.930, 68.643],
    ["M9", 57.930, 70.637],
    ["M9", 57.930, 72.630],
    ["M9", 57.930, 74.623],
    ["M9", 57.930, 76.617],
    ["M9", 57.930, 78.610],
    ["M9", 57.930, 80.603],
    ["M9", 62.930, 64.657],
    ["M9", 62.930, 66.650],
    ["M9", 62.930, 68.643],
    ["M9", 62.930, 70.637],
    ["M9", 62.930, 72.630],
    ["M9", 62.930, 74.623],
    ["M9", 62.930, 76.617],
    ["M9", 62.930, 78.610],
    ["M9", 62.930, 80.603],
    ["M9", 52.930, 114.657],
    ["M9", 52.930, 116.650],
    ["M9", 52.930, 118.644],
    ["M9", 52.930, 120.637],
    ["M9", 52.930, 122.630],
    ["M9", 52.930, 124.623],
    ["M9", 52.930, 126.617],
    ["M9", 52.930, 128.610],
    ["M9", 52.930, 130.603],
    ["M9", 57.930, 114.657],
    ["M9", 57.930, 116.650],
    ["M9", 57.930, 118.644],
    ["M9", 57.930, 120.637],
    ["M9", 57.930, 122.630],
    ["M9", 57.930, 124.623],
    ["M9", 57.930, 126.617],
    ["M9", 57.930, 128.610],
    ["M9", 57.930, 130.603],
    ["M9", 62.930, 114.657],
    ["M9", 62.930, 116.650],
    ["M9", 62.930, 118.644],
    ["M9", 62.930, 120.637],
    ["M9", 62.930, 122.630],
    ["M9", 62.930, 124.623],
    ["M9", 62.930, 126.617],
    ["M9", 62.930, 128.610],
    ["M9", 62.930, 130.603],
    ["M9", 102.930, 14.657],
    ["M9", 102.930, 16.650],
    ["M9", 102.930, 18.644],
    ["M9", 102.930, 20.637],
    ["M9", 102.930, 22.630],
    ["M9", 102.930, 24.623],
    ["M9", 102.930, 26.617],
    ["M9", 102.930, 28.610],
    ["M9", 102.930, 30.603],
    ["M9", 107.930, 14.657],
    ["M9", 107.930, 16.650],
    ["M9", 107.930, 18.644],
    ["M9", 107.930, 20.637],
    ["M9", 107.930, 22.630],
    ["M9", 107.930, 24.623],
    ["M9", 107.930, 26.617],
    ["M9", 107.930, 28.610],
    ["M9", 107.930, 30.603],
    ["M9", 112.930, 14.657],
    ["M9", 112.930, 16.650],
    ["M9", 112.930, 18.644],
    ["M9", 112.930, 20.637],
    ["M9", 112.930, 22.630],
    ["M9", 112.930, 24.623],
    ["M9", 112.930, 26.617],
    ["M9", 112.930, 28.610],
    ["M9", 112.930, 30.603],
    ["M9", 102.930, 64.657],
    ["M9", 102.930, 66.650],
    ["M9", 102.930, 68.643],
    ["M9", 102.930, 70.637],
    ["M9", 102.930, 72.630],
    ["M9", 102.930, 74.623],
    ["M9", 102.930, 76.617],
    ["M9", 102.930, 78.610],
    ["M9", 102.930, 80.603],
    ["M9", 107.930, 64.657],
    ["M9", 107.930, 66.650],
    ["M9", 107.930, 68.643],
    ["M9", 107.930, 70.637],
    ["M9", 107.930, 72.630],
    ["M9", 107.930, 74.623],
    ["M9", 107.930, 76.617],
    ["M9", 107.930, 78.610],
    ["M9", 107.930, 80.603],
    ["M9", 112.930, 64.657],
    ["M9", 112.930, 66.650],
    ["M9", 112.930, 68.643],
    ["M9", 112.930, 70.637],
    ["M9", 112.930, 72.630],
    ["M9", 112.930, 74.623],
    ["M9", 112.930, 76.617],
    ["M9", 112.930, 78.610],
    ["M9", 112.930, 80.603],
    ["M9", 102.930, 114.657],
    ["M9", 102.930, 116.650],
    ["M9", 102.930, 118.644],
    ["M9", 102.930, 120.637],
    ["M9", 102.930, 122.630],
    ["M9", 102.930, 124.623],
    ["M9", 102.930, 126.617],
    ["M9", 102.930, 128.610],
    ["M9", 102.930, 130.603],
    ["M9", 107.930, 114.657],
    ["M9", 107.930, 116.650],
    ["M9", 107.930, 118.644],
    ["M9", 107.930, 120.637],
    ["M9", 107.930, 122.630],
    ["M9", 107.930, 124.623],
    ["M9", 107.930, 126.617],
    ["M9", 107.930, 128.610],
    ["M9", 107.930, 130.603],
    ["M9", 112.930, 114.657],
    ["M9", 112.930, 116.650],
    ["M9", 112.930, 118.644],
    ["M9", 112.930, 120.637],
    ["M9", 112.930, 122.630],
    ["M9", 112.930, 124.623],
    ["M9", 112.930, 126.617],
    ["M9", 112.930, 128.610],
    ["M9", 112.930, 130.603],
    ["M9", 152.930, 14.657],
    ["M9", 152.930, 16.650],
    ["M9", 152.930, 18.644],
    ["M9", 152.930, 20.637],
    ["M9", 152.930, 22.630],
    ["M9", 152.930, 24.623],
    ["M9", 152.930, 26.617],
    ["M9", 152.930, 28.610],
    ["M9", 152.930, 30.603],
    ["M9", 157.930, 14.657],
    ["M9", 157.930, 16.650],
    ["M9", 157.930, 18.644],
    ["M9", 157.930, 20.637],
    ["M9", 157.930, 22.630],
    ["M9", 157.930, 24.623],
    ["M9", 157.930, 26.617],
    ["M9", 157.930, 28.610],
    ["M9", 157.930, 30.603],
    ["M9", 162.930, 14.657],
    ["M9", 162.930, 16.650],
    ["M9", 162.930, 18.644],
    ["M9", 162.930, 20.637],
    ["M9", 162.930, 22.630],
    ["M9", 162.930, 24.623],
    ["M9", 162.930, 26.617],
    ["M9", 162.930, 28.610],
    ["M9", 162.930, 30.603],
    ["M9", 152.930, 64.657],
    ["M9", 152.930, 66.650],
    ["M9", 152.930, 68.643],
    ["M9", 152.930, 70.637],
    ["M9", 152.930, 72.630],
    ["M9", 152.930, 74.623],
    ["M9", 152.930, 76.617],
    ["M9", 152.930, 78.610],
    ["M9", 152.930, 80.603],
    ["M9", 157.930, 64.657],
    ["M9", 157.930, 66.650],
    ["M9", 157.930, 68.643],
    ["M9", 157.930, 70.637],
    ["M9", 157.930, 72.630],
    ["M9", 157.930, 74.623],
    ["M9", 157.930, 76.617],
    ["M9", 157.930, 78.610],
    ["M9", 157.930, 80.603],
    ["M9", 162.930, 64.657],
    ["M9", 162.930, 66.650],
    ["M9", 162.930, 68.643],
    ["M9", 162.930, 70.637],
    ["M9", 162.930, 72.630],
    ["M9", 162.930, 74.623],
    ["M9", 162.930, 76.617],
    ["M9", 162.930, 78.610],
    ["M9", 162.930, 80.603],
    ["M9", 152.930, 114.657],
    ["M9", 152.930, 116.650],
    ["M9", 152.930, 118.644],
    ["M9", 152.930, 120.637],
    ["M9", 152.930, 122.630],
    ["M9", 152.930, 124.623],
    ["M9", 152.930, 126.617],
    ["M9", 152.930, 128.610],
    ["M9", 152.930, 130.603],
    ["M9", 157.930, 114.657],
    ["M9", 157.930, 116.650],
    ["M9", 157.930, 118.644],
    ["M9", 157.930, 120.637],
    ["M9", 157.930, 122.630],
    ["M9", 157.930, 124.623],
    ["M9", 157.930, 126.617],
    ["M9", 157.930, 128.610],
    ["M9", 157.930, 130.603],
    ["M9", 162.930, 114.657],
    ["M9", 162.930, 116.650],
    ["M9", 162.930, 118.644],
    ["M9", 162.930, 120.637],
    ["M9", 162.930, 122.630],
    ["M9", 162.930, 124.623],
    ["M9", 162.930, 126.617],
    ["M9", 162.930, 128.610],
    ["M9", 162.930, 130.603],
    ["M9", 202.930, 14.657],
    ["M9", 202.930, 16.650],
    ["M9", 202.930, 18.644],
    ["M9", 202.930, 20.637],
    ["M9", 202.930, 22.630],
    ["M9", 202.930, 24.623],
    ["M9", 202.930, 26.617],
    ["M9", 202.930, 28.610],
    ["M9", 202.930, 30.603],
    ["M9", 207.930, 14.657],
    ["M9", 207.930, 16.650],
    ["M9", 207.930, 18.644],
    ["M9", 207.930, 20.637],
    ["M9", 207.930, 22.630],
    ["M9", 207.930, 24.623],
    ["M9", 207.930, 26.617],
    ["M9", 207.930, 28.610],
    ["M9", 207.930, 30.603],
    ["M9", 212.930, 14.657],
    ["M9", 212.930, 16.650],
    ["M9", 212.930, 18.644],
    ["M9", 212.930, 20.637],
    ["M9", 212.930, 22.630],
    ["M9", 212.930, 24.623],
    ["M9", 212.930, 26.617],
    ["M9", 212.930, 28.610],
    ["M9", 212.930, 30.603],
    ["M9", 202.930, 64.657],
    ["M9", 202.930, 66.650],
    ["M9", 202.930, 68.643],
    ["M9", 202.930, 70.637],
    ["M9", 202.930, 72.630],
    ["M9", 202.930, 74.623],
    ["M9", 202.930, 76.617],
    ["M9", 202.930, 78.610],
    ["M9", 202.930, 80.603],
    ["M9", 207.930, 64.657],
    ["M9", 207.930, 66.650],
    ["M9", 207.930, 68.643],
    ["M9", 207.930, 70.637],
    ["M9", 207.930, 72.630],
    ["M9", 207.930, 74.623],
    ["M9", 207.930, 76.617],
    ["M9", 207.930, 78.610],
    ["M9", 207.930, 80.603],
    ["M9", 212.930, 64.657],
    ["M9", 212.930, 66.650],
    ["M9", 212.930, 68.643],
    ["M9", 212.930, 70.637],
    ["M9", 212.930, 72.630],
    ["M9", 212.930, 74.623],
    ["M9", 212.930, 76.617],
    ["M9", 212.930, 78.610],
    ["M9", 212.930, 80.603],
    ["M9", 202.930, 114.657],
    ["M9", 202.930, 116.650],
    ["M9", 202.930, 118.644],
    ["M9", 202.930, 120.637],
    ["M9", 202.930, 122.630],
    ["M9", 202.930, 124.623],
    ["M9", 202.930, 126.617],
    ["M9", 202.930, 128.610],
    ["M9", 202.930, 130.603],
    ["M9", 207.930, 114.657],
    ["M9", 207.930, 116.650],
    ["M9", 207.930, 118.644],
    ["M9", 207.930, 120.637],
    ["M9", 207.930, 122.630],
    ["M9", 207.930, 124.623],
    ["M9", 207.930, 126.617],
    ["M9", 207.930, 128.610],
    ["M9", 207.930, 130.603],
    ["M9", 212.930, 114.657],
    ["M9", 212.930, 116.650],
    ["M9", 212.930, 118.644],
    ["M9", 212.930, 120.637],
    ["M9", 212.930, 122.630],
    ["M9", 212.930, 124.623],
    ["M9", 212.930, 126.617],
    ["M9", 212.930, 128.610],
    ["M9", 212.930, 130.603],
]
sources.VSS = [
    ["M9", 26.193, 14.657],
    ["M9", 26.193, 16.650],
    ["M9", 26.193, 18.644],
    ["M9", 26.193, 20.637],
    ["M9", 26.193, 22.630],
    ["M9", 26.193, 24.623],
    ["M9", 26.193, 26.617],
    ["M9", 26.193, 28.610],
    ["M9", 26.193, 30.603],
    ["M9", 30.430, 14.657],
    ["M9", 30.430, 16.650],
    ["M9", 30.430, 18.644],
    ["M9", 30.430, 20.637],
    ["M9", 30.430, 22.630],
    ["M9", 30.430, 24.623],
    ["M9", 30.430, 26.617],
    ["M9", 30.430, 28.610],
    ["M9", 30.430, 30.603],
    ["M9", 35.430, 14.657],
    ["M9", 35.430, 16.650],
    ["M9", 35.430, 18.644],
    ["M9", 35.430, 20.637],
    ["M9", 35.430, 22.630],
    ["M9", 35.430, 24.623],
    ["M9", 35.430, 26.617],
    ["M9", 35.430, 28.610],
    ["M9", 35.430, 30.603],
    ["M9", 40.430, 14.657],
    ["M9", 40.430, 16.650],
    ["M9", 40.430, 18.644],
    ["M9", 40.430, 20.637],
    ["M9", 40.430, 22.630],
    ["M9", 40.430, 24.623],
    ["M9", 40.430, 26.617],
    ["M9", 40.430, 28.610],
    ["M9", 40.430, 30.603],
    ["M9", 26.193, 64.657],
    ["M9", 26.193, 66.650],
    ["M9", 26.193, 68.643],
    ["M9", 26.193, 70.637],
    ["M9", 26.193, 72.630],
    ["M9", 26.193, 74.623],
    ["M9", 26.193, 76.617],
    ["M9", 26.193, 78.610],
    ["M9", 26.193, 80.603],
    ["M9", 30.430, 64.657],
    ["M9", 30.430, 66.650],
    ["M9", 30.430, 68.643],
    ["M9", 30.430, 70.637],
    ["M9", 30.430, 72.630],
    ["M9", 30.430, 74.623],
    ["M9", 30.430, 76.617],
    ["M9", 30.430, 78.610],
    ["M9", 30.430, 80.603],
    ["M9", 35.430, 64.657],
    ["M9", 35.430, 66.650],
    ["M9", 35.430, 68.643],
    ["M9", 35.430, 70.637],
    ["M9", 35.430, 72.630],
    ["M9", 35.430, 74.623],
    ["M9", 35.430, 76.617],
    ["M9", 35.430, 78.610],
    ["M9", 35.430, 80.603],
    ["M9", 40.430, 64.657],
    ["M9", 40.430, 66.650],
    ["M9", 40.430, 68.643],
    ["M9", 40.430, 70.637],
    ["M9", 40.430, 72.630],
    ["M9", 40.430, 74.623],
    ["M9", 40.430, 76.617],
    ["M9", 40.430, 78.610],
    ["M9", 40.430, 80.603],
    ["M9", 26.193, 114.657],
    ["M9", 26.193, 116.650],
    ["M9", 26.193, 118.644],
    ["M9", 26.193, 120.637],
    ["M9", 26.193, 122.630],
    ["M9", 26.193, 124.623],
    ["M9", 26.193, 126.617],
    ["M9", 26.193, 128.610],
    ["M9", 26.193, 130.603],
    ["M9", 30.430, 114.657],
    ["M9", 30.430, 116.650],
    ["M9", 30.430, 118.644],
    ["M9", 30.430, 120.637],
    ["M9", 30.430, 122.630],
    ["M9", 30.430, 124.623],
    ["M9", 30.430, 126.617],
    ["M9", 30.430, 128.610],
    ["M9", 30.430, 130.603],
    ["M9", 35.430, 114.657],
    ["M9", 35.430, 116.650],
    ["M9", 35.430, 118.644],
    ["M9", 35.430, 120.637],
    ["M9", 35.430, 122.630],
    ["M9", 35.430, 124.623],
    ["M9", 35.430, 126.617],
    ["M9", 35.430, 128.610],
    ["M9", 35.430, 130.603],
    ["M9", 40.430, 114.657],
    ["M9", 40.430, 116.650],
    ["M9", 40.430, 118.644],
    ["M9", 40.430, 120.637],
    ["M9", 40.430, 122.630],
    ["M9", 40.430, 124.623],
    ["M9", 40.430, 126.617],
    ["M9", 40.430, 128.610],
    ["M9", 40.430, 130.603],
    ["M9", 76.193, 14.657],
    ["M9", 76.193, 16.650],
    ["M9", 76.193, 18.644],
    ["M9", 76.193, 20.637],
    ["M9", 76.193, 22.630],
    ["M9", 76.193, 24.623],
    ["M9", 76.193, 26.617],
    ["M9", 76.193, 28.610],
    ["M9", 76.193, 30.603],
    ["M9", 80.430, 14.657],
    ["M9", 80.430, 16.650],
    ["M9", 80.430, 18.644],
    ["M9", 80.430, 20.637],
    ["M9", 80.430, 22.630],
    ["M9", 80.430, 24.623],
    ["M9", 80.430, 26.617],
    ["M9", 80.430, 28.610],
    ["M9", 80.430, 30.603],
    ["M9", 85.430, 14.657],
    ["M9", 85.430, 16.650],
    ["M9", 85.430, 18.644],
    ["M9", 85.430, 20.637],
    ["M9", 85.430, 22.630],
    ["M9", 85.430, 24.623],
    ["M9", 85.430, 26.617],
    ["M9", 85.430, 28.610],
    ["M9", 85.430, 30.603],
    ["M9", 90.430, 14.657],
    ["M9", 90.430, 16.650],
    ["M9", 90.430, 18.644],
    ["M9", 90.430, 20.637],
    ["M9", 90.430, 22.630],
    ["M9", 90.430, 24.623],
    ["M9", 90.430, 26.617],
    ["M9", 90.430, 28.610],
    ["M9", 90.430, 30.603],
    ["M9", 76.193, 64.657],
    ["M9", 76.193, 66.650],
    ["M9", 76.193, 68.643],
    ["M9", 76.193, 70.637],
    ["M9", 76.193, 72.630],
    ["M9", 76.193, 74.623],
    ["M9", 76.193, 76.617],
    ["M9", 76.193, 78.610],
    ["M9", 76.193, 80.603],
    ["M9", 80.430, 64.657],
    ["M9", 80.430, 66.650],
    ["M9", 80.430, 68.643],
    ["M9", 80.430, 70.637],
    ["M9", 80.430, 72.630],
    ["M9", 80.430, 74.623],
    ["M9", 80.430, 76.617],
    ["M9", 80.430, 78.610],
    ["M9", 80.430, 80.603],
    ["M9", 85.430, 64.657],
    ["M9", 85.430, 66.650],
    ["M9", 85.430, 68.643],
    ["M9", 85.430, 70.637],
    ["M9", 85.430, 72.630],
    ["M9", 85.430, 74.623],
    ["M9", 85.430, 76.617],
    ["M9", 85.430, 78.610],
    ["M9", 85.430, 80.603],
    ["M9", 90.430, 64.657],
    ["M9", 90.430, 66.650],
    ["M9", 90.430, 68.643],
    ["M9", 90.430, 70.637],
    ["M9", 90.430, 72.630],
    ["M9", 90.430, 74.623],
    ["M9", 90.430, 76.617],
    ["M9", 90.430, 78.610],
    ["M9", 90.430, 80.603],
    ["M9", 76.193, 114.657],
    ["M9", 76.193, 116.650],
    ["M9", 76.193, 118.644],
    ["M9", 76.193, 120.637],
    ["M9", 76.193, 122.630],
    ["M9", 76.193, 124.623],
    ["M9", 76.193, 126.617],
    ["M9", 76.193, 128.610],
    ["M9", 76.193, 130.603],
    ["M9", 80.430, 114.657],
    ["M9", 80.430, 116.650],
    ["M9", 80.430, 118.644],
    ["M9", 80.430, 120.637],
    ["M9", 80.430, 122.630],
    ["M9", 80.430, 124.623],
    ["M9", 80.430, 126.617],
    ["M9", 80.430, 128.610],
    ["M9", 80.430, 130.603],
    ["M9", 85.430, 114.657],
    ["M9", 85.430, 116.650],
    ["M9", 85.430, 118.644],
    ["M9", 85.430, 120.637],
    ["M9", 85.430, 122.630],
    ["M9", 85.430, 124.623],
    ["M9", 85.430, 126.617],
    ["M9", 85.430, 128.610],
    ["M9", 85.430, 130.603],
    ["M9", 90.430, 114.657],
    ["M9", 90.430, 116.650],
    ["M9", 90.430, 118.644],
    ["M9", 90.430, 120.637],
    ["M9", 90.430, 122.630],
    ["M9", 90.430, 124.623],
    ["M9", 90.430, 126.617],
    ["M9", 90.430, 128.610],
    ["M9", 90.430, 130.603],
    ["M9", 126.193, 14.657],
    ["M9", 126.193, 16.650],
    ["M9", 126.193, 18.644],
    ["M9", 126.193, 20.637],
    ["M9", 126.193, 22.630],
    ["M9", 126.193, 24.623],
    ["M9", 126.193, 26.617],
    ["M9", 126.193, 28.610],
    ["M9", 126.193, 30.603],
    ["M9", 130.430, 14.657],
    ["M9", 130.430, 16.650],
    ["M9", 130.430, 18.644],
    ["M9", 130.430, 20.637],
    ["M9", 130.430, 22.630],
    ["M9", 130.430, 24.623],
    ["M9", 130.430, 26.617],
    ["M9", 130.430, 28.610],
    ["M9", 130.430, 30.603],
    ["M9", 135.430, 14.657],
    ["M9", 135.430, 16.650],
    ["M9", 135.430, 18.644],
    ["M9", 135.430, 20.637],
    ["M9", 135.430, 22.630],
    ["M9", 135.430, 24.623],
    ["M9", 135.430, 26.617],
    ["M9", 135.430, 28.610],
    ["M9", 135.430, 30.603],
    ["M9", 140.430, 14.657],
    ["M9", 140.430, 16.650],
    ["M9", 140.430, 18.644],
    ["M9", 140.430, 20.637],
    ["M9", 140.430, 22.630],
    ["M9", 140.430, 24.623],
    ["M9", 140.430, 26.617],
    ["M9", 140.430, 28.610],
    ["M9", 140.430, 30.603],
    ["M9", 126.193, 64.657],
    ["M9", 126.193, 66.650],
    ["M9", 126.193, 68.643],
    ["M9", 126.193, 70.637],
    ["M9", 126.193, 72.630],
    ["M9", 126.193, 74.623],
    ["M9", 126.193, 76.617],
    ["M9", 126.193, 78.610],
    ["M9", 126.193, 80.603],
    ["M9", 130.430, 64.657],
    ["M9", 130.430, 66.650],
    ["M9", 130.430, 68.643],
    ["M9", 130.430, 70.637],
    ["M9", 130.430, 72.630],
    ["M9", 130.430, 74.623],
    ["M9", 130.430, 76.617],
    ["M9", 130.430, 78.610],
    ["M9", 130.430, 80.603],
    ["M9", 135.430, 64.657],
    ["M9", 135.430, 66.650],
    ["M9", 135.430, 68.643],
    ["M9", 135.430, 70.637],
    ["M9", 135.430, 72.630],
    ["M9", 135.430, 74.623],
    ["M9", 135.430, 76.617],
    ["M9", 135.430, 78.610],
    ["M9", 135.430, 80.603],
    ["M9", 140.430, 64.657],
    ["M9", 140.430, 66.650],
    ["M9", 140.430, 68.643],
    ["M9", 140.430, 70.637],
    ["M9", 140.430, 72.630],
    ["M9", 140.430, 74.623],
    ["M9", 140.430, 76.617],
    ["M9", 140.430, 78.610],
    ["M9", 140.430, 80.603],
    ["M9", 126.193, 114.657],
    ["M9", 126.193, 116.650],
    ["M9", 126.193, 118.644],
    ["M9", 126.193, 120.637],
    ["M9", 126.193, 122.630],
    ["M9", 126.193, 124.623],
    ["M9", 126.193, 126.617],
    ["M9", 126.193, 128.610],
    ["M9", 126.193, 130.603],
    ["M9", 130.430, 114.657],
    ["M9", 130.430, 116.650],
    ["M9", 130.430, 118.644],
    ["M9", 130.430, 120.637],
    ["M9", 130.430, 122.630],
    ["M9", 130.430, 124.623],
    ["M9", 130.430, 126.617],
    ["M9", 130.430, 128.610],
    ["M9", 130.430, 130.603],
    ["M9", 135.430, 114.657],
    ["M9", 135.430, 116.650],
    ["M9", 135.430, 118.644],
    ["M9", 135.430, 120.637],
    ["M9", 135.430, 122.630],
    ["M9", 135.430, 124.623],
    ["M9", 135.430, 126.617],
    ["M9", 135.430, 128.610],
    ["M9", 135.430, 130.603],
    ["M9", 140.430, 114.657],
    ["M9", 140.430, 116.650],
    ["M9", 140.430, 118.644],
    ["M9", 140.430, 120.637],
    ["M9", 140.430, 122.630],
    ["M9", 140.430, 124.623],
    ["M9", 140.430, 126.617],
    ["M9", 140.430, 128.610],
    ["M9", 140.430, 130.603],
    ["M9", 176.193, 14.657],
    ["M9", 176.193, 16.650],
    ["M9", 176.193, 18.644],
    ["M9", 176.193, 20.637],
    ["M9", 176.193, 22.630],
    ["M9", 176.193, 24.623],
    ["M9", 176.193, 26.617],
    ["M9", 176.193, 28.610],
    ["M9", 176.193, 30.603],
    ["M9", 180.430, 14.657],
    ["M9", 180.430, 16.650],
    ["M9", 180.430, 18.644],
    ["M9", 180.430, 20.637],
    ["M9", 180.430, 22.630],
    ["M9", 180.430, 24.623],
    ["M9", 180.430, 26.617],
    ["M9", 180.430, 28.610],
    ["M9", 180.430, 30.603],
    ["M9", 185.430, 14.657],
    ["M9", 185.430, 16.650],
    ["M9", 185.430, 18.644],
    ["M9", 185.430, 20.637],
    ["M9", 185.430, 22.630],
    ["M9", 185.430, 24.623],
    ["M9", 185.430, 26.617],
    ["M9", 185.430, 28.610],
    ["M9", 185.430, 30.603],
    ["M9", 190.430, 14.657],
    ["M9", 190.430, 16.650],
    ["M9", 190.430, 18.644],
    ["M9", 190.430, 20.637],
    ["M9", 190.430, 22.630],
    ["M9", 190.430, 24.623],
    ["M9", 190.430, 26.617],
    ["M9", 190.430, 28.610],
    ["M9", 190.430, 30.603],
    ["M9", 176.193, 64.657],
    ["M9", 176.193, 66.650],
    ["M9", 176.193, 68.643],
    ["M9", 176.193, 70.637],
    ["M9", 176.193, 72.630],
    ["M9", 176.193, 74.623],
    ["M9", 176.193, 76.617],
    ["M9", 176.193, 78.610],
    ["M9", 176.193, 80.603],
    ["M9", 180.430, 64.657],
    ["M9", 180.430, 66.650],
    ["M9", 180.430, 68.643],
    ["M9", 180.430, 70.637],
    ["M9", 180.430, 72.630],
    ["M9", 180.430, 74.623],
    ["M9", 180.430, 76.617],
    ["M9", 180.430, 78.610],
    ["M9", 180.430, 80.603],
    ["M9", 185.430, 64.657],
    ["M9", 185.430, 66.650],
    ["M9", 185.430, 68.643],
    ["M9", 185.430, 70.637],
    ["M9", 185.430, 72.630],
    ["M9", 185.430, 74.623],
    ["M9", 185.430, 76.617],
    ["M9", 185.430, 78.610],
    ["M9", 185.430, 80.603],
    ["M9", 190.430, 64.657],
    ["M9", 190.430, 66.650],
    ["M9", 190.430, 68.643],
    ["M9", 190.430, 70.637],
    ["M9", 190.430, 72.630],
    ["M9", 190.430, 74.623],
    ["M9", 190.430, 76.617],
    ["M9", 190.430, 78.610],
    ["M9", 190.430, 80.603],
    ["M9", 176.193, 114.657],
    ["M9", 176.193, 116.650],
    ["M9", 176.193, 118.644],
    ["M9", 176.193, 120.637],
    ["M9", 176.193, 122.630],
    ["M9", 176.193, 124.623],
    ["M9", 176.193, 126.617],
    ["M9", 176.193, 128.610],
    ["M9", 176.193, 130.603],
    ["M9", 180.430, 114.657],
    ["M9", 180.430, 116.650],
    ["M9", 180.430, 118.644],
    ["M9", 180.430, 120.637],
    ["M9", 180.430, 122.630],
    ["M9", 180.430, 124.623],
    ["M9", 180.430, 126.617],
    ["M9", 180.430, 128.610],
    ["M9", 180.430, 130.603],
    ["M9", 185.430, 114.657],
    ["M9", 185.430, 116.650],
    ["M9", 185.430, 118.644],
    ["M9", 185.430, 120.637],
    ["M9", 185.430, 122.630],
    ["M9", 185.430, 124.623],
    ["M9", 185.430, 126.617],
    ["M9", 185.430, 128.610],
    ["M9", 185.430, 130.603],
    ["M9", 190.430, 114.657],
    ["M9", 190.430, 116.650],
    ["M9", 190.430, 118.644],
    ["M9", 190.430, 120.637],
    ["M9", 190.430, 122.630],
    ["M9", 190.430, 124.623],
    ["M9", 190.430, 126.617],
    ["M9", 190.430, 128.610],
    ["M9", 190.430, 130.603],
]
