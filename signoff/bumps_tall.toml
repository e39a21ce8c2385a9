# ------------------------------------------------------------------
# bumps_tall.toml  Bump feeds of the tall derivative's 2:3 outline
# ------------------------------------------------------------------

# Bump sites on a 25 um by 50 um grid centred on the core, at (8.51 + 25 i, 6.515 + 50 j) um
# from the core origin, VDD where i + j is even and VSS where it is odd. Each bump is fed
# over its 16 um pad on the M9 straps of its rail. Written by scripts/bump_sources.py from
# the routed DEF (python3 scripts/bump_sources.py build/layout_tall/final.def
# --config flow/config_tall.mk --lattice alternating).
[power]
mode = "func"        # the workload runs in func, never in shift
sources.VDD = [
    ["M9", 7.120, 2.430],
    ["M9", 7.120, 4.504],
    ["M9", 7.120, 6.577],
    ["M9", 7.120, 8.651],
    ["M9", 7.120, 10.724],
    ["M9", 7.120, 12.798],
    ["M9", 7.120, 14.871],
    ["M9", 7.120, 16.945],
    ["M9", 12.120, 2.430],
    ["M9", 12.120, 4.504],
    ["M9", 12.120, 6.577],
    ["M9", 12.120, 8.651],
    ["M9", 12.120, 10.724],
    ["M9", 12.120, 12.798],
    ["M9", 12.120, 14.871],
    ["M9", 12.120, 16.945],
    ["M9", 17.120, 2.430],
    ["M9", 17.120, 4.504],
    ["M9", 17.120, 6.577],
    ["M9", 17.120, 8.651],
    ["M9", 17.120, 10.724],
    ["M9", 17.120, 12.798],
    ["M9", 17.120, 14.871],
    ["M9", 17.120, 16.945],
    ["M9", 7.120, 100.945],
    ["M9", 7.120, 102.945],
    ["M9", 7.120, 104.945],
    ["M9", 7.120, 106.945],
    ["M9", 7.120, 108.945],
    ["M9", 7.120, 110.945],
    ["M9", 7.120, 112.945],
    ["M9", 7.120, 114.945],
    ["M9", 7.120, 116.945],
    ["M9", 12.120, 100.945],
    ["M9", 12.120, 102.945],
    ["M9", 12.120, 104.945],
    ["M9", 12.120, 106.945],
    ["M9", 12.120, 108.945],
    ["M9", 12.120, 110.945],
    ["M9", 12.120, 112.945],
    ["M9", 12.120, 114.945],
    ["M9", 12.120, 116.945],
    ["M9", 17.120, 100.945],
    ["M9", 17.120, 102.945],
    ["M9", 17.120, 104.945],
    ["M9", 17.120, 106.945],
    ["M9", 17.120, 108.945],
    ["M9", 17.120, 110.945],
    ["M9", 17.120, 112.945],
    ["M9", 17.120, 114.945],
    ["M9", 17.120, 116.945],
    ["M9", 7.120, 200.945],
    ["M9", 7.120, 203.019],
    ["M9", 7.120, 205.092],
    ["M9", 7.120, 207.166],
    ["M9", 7.120, 209.239],
    ["M9", 7.120, 211.313],
    ["M9", 7.120, 213.386],
    ["M9", 7.120, 215.460],
    ["M9", 12.120, 200.945],
    ["M9", 12.120, 203.019],
    ["M9", 12.120, 205.092],
    ["M9", 12.120, 207.166],
    ["M9", 12.120, 209.239],
    ["M9", 12.120, 211.313],
    ["M9", 12.120, 213.386],
    ["M9", 12.120, 215.460],
    ["M9", 17.120, 200.945],
    ["M9", 17.120, 203.019],
    ["M9", 17.120, 205.092],
    ["M9", 17.120, 207.166],
    ["M9", 17.120, 209.239],
    ["M9", 17.120, 211.313],
    ["M9", 17.120, 213.386],
    ["M9", 17.120, 215.460],
    ["M9", 27.120, 50.945],
    ["M9", 27.120, 53.231],
    ["M9", 27.120, 55.516],
    ["M9", 27.120, 57.802],
    ["M9", 27.120, 60.088],
    ["M9", 27.120, 62.374],
    ["M9", 27.120, 64.659],
    ["M9", 27.120, 66.945],
    ["M9", 32.120, 50.945],
    ["M9", 32.120, 53.231],
    ["M9", 32.120, 55.516],
    ["M9", 32.120, 57.802],
    ["M9", 32.120, 60.088],
    ["M9", 32.120, 62.374],
    ["M9", 32.120, 64.659],
    ["M9", 32.120, 66.945],
    ["M9", 37.120, 50.945],
    ["M9", 37.120, 53.231],
    ["M9", 37.120, 55.516],
    ["M9", 37.120, 57.802],
    ["M9", 37.120, 60.088],
    ["M9", 37.120, 62.374],
    ["M9", 37.120, 64.659],
    ["M9", 37.120, 66.945],
    ["M9", 42.120, 50.945],
    ["M9", 42.120, 53.231],
    ["M9", 42.120, 55.516],
    ["M9", 42.120, 57.802],
    ["M9", 42.120, 60.088],
    ["M9", 42.120, 62.374],
    ["M9", 42.120, 64.659],
    ["M9", 42.120, 66.945],
    ["M9", 27.120, 150.945],
    ["M9", 27.120, 152.945],
    ["M9", 27.120, 154.945],
    ["M9", 27.120, 156.945],
    ["M9", 27.120, 158.945],
    ["M9", 27.120, 160.945],
    ["M9", 27.120, 162.945],
    ["M9", 27.120, 164.945],
    ["M9", 27.120, 166.945],
    ["M9", 32.120, 150.945],
    ["M9", 32.120, 152.945],
    ["M9", 32.120, 154.945],
    ["M9", 32.120, 156.945],
    ["M9", 32.120, 158.945],
    ["M9", 32.120, 160.945],
    ["M9", 32.120, 162.945],
    ["M9", 32.120, 164.945],
    ["M9", 32.120, 166.945],
    ["M9", 37.120, 150.945],
    ["M9", 37.120, 152.945],
    ["M9", 37.120, 154.945],
    ["M9", 37.120, 156.945],
    ["M9", 37.120, 158.945],
    ["M9", 37.120, 160.945],
    ["M9", 37.120, 162.945],
    ["M9", 37.120, 164.945],
    ["M9", 37.120, 166.945],
    ["M9", 42.120, 150.945],
    ["M9", 42.120, 152.945],
    ["M9", 42.120, 154.945],
    ["M9", 42.120, 156.945],
    ["M9", 42.120, 158.945],
    ["M9", 42.120, 160.945],
    ["M9", 42.120, 162.945],
    ["M9", 42.120, 164.945],
    ["M9", 42.120, 166.945],
    ["M9", 52.120, 2.430],
    ["M9", 52.120, 4.504],
    ["M9", 52.120, 6.577],
    ["M9", 52.120, 8.651],
    ["M9", 52.120, 10.724],
    ["M9", 52.120, 12.798],
    ["M9", 52.120, 14.871],
    ["M9", 52.120, 16.945],
    ["M9", 57.120, 2.430],
    ["M9", 57.120, 4.504],
    ["M9", 57.120, 6.577],
    ["M9", 57.120, 8.651],
    ["M9", 57.120, 10.724],
    ["M9", 57.120, 12.798],
    ["M9", 57.120, 14.871],
    ["M9", 57.120, 16.945],
    ["M9", 62.120, 2.430],
    ["M9", 62.120, 4.504],
    ["M9", 62.120, 6.577],
    ["M9", 62.120, 8.651],
    ["M9", 62.120, 10.724],
    ["M9", 62.120, 12.798],
    ["M9", 62.120, 14.871],
    ["M9", 62.120, 16.945],
    ["M9", 67.120, 2.430],
    ["M9", 67.120, 4.504],
    ["M9", 67.120, 6.577],
    ["M9", 67.120, 8.651],
    ["M9", 67.120, 10.724],
    ["M9", 67.120, 12.798],
    ["M9", 67.120, 14.871],
    ["M9", 67.120, 16.945],
    ["M9", 52.120, 100.945],
    ["M9", 52.120, 102.945],
    ["M9", 52.120, 104.945],
    ["M9", 52.120, 106.945],
    ["M9", 52.120, 108.945],
    ["M9", 52.120, 110.945],
    ["M9", 52.120, 112.945],
    ["M9", 52.120, 114.945],
    ["M9", 52.120, 116.945],
    ["M9", 57.120, 100.945],
    ["M9", 57.120, 102.945],
    ["M9", 57.120, 104.945],
    ["M9", 57.120, 106.945],
    ["M9", 57.120, 108.945],
    ["M9", 57.120, 110.945],
    ["M9", 57.120, 112.945],
    ["M9", 57.120, 114.945],
    ["M9", 57.120, 116.945],
    ["M9", 62.120, 100.945],
    ["M9", 62.120, 102.945],
    ["M9", 62.120, 104.945],
    ["M9", 62.120, 106.945],
    ["M9", 62.120, 108.945],
    ["M9", 62.120, 110.945],
    ["M9", 62.120, 112.945],
    ["M9", 62.120, 114.945],
    ["M9", 62.120, 116.945],
    ["M9", 67.120, 100.945],
    ["M9", 67.120, 102.945],
    ["M9", 67.120, 104.945],
    ["M9", 67.120, 106.945],
    ["M9", 67.120, 108.945],
    ["M9", 67.120, 110.945],
    ["M9", 67.120, 112.945],
    ["M9", 67.120, 114.945],
    ["M9", 67.120, 116.945],
    ["M9", 52.120, 200.945],
    ["M9", 52.120, 203.019],
    ["M9", 52.120, 205.092],
    ["M9", 52.120, 207.166],
    ["M9", 52.120, 209.239],
    ["M9", 52.120, 211.313],
    ["M9", 52.120, 213.386],
    ["M9", 52.120, 215.460],
    ["M9", 57.120, 200.945],
    ["M9", 57.120, 203.019],
    ["M9", 57.120, 205.092],
    ["M9", 57.120, 207.166],
    ["M9", 57.120, 209.239],
    ["M9", 57.120, 211.313],
    ["M9", 57.120, 213.386],
    ["M9", 57.120, 215.460],
    ["M9", 62.120, 200.945],
    ["M9", 62.120, 203.019],
    ["M9", 62.120, 205.092],
    ["M9", 62.120, 207.166],
    ["M9", 62.120, 209.239],
    ["M9", 62.120, 211.313],
    ["M9", 62.120, 213.386],
    ["M9", 62.120, 215.460],
    ["M9", 67.120, 200.945],
    ["M9", 67.120, 203.019],
    ["M9", 67.120, 205.092],
    ["M9", 67.120, 207.166],
    ["M9", 67.120, 209.239],
    ["M9", 67.120, 211.313],
    ["M9", 67.120, 213.386],
    ["M9", 67.120, 215.460],
    ["M9", 77.120, 50.945],
    ["M9", 77.120, 53.231],
    ["M9", 77.120, 55.516],
    ["M9", 77.120, 57.802],
    ["M9", 77.120, 60.088],
    ["M9", 77.120, 62.374],
    ["M9", 77.120, 64.659],
    ["M9", 77.120, 66.945],
    ["M9", 82.120, 50.945],
    ["M9", 82.120, 53.231],
    ["M9", 82.120, 55.516],
    ["M9", 82.120, 57.802],
    ["M9", 82.120, 60.088],
    ["M9", 82.120, 62.374],
    ["M9", 82.120, 64.659],
    ["M9", 82.120, 66.945],
    ["M9", 87.120, 50.945],
    ["M9", 87.120, 53.231],
    ["M9", 87.120, 55.516],
    ["M9", 87.120, 57.802],
    ["M9", 87.120, 60.088],
    ["M9", 87.120, 62.374],
    ["M9", 87.120, 64.659],
    ["M9", 87.120, 66.945],
    ["M9", 92.120, 50.945],
    ["M9", 92.120, 53.231],
    ["M9", 92.120, 55.516],
    ["M9", 92.120, 57.802],
    ["M9", 92.120, 60.088],
    ["M9", 92.120, 62.374],
    ["M9", 92.120, 64.659],
    ["M9", 92.120, 66.945],
    ["M9", 77.120, 150.945],
    ["M9", 77.120, 152.945],
    ["M9", 77.120, 154.945],
    ["M9", 77.120, 156.945],
    ["M9", 77.120, 158.945],
    ["M9", 77.120, 160.945],
    ["M9", 77.120, 162.945],
    ["M9", 77.120, 164.945],
    ["M9", 77.120, 166.945],
    ["M9", 82.120, 150.945],
    ["M9", 82.120, 152.945],
    ["M9", 82.120, 154.945],
    ["M9", 82.120, 156.945],
    ["M9", 82.120, 158.945],
    ["M9", 82.120, 160.945],
    ["M9", 82.120, 162.945],
    ["M9", 82.120, 164.945],
    ["M9", 82.120, 166.945],
    ["M9", 87.120, 150.945],
    ["M9", 87.120, 152.945],
    ["M9", 87.120, 154.945],
    ["M9", 87.120, 156.945],
    ["M9", 87.120, 158.945],
    ["M9", 87.120, 160.945],
    ["M9", 87.120, 162.945],
    ["M9", 87.120, 164.945],
    ["M9", 87.120, 166.945],
    ["M9", 92.120, 150.945],
    ["M9", 92.120, 152.945],
    ["M9", 92.120, 154.945],
    ["M9", 92.120, 156.945],
    ["M9", 92.120, 158.945],
    ["M9", 92.120, 160.945],
    ["M9", 92.120, 162.945],
    ["M9", 92.120, 164.945],
    ["M9", 92.120, 166.945],
    ["M9", 102.120, 2.430],
    ["M9", 102.120, 4.504],
    ["M9", 102.120, 6.577],
    ["M9", 102.120, 8.651],
    ["M9", 102.120, 10.724],
    ["M9", 102.120, 12.798],
    ["M9", 102.120, 14.871],
    ["M9", 102.120, 16.945],
    ["M9", 107.120, 2.430],
    ["M9", 107.120, 4.504],
    ["M9", 107.120, 6.577],
    ["M9", 107.120, 8.651],
    ["M9", 107.120, 10.724],
    ["M9", 107.120, 12.798],
    ["M9", 107.120, 14.871],
    ["M9", 107.120, 16.945],
    ["M9", 112.120, 2.430],
    ["M9", 112.120, 4.504],
    ["M9", 112.120, 6.577],
    ["M9", 112.120, 8.651],
    ["M9", 112.120, 10.724],
    ["M9", 112.120, 12.798],
    ["M9", 112.120, 14.871],
    ["M9", 112.120, 16.945],
    ["M9", 117.120, 2.430],
    ["M9", 117.120, 4.504],
    ["M9", 117.120, 6.577],
    ["M9", 117.120, 8.651],
    ["M9", 117.120, 10.724],
    ["M9", 117.120, 12.798],
    ["M9", 117.120, 14.871],
    ["M9", 117.120, 16.945],
    ["M9", 102.120, 100.945],
    ["M9", 102.120, 102.945],
    ["M9", 102.120, 104.945],
    ["M9", 102.120, 106.945],
    ["M9", 102.120, 108.945],
    ["M9", 102.120, 110.945],
    ["M9", 102.120, 112.945],
    ["M9", 102.120, 114.945],
    ["M9", 102.120, 116.945],
    ["M9", 107.120, 100.945],
    ["M9", 107.120, 102.945],
    ["M9", 107.120, 104.945],
    ["M9", 107.120, 106.945],
    ["M9", 107.120, 108.945],
    ["M9", 107.120, 110.945],
    ["M9", 107.120, 112.945],
    ["M9", 107.120, 114.945],
    ["M9", 107.120, 116.945],
    ["M9", 112.120, 100.945],
    ["M9", 112.120, 102.945],
    ["M9", 112.120, 104.945],
    ["M9", 112.120, 106.945],
    ["M9", 112.120, 108.945],
    ["M9", 112.120, 110.945],
    ["M9", 112.120, 112.945],
    ["M9", 112.120, 114.945],
    ["M9", 112.120, 116.945],
    ["M9", 117.120, 100.945],
    ["M9", 117.120, 102.945],
    ["M9", 117.120, 104.945],
    ["M9", 117.120, 106.945],
    ["M9", 117.120, 108.945],
    ["M9", 117.120, 110.945],
    ["M9", 117.120, 112.945],
    ["M9", 117.120, 114.945],
    ["M9", 117.120, 116.945],
    ["M9", 102.120, 200.945],
    ["M9", 102.120, 203.019],
    ["M9", 102.120, 205.092],
    ["M9", 102.120, 207.166],
    ["M9", 102.120, 209.239],
    ["M9", 102.120, 211.313],
    ["M9", 102.120, 213.386],
    ["M9", 102.120, 215.460],
    ["M9", 107.120, 200.945],
    ["M9", 107.120, 203.019],
    ["M9", 107.120, 205.092],
    ["M9", 107.120, 207.166],
    ["M9", 107.120, 209.239],
    ["M9", 107.120, 211.313],
    ["M9", 107.120, 213.386],
    ["M9", 107.120, 215.460],
    ["M9", 112.120, 200.945],
    ["M9", 112.120, 203.019],
    ["M9", 112.120, 205.092],
    ["M9", 112.120, 207.166],
    ["M9", 112.120, 209.239],
    ["M9", 112.120, 211.313],
    ["M9", 112.120, 213.386],
    ["M9", 112.120, 215.460],
    ["M9", 117.120, 200.945],
    ["M9", 117.120, 203.019],
    ["M9", 117.120, 205.092],
    ["M9", 117.120, 207.166],
    ["M9", 117.120, 209.239],
    ["M9", 117.120, 211.313],
    ["M9", 117.120, 213.386],
    ["M9", 117.120, 215.460],
    ["M9", 127.120, 50.945],
    ["M9", 127.120, 53.231],
    ["M9", 127.120, 55.516],
    ["M9", 127.120, 57.802],
    ["M9", 127.120, 60.088],
    ["M9", 127.120, 62.374],
    ["M9", 127.120, 64.659],
    ["M9", 127.120, 66.945],
    ["M9", 132.120, 50.945],
    ["M9", 132.120, 53.231],
    ["M9", 132.120, 55.516],
    ["M9", 132.120, 57.802],
    ["M9", 132.120, 60.088],
    ["M9", 132.120, 62.374],
    ["M9", 132.120, 64.659],
    ["M9", 132.120, 66.945],
    ["M9", 137.120, 50.945],
    ["M9", 137.120, 53.231],
    ["M9", 137.120, 55.516],
    ["M9", 137.120, 57.802],
    ["M9", 137.120, 60.088],
    ["M9", 137.120, 62.374],
    ["M9", 137.120, 64.659],
    ["M9", 137.120, 66.945],
    ["M9", 142.120, 50.945],
    ["M9", 142.120, 53.231],
    ["M9", 142.120, 55.516],
    ["M9", 142.120, 57.802],
    ["M9", 142.120, 60.088],
    ["M9", 142.120, 62.374],
    ["M9", 142.120, 64.659],
    ["M9", 142.120, 66.945],
    ["M9", 127.120, 150.945],
    ["M9", 127.120, 152.945],
    ["M9", 127.120, 154.945],
    ["M9", 127.120, 156.945],
    ["M9", 127.120, 158.945],
    ["M9", 127.120, 160.945],
    ["M9", 127.120, 162.945],
    ["M9", 127.120, 164.945],
    ["M9", 127.120, 166.945],
    ["M9", 132.120, 150.945],
    ["M9", 132.120, 152.945],
    ["M9", 132.120, 154.945],
    ["M9", 132.120, 156.945],
    ["M9", 132.120, 158.945],
    ["M9", 132.120, 160.945],
    ["M9", 132.120, 162.945],
    ["M9", 132.120, 164.945],
    ["M9", 132.120, 166.945],
    ["M9", 137.120, 150.945],
    ["M9", 137.120, 152.945],
    ["M9", 137.120, 154.945],
    ["M9", 137.120, 156.945],
    ["M9", 137.120, 158.945],
    ["M9", 137.120, 160.945],
    ["M9", 137.120, 162.945],
    ["M9", 137.120, 164.945],
    ["M9", 137.120, 166.945],
    ["M9", 142.120, 150.945],
    ["M9", 142.120, 152.945],
    ["M9", 142.120, 154.945],
    ["M9", 142.120, 156.945],
    ["M9", 142.120, 158.945],
    ["M9", 142.120, 160.945],
    ["M9", 142.120, 162.945],
    ["M9", 142.120, 164.945],
    ["M9", 142.120, 166.945],
]
sources.VSS = [
    ["M9", 4.620, 50.945],
    ["M9", 4.620, 53.231],
    ["M9", 4.620, 55.516],
    ["M9", 4.620, 57.802],
    ["M9", 4.620, 60.088],
    ["M9", 4.620, 62.374],
    ["M9", 4.620, 64.659],
    ["M9", 4.620, 66.945],
    ["M9", 9.620, 50.945],
    ["M9", 9.620, 53.231],
    ["M9", 9.620, 55.516],
    ["M9", 9.620, 57.802],
    ["M9", 9.620, 60.088],
    ["M9", 9.620, 62.374],
    ["M9", 9.620, 64.659],
    ["M9", 9.620, 66.945],
    ["M9", 14.620, 50.945],
    ["M9", 14.620, 53.231],
    ["M9", 14.620, 55.516],
    ["M9", 14.620, 57.802],
    ["M9", 14.620, 60.088],
    ["M9", 14.620, 62.374],
    ["M9", 14.620, 64.659],
    ["M9", 14.620, 66.945],
    ["M9", 4.620, 150.945],
    ["M9", 4.620, 152.945],
    ["M9", 4.620, 154.945],
    ["M9", 4.620, 156.945],
    ["M9", 4.620, 158.945],
    ["M9", 4.620, 160.945],
    ["M9", 4.620, 162.945],
    ["M9", 4.620, 164.945],
    ["M9", 4.620, 166.945],
    ["M9", 9.620, 150.945],
    ["M9", 9.620, 152.945],
    ["M9", 9.620, 154.945],
    ["M9", 9.620, 156.945],
    ["M9", 9.620, 158.945],
    ["M9", 9.620, 160.945],
    ["M9", 9.620, 162.945],
    ["M9", 9.620, 164.945],
    ["M9", 9.620, 166.945],
    ["M9", 14.620, 150.945],
    ["M9", 14.620, 152.945],
    ["M9", 14.620, 154.945],
    ["M9", 14.620, 156.945],
    ["M9", 14.620, 158.945],
    ["M9", 14.620, 160.945],
    ["M9", 14.620, 162.945],
    ["M9", 14.620, 164.945],
    ["M9", 14.620, 166.945],
    ["M9", 29.620, 2.430],
    ["M9", 29.620, 4.504],
    ["M9", 29.620, 6.577],
    ["M9", 29.620, 8.651],
    ["M9", 29.620, 10.724],
    ["M9", 29.620, 12.798],
    ["M9", 29.620, 14.871],
    ["M9", 29.620, 16.945],
    ["M9", 34.620, 2.430],
    ["M9", 34.620, 4.504],
    ["M9", 34.620, 6.577],
    ["M9", 34.620, 8.651],
    ["M9", 34.620, 10.724],
    ["M9", 34.620, 12.798],
    ["M9", 34.620, 14.871],
    ["M9", 34.620, 16.945],
    ["M9", 39.620, 2.430],
    ["M9", 39.620, 4.504],
    ["M9", 39.620, 6.577],
    ["M9", 39.620, 8.651],
    ["M9", 39.620, 10.724],
    ["M9", 39.620, 12.798],
    ["M9", 39.620, 14.871],
    ["M9", 39.620, 16.945],
    ["M9", 29.620, 100.945],
    ["M9", 29.620, 102.945],
    ["M9", 29.620, 104.945],
    ["M9", 29.620, 106.945],
    ["M9", 29.620, 108.945],
    ["M9", 29.620, 110.945],
    ["M9", 29.620, 112.945],
    ["M9", 29.620, 114.945],
    ["M9", 29.620, 116.945],
    ["M9", 34.620, 100.945],
    ["M9", 34.620, 102.945],
    ["M9", 34.620, 104.945],
    ["M9", 34.620, 106.945],
    ["M9", 34.620, 108.945],
    ["M9", 34.620, 110.945],
    ["M9", 34.620, 112.945],
    ["M9", 34.620, 114.945],
    ["M9", 34.620, 116.945],
    ["M9", 39.620, 100.945],
    ["M9", 39.620, 102.945],
    ["M9", 39.620, 104.945],
    ["M9", 39.620, 106.945],
    ["M9", 39.620, 108.945],
    ["M9", 39.620, 110.945],
    ["M9", 39.620, 112.945],
    ["M9", 39.620, 114.945],
    ["M9", 39.620, 116.945],
    ["M9", 29.620, 200.945],
    ["M9", 29.620, 203.019],
    ["M9", 29.620, 205.092],
    ["M9", 29.620, 207.166],
    ["M9", 29.620, 209.239],
    ["M9", 29.620, 211.313],
    ["M9", 29.620, 213.386],
    ["M9", 29.620, 215.460],
    ["M9", 34.620, 200.945],
    ["M9", 34.620, 203.019],
    ["M9", 34.620, 205.092],
    ["M9", 34.620, 207.166],
    ["M9", 34.620, 209.239],
    ["M9", 34.620, 211.313],
    ["M9", 34.620, 213.386],
    ["M9", 34.620, 215.460],
    ["M9", 39.620, 200.945],
    ["M9", 39.620, 203.019],
    ["M9", 39.620, 205.092],
    ["M9", 39.620, 207.166],
    ["M9", 39.620, 209.239],
    ["M9", 39.620, 211.313],
    ["M9", 39.620, 213.386],
    ["M9", 39.620, 215.460],
    ["M9", 54.620, 50.945],
    ["M9", 54.620, 53.231],
    ["M9", 54.620, 55.516],
    ["M9", 54.620, 57.802],
    ["M9", 54.620, 60.088],
    ["M9", 54.620, 62.374],
    ["M9", 54.620, 64.659],
    ["M9", 54.620, 66.945],
    ["M9", 59.620, 50.945],
    ["M9", 59.620, 53.231],
    ["M9", 59.620, 55.516],
    ["M9", 59.620, 57.802],
    ["M9", 59.620, 60.088],
    ["M9", 59.620, 62.374],
    ["M9", 59.620, 64.659],
    ["M9", 59.620, 66.945],
    ["M9", 64.620, 50.945],
    ["M9", 64.620, 53.231],
    ["M9", 64.620, 55.516],
    ["M9", 64.620, 57.802],
    ["M9", 64.620, 60.088],
    ["M9", 64.620, 62.374],
    ["M9", 64.620, 64.659],
    ["M9", 64.620, 66.945],
    ["M9", 54.620, 150.945],
    ["M9", 54.620, 152.945],
    ["M9", 54.620, 154.945],
    ["M9", 54.620, 156.945],
    ["M9", 54.620, 158.945],
    ["M9", 54.620, 160.945],
    ["M9", 54.620, 162.945],
    ["M9", 54.620, 164.945],
    ["M9", 54.620, 166.945],
    ["M9", 59.620, 150.945],
    ["M9", 59.620, 152.945],
    ["M9", 59.620, 154.945],
    ["M9", 59.620, 156.945],
    ["M9", 59.620, 158.945],
    ["M9", 59.620, 160.945],
    ["M9", 59.620, 162.945],
    ["M9", 59.620, 164.945],
    ["M9", 59.620, 166.945],
    ["M9", 64.620, 150.945],
    ["M9", 64.620, 152.945],
    ["M9", 64.620, 154.945],
    ["M9", 64.620, 156.945],
    ["M9", 64.620, 158.945],
    ["M9", 64.620, 160.945],
    ["M9", 64.620, 162.945],
    ["M9", 64.620, 164.945],
    ["M9", 64.620, 166.945],
    ["M9", 79.620, 2.430],
    ["M9", 79.620, 4.504],
    ["M9", 79.620, 6.577],
    ["M9", 79.620, 8.651],
    ["M9", 79.620, 10.724],
    ["M9", 79.620, 12.798],
    ["M9", 79.620, 14.871],
    ["M9", 79.620, 16.945],
    ["M9", 84.620, 2.430],
    ["M9", 84.620, 4.504],
    ["M9", 84.620, 6.577],
    ["M9", 84.620, 8.651],
    ["M9", 84.620, 10.724],
    ["M9", 84.620, 12.798],
    ["M9", 84.620, 14.871],
    ["M9", 84.620, 16.945],
    ["M9", 89.620, 2.430],
    ["M9", 89.620, 4.504],
    ["M9", 89.620, 6.577],
    ["M9", 89.620, 8.651],
    ["M9", 89.620, 10.724],
    ["M9", 89.620, 12.798],
    ["M9", 89.620, 14.871],
    ["M9", 89.620, 16.945],
    ["M9", 79.620, 100.945],
    ["M9", 79.620, 102.945],
    ["M9", 79.620, 104.945],
    ["M9", 79.620, 106.945],
    ["M9", 79.620, 108.945],
    ["M9", 79.620, 110.945],
    ["M9", 79.620, 112.945],
    ["M9", 79.620, 114.945],
    ["M9", 79.620, 116.945],
    ["M9", 84.620, 100.945],
    ["M9", 84.620, 102.945],
    ["M9", 84.620, 104.945],
    ["M9", 84.620, 106.945],
    ["M9", 84.620, 108.945],
    ["M9", 84.620, 110.945],
    ["M9", 84.620, 112.945],
    ["M9", 84.620, 114.945],
    ["M9", 84.620, 116.945],
    ["M9", 89.620, 100.945],
    ["M9", 89.620, 102.945],
    ["M9", 89.620, 104.945],
    ["M9", 89.620, 106.945],
    ["M9", 89.620, 108.945],
    ["M9", 89.620, 110.945],
    ["M9", 89.620, 112.945],
    ["M9", 89.620, 114.945],
    ["M9", 89.620, 116.945],
    ["M9", 79.620, 200.945],
    ["M9", 79.620, 203.019],
    ["M9", 79.620, 205.092],
    ["M9", 79.620, 207.166],
    ["M9", 79.620, 209.239],
    ["M9", 79.620, 211.313],
    ["M9", 79.620, 213.386],
    ["M9", 79.620, 215.460],
    ["M9", 84.620, 200.945],
    ["M9", 84.620, 203.019],
    ["M9", 84.620, 205.092],
    ["M9", 84.620, 207.166],
    ["M9", 84.620, 209.239],
    ["M9", 84.620, 211.313],
    ["M9", 84.620, 213.386],
    ["M9", 84.620, 215.460],
    ["M9", 89.620, 200.945],
    ["M9", 89.620, 203.019],
    ["M9", 89.620, 205.092],
    ["M9", 89.620, 207.166],
    ["M9", 89.620, 209.239],
    ["M9", 89.620, 211.313],
    ["M9", 89.620, 213.386],
    ["M9", 89.620, 215.460],
    ["M9", 104.620, 50.945],
    ["M9", 104.620, 53.231],
    ["M9", 104.620, 55.516],
    ["M9", 104.620, 57.802],
    ["M9", 104.620, 60.088],
    ["M9", 104.620, 62.374],
    ["M9", 104.620, 64.659],
    ["M9", 104.620, 66.945],
    ["M9", 109.620, 50.945],
    ["M9", 109.620, 53.231],
    ["M9", 109.620, 55.516],
    ["M9", 109.620, 57.802],
    ["M9", 109.620, 60.088],
    ["M9", 109.620, 62.374],
    ["M9", 109.620, 64.659],
    ["M9", 109.620, 66.945],
    ["M9", 114.620, 50.945],
    ["M9", 114.620, 53.231],
    ["M9", 114.620, 55.516],
    ["M9", 114.620, 57.802],
    ["M9", 114.620, 60.088],
    ["M9", 114.620, 62.374],
    ["M9", 114.620, 64.659],
    ["M9", 114.620, 66.945],
    ["M9", 104.620, 150.945],
    ["M9", 104.620, 152.945],
    ["M9", 104.620, 154.945],
    ["M9", 104.620, 156.945],
    ["M9", 104.620, 158.945],
    ["M9", 104.620, 160.945],
    ["M9", 104.620, 162.945],
    ["M9", 104.620, 164.945],
    ["M9", 104.620, 166.945],
    ["M9", 109.620, 150.945],
    ["M9", 109.620, 152.945],
    ["M9", 109.620, 154.945],
    ["M9", 109.620, 156.945],
    ["M9", 109.620, 158.945],
    ["M9", 109.620, 160.945],
    ["M9", 109.620, 162.945],
    ["M9", 109.620, 164.945],
    ["M9", 109.620, 166.945],
    ["M9", 114.620, 150.945],
    ["M9", 114.620, 152.945],
    ["M9", 114.620, 154.945],
    ["M9", 114.620, 156.945],
    ["M9", 114.620, 158.945],
    ["M9", 114.620, 160.945],
    ["M9", 114.620, 162.945],
    ["M9", 114.620, 164.945],
    ["M9", 114.620, 166.945],
    ["M9", 129.620, 2.430],
    ["M9", 129.620, 4.504],
    ["M9", 129.620, 6.577],
    ["M9", 129.620, 8.651],
    ["M9", 129.620, 10.724],
    ["M9", 129.620, 12.798],
    ["M9", 129.620, 14.871],
    ["M9", 129.620, 16.945],
    ["M9", 134.620, 2.430],
    ["M9", 134.620, 4.504],
    ["M9", 134.620, 6.577],
    ["M9", 134.620, 8.651],
    ["M9", 134.620, 10.724],
    ["M9", 134.620, 12.798],
    ["M9", 134.620, 14.871],
    ["M9", 134.620, 16.945],
    ["M9", 139.620, 2.430],
    ["M9", 139.620, 4.504],
    ["M9", 139.620, 6.577],
    ["M9", 139.620, 8.651],
    ["M9", 139.620, 10.724],
    ["M9", 139.620, 12.798],
    ["M9", 139.620, 14.871],
    ["M9", 139.620, 16.945],
    ["M9", 129.620, 100.945],
    ["M9", 129.620, 102.945],
    ["M9", 129.620, 104.945],
    ["M9", 129.620, 106.945],
    ["M9", 129.620, 108.945],
    ["M9", 129.620, 110.945],
    ["M9", 129.620, 112.945],
    ["M9", 129.620, 114.945],
    ["M9", 129.620, 116.945],
    ["M9", 134.620, 100.945],
    ["M9", 134.620, 102.945],
    ["M9", 134.620, 104.945],
    ["M9", 134.620, 106.945],
    ["M9", 134.620, 108.945],
    ["M9", 134.620, 110.945],
    ["M9", 134.620, 112.945],
    ["M9", 134.620, 114.945],
    ["M9", 134.620, 116.945],
    ["M9", 139.620, 100.945],
    ["M9", 139.620, 102.945],
    ["M9", 139.620, 104.945],
    ["M9", 139.620, 106.945],
    ["M9", 139.620, 108.945],
    ["M9", 139.620, 110.945],
    ["M9", 139.620, 112.945],
    ["M9", 139.620, 114.945],
    ["M9", 139.620, 116.945],
    ["M9", 129.620, 200.945],
    ["M9", 129.620, 203.019],
    ["M9", 129.620, 205.092],
    ["M9", 129.620, 207.166],
    ["M9", 129.620, 209.239],
    ["M9", 129.620, 211.313],
    ["M9", 129.620, 213.386],
    ["M9", 129.620, 215.460],
    ["M9", 134.620, 200.945],
    ["M9", 134.620, 203.019],
    ["M9", 134.620, 205.092],
    ["M9", 134.620, 207.166],
    ["M9", 134.620, 209.239],
    ["M9", 134.620, 211.313],
    ["M9", 134.620, 213.386],
    ["M9", 134.620, 215.460],
    ["M9", 139.620, 200.945],
    ["M9", 139.620, 203.019],
    ["M9", 139.620, 205.092],
    ["M9", 139.620, 207.166],
    ["M9", 139.620, 209.239],
    ["M9", 139.620, 211.313],
    ["M9", 139.620, 213.386],
    ["M9", 139.620, 215.460],
]
