# ------------------------------------------------------------------
# bumps_2lane.toml  Bump feeds of the two-lane grade's 3:2 outline
# ------------------------------------------------------------------

# Bump columns 25 um apart, VDD and VSS in turn, and rows 50 um apart, centred on the
# centres whose whole 16 um pad lies on the die: VDD at (16.64 + 50 i, 27.76 + 50 j) um
# and VSS at (41.64 + 50 i, 27.76 + 50 j) um from the core origin. Each bump is fed over
# its pad on the M9 straps of its rail, each strap only where its overlap with the pad
# holds a via of the pad (the technology LEF's generated via between M9 and the pad
# layer), on a line at the middle of that room. Written by scripts/bump_sources.py
# from the placed DEF, whose grid is the routed one (python3 scripts/bump_sources.py
# build/layout_2lane/placed.def --config flow/config_2lane.mk --inside-die --check-die
# --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef);
# make DERIVATIVE=2lane check-bumps compares this file with the script's output.
[power]
mode = "func"        # the workload runs in func, never in shift
sources.VDD = [
    ["M9", 12.930, 21.407],
    ["M9", 12.930, 23.400],
    ["M9", 12.930, 25.394],
    ["M9", 12.930, 27.387],
    ["M9", 12.930, 29.380],
    ["M9", 12.930, 31.373],
    ["M9", 12.930, 33.367],
    ["M9", 12.930, 35.360],
    ["M9", 12.930, 37.353],
    ["M9", 17.930, 21.407],
    ["M9", 17.930, 23.400],
    ["M9", 17.930, 25.394],
    ["M9", 17.930, 27.387],
    ["M9", 17.930, 29.380],
    ["M9", 17.930, 31.373],
    ["M9", 17.930, 33.367],
    ["M9", 17.930, 35.360],
    ["M9", 17.930, 37.353],
    ["M9", 22.930, 21.407],
    ["M9", 22.930, 23.400],
    ["M9", 22.930, 25.394],
    ["M9", 22.930, 27.387],
    ["M9", 22.930, 29.380],
    ["M9", 22.930, 31.373],
    ["M9", 22.930, 33.367],
    ["M9", 22.930, 35.360],
    ["M9", 22.930, 37.353],
    ["M9", 26.995, 21.407],
    ["M9", 26.995, 23.400],
    ["M9", 26.995, 25.394],
    ["M9", 26.995, 27.387],
    ["M9", 26.995, 29.380],
    ["M9", 26.995, 31.373],
    ["M9", 26.995, 33.367],
    ["M9", 26.995, 35.360],
    ["M9", 26.995, 37.353],
    ["M9", 12.930, 71.407],
    ["M9", 12.930, 73.400],
    ["M9", 12.930, 75.393],
    ["M9", 12.930, 77.387],
    ["M9", 12.930, 79.380],
    ["M9", 12.930, 81.373],
    ["M9", 12.930, 83.367],
    ["M9", 12.930, 85.360],
    ["M9", 12.930, 87.353],
    ["M9", 17.930, 71.407],
    ["M9", 17.930, 73.400],
    ["M9", 17.930, 75.393],
    ["M9", 17.930, 77.387],
    ["M9", 17.930, 79.380],
    ["M9", 17.930, 81.373],
    ["M9", 17.930, 83.367],
    ["M9", 17.930, 85.360],
    ["M9", 17.930, 87.353],
    ["M9", 22.930, 71.407],
    ["M9", 22.930, 73.400],
    ["M9", 22.930, 75.393],
    ["M9", 22.930, 77.387],
    ["M9", 22.930, 79.380],
    ["M9", 22.930, 81.373],
    ["M9", 22.930, 83.367],
    ["M9", 22.930, 85.360],
    ["M9", 22.930, 87.353],
    ["M9", 26.995, 71.407],
    ["M9", 26.995, 73.400],
    ["M9", 26.995, 75.393],
    ["M9", 26.995, 77.387],
    ["M9", 26.995, 79.380],
    ["M9", 26.995, 81.373],
    ["M9", 26.995, 83.367],
    ["M9", 26.995, 85.360],
    ["M9", 26.995, 87.353],
    ["M9", 12.930, 121.407],
    ["M9", 12.930, 123.400],
    ["M9", 12.930, 125.394],
    ["M9", 12.930, 127.387],
    ["M9", 12.930, 129.380],
    ["M9", 12.930, 131.373],
    ["M9", 12.930, 133.367],
    ["M9", 12.930, 135.360],
    ["M9", 12.930, 137.353],
    ["M9", 17.930, 121.407],
    ["M9", 17.930, 123.400],
    ["M9", 17.930, 125.394],
    ["M9", 17.930, 127.387],
    ["M9", 17.930, 129.380],
    ["M9", 17.930, 131.373],
    ["M9", 17.930, 133.367],
    ["M9", 17.930, 135.360],
    ["M9", 17.930, 137.353],
    ["M9", 22.930, 121.407],
    ["M9", 22.930, 123.400],
    ["M9", 22.930, 125.394],
    ["M9", 22.930, 127.387],
    ["M9", 22.930, 129.380],
    ["M9", 22.930, 131.373],
    ["M9", 22.930, 133.367],
    ["M9", 22.930, 135.360],
    ["M9", 22.930, 137.353],
    ["M9", 26.995, 121.407],
    ["M9", 26.995, 123.400],
    ["M9", 26.995, 125.394],
    ["M9", 26.995, 127.387],
    ["M9", 26.995, 129.380],
    ["M9", 26.995, 131.373],
    ["M9", 26.995, 133.367],
    ["M9", 26.995, 135.360],
    ["M9", 26.995, 137.353],
    ["M9", 62.930, 21.407],
    ["M9", 62.930, 23.400],
    ["M9", 62.930, 25.394],
    ["M9", 62.930, 27.387],
    ["M9", 62.930, 29.380],
    ["M9", 62.930, 31.373],
    ["M9", 62.930, 33.367],
    ["M9", 62.930, 35.360],
    ["M9", 62.930, 37.353],
    ["M9", 67.930, 21.407],
    ["M9", 67.930, 23.400],
    ["M9", 67.930, 25.394],
    ["M9", 67.930, 27.387],
    ["M9", 67.930, 29.380],
    ["M9", 67.930, 31.373],
    ["M9", 67.930, 33.367],
    ["M9", 67.930, 35.360],
    ["M9", 67.930, 37.353],
    ["M9", 72.930, 21.407],
    ["M9", 72.930, 23.400],
    ["M9", 72.930, 25.394],
    ["M9", 72.930, 27.387],
    ["M9", 72.930, 29.380],
    ["M9", 72.930, 31.373],
    ["M9", 72.930, 33.367],
    ["M9", 72.930, 35.360],
    ["M9", 72.930, 37.353],
    ["M9", 76.995, 21.407],
    ["M9", 76.995, 23.400],
    ["M9", 76.995, 25.394],
    ["M9", 76.995, 27.387],
    ["M9", 76.995, 29.380],
    ["M9", 76.995, 31.373],
    ["M9", 76.995, 33.367],
    ["M9", 76.995, 35.360],
    ["M9", 76.995, 37.353],
    ["M9", 62.930, 71.407],
    ["M9", 62.930, 73.400],
    ["M9", 62.930, 75.393],
    ["M9", 62.930, 77.387],
    ["M9", 62.930, 79.380],
    ["M9", 62.930, 81.373],
    ["M9", 62.930, 83.367],
    ["M9", 62.930, 85.360],
    ["M9", 62.930, 87.353],
    ["M9", 67.930, 71.407],
    ["M9", 67.930, 73.400],
    ["M9", 67.930, 75.393],
    ["M9", 67.930, 77.387],
    ["M9", 67.930, 79.380],
    ["M9", 67.930, 81.373],
    ["M9", 67.930, 83.367],
    ["M9", 67.930, 85.360],
    ["M9", 67.930, 87.353],
    ["M9", 72.930, 71.407],
    ["M9", 72.930, 73.400],
    ["M9", 72.930, 75.393],
    ["M9", 72.930, 77.387],
    ["M9", 72.930, 79.380],
    ["M9", 72.930, 81.373],
    ["M9", 72.930, 83.367],
    ["M9", 72.930, 85.360],
    ["M9", 72.930, 87.353],
    ["M9", 76.995, 71.407],
    ["M9", 76.995, 73.400],
    ["M9", 76.995, 75.393],
    ["M9", 76.995, 77.387],
    ["M9", 76.995, 79.380],
    ["M9", 76.995, 81.373],
    ["M9", 76.995, 83.367],
    ["M9", 76.995, 85.360],
    ["M9", 76.995, 87.353],
    ["M9", 62.930, 121.407],
    ["M9", 62.930, 123.400],
    ["M9", 62.930, 125.394],
    ["M9", 62.930, 127.387],
    ["M9", 62.930, 129.380],
    ["M9", 62.930, 131.373],
    ["M9", 62.930, 133.367],
    ["M9", 62.930, 135.360],
    ["M9", 62.930, 137.353],
    ["M9", 67.930, 121.407],
    ["M9", 67.930, 123.400],
    ["M9", 67.930, 125.394],
    ["M9", 67.930, 127.387],
    ["M9", 67.930, 129.380],
    ["M9", 67.930, 131.373],
    ["M9", 67.930, 133.367],
    ["M9", 67.930, 135.360],
    ["M9", 67.930, 137.353],
    ["M9", 72.930, 121.407],
    ["M9", 72.930, 123.400],
    ["M9", 72.930, 125.394],
    ["M9", 72.930, 127.387],
    ["M9", 72.930, 129.380],
    ["M9", 72.930, 131.373],
    ["M9", 72.930, 133.367],
    ["M9", 72.930, 135.360],
    ["M9", 72.930, 137.353],
    ["M9", 76.995, 121.407],
    ["M9", 76.995, 123.400],
    ["M9", 76.995, 125.394],
    ["M9", 76.995, 127.387],
    ["M9", 76.995, 129.380],
    ["M9", 76.995, 131.373],
    ["M9", 76.995, 133.367],
    ["M9", 76.995, 135.360],
    ["M9", 76.995, 137.353],
    ["M9", 112.930, 21.407],
    ["M9", 112.930, 23.400],
    ["M9", 112.930, 25.394],
    ["M9", 112.930, 27.387],
    ["M9", 112.930, 29.380],
    ["M9", 112.930, 31.373],
    ["M9", 112.930, 33.367],
    ["M9", 112.930, 35.360],
    ["M9", 112.930, 37.353],
    ["M9", 117.930, 21.407],
    ["M9", 117.930, 23.400],
    ["M9", 117.930, 25.394],
    ["M9", 117.930, 27.387],
    ["M9", 117.930, 29.380],
    ["M9", 117.930, 31.373],
    ["M9", 117.930, 33.367],
    ["M9", 117.930, 35.360],
    ["M9", 117.930, 37.353],
    ["M9", 122.930, 21.407],
    ["M9", 122.930, 23.400],
    ["M9", 122.930, 25.394],
    ["M9", 122.930, 27.387],
    ["M9", 122.930, 29.380],
    ["M9", 122.930, 31.373],
    ["M9", 122.930, 33.367],
    ["M9", 122.930, 35.360],
    ["M9", 122.930, 37.353],
    ["M9", 126.995, 21.407],
    ["M9", 126.995, 23.400],
    ["M9", 126.995, 25.394],
    ["M9", 126.995, 27.387],
    ["M9", 126.995, 29.380],
    ["M9", 126.995, 31.373],
    ["M9", 126.995, 33.367],
    ["M9", 126.995, 35.360],
    ["M9", 126.995, 37.353],
    ["M9", 112.930, 71.407],
    ["M9", 112.930, 73.400],
    ["M9", 112.930, 75.393],
    ["M9", 112.930, 77.387],
    ["M9", 112.930, 79.380],
    ["M9", 112.930, 81.373],
    ["M9", 112.930, 83.367],
    ["M9", 112.930, 85.360],
    ["M9", 112.930, 87.353],
    ["M9", 117.930, 71.407],
    ["M9", 117.930, 73.400],
    ["M9", 117.930, 75.393],
    ["M9", 117.930, 77.387],
    ["M9", 117.930, 79.380],
    ["M9", 117.930, 81.373],
    ["M9", 117.930, 83.367],
    ["M9", 117.930, 85.360],
    ["M9", 117.930, 87.353],
    ["M9", 122.930, 71.407],
    ["M9", 122.930, 73.400],
    ["M9", 122.930, 75.393],
    ["M9", 122.930, 77.387],
    ["M9", 122.930, 79.380],
    ["M9", 122.930, 81.373],
    ["M9", 122.930, 83.367],
    ["M9", 122.930, 85.360],
    ["M9", 122.930, 87.353],
    ["M9", 126.995, 71.407],
    ["M9", 126.995, 73.400],
    ["M9", 126.995, 75.393],
    ["M9", 126.995, 77.387],
    ["M9", 126.995, 79.380],
    ["M9", 126.995, 81.373],
    ["M9", 126.995, 83.367],
    ["M9", 126.995, 85.360],
    ["M9", 126.995, 87.353],
    ["M9", 112.930, 121.407],
    ["M9", 112.930, 123.400],
    ["M9", 112.930, 125.394],
    ["M9", 112.930, 127.387],
    ["M9", 112.930, 129.380],
    ["M9", 112.930, 131.373],
    ["M9", 112.930, 133.367],
    ["M9", 112.930, 135.360],
    ["M9", 112.930, 137.353],
    ["M9", 117.930, 121.407],
    ["M9", 117.930, 123.400],
    ["M9", 117.930, 125.394],
    ["M9", 117.930, 127.387],
    ["M9", 117.930, 129.380],
    ["M9", 117.930, 131.373],
    ["M9", 117.930, 133.367],
    ["M9", 117.930, 135.360],
    ["M9", 117.930, 137.353],
    ["M9", 122.930, 121.407],
    ["M9", 122.930, 123.400],
    ["M9", 122.930, 125.394],
    ["M9", 122.930, 127.387],
    ["M9", 122.930, 129.380],
    ["M9", 122.930, 131.373],
    ["M9", 122.930, 133.367],
    ["M9", 122.930, 135.360],
    ["M9", 122.930, 137.353],
    ["M9", 126.995, 121.407],
    ["M9", 126.995, 123.400],
    ["M9", 126.995, 125.394],
    ["M9", 126.995, 127.387],
    ["M9", 126.995, 129.380],
    ["M9", 126.995, 131.373],
    ["M9", 126.995, 133.367],
    ["M9", 126.995, 135.360],
    ["M9", 126.995, 137.353],
    ["M9", 162.930, 21.407],
    ["M9", 162.930, 23.400],
    ["M9", 162.930, 25.394],
    ["M9", 162.930, 27.387],
    ["M9", 162.930, 29.380],
    ["M9", 162.930, 31.373],
    ["M9", 162.930, 33.367],
    ["M9", 162.930, 35.360],
    ["M9", 162.930, 37.353],
    ["M9", 167.930, 21.407],
    ["M9", 167.930, 23.400],
    ["M9", 167.930, 25.394],
    ["M9", 167.930, 27.387],
    ["M9", 167.930, 29.380],
    ["M9", 167.930, 31.373],
    ["M9", 167.930, 33.367],
    ["M9", 167.930, 35.360],
    ["M9", 167.930, 37.353],
    ["M9", 172.930, 21.407],
    ["M9", 172.930, 23.400],
    ["M9", 172.930, 25.394],
    ["M9", 172.930, 27.387],
    ["M9", 172.930, 29.380],
    ["M9", 172.930, 31.373],
    ["M9", 172.930, 33.367],
    ["M9", 172.930, 35.360],
    ["M9", 172.930, 37.353],
    ["M9", 176.995, 21.407],
    ["M9", 176.995, 23.400],
    ["M9", 176.995, 25.394],
    ["M9", 176.995, 27.387],
    ["M9", 176.995, 29.380],
    ["M9", 176.995, 31.373],
    ["M9", 176.995, 33.367],
    ["M9", 176.995, 35.360],
    ["M9", 176.995, 37.353],
    ["M9", 162.930, 71.407],
    ["M9", 162.930, 73.400],
    ["M9", 162.930, 75.393],
    ["M9", 162.930, 77.387],
    ["M9", 162.930, 79.380],
    ["M9", 162.930, 81.373],
    ["M9", 162.930, 83.367],
    ["M9", 162.930, 85.360],
    ["M9", 162.930, 87.353],
    ["M9", 167.930, 71.407],
    ["M9", 167.930, 73.400],
    ["M9", 167.930, 75.393],
    ["M9", 167.930, 77.387],
    ["M9", 167.930, 79.380],
    ["M9", 167.930, 81.373],
    ["M9", 167.930, 83.367],
    ["M9", 167.930, 85.360],
    ["M9", 167.930, 87.353],
    ["M9", 172.930, 71.407],
    ["M9", 172.930, 73.400],
    ["M9", 172.930, 75.393],
    ["M9", 172.930, 77.387],
    ["M9", 172.930, 79.380],
    ["M9", 172.930, 81.373],
    ["M9", 172.930, 83.367],
    ["M9", 172.930, 85.360],
    ["M9", 172.930, 87.353],
    ["M9", 176.995, 71.407],
    ["M9", 176.995, 73.400],
    ["M9", 176.995, 75.393],
    ["M9", 176.995, 77.387],
    ["M9", 176.995, 79.380],
    ["M9", 176.995, 81.373],
    ["M9", 176.995, 83.367],
    ["M9", 176.995, 85.360],
    ["M9", 176.995, 87.353],
    ["M9", 162.930, 121.407],
    ["M9", 162.930, 123.400],
    ["M9", 162.930, 125.394],
    ["M9", 162.930, 127.387],
    ["M9", 162.930, 129.380],
    ["M9", 162.930, 131.373],
    ["M9", 162.930, 133.367],
    ["M9", 162.930, 135.360],
    ["M9", 162.930, 137.353],
    ["M9", 167.930, 121.407],
    ["M9", 167.930, 123.400],
    ["M9", 167.930, 125.394],
    ["M9", 167.930, 127.387],
    ["M9", 167.930, 129.380],
    ["M9", 167.930, 131.373],
    ["M9", 167.930, 133.367],
    ["M9", 167.930, 135.360],
    ["M9", 167.930, 137.353],
    ["M9", 172.930, 121.407],
    ["M9", 172.930, 123.400],
    ["M9", 172.930, 125.394],
    ["M9", 172.930, 127.387],
    ["M9", 172.930, 129.380],
    ["M9", 172.930, 131.373],
    ["M9", 172.930, 133.367],
    ["M9", 172.930, 135.360],
    ["M9", 172.930, 137.353],
    ["M9", 176.995, 121.407],
    ["M9", 176.995, 123.400],
    ["M9", 176.995, 125.394],
    ["M9", 176.995, 127.387],
    ["M9", 176.995, 129.380],
    ["M9", 176.995, 131.373],
    ["M9", 176.995, 133.367],
    ["M9", 176.995, 135.360],
    ["M9", 176.995, 137.353],
    ["M9", 212.930, 21.407],
    ["M9", 212.930, 23.400],
    ["M9", 212.930, 25.394],
    ["M9", 212.930, 27.387],
    ["M9", 212.930, 29.380],
    ["M9", 212.930, 31.373],
    ["M9", 212.930, 33.367],
    ["M9", 212.930, 35.360],
    ["M9", 212.930, 37.353],
    ["M9", 217.930, 21.407],
    ["M9", 217.930, 23.400],
    ["M9", 217.930, 25.394],
    ["M9", 217.930, 27.387],
    ["M9", 217.930, 29.380],
    ["M9", 217.930, 31.373],
    ["M9", 217.930, 33.367],
    ["M9", 217.930, 35.360],
    ["M9", 217.930, 37.353],
    ["M9", 222.930, 21.407],
    ["M9", 222.930, 23.400],
    ["M9", 222.930, 25.394],
    ["M9", 222.930, 27.387],
    ["M9", 222.930, 29.380],
    ["M9", 222.930, 31.373],
    ["M9", 222.930, 33.367],
    ["M9", 222.930, 35.360],
    ["M9", 222.930, 37.353],
    ["M9", 226.995, 21.407],
    ["M9", 226.995, 23.400],
    ["M9", 226.995, 25.394],
    ["M9", 226.995, 27.387],
    ["M9", 226.995, 29.380],
    ["M9", 226.995, 31.373],
    ["M9", 226.995, 33.367],
    ["M9", 226.995, 35.360],
    ["M9", 226.995, 37.353],
    ["M9", 212.930, 71.407],
    ["M9", 212.930, 73.400],
    ["M9", 212.930, 75.393],
    ["M9", 212.930, 77.387],
    ["M9", 212.930, 79.380],
    ["M9", 212.930, 81.373],
    ["M9", 212.930, 83.367],
    ["M9", 212.930, 85.360],
    ["M9", 212.930, 87.353],
    ["M9", 217.930, 71.407],
    ["M9", 217.930, 73.400],
    ["M9", 217.930, 75.393],
    ["M9", 217.930, 77.387],
    ["M9", 217.930, 79.380],
    ["M9", 217.930, 81.373],
    ["M9", 217.930, 83.367],
    ["M9", 217.930, 85.360],
    ["M9", 217.930, 87.353],
    ["M9", 222.930, 71.407],
    ["M9", 222.930, 73.400],
    ["M9", 222.930, 75.393],
    ["M9", 222.930, 77.387],
    ["M9", 222.930, 79.380],
    ["M9", 222.930, 81.373],
    ["M9", 222.930, 83.367],
    ["M9", 222.930, 85.360],
    ["M9", 222.930, 87.353],
    ["M9", 226.995, 71.407],
    ["M9", 226.995, 73.400],
    ["M9", 226.995, 75.393],
    ["M9", 226.995, 77.387],
    ["M9", 226.995, 79.380],
    ["M9", 226.995, 81.373],
    ["M9", 226.995, 83.367],
    ["M9", 226.995, 85.360],
    ["M9", 226.995, 87.353],
    ["M9", 212.930, 121.407],
    ["M9", 212.930, 123.400],
    ["M9", 212.930, 125.394],
    ["M9", 212.930, 127.387],
    ["M9", 212.930, 129.380],
    ["M9", 212.930, 131.373],
    ["M9", 212.930, 133.367],
    ["M9", 212.930, 135.360],
    ["M9", 212.930, 137.353],
    ["M9", 217.930, 121.407],
    ["M9", 217.930, 123.400],
    ["M9", 217.930, 125.394],
    ["M9", 217.930, 127.387],
    ["M9", 217.930, 129.380],
    ["M9", 217.930, 131.373],
    ["M9", 217.930, 133.367],
    ["M9", 217.930, 135.360],
    ["M9", 217.930, 137.353],
    ["M9", 222.930, 121.407],
    ["M9", 222.930, 123.400],
    ["M9", 222.930, 125.394],
    ["M9", 222.930, 127.387],
    ["M9", 222.930, 129.380],
    ["M9", 222.930, 131.373],
    ["M9", 222.930, 133.367],
    ["M9", 222.930, 135.360],
    ["M9", 222.930, 137.353],
    ["M9", 226.995, 121.407],
    ["M9", 226.995, 123.400],
    ["M9", 226.995, 125.394],
    ["M9", 226.995, 127.387],
    ["M9", 226.995, 129.380],
    ["M9", 226.995, 131.373],
    ["M9", 226.995, 133.367],
    ["M9", 226.995, 135.360],
    ["M9", 226.995, 137.353],
]
sources.VSS = [
    ["M9", 36.256, 21.407],
    ["M9", 36.256, 23.400],
    ["M9", 36.256, 25.394],
    ["M9", 36.256, 27.387],
    ["M9", 36.256, 29.380],
    ["M9", 36.256, 31.373],
    ["M9", 36.256, 33.367],
    ["M9", 36.256, 35.360],
    ["M9", 36.256, 37.353],
    ["M9", 40.430, 21.407],
    ["M9", 40.430, 23.400],
    ["M9", 40.430, 25.394],
    ["M9", 40.430, 27.387],
    ["M9", 40.430, 29.380],
    ["M9", 40.430, 31.373],
    ["M9", 40.430, 33.367],
    ["M9", 40.430, 35.360],
    ["M9", 40.430, 37.353],
    ["M9", 45.430, 21.407],
    ["M9", 45.430, 23.400],
    ["M9", 45.430, 25.394],
    ["M9", 45.430, 27.387],
    ["M9", 45.430, 29.380],
    ["M9", 45.430, 31.373],
    ["M9", 45.430, 33.367],
    ["M9", 45.430, 35.360],
    ["M9", 45.430, 37.353],
    ["M9", 50.430, 21.407],
    ["M9", 50.430, 23.400],
    ["M9", 50.430, 25.394],
    ["M9", 50.430, 27.387],
    ["M9", 50.430, 29.380],
    ["M9", 50.430, 31.373],
    ["M9", 50.430, 33.367],
    ["M9", 50.430, 35.360],
    ["M9", 50.430, 37.353],
    ["M9", 36.256, 71.407],
    ["M9", 36.256, 73.400],
    ["M9", 36.256, 75.393],
    ["M9", 36.256, 77.387],
    ["M9", 36.256, 79.380],
    ["M9", 36.256, 81.373],
    ["M9", 36.256, 83.367],
    ["M9", 36.256, 85.360],
    ["M9", 36.256, 87.353],
    ["M9", 40.430, 71.407],
    ["M9", 40.430, 73.400],
    ["M9", 40.430, 75.393],
    ["M9", 40.430, 77.387],
    ["M9", 40.430, 79.380],
    ["M9", 40.430, 81.373],
    ["M9", 40.430, 83.367],
    ["M9", 40.430, 85.360],
    ["M9", 40.430, 87.353],
    ["M9", 45.430, 71.407],
    ["M9", 45.430, 73.400],
    ["M9", 45.430, 75.393],
    ["M9", 45.430, 77.387],
    ["M9", 45.430, 79.380],
    ["M9", 45.430, 81.373],
    ["M9", 45.430, 83.367],
    ["M9", 45.430, 85.360],
    ["M9", 45.430, 87.353],
    ["M9", 50.430, 71.407],
    ["M9", 50.430, 73.400],
    ["M9", 50.430, 75.393],
    ["M9", 50.430, 77.387],
    ["M9", 50.430, 79.380],
    ["M9", 50.430, 81.373],
    ["M9", 50.430, 83.367],
    ["M9", 50.430, 85.360],
    ["M9", 50.430, 87.353],
    ["M9", 36.256, 121.407],
    ["M9", 36.256, 123.400],
    ["M9", 36.256, 125.394],
    ["M9", 36.256, 127.387],
    ["M9", 36.256, 129.380],
    ["M9", 36.256, 131.373],
    ["M9", 36.256, 133.367],
    ["M9", 36.256, 135.360],
    ["M9", 36.256, 137.353],
    ["M9", 40.430, 121.407],
    ["M9", 40.430, 123.400],
    ["M9", 40.430, 125.394],
    ["M9", 40.430, 127.387],
    ["M9", 40.430, 129.380],
    ["M9", 40.430, 131.373],
    ["M9", 40.430, 133.367],
    ["M9", 40.430, 135.360],
    ["M9", 40.430, 137.353],
    ["M9", 45.430, 121.407],
    ["M9", 45.430, 123.400],
    ["M9", 45.430, 125.394],
    ["M9", 45.430, 127.387],
    ["M9", 45.430, 129.380],
    ["M9", 45.430, 131.373],
    ["M9", 45.430, 133.367],
    ["M9", 45.430, 135.360],
    ["M9", 45.430, 137.353],
    ["M9", 50.430, 121.407],
    ["M9", 50.430, 123.400],
    ["M9", 50.430, 125.394],
    ["M9", 50.430, 127.387],
    ["M9", 50.430, 129.380],
    ["M9", 50.430, 131.373],
    ["M9", 50.430, 133.367],
    ["M9", 50.430, 135.360],
    ["M9", 50.430, 137.353],
    ["M9", 86.256, 21.407],
    ["M9", 86.256, 23.400],
    ["M9", 86.256, 25.394],
    ["M9", 86.256, 27.387],
    ["M9", 86.256, 29.380],
    ["M9", 86.256, 31.373],
    ["M9", 86.256, 33.367],
    ["M9", 86.256, 35.360],
    ["M9", 86.256, 37.353],
    ["M9", 90.430, 21.407],
    ["M9", 90.430, 23.400],
    ["M9", 90.430, 25.394],
    ["M9", 90.430, 27.387],
    ["M9", 90.430, 29.380],
    ["M9", 90.430, 31.373],
    ["M9", 90.430, 33.367],
    ["M9", 90.430, 35.360],
    ["M9", 90.430, 37.353],
    ["M9", 95.430, 21.407],
    ["M9", 95.430, 23.400],
    ["M9", 95.430, 25.394],
    ["M9", 95.430, 27.387],
    ["M9", 95.430, 29.380],
    ["M9", 95.430, 31.373],
    ["M9", 95.430, 33.367],
    ["M9", 95.430, 35.360],
    ["M9", 95.430, 37.353],
    ["M9", 100.430, 21.407],
    ["M9", 100.430, 23.400],
    ["M9", 100.430, 25.394],
    ["M9", 100.430, 27.387],
    ["M9", 100.430, 29.380],
    ["M9", 100.430, 31.373],
    ["M9", 100.430, 33.367],
    ["M9", 100.430, 35.360],
    ["M9", 100.430, 37.353],
    ["M9", 86.256, 71.407],
    ["M9", 86.256, 73.400],
    ["M9", 86.256, 75.393],
    ["M9", 86.256, 77.387],
    ["M9", 86.256, 79.380],
    ["M9", 86.256, 81.373],
    ["M9", 86.256, 83.367],
    ["M9", 86.256, 85.360],
    ["M9", 86.256, 87.353],
    ["M9", 90.430, 71.407],
    ["M9", 90.430, 73.400],
    ["M9", 90.430, 75.393],
    ["M9", 90.430, 77.387],
    ["M9", 90.430, 79.380],
    ["M9", 90.430, 81.373],
    ["M9", 90.430, 83.367],
    ["M9", 90.430, 85.360],
    ["M9", 90.430, 87.353],
    ["M9", 95.430, 71.407],
    ["M9", 95.430, 73.400],
    ["M9", 95.430, 75.393],
    ["M9", 95.430, 77.387],
    ["M9", 95.430, 79.380],
    ["M9", 95.430, 81.373],
    ["M9", 95.430, 83.367],
    ["M9", 95.430, 85.360],
    ["M9", 95.430, 87.353],
    ["M9", 100.430, 71.407],
    ["M9", 100.430, 73.400],
    ["M9", 100.430, 75.393],
    ["M9", 100.430, 77.387],
    ["M9", 100.430, 79.380],
    ["M9", 100.430, 81.373],
    ["M9", 100.430, 83.367],
    ["M9", 100.430, 85.360],
    ["M9", 100.430, 87.353],
    ["M9", 86.256, 121.407],
    ["M9", 86.256, 123.400],
    ["M9", 86.256, 125.394],
    ["M9", 86.256, 127.387],
    ["M9", 86.256, 129.380],
    ["M9", 86.256, 131.373],
    ["M9", 86.256, 133.367],
    ["M9", 86.256, 135.360],
    ["M9", 86.256, 137.353],
    ["M9", 90.430, 121.407],
    ["M9", 90.430, 123.400],
    ["M9", 90.430, 125.394],
    ["M9", 90.430, 127.387],
    ["M9", 90.430, 129.380],
    ["M9", 90.430, 131.373],
    ["M9", 90.430, 133.367],
    ["M9", 90.430, 135.360],
    ["M9", 90.430, 137.353],
    ["M9", 95.430, 121.407],
    ["M9", 95.430, 123.400],
    ["M9", 95.430, 125.394],
    ["M9", 95.430, 127.387],
    ["M9", 95.430, 129.380],
    ["M9", 95.430, 131.373],
    ["M9", 95.430, 133.367],
    ["M9", 95.430, 135.360],
    ["M9", 95.430, 137.353],
    ["M9", 100.430, 121.407],
    ["M9", 100.430, 123.400],
    ["M9", 100.430, 125.394],
    ["M9", 100.430, 127.387],
    ["M9", 100.430, 129.380],
    ["M9", 100.430, 131.373],
    ["M9", 100.430, 133.367],
    ["M9", 100.430, 135.360],
    ["M9", 100.430, 137.353],
    ["M9", 136.256, 21.407],
    ["M9", 136.256, 23.400],
    ["M9", 136.256, 25.394],
    ["M9", 136.256, 27.387],
    ["M9", 136.256, 29.380],
    ["M9", 136.256, 31.373],
    ["M9", 136.256, 33.367],
    ["M9", 136.256, 35.360],
    ["M9", 136.256, 37.353],
    ["M9", 140.430, 21.407],
    ["M9", 140.430, 23.400],
    ["M9", 140.430, 25.394],
    ["M9", 140.430, 27.387],
    ["M9", 140.430, 29.380],
    ["M9", 140.430, 31.373],
    ["M9", 140.430, 33.367],
    ["M9", 140.430, 35.360],
    ["M9", 140.430, 37.353],
    ["M9", 145.430, 21.407],
    ["M9", 145.430, 23.400],
    ["M9", 145.430, 25.394],
    ["M9", 145.430, 27.387],
    ["M9", 145.430, 29.380],
    ["M9", 145.430, 31.373],
    ["M9", 145.430, 33.367],
    ["M9", 145.430, 35.360],
    ["M9", 145.430, 37.353],
    ["M9", 150.430, 21.407],
    ["M9", 150.430, 23.400],
    ["M9", 150.430, 25.394],
    ["M9", 150.430, 27.387],
    ["M9", 150.430, 29.380],
    ["M9", 150.430, 31.373],
    ["M9", 150.430, 33.367],
    ["M9", 150.430, 35.360],
    ["M9", 150.430, 37.353],
    ["M9", 136.256, 71.407],
    ["M9", 136.256, 73.400],
    ["M9", 136.256, 75.393],
    ["M9", 136.256, 77.387],
    ["M9", 136.256, 79.380],
    ["M9", 136.256, 81.373],
    ["M9", 136.256, 83.367],
    ["M9", 136.256, 85.360],
    ["M9", 136.256, 87.353],
    ["M9", 140.430, 71.407],
    ["M9", 140.430, 73.400],
    ["M9", 140.430, 75.393],
    ["M9", 140.430, 77.387],
    ["M9", 140.430, 79.380],
    ["M9", 140.430, 81.373],
    ["M9", 140.430, 83.367],
    ["M9", 140.430, 85.360],
    ["M9", 140.430, 87.353],
    ["M9", 145.430, 71.407],
    ["M9", 145.430, 73.400],
    ["M9", 145.430, 75.393],
    ["M9", 145.430, 77.387],
    ["M9", 145.430, 79.380],
    ["M9", 145.430, 81.373],
    ["M9", 145.430, 83.367],
    ["M9", 145.430, 85.360],
    ["M9", 145.430, 87.353],
    ["M9", 150.430, 71.407],
    ["M9", 150.430, 73.400],
    ["M9", 150.430, 75.393],
    ["M9", 150.430, 77.387],
    ["M9", 150.430, 79.380],
    ["M9", 150.430, 81.373],
    ["M9", 150.430, 83.367],
    ["M9", 150.430, 85.360],
    ["M9", 150.430, 87.353],
    ["M9", 136.256, 121.407],
    ["M9", 136.256, 123.400],
    ["M9", 136.256, 125.394],
    ["M9", 136.256, 127.387],
    ["M9", 136.256, 129.380],
    ["M9", 136.256, 131.373],
    ["M9", 136.256, 133.367],
    ["M9", 136.256, 135.360],
    ["M9", 136.256, 137.353],
    ["M9", 140.430, 121.407],
    ["M9", 140.430, 123.400],
    ["M9", 140.430, 125.394],
    ["M9", 140.430, 127.387],
    ["M9", 140.430, 129.380],
    ["M9", 140.430, 131.373],
    ["M9", 140.430, 133.367],
    ["M9", 140.430, 135.360],
    ["M9", 140.430, 137.353],
    ["M9", 145.430, 121.407],
    ["M9", 145.430, 123.400],
    ["M9", 145.430, 125.394],
    ["M9", 145.430, 127.387],
    ["M9", 145.430, 129.380],
    ["M9", 145.430, 131.373],
    ["M9", 145.430, 133.367],
    ["M9", 145.430, 135.360],
    ["M9", 145.430, 137.353],
    ["M9", 150.430, 121.407],
    ["M9", 150.430, 123.400],
    ["M9", 150.430, 125.394],
    ["M9", 150.430, 127.387],
    ["M9", 150.430, 129.380],
    ["M9", 150.430, 131.373],
    ["M9", 150.430, 133.367],
    ["M9", 150.430, 135.360],
    ["M9", 150.430, 137.353],
    ["M9", 186.256, 21.407],
    ["M9", 186.256, 23.400],
    ["M9", 186.256, 25.394],
    ["M9", 186.256, 27.387],
    ["M9", 186.256, 29.380],
    ["M9", 186.256, 31.373],
    ["M9", 186.256, 33.367],
    ["M9", 186.256, 35.360],
    ["M9", 186.256, 37.353],
    ["M9", 190.430, 21.407],
    ["M9", 190.430, 23.400],
    ["M9", 190.430, 25.394],
    ["M9", 190.430, 27.387],
    ["M9", 190.430, 29.380],
    ["M9", 190.430, 31.373],
    ["M9", 190.430, 33.367],
    ["M9", 190.430, 35.360],
    ["M9", 190.430, 37.353],
    ["M9", 195.430, 21.407],
    ["M9", 195.430, 23.400],
    ["M9", 195.430, 25.394],
    ["M9", 195.430, 27.387],
    ["M9", 195.430, 29.380],
    ["M9", 195.430, 31.373],
    ["M9", 195.430, 33.367],
    ["M9", 195.430, 35.360],
    ["M9", 195.430, 37.353],
    ["M9", 200.430, 21.407],
    ["M9", 200.430, 23.400],
    ["M9", 200.430, 25.394],
    ["M9", 200.430, 27.387],
    ["M9", 200.430, 29.380],
    ["M9", 200.430, 31.373],
    ["M9", 200.430, 33.367],
    ["M9", 200.430, 35.360],
    ["M9", 200.430, 37.353],
    ["M9", 186.256, 71.407],
    ["M9", 186.256, 73.400],
    ["M9", 186.256, 75.393],
    ["M9", 186.256, 77.387],
    ["M9", 186.256, 79.380],
    ["M9", 186.256, 81.373],
    ["M9", 186.256, 83.367],
    ["M9", 186.256, 85.360],
    ["M9", 186.256, 87.353],
    ["M9", 190.430, 71.407],
    ["M9", 190.430, 73.400],
    ["M9", 190.430, 75.393],
    ["M9", 190.430, 77.387],
    ["M9", 190.430, 79.380],
    ["M9", 190.430, 81.373],
    ["M9", 190.430, 83.367],
    ["M9", 190.430, 85.360],
    ["M9", 190.430, 87.353],
    ["M9", 195.430, 71.407],
    ["M9", 195.430, 73.400],
    ["M9", 195.430, 75.393],
    ["M9", 195.430, 77.387],
    ["M9", 195.430, 79.380],
    ["M9", 195.430, 81.373],
    ["M9", 195.430, 83.367],
    ["M9", 195.430, 85.360],
    ["M9", 195.430, 87.353],
    ["M9", 200.430, 71.407],
    ["M9", 200.430, 73.400],
    ["M9", 200.430, 75.393],
    ["M9", 200.430, 77.387],
    ["M9", 200.430, 79.380],
    ["M9", 200.430, 81.373],
    ["M9", 200.430, 83.367],
    ["M9", 200.430, 85.360],
    ["M9", 200.430, 87.353],
    ["M9", 186.256, 121.407],
    ["M9", 186.256, 123.400],
    ["M9", 186.256, 125.394],
    ["M9", 186.256, 127.387],
    ["M9", 186.256, 129.380],
    ["M9", 186.256, 131.373],
    ["M9", 186.256, 133.367],
    ["M9", 186.256, 135.360],
    ["M9", 186.256, 137.353],
    ["M9", 190.430, 121.407],
    ["M9", 190.430, 123.400],
    ["M9", 190.430, 125.394],
    ["M9", 190.430, 127.387],
    ["M9", 190.430, 129.380],
    ["M9", 190.430, 131.373],
    ["M9", 190.430, 133.367],
    ["M9", 190.430, 135.360],
    ["M9", 190.430, 137.353],
    ["M9", 195.430, 121.407],
    ["M9", 195.430, 123.400],
    ["M9", 195.430, 125.394],
    ["M9", 195.430, 127.387],
    ["M9", 195.430, 129.380],
    ["M9", 195.430, 131.373],
    ["M9", 195.430, 133.367],
    ["M9", 195.430, 135.360],
    ["M9", 195.430, 137.353],
    ["M9", 200.430, 121.407],
    ["M9", 200.430, 123.400],
    ["M9", 200.430, 125.394],
    ["M9", 200.430, 127.387],
    ["M9", 200.430, 129.380],
    ["M9", 200.430, 131.373],
    ["M9", 200.430, 133.367],
    ["M9", 200.430, 135.360],
    ["M9", 200.430, 137.353],
]
