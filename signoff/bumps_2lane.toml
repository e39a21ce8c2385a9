# ------------------------------------------------------------------
# bumps_2lane.toml  Bump feeds of the two-lane grade's 3:2 outline
# ------------------------------------------------------------------

# Bump columns 25 um apart, VDD and VSS in turn, and rows 50 um apart, centred on the
# centres whose whole 16 um pad lies on the die: VDD at (16.64 + 50 i, 27.76 + 50 j) um
# and VSS at (41.64 + 50 i, 27.76 + 50 j) um from the core origin. Each bump is fed over
# its pad on the M9 straps of its rail. Written by scripts/bump_sources.py from the
# routed DEF (python3 scripts/bump_sources.py build/layout_2lane/final.def
# --config flow/config_2lane.mk --inside-die --check-die).
[power]
mode = "func"        # the workload runs in func, never in shift
sources.VDD = [
    ["M9", 12.930, 21.380],
    ["M9", 12.930, 23.380],
    ["M9", 12.930, 25.380],
    ["M9", 12.930, 27.380],
    ["M9", 12.930, 29.380],
    ["M9", 12.930, 31.380],
    ["M9", 12.930, 33.380],
    ["M9", 12.930, 35.380],
    ["M9", 12.930, 37.380],
    ["M9", 17.930, 21.380],
    ["M9", 17.930, 23.380],
    ["M9", 17.930, 25.380],
    ["M9", 17.930, 27.380],
    ["M9", 17.930, 29.380],
    ["M9", 17.930, 31.380],
    ["M9", 17.930, 33.380],
    ["M9", 17.930, 35.380],
    ["M9", 17.930, 37.380],
    ["M9", 22.930, 21.380],
    ["M9", 22.930, 23.380],
    ["M9", 22.930, 25.380],
    ["M9", 22.930, 27.380],
    ["M9", 22.930, 29.380],
    ["M9", 22.930, 31.380],
    ["M9", 22.930, 33.380],
    ["M9", 22.930, 35.380],
    ["M9", 22.930, 37.380],
    ["M9", 27.930, 21.380],
    ["M9", 27.930, 23.380],
    ["M9", 27.930, 25.380],
    ["M9", 27.930, 27.380],
    ["M9", 27.930, 29.380],
    ["M9", 27.930, 31.380],
    ["M9", 27.930, 33.380],
    ["M9", 27.930, 35.380],
    ["M9", 27.930, 37.380],
    ["M9", 12.930, 71.380],
    ["M9", 12.930, 73.380],
    ["M9", 12.930, 75.380],
    ["M9", 12.930, 77.380],
    ["M9", 12.930, 79.380],
    ["M9", 12.930, 81.380],
    ["M9", 12.930, 83.380],
    ["M9", 12.930, 85.380],
    ["M9", 12.930, 87.380],
    ["M9", 17.930, 71.380],
    ["M9", 17.930, 73.380],
    ["M9", 17.930, 75.380],
    ["M9", 17.930, 77.380],
    ["M9", 17.930, 79.380],
    ["M9", 17.930, 81.380],
    ["M9", 17.930, 83.380],
    ["M9", 17.930, 85.380],
    ["M9", 17.930, 87.380],
    ["M9", 22.930, 71.380],
    ["M9", 22.930, 73.380],
    ["M9", 22.930, 75.380],
    ["M9", 22.930, 77.380],
    ["M9", 22.930, 79.380],
    ["M9", 22.930, 81.380],
    ["M9", 22.930, 83.380],
    ["M9", 22.930, 85.380],
    ["M9", 22.930, 87.380],
    ["M9", 27.930, 71.380],
    ["M9", 27.930, 73.380],
    ["M9", 27.930, 75.380],
    ["M9", 27.930, 77.380],
    ["M9", 27.930, 79.380],
    ["M9", 27.930, 81.380],
    ["M9", 27.930, 83.380],
    ["M9", 27.930, 85.380],
    ["M9", 27.930, 87.380],
    ["M9", 12.930, 121.380],
    ["M9", 12.930, 123.380],
    ["M9", 12.930, 125.380],
    ["M9", 12.930, 127.380],
    ["M9", 12.930, 129.380],
    ["M9", 12.930, 131.380],
    ["M9", 12.930, 133.380],
    ["M9", 12.930, 135.380],
    ["M9", 12.930, 137.380],
    ["M9", 17.930, 121.380],
    ["M9", 17.930, 123.380],
    ["M9", 17.930, 125.380],
    ["M9", 17.930, 127.380],
    ["M9", 17.930, 129.380],
    ["M9", 17.930, 131.380],
    ["M9", 17.930, 133.380],
    ["M9", 17.930, 135.380],
    ["M9", 17.930, 137.380],
    ["M9", 22.930, 121.380],
    ["M9", 22.930, 123.380],
    ["M9", 22.930, 125.380],
    ["M9", 22.930, 127.380],
    ["M9", 22.930, 129.380],
    ["M9", 22.930, 131.380],
    ["M9", 22.930, 133.380],
    ["M9", 22.930, 135.380],
    ["M9", 22.930, 137.380],
    ["M9", 27.930, 121.380],
    ["M9", 27.930, 123.380],
    ["M9", 27.930, 125.380],
    ["M9", 27.930, 127.380],
    ["M9", 27.930, 129.380],
    ["M9", 27.930, 131.380],
    ["M9", 27.930, 133.380],
    ["M9", 27.930, 135.380],
    ["M9", 27.930, 137.380],
    ["M9", 62.930, 21.380],
    ["M9", 62.930, 23.380],
    ["M9", 62.930, 25.380],
    ["M9", 62.930, 27.380],
    ["M9", 62.930, 29.380],
    ["M9", 62.930, 31.380],
    ["M9", 62.930, 33.380],
    ["M9", 62.930, 35.380],
    ["M9", 62.930, 37.380],
    ["M9", 67.930, 21.380],
    ["M9", 67.930, 23.380],
    ["M9", 67.930, 25.380],
    ["M9", 67.930, 27.380],
    ["M9", 67.930, 29.380],
    ["M9", 67.930, 31.380],
    ["M9", 67.930, 33.380],
    ["M9", 67.930, 35.380],
    ["M9", 67.930, 37.380],
    ["M9", 72.930, 21.380],
    ["M9", 72.930, 23.380],
    ["M9", 72.930, 25.380],
    ["M9", 72.930, 27.380],
    ["M9", 72.930, 29.380],
    ["M9", 72.930, 31.380],
    ["M9", 72.930, 33.380],
    ["M9", 72.930, 35.380],
    ["M9", 72.930, 37.380],
    ["M9", 77.930, 21.380],
    ["M9", 77.930, 23.380],
    ["M9", 77.930, 25.380],
    ["M9", 77.930, 27.380],
    ["M9", 77.930, 29.380],
    ["M9", 77.930, 31.380],
    ["M9", 77.930, 33.380],
    ["M9", 77.930, 35.380],
    ["M9", 77.930, 37.380],
    ["M9", 62.930, 71.380],
    ["M9", 62.930, 73.380],
    ["M9", 62.930, 75.380],
    ["M9", 62.930, 77.380],
    ["M9", 62.930, 79.380],
    ["M9", 62.930, 81.380],
    ["M9", 62.930, 83.380],
    ["M9", 62.930, 85.380],
    ["M9", 62.930, 87.380],
    ["M9", 67.930, 71.380],
    ["M9", 67.930, 73.380],
    ["M9", 67.930, 75.380],
    ["M9", 67.930, 77.380],
    ["M9", 67.930, 79.380],
    ["M9", 67.930, 81.380],
    ["M9", 67.930, 83.380],
    ["M9", 67.930, 85.380],
    ["M9", 67.930, 87.380],
    ["M9", 72.930, 71.380],
    ["M9", 72.930, 73.380],
    ["M9", 72.930, 75.380],
    ["M9", 72.930, 77.380],
    ["M9", 72.930, 79.380],
    ["M9", 72.930, 81.380],
    ["M9", 72.930, 83.380],
    ["M9", 72.930, 85.380],
    ["M9", 72.930, 87.380],
    ["M9", 77.930, 71.380],
    ["M9", 77.930, 73.380],
    ["M9", 77.930, 75.380],
    ["M9", 77.930, 77.380],
    ["M9", 77.930, 79.380],
    ["M9", 77.930, 81.380],
    ["M9", 77.930, 83.380],
    ["M9", 77.930, 85.380],
    ["M9", 77.930, 87.380],
    ["M9", 62.930, 121.380],
    ["M9", 62.930, 123.380],
    ["M9", 62.930, 125.380],
    ["M9", 62.930, 127.380],
    ["M9", 62.930, 129.380],
    ["M9", 62.930, 131.380],
    ["M9", 62.930, 133.380],
    ["M9", 62.930, 135.380],
    ["M9", 62.930, 137.380],
    ["M9", 67.930, 121.380],
    ["M9", 67.930, 123.380],
    ["M9", 67.930, 125.380],
    ["M9", 67.930, 127.380],
    ["M9", 67.930, 129.380],
    ["M9", 67.930, 131.380],
    ["M9", 67.930, 133.380],
    ["M9", 67.930, 135.380],
    ["M9", 67.930, 137.380],
    ["M9", 72.930, 121.380],
    ["M9", 72.930, 123.380],
    ["M9", 72.930, 125.380],
    ["M9", 72.930, 127.380],
    ["M9", 72.930, 129.380],
    ["M9", 72.930, 131.380],
    ["M9", 72.930, 133.380],
    ["M9", 72.930, 135.380],
    ["M9", 72.930, 137.380],
    ["M9", 77.930, 121.380],
    ["M9", 77.930, 123.380],
    ["M9", 77.930, 125.380],
    ["M9", 77.930, 127.380],
    ["M9", 77.930, 129.380],
    ["M9", 77.930, 131.380],
    ["M9", 77.930, 133.380],
    ["M9", 77.930, 135.380],
    ["M9", 77.930, 137.380],
    ["M9", 112.930, 21.380],
    ["M9", 112.930, 23.380],
    ["M9", 112.930, 25.380],
    ["M9", 112.930, 27.380],
    ["M9", 112.930, 29.380],
    ["M9", 112.930, 31.380],
    ["M9", 112.930, 33.380],
    ["M9", 112.930, 35.380],
    ["M9", 112.930, 37.380],
    ["M9", 117.930, 21.380],
    ["M9", 117.930, 23.380],
    ["M9", 117.930, 25.380],
    ["M9", 117.930, 27.380],
    ["M9", 117.930, 29.380],
    ["M9", 117.930, 31.380],
    ["M9", 117.930, 33.380],
    ["M9", 117.930, 35.380],
    ["M9", 117.930, 37.380],
    ["M9", 122.930, 21.380],
    ["M9", 122.930, 23.380],
    ["M9", 122.930, 25.380],
    ["M9", 122.930, 27.380],
    ["M9", 122.930, 29.380],
    ["M9", 122.930, 31.380],
    ["M9", 122.930, 33.380],
    ["M9", 122.930, 35.380],
    ["M9", 122.930, 37.380],
    ["M9", 127.930, 21.380],
    ["M9", 127.930, 23.380],
    ["M9", 127.930, 25.380],
    ["M9", 127.930, 27.380],
    ["M9", 127.930, 29.380],
    ["M9", 127.930, 31.380],
    ["M9", 127.930, 33.380],
    ["M9", 127.930, 35.380],
    ["M9", 127.930, 37.380],
    ["M9", 112.930, 71.380],
    ["M9", 112.930, 73.380],
    ["M9", 112.930, 75.380],
    ["M9", 112.930, 77.380],
    ["M9", 112.930, 79.380],
    ["M9", 112.930, 81.380],
    ["M9", 112.930, 83.380],
    ["M9", 112.930, 85.380],
    ["M9", 112.930, 87.380],
    ["M9", 117.930, 71.380],
    ["M9", 117.930, 73.380],
    ["M9", 117.930, 75.380],
    ["M9", 117.930, 77.380],
    ["M9", 117.930, 79.380],
    ["M9", 117.930, 81.380],
    ["M9", 117.930, 83.380],
    ["M9", 117.930, 85.380],
    ["M9", 117.930, 87.380],
    ["M9", 122.930, 71.380],
    ["M9", 122.930, 73.380],
    ["M9", 122.930, 75.380],
    ["M9", 122.930, 77.380],
    ["M9", 122.930, 79.380],
    ["M9", 122.930, 81.380],
    ["M9", 122.930, 83.380],
    ["M9", 122.930, 85.380],
    ["M9", 122.930, 87.380],
    ["M9", 127.930, 71.380],
    ["M9", 127.930, 73.380],
    ["M9", 127.930, 75.380],
    ["M9", 127.930, 77.380],
    ["M9", 127.930, 79.380],
    ["M9", 127.930, 81.380],
    ["M9", 127.930, 83.380],
    ["M9", 127.930, 85.380],
    ["M9", 127.930, 87.380],
    ["M9", 112.930, 121.380],
    ["M9", 112.930, 123.380],
    ["M9", 112.930, 125.380],
    ["M9", 112.930, 127.380],
    ["M9", 112.930, 129.380],
    ["M9", 112.930, 131.380],
    ["M9", 112.930, 133.380],
    ["M9", 112.930, 135.380],
    ["M9", 112.930, 137.380],
    ["M9", 117.930, 121.380],
    ["M9", 117.930, 123.380],
    ["M9", 117.930, 125.380],
    ["M9", 117.930, 127.380],
    ["M9", 117.930, 129.380],
    ["M9", 117.930, 131.380],
    ["M9", 117.930, 133.380],
    ["M9", 117.930, 135.380],
    ["M9", 117.930, 137.380],
    ["M9", 122.930, 121.380],
    ["M9", 122.930, 123.380],
    ["M9", 122.930, 125.380],
    ["M9", 122.930, 127.380],
    ["M9", 122.930, 129.380],
    ["M9", 122.930, 131.380],
    ["M9", 122.930, 133.380],
    ["M9", 122.930, 135.380],
    ["M9", 122.930, 137.380],
    ["M9", 127.930, 121.380],
    ["M9", 127.930, 123.380],
    ["M9", 127.930, 125.380],
    ["M9", 127.930, 127.380],
    ["M9", 127.930, 129.380],
    ["M9", 127.930, 131.380],
    ["M9", 127.930, 133.380],
    ["M9", 127.930, 135.380],
    ["M9", 127.930, 137.380],
    ["M9", 162.930, 21.380],
    ["M9", 162.930, 23.380],
    ["M9", 162.930, 25.380],
    ["M9", 162.930, 27.380],
    ["M9", 162.930, 29.380],
    ["M9", 162.930, 31.380],
    ["M9", 162.930, 33.380],
    ["M9", 162.930, 35.380],
    ["M9", 162.930, 37.380],
    ["M9", 167.930, 21.380],
    ["M9", 167.930, 23.380],
    ["M9", 167.930, 25.380],
    ["M9", 167.930, 27.380],
    ["M9", 167.930, 29.380],
    ["M9", 167.930, 31.380],
    ["M9", 167.930, 33.380],
    ["M9", 167.930, 35.380],
    ["M9", 167.930, 37.380],
    ["M9", 172.930, 21.380],
    ["M9", 172.930, 23.380],
    ["M9", 172.930, 25.380],
    ["M9", 172.930, 27.380],
    ["M9", 172.930, 29.380],
    ["M9", 172.930, 31.380],
    ["M9", 172.930, 33.380],
    ["M9", 172.930, 35.380],
    ["M9", 172.930, 37.380],
    ["M9", 177.930, 21.380],
    ["M9", 177.930, 23.380],
    ["M9", 177.930, 25.380],
    ["M9", 177.930, 27.380],
    ["M9", 177.930, 29.380],
    ["M9", 177.930, 31.380],
    ["M9", 177.930, 33.380],
    ["M9", 177.930, 35.380],
    ["M9", 177.930, 37.380],
    ["M9", 162.930, 71.380],
    ["M9", 162.930, 73.380],
    ["M9", 162.930, 75.380],
    ["M9", 162.930, 77.380],
    ["M9", 162.930, 79.380],
    ["M9", 162.930, 81.380],
    ["M9", 162.930, 83.380],
    ["M9", 162.930, 85.380],
    ["M9", 162.930, 87.380],
    ["M9", 167.930, 71.380],
    ["M9", 167.930, 73.380],
    ["M9", 167.930, 75.380],
    ["M9", 167.930, 77.380],
    ["M9", 167.930, 79.380],
    ["M9", 167.930, 81.380],
    ["M9", 167.930, 83.380],
    ["M9", 167.930, 85.380],
    ["M9", 167.930, 87.380],
    ["M9", 172.930, 71.380],
    ["M9", 172.930, 73.380],
    ["M9", 172.930, 75.380],
    ["M9", 172.930, 77.380],
    ["M9", 172.930, 79.380],
    ["M9", 172.930, 81.380],
    ["M9", 172.930, 83.380],
    ["M9", 172.930, 85.380],
    ["M9", 172.930, 87.380],
    ["M9", 177.930, 71.380],
    ["M9", 177.930, 73.380],
    ["M9", 177.930, 75.380],
    ["M9", 177.930, 77.380],
    ["M9", 177.930, 79.380],
    ["M9", 177.930, 81.380],
    ["M9", 177.930, 83.380],
    ["M9", 177.930, 85.380],
    ["M9", 177.930, 87.380],
    ["M9", 162.930, 121.380],
    ["M9", 162.930, 123.380],
    ["M9", 162.930, 125.380],
    ["M9", 162.930, 127.380],
    ["M9", 162.930, 129.380],
    ["M9", 162.930, 131.380],
    ["M9", 162.930, 133.380],
    ["M9", 162.930, 135.380],
    ["M9", 162.930, 137.380],
    ["M9", 167.930, 121.380],
    ["M9", 167.930, 123.380],
    ["M9", 167.930, 125.380],
    ["M9", 167.930, 127.380],
    ["M9", 167.930, 129.380],
    ["M9", 167.930, 131.380],
    ["M9", 167.930, 133.380],
    ["M9", 167.930, 135.380],
    ["M9", 167.930, 137.380],
    ["M9", 172.930, 121.380],
    ["M9", 172.930, 123.380],
    ["M9", 172.930, 125.380],
    ["M9", 172.930, 127.380],
    ["M9", 172.930, 129.380],
    ["M9", 172.930, 131.380],
    ["M9", 172.930, 133.380],
    ["M9", 172.930, 135.380],
    ["M9", 172.930, 137.380],
    ["M9", 177.930, 121.380],
    ["M9", 177.930, 123.380],
    ["M9", 177.930, 125.380],
    ["M9", 177.930, 127.380],
    ["M9", 177.930, 129.380],
    ["M9", 177.930, 131.380],
    ["M9", 177.930, 133.380],
    ["M9", 177.930, 135.380],
    ["M9", 177.930, 137.380],
    ["M9", 212.930, 21.380],
    ["M9", 212.930, 23.380],
    ["M9", 212.930, 25.380],
    ["M9", 212.930, 27.380],
    ["M9", 212.930, 29.380],
    ["M9", 212.930, 31.380],
    ["M9", 212.930, 33.380],
    ["M9", 212.930, 35.380],
    ["M9", 212.930, 37.380],
    ["M9", 217.930, 21.380],
    ["M9", 217.930, 23.380],
    ["M9", 217.930, 25.380],
    ["M9", 217.930, 27.380],
    ["M9", 217.930, 29.380],
    ["M9", 217.930, 31.380],
    ["M9", 217.930, 33.380],
    ["M9", 217.930, 35.380],
    ["M9", 217.930, 37.380],
    ["M9", 222.930, 21.380],
    ["M9", 222.930, 23.380],
    ["M9", 222.930, 25.380],
    ["M9", 222.930, 27.380],
    ["M9", 222.930, 29.380],
    ["M9", 222.930, 31.380],
    ["M9", 222.930, 33.380],
    ["M9", 222.930, 35.380],
    ["M9", 222.930, 37.380],
    ["M9", 227.930, 21.380],
    ["M9", 227.930, 23.380],
    ["M9", 227.930, 25.380],
    ["M9", 227.930, 27.380],
    ["M9", 227.930, 29.380],
    ["M9", 227.930, 31.380],
    ["M9", 227.930, 33.380],
    ["M9", 227.930, 35.380],
    ["M9", 227.930, 37.380],
    ["M9", 212.930, 71.380],
    ["M9", 212.930, 73.380],
    ["M9", 212.930, 75.380],
    ["M9", 212.930, 77.380],
    ["M9", 212.930, 79.380],
    ["M9", 212.930, 81.380],
    ["M9", 212.930, 83.380],
    ["M9", 212.930, 85.380],
    ["M9", 212.930, 87.380],
    ["M9", 217.930, 71.380],
    ["M9", 217.930, 73.380],
    ["M9", 217.930, 75.380],
    ["M9", 217.930, 77.380],
    ["M9", 217.930, 79.380],
    ["M9", 217.930, 81.380],
    ["M9", 217.930, 83.380],
    ["M9", 217.930, 85.380],
    ["M9", 217.930, 87.380],
    ["M9", 222.930, 71.380],
    ["M9", 222.930, 73.380],
    ["M9", 222.930, 75.380],
    ["M9", 222.930, 77.380],
    ["M9", 222.930, 79.380],
    ["M9", 222.930, 81.380],
    ["M9", 222.930, 83.380],
    ["M9", 222.930, 85.380],
    ["M9", 222.930, 87.380],
    ["M9", 227.930, 71.380],
    ["M9", 227.930, 73.380],
    ["M9", 227.930, 75.380],
    ["M9", 227.930, 77.380],
    ["M9", 227.930, 79.380],
    ["M9", 227.930, 81.380],
    ["M9", 227.930, 83.380],
    ["M9", 227.930, 85.380],
    ["M9", 227.930, 87.380],
    ["M9", 212.930, 121.380],
    ["M9", 212.930, 123.380],
    ["M9", 212.930, 125.380],
    ["M9", 212.930, 127.380],
    ["M9", 212.930, 129.380],
    ["M9", 212.930, 131.380],
    ["M9", 212.930, 133.380],
    ["M9", 212.930, 135.380],
    ["M9", 212.930, 137.380],
    ["M9", 217.930, 121.380],
    ["M9", 217.930, 123.380],
    ["M9", 217.930, 125.380],
    ["M9", 217.930, 127.380],
    ["M9", 217.930, 129.380],
    ["M9", 217.930, 131.380],
    ["M9", 217.930, 133.380],
    ["M9", 217.930, 135.380],
    ["M9", 217.930, 137.380],
    ["M9", 222.930, 121.380],
    ["M9", 222.930, 123.380],
    ["M9", 222.930, 125.380],
    ["M9", 222.930, 127.380],
    ["M9", 222.930, 129.380],
    ["M9", 222.930, 131.380],
    ["M9", 222.930, 133.380],
    ["M9", 222.930, 135.380],
    ["M9", 222.930, 137.380],
    ["M9", 227.930, 121.380],
    ["M9", 227.930, 123.380],
    ["M9", 227.930, 125.380],
    ["M9", 227.930, 127.380],
    ["M9", 227.930, 129.380],
    ["M9", 227.930, 131.380],
    ["M9", 227.930, 133.380],
    ["M9", 227.930, 135.380],
    ["M9", 227.930, 137.380],
]
sources.VSS = [
    ["M9", 35.430, 21.380],
    ["M9", 35.430, 23.380],
    ["M9", 35.430, 25.380],
    ["M9", 35.430, 27.380],
    ["M9", 35.430, 29.380],
    ["M9", 35.430, 31.380],
    ["M9", 35.430, 33.380],
    ["M9", 35.430, 35.380],
    ["M9", 35.430, 37.380],
    ["M9", 40.430, 21.380],
    ["M9", 40.430, 23.380],
    ["M9", 40.430, 25.380],
    ["M9", 40.430, 27.380],
    ["M9", 40.430, 29.380],
    ["M9", 40.430, 31.380],
    ["M9", 40.430, 33.380],
    ["M9", 40.430, 35.380],
    ["M9", 40.430, 37.380],
    ["M9", 45.430, 21.380],
    ["M9", 45.430, 23.380],
    ["M9", 45.430, 25.380],
    ["M9", 45.430, 27.380],
    ["M9", 45.430, 29.380],
    ["M9", 45.430, 31.380],
    ["M9", 45.430, 33.380],
    ["M9", 45.430, 35.380],
    ["M9", 45.430, 37.380],
    ["M9", 50.430, 21.380],
    ["M9", 50.430, 23.380],
    ["M9", 50.430, 25.380],
    ["M9", 50.430, 27.380],
    ["M9", 50.430, 29.380],
    ["M9", 50.430, 31.380],
    ["M9", 50.430, 33.380],
    ["M9", 50.430, 35.380],
    ["M9", 50.430, 37.380],
    ["M9", 35.430, 71.380],
    ["M9", 35.430, 73.380],
    ["M9", 35.430, 75.380],
    ["M9", 35.430, 77.380],
    ["M9", 35.430, 79.380],
    ["M9", 35.430, 81.380],
    ["M9", 35.430, 83.380],
    ["M9", 35.430, 85.380],
    ["M9", 35.430, 87.380],
    ["M9", 40.430, 71.380],
    ["M9", 40.430, 73.380],
    ["M9", 40.430, 75.380],
    ["M9", 40.430, 77.380],
    ["M9", 40.430, 79.380],
    ["M9", 40.430, 81.380],
    ["M9", 40.430, 83.380],
    ["M9", 40.430, 85.380],
    ["M9", 40.430, 87.380],
    ["M9", 45.430, 71.380],
    ["M9", 45.430, 73.380],
    ["M9", 45.430, 75.380],
    ["M9", 45.430, 77.380],
    ["M9", 45.430, 79.380],
    ["M9", 45.430, 81.380],
    ["M9", 45.430, 83.380],
    ["M9", 45.430, 85.380],
    ["M9", 45.430, 87.380],
    ["M9", 50.430, 71.380],
    ["M9", 50.430, 73.380],
    ["M9", 50.430, 75.380],
    ["M9", 50.430, 77.380],
    ["M9", 50.430, 79.380],
    ["M9", 50.430, 81.380],
    ["M9", 50.430, 83.380],
    ["M9", 50.430, 85.380],
    ["M9", 50.430, 87.380],
    ["M9", 35.430, 121.380],
    ["M9", 35.430, 123.380],
    ["M9", 35.430, 125.380],
    ["M9", 35.430, 127.380],
    ["M9", 35.430, 129.380],
    ["M9", 35.430, 131.380],
    ["M9", 35.430, 133.380],
    ["M9", 35.430, 135.380],
    ["M9", 35.430, 137.380],
    ["M9", 40.430, 121.380],
    ["M9", 40.430, 123.380],
    ["M9", 40.430, 125.380],
    ["M9", 40.430, 127.380],
    ["M9", 40.430, 129.380],
    ["M9", 40.430, 131.380],
    ["M9", 40.430, 133.380],
    ["M9", 40.430, 135.380],
    ["M9", 40.430, 137.380],
    ["M9", 45.430, 121.380],
    ["M9", 45.430, 123.380],
    ["M9", 45.430, 125.380],
    ["M9", 45.430, 127.380],
    ["M9", 45.430, 129.380],
    ["M9", 45.430, 131.380],
    ["M9", 45.430, 133.380],
    ["M9", 45.430, 135.380],
    ["M9", 45.430, 137.380],
    ["M9", 50.430, 121.380],
    ["M9", 50.430, 123.380],
    ["M9", 50.430, 125.380],
    ["M9", 50.430, 127.380],
    ["M9", 50.430, 129.380],
    ["M9", 50.430, 131.380],
    ["M9", 50.430, 133.380],
    ["M9", 50.430, 135.380],
    ["M9", 50.430, 137.380],
    ["M9", 85.430, 21.380],
    ["M9", 85.430, 23.380],
    ["M9", 85.430, 25.380],
    ["M9", 85.430, 27.380],
    ["M9", 85.430, 29.380],
    ["M9", 85.430, 31.380],
    ["M9", 85.430, 33.380],
    ["M9", 85.430, 35.380],
    ["M9", 85.430, 37.380],
    ["M9", 90.430, 21.380],
    ["M9", 90.430, 23.380],
    ["M9", 90.430, 25.380],
    ["M9", 90.430, 27.380],
    ["M9", 90.430, 29.380],
    ["M9", 90.430, 31.380],
    ["M9", 90.430, 33.380],
    ["M9", 90.430, 35.380],
    ["M9", 90.430, 37.380],
    ["M9", 95.430, 21.380],
    ["M9", 95.430, 23.380],
    ["M9", 95.430, 25.380],
    ["M9", 95.430, 27.380],
    ["M9", 95.430, 29.380],
    ["M9", 95.430, 31.380],
    ["M9", 95.430, 33.380],
    ["M9", 95.430, 35.380],
    ["M9", 95.430, 37.380],
    ["M9", 100.430, 21.380],
    ["M9", 100.430, 23.380],
    ["M9", 100.430, 25.380],
    ["M9", 100.430, 27.380],
    ["M9", 100.430, 29.380],
    ["M9", 100.430, 31.380],
    ["M9", 100.430, 33.380],
    ["M9", 100.430, 35.380],
    ["M9", 100.430, 37.380],
    ["M9", 85.430, 71.380],
    ["M9", 85.430, 73.380],
    ["M9", 85.430, 75.380],
    ["M9", 85.430, 77.380],
    ["M9", 85.430, 79.380],
    ["M9", 85.430, 81.380],
    ["M9", 85.430, 83.380],
    ["M9", 85.430, 85.380],
    ["M9", 85.430, 87.380],
    ["M9", 90.430, 71.380],
    ["M9", 90.430, 73.380],
    ["M9", 90.430, 75.380],
    ["M9", 90.430, 77.380],
    ["M9", 90.430, 79.380],
    ["M9", 90.430, 81.380],
    ["M9", 90.430, 83.380],
    ["M9", 90.430, 85.380],
    ["M9", 90.430, 87.380],
    ["M9", 95.430, 71.380],
    ["M9", 95.430, 73.380],
    ["M9", 95.430, 75.380],
    ["M9", 95.430, 77.380],
    ["M9", 95.430, 79.380],
    ["M9", 95.430, 81.380],
    ["M9", 95.430, 83.380],
    ["M9", 95.430, 85.380],
    ["M9", 95.430, 87.380],
    ["M9", 100.430, 71.380],
    ["M9", 100.430, 73.380],
    ["M9", 100.430, 75.380],
    ["M9", 100.430, 77.380],
    ["M9", 100.430, 79.380],
    ["M9", 100.430, 81.380],
    ["M9", 100.430, 83.380],
    ["M9", 100.430, 85.380],
    ["M9", 100.430, 87.380],
    ["M9", 85.430, 121.380],
    ["M9", 85.430, 123.380],
    ["M9", 85.430, 125.380],
    ["M9", 85.430, 127.380],
    ["M9", 85.430, 129.380],
    ["M9", 85.430, 131.380],
    ["M9", 85.430, 133.380],
    ["M9", 85.430, 135.380],
    ["M9", 85.430, 137.380],
    ["M9", 90.430, 121.380],
    ["M9", 90.430, 123.380],
    ["M9", 90.430, 125.380],
    ["M9", 90.430, 127.380],
    ["M9", 90.430, 129.380],
    ["M9", 90.430, 131.380],
    ["M9", 90.430, 133.380],
    ["M9", 90.430, 135.380],
    ["M9", 90.430, 137.380],
    ["M9", 95.430, 121.380],
    ["M9", 95.430, 123.380],
    ["M9", 95.430, 125.380],
    ["M9", 95.430, 127.380],
    ["M9", 95.430, 129.380],
    ["M9", 95.430, 131.380],
    ["M9", 95.430, 133.380],
    ["M9", 95.430, 135.380],
    ["M9", 95.430, 137.380],
    ["M9", 100.430, 121.380],
    ["M9", 100.430, 123.380],
    ["M9", 100.430, 125.380],
    ["M9", 100.430, 127.380],
    ["M9", 100.430, 129.380],
    ["M9", 100.430, 131.380],
    ["M9", 100.430, 133.380],
    ["M9", 100.430, 135.380],
    ["M9", 100.430, 137.380],
    ["M9", 135.430, 21.380],
    ["M9", 135.430, 23.380],
    ["M9", 135.430, 25.380],
    ["M9", 135.430, 27.380],
    ["M9", 135.430, 29.380],
    ["M9", 135.430, 31.380],
    ["M9", 135.430, 33.380],
    ["M9", 135.430, 35.380],
    ["M9", 135.430, 37.380],
    ["M9", 140.430, 21.380],
    ["M9", 140.430, 23.380],
    ["M9", 140.430, 25.380],
    ["M9", 140.430, 27.380],
    ["M9", 140.430, 29.380],
    ["M9", 140.430, 31.380],
    ["M9", 140.430, 33.380],
    ["M9", 140.430, 35.380],
    ["M9", 140.430, 37.380],
    ["M9", 145.430, 21.380],
    ["M9", 145.430, 23.380],
    ["M9", 145.430, 25.380],
    ["M9", 145.430, 27.380],
    ["M9", 145.430, 29.380],
    ["M9", 145.430, 31.380],
    ["M9", 145.430, 33.380],
    ["M9", 145.430, 35.380],
    ["M9", 145.430, 37.380],
    ["M9", 150.430, 21.380],
    ["M9", 150.430, 23.380],
    ["M9", 150.430, 25.380],
    ["M9", 150.430, 27.380],
    ["M9", 150.430, 29.380],
    ["M9", 150.430, 31.380],
    ["M9", 150.430, 33.380],
    ["M9", 150.430, 35.380],
    ["M9", 150.430, 37.380],
    ["M9", 135.430, 71.380],
    ["M9", 135.430, 73.380],
    ["M9", 135.430, 75.380],
    ["M9", 135.430, 77.380],
    ["M9", 135.430, 79.380],
    ["M9", 135.430, 81.380],
    ["M9", 135.430, 83.380],
    ["M9", 135.430, 85.380],
    ["M9", 135.430, 87.380],
    ["M9", 140.430, 71.380],
    ["M9", 140.430, 73.380],
    ["M9", 140.430, 75.380],
    ["M9", 140.430, 77.380],
    ["M9", 140.430, 79.380],
    ["M9", 140.430, 81.380],
    ["M9", 140.430, 83.380],
    ["M9", 140.430, 85.380],
    ["M9", 140.430, 87.380],
    ["M9", 145.430, 71.380],
    ["M9", 145.430, 73.380],
    ["M9", 145.430, 75.380],
    ["M9", 145.430, 77.380],
    ["M9", 145.430, 79.380],
    ["M9", 145.430, 81.380],
    ["M9", 145.430, 83.380],
    ["M9", 145.430, 85.380],
    ["M9", 145.430, 87.380],
    ["M9", 150.430, 71.380],
    ["M9", 150.430, 73.380],
    ["M9", 150.430, 75.380],
    ["M9", 150.430, 77.380],
    ["M9", 150.430, 79.380],
    ["M9", 150.430, 81.380],
    ["M9", 150.430, 83.380],
    ["M9", 150.430, 85.380],
    ["M9", 150.430, 87.380],
    ["M9", 135.430, 121.380],
    ["M9", 135.430, 123.380],
    ["M9", 135.430, 125.380],
    ["M9", 135.430, 127.380],
    ["M9", 135.430, 129.380],
    ["M9", 135.430, 131.380],
    ["M9", 135.430, 133.380],
    ["M9", 135.430, 135.380],
    ["M9", 135.430, 137.380],
    ["M9", 140.430, 121.380],
    ["M9", 140.430, 123.380],
    ["M9", 140.430, 125.380],
    ["M9", 140.430, 127.380],
    ["M9", 140.430, 129.380],
    ["M9", 140.430, 131.380],
    ["M9", 140.430, 133.380],
    ["M9", 140.430, 135.380],
    ["M9", 140.430, 137.380],
    ["M9", 145.430, 121.380],
    ["M9", 145.430, 123.380],
    ["M9", 145.430, 125.380],
    ["M9", 145.430, 127.380],
    ["M9", 145.430, 129.380],
    ["M9", 145.430, 131.380],
    ["M9", 145.430, 133.380],
    ["M9", 145.430, 135.380],
    ["M9", 145.430, 137.380],
    ["M9", 150.430, 121.380],
    ["M9", 150.430, 123.380],
    ["M9", 150.430, 125.380],
    ["M9", 150.430, 127.380],
    ["M9", 150.430, 129.380],
    ["M9", 150.430, 131.380],
    ["M9", 150.430, 133.380],
    ["M9", 150.430, 135.380],
    ["M9", 150.430, 137.380],
    ["M9", 185.430, 21.380],
    ["M9", 185.430, 23.380],
    ["M9", 185.430, 25.380],
    ["M9", 185.430, 27.380],
    ["M9", 185.430, 29.380],
    ["M9", 185.430, 31.380],
    ["M9", 185.430, 33.380],
    ["M9", 185.430, 35.380],
    ["M9", 185.430, 37.380],
    ["M9", 190.430, 21.380],
    ["M9", 190.430, 23.380],
    ["M9", 190.430, 25.380],
    ["M9", 190.430, 27.380],
    ["M9", 190.430, 29.380],
    ["M9", 190.430, 31.380],
    ["M9", 190.430, 33.380],
    ["M9", 190.430, 35.380],
    ["M9", 190.430, 37.380],
    ["M9", 195.430, 21.380],
    ["M9", 195.430, 23.380],
    ["M9", 195.430, 25.380],
    ["M9", 195.430, 27.380],
    ["M9", 195.430, 29.380],
    ["M9", 195.430, 31.380],
    ["M9", 195.430, 33.380],
    ["M9", 195.430, 35.380],
    ["M9", 195.430, 37.380],
    ["M9", 200.430, 21.380],
    ["M9", 200.430, 23.380],
    ["M9", 200.430, 25.380],
    ["M9", 200.430, 27.380],
    ["M9", 200.430, 29.380],
    ["M9", 200.430, 31.380],
    ["M9", 200.430, 33.380],
    ["M9", 200.430, 35.380],
    ["M9", 200.430, 37.380],
    ["M9", 185.430, 71.380],
    ["M9", 185.430, 73.380],
    ["M9", 185.430, 75.380],
    ["M9", 185.430, 77.380],
    ["M9", 185.430, 79.380],
    ["M9", 185.430, 81.380],
    ["M9", 185.430, 83.380],
    ["M9", 185.430, 85.380],
    ["M9", 185.430, 87.380],
    ["M9", 190.430, 71.380],
    ["M9", 190.430, 73.380],
    ["M9", 190.430, 75.380],
    ["M9", 190.430, 77.380],
    ["M9", 190.430, 79.380],
    ["M9", 190.430, 81.380],
    ["M9", 190.430, 83.380],
    ["M9", 190.430, 85.380],
    ["M9", 190.430, 87.380],
    ["M9", 195.430, 71.380],
    ["M9", 195.430, 73.380],
    ["M9", 195.430, 75.380],
    ["M9", 195.430, 77.380],
    ["M9", 195.430, 79.380],
    ["M9", 195.430, 81.380],
    ["M9", 195.430, 83.380],
    ["M9", 195.430, 85.380],
    ["M9", 195.430, 87.380],
    ["M9", 200.430, 71.380],
    ["M9", 200.430, 73.380],
    ["M9", 200.430, 75.380],
    ["M9", 200.430, 77.380],
    ["M9", 200.430, 79.380],
    ["M9", 200.430, 81.380],
    ["M9", 200.430, 83.380],
    ["M9", 200.430, 85.380],
    ["M9", 200.430, 87.380],
    ["M9", 185.430, 121.380],
    ["M9", 185.430, 123.380],
    ["M9", 185.430, 125.380],
    ["M9", 185.430, 127.380],
    ["M9", 185.430, 129.380],
    ["M9", 185.430, 131.380],
    ["M9", 185.430, 133.380],
    ["M9", 185.430, 135.380],
    ["M9", 185.430, 137.380],
    ["M9", 190.430, 121.380],
    ["M9", 190.430, 123.380],
    ["M9", 190.430, 125.380],
    ["M9", 190.430, 127.380],
    ["M9", 190.430, 129.380],
    ["M9", 190.430, 131.380],
    ["M9", 190.430, 133.380],
    ["M9", 190.430, 135.380],
    ["M9", 190.430, 137.380],
    ["M9", 195.430, 121.380],
    ["M9", 195.430, 123.380],
    ["M9", 195.430, 125.380],
    ["M9", 195.430, 127.380],
    ["M9", 195.430, 129.380],
    ["M9", 195.430, 131.380],
    ["M9", 195.430, 133.380],
    ["M9", 195.430, 135.380],
    ["M9", 195.430, 137.380],
    ["M9", 200.430, 121.380],
    ["M9", 200.430, 123.380],
    ["M9", 200.430, 125.380],
    ["M9", 200.430, 127.380],
    ["M9", 200.430, 129.380],
    ["M9", 200.430, 131.380],
    ["M9", 200.430, 133.380],
    ["M9", 200.430, 135.380],
    ["M9", 200.430, 137.380],
]
