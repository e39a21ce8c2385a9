# ------------------------------------------------------------------
# bumps_tall.toml  Bump feeds of the tall derivative's 2:3 outline
# ------------------------------------------------------------------

# Bump sites on a 25 um by 50 um grid centred on the core, at (8.51 + 25 i, 6.515 + 50 j) um
# from the core origin, VDD where i + j is even and VSS where it is odd. Each bump is fed
# over its 16 um pad on the M9 straps of its rail, each strap only where its overlap
# with the pad holds a via of the pad (the technology LEF's generated via between M9
# and the pad layer), on a line at the middle of that room. Written by
# scripts/bump_sources.py from the placed DEF, whose grid is the routed one
# (python3 scripts/bump_sources.py build/layout_tall/placed.def --config flow/config_tall.mk
# --lattice alternating --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef);
# make DERIVATIVE=tall check-bumps compares this file with the script's output.
[power]
mode = "func"        # the workload runs in func, never in shift
sources.VDD = [
    ["M9", 7.120, 2.457],
    ["M9", 7.120, 4.523],
    ["M9", 7.120, 6.589],
    ["M9", 7.120, 8.655],
    ["M9", 7.120, 10.720],
    ["M9", 7.120, 12.786],
    ["M9", 7.120, 14.852],
    ["M9", 7.120, 16.918],
    ["M9", 12.120, 2.457],
    ["M9", 12.120, 4.523],
    ["M9", 12.120, 6.589],
    ["M9", 12.120, 8.655],
    ["M9", 12.120, 10.720],
    ["M9", 12.120, 12.786],
    ["M9", 12.120, 14.852],
    ["M9", 12.120, 16.918],
    ["M9", 17.120, 2.457],
    ["M9", 17.120, 4.523],
    ["M9", 17.120, 6.589],
    ["M9", 17.120, 8.655],
    ["M9", 17.120, 10.720],
    ["M9", 17.120, 12.786],
    ["M9", 17.120, 14.852],
    ["M9", 17.120, 16.918],
    ["M9", 7.120, 100.972],
    ["M9", 7.120, 102.965],
    ["M9", 7.120, 104.958],
    ["M9", 7.120, 106.952],
    ["M9", 7.120, 108.945],
    ["M9", 7.120, 110.938],
    ["M9", 7.120, 112.931],
    ["M9", 7.120, 114.925],
    ["M9", 7.120, 116.918],
    ["M9", 12.120, 100.972],
    ["M9", 12.120, 102.965],
    ["M9", 12.120, 104.958],
    ["M9", 12.120, 106.952],
    ["M9", 12.120, 108.945],
    ["M9", 12.120, 110.938],
    ["M9", 12.120, 112.931],
    ["M9", 12.120, 114.925],
    ["M9", 12.120, 116.918],
    ["M9", 17.120, 100.972],
    ["M9", 17.120, 102.965],
    ["M9", 17.120, 104.958],
    ["M9", 17.120, 106.952],
    ["M9", 17.120, 108.945],
    ["M9", 17.120, 110.938],
    ["M9", 17.120, 112.931],
    ["M9", 17.120, 114.925],
    ["M9", 17.120, 116.918],
    ["M9", 7.120, 200.972],
    ["M9", 7.120, 203.038],
    ["M9", 7.120, 205.104],
    ["M9", 7.120, 207.170],
    ["M9", 7.120, 209.235],
    ["M9", 7.120, 211.301],
    ["M9", 7.120, 213.367],
    ["M9", 7.120, 215.433],
    ["M9", 12.120, 200.972],
    ["M9", 12.120, 203.038],
    ["M9", 12.120, 205.104],
    ["M9", 12.120, 207.170],
    ["M9", 12.120, 209.235],
    ["M9", 12.120, 211.301],
    ["M9", 12.120, 213.367],
    ["M9", 12.120, 215.433],
    ["M9", 17.120, 200.972],
    ["M9", 17.120, 203.038],
    ["M9", 17.120, 205.104],
    ["M9", 17.120, 207.170],
    ["M9", 17.120, 209.235],
    ["M9", 17.120, 211.301],
    ["M9", 17.120, 213.367],
    ["M9", 17.120, 215.433],
    ["M9", 27.631, 50.972],
    ["M9", 27.631, 52.965],
    ["M9", 27.631, 54.959],
    ["M9", 27.631, 56.952],
    ["M9", 27.631, 58.945],
    ["M9", 27.631, 60.938],
    ["M9", 27.631, 62.931],
    ["M9", 27.631, 64.925],
    ["M9", 27.631, 66.918],
    ["M9", 32.120, 50.972],
    ["M9", 32.120, 52.965],
    ["M9", 32.120, 54.959],
    ["M9", 32.120, 56.952],
    ["M9", 32.120, 58.945],
    ["M9", 32.120, 60.938],
    ["M9", 32.120, 62.931],
    ["M9", 32.120, 64.925],
    ["M9", 32.120, 66.918],
    ["M9", 37.120, 50.972],
    ["M9", 37.120, 52.965],
    ["M9", 37.120, 54.959],
    ["M9", 37.120, 56.952],
    ["M9", 37.120, 58.945],
    ["M9", 37.120, 60.938],
    ["M9", 37.120, 62.931],
    ["M9", 37.120, 64.925],
    ["M9", 37.120, 66.918],
    ["M9", 42.120, 50.972],
    ["M9", 42.120, 52.965],
    ["M9", 42.120, 54.959],
    ["M9", 42.120, 56.952],
    ["M9", 42.120, 58.945],
    ["M9", 42.120, 60.938],
    ["M9", 42.120, 62.931],
    ["M9", 42.120, 64.925],
    ["M9", 42.120, 66.918],
    ["M9", 27.631, 150.972],
    ["M9", 27.631, 152.965],
    ["M9", 27.631, 154.958],
    ["M9", 27.631, 156.952],
    ["M9", 27.631, 158.945],
    ["M9", 27.631, 160.938],
    ["M9", 27.631, 162.931],
    ["M9", 27.631, 164.925],
    ["M9", 27.631, 166.918],
    ["M9", 32.120, 150.972],
    ["M9", 32.120, 152.965],
    ["M9", 32.120, 154.958],
    ["M9", 32.120, 156.952],
    ["M9", 32.120, 158.945],
    ["M9", 32.120, 160.938],
    ["M9", 32.120, 162.931],
    ["M9", 32.120, 164.925],
    ["M9", 32.120, 166.918],
    ["M9", 37.120, 150.972],
    ["M9", 37.120, 152.965],
    ["M9", 37.120, 154.958],
    ["M9", 37.120, 156.952],
    ["M9", 37.120, 158.945],
    ["M9", 37.120, 160.938],
    ["M9", 37.120, 162.931],
    ["M9", 37.120, 164.925],
    ["M9", 37.120, 166.918],
    ["M9", 42.120, 150.972],
    ["M9", 42.120, 152.965],
    ["M9", 42.120, 154.958],
    ["M9", 42.120, 156.952],
    ["M9", 42.120, 158.945],
    ["M9", 42.120, 160.938],
    ["M9", 42.120, 162.931],
    ["M9", 42.120, 164.925],
    ["M9", 42.120, 166.918],
    ["M9", 52.631, 2.457],
    ["M9", 52.631, 4.523],
    ["M9", 52.631, 6.589],
    ["M9", 52.631, 8.655],
    ["M9", 52.631, 10.720],
    ["M9", 52.631, 12.786],
    ["M9", 52.631, 14.852],
    ["M9", 52.631, 16.918],
    ["M9", 57.120, 2.457],
    ["M9", 57.120, 4.523],
    ["M9", 57.120, 6.589],
    ["M9", 57.120, 8.655],
    ["M9", 57.120, 10.720],
    ["M9", 57.120, 12.786],
    ["M9", 57.120, 14.852],
    ["M9", 57.120, 16.918],
    ["M9", 62.120, 2.457],
    ["M9", 62.120, 4.523],
    ["M9", 62.120, 6.589],
    ["M9", 62.120, 8.655],
    ["M9", 62.120, 10.720],
    ["M9", 62.120, 12.786],
    ["M9", 62.120, 14.852],
    ["M9", 62.120, 16.918],
    ["M9", 67.120, 2.457],
    ["M9", 67.120, 4.523],
    ["M9", 67.120, 6.589],
    ["M9", 67.120, 8.655],
    ["M9", 67.120, 10.720],
    ["M9", 67.120, 12.786],
    ["M9", 67.120, 14.852],
    ["M9", 67.120, 16.918],
    ["M9", 52.631, 100.972],
    ["M9", 52.631, 102.965],
    ["M9", 52.631, 104.958],
    ["M9", 52.631, 106.952],
    ["M9", 52.631, 108.945],
    ["M9", 52.631, 110.938],
    ["M9", 52.631, 112.931],
    ["M9", 52.631, 114.925],
    ["M9", 52.631, 116.918],
    ["M9", 57.120, 100.972],
    ["M9", 57.120, 102.965],
    ["M9", 57.120, 104.958],
    ["M9", 57.120, 106.952],
    ["M9", 57.120, 108.945],
    ["M9", 57.120, 110.938],
    ["M9", 57.120, 112.931],
    ["M9", 57.120, 114.925],
    ["M9", 57.120, 116.918],
    ["M9", 62.120, 100.972],
    ["M9", 62.120, 102.965],
    ["M9", 62.120, 104.958],
    ["M9", 62.120, 106.952],
    ["M9", 62.120, 108.945],
    ["M9", 62.120, 110.938],
    ["M9", 62.120, 112.931],
    ["M9", 62.120, 114.925],
    ["M9", 62.120, 116.918],
    ["M9", 67.120, 100.972],
    ["M9", 67.120, 102.965],
    ["M9", 67.120, 104.958],
    ["M9", 67.120, 106.952],
    ["M9", 67.120, 108.945],
    ["M9", 67.120, 110.938],
    ["M9", 67.120, 112.931],
    ["M9", 67.120, 114.925],
    ["M9", 67.120, 116.918],
    ["M9", 52.631, 200.972],
    ["M9", 52.631, 203.038],
    ["M9", 52.631, 205.104],
    ["M9", 52.631, 207.170],
    ["M9", 52.631, 209.235],
    ["M9", 52.631, 211.301],
    ["M9", 52.631, 213.367],
    ["M9", 52.631, 215.433],
    ["M9", 57.120, 200.972],
    ["M9", 57.120, 203.038],
    ["M9", 57.120, 205.104],
    ["M9", 57.120, 207.170],
    ["M9", 57.120, 209.235],
    ["M9", 57.120, 211.301],
    ["M9", 57.120, 213.367],
    ["M9", 57.120, 215.433],
    ["M9", 62.120, 200.972],
    ["M9", 62.120, 203.038],
    ["M9", 62.120, 205.104],
    ["M9", 62.120, 207.170],
    ["M9", 62.120, 209.235],
    ["M9", 62.120, 211.301],
    ["M9", 62.120, 213.367],
    ["M9", 62.120, 215.433],
    ["M9", 67.120, 200.972],
    ["M9", 67.120, 203.038],
    ["M9", 67.120, 205.104],
    ["M9", 67.120, 207.170],
    ["M9", 67.120, 209.235],
    ["M9", 67.120, 211.301],
    ["M9", 67.120, 213.367],
    ["M9", 67.120, 215.433],
    ["M9", 77.631, 50.972],
    ["M9", 77.631, 52.965],
    ["M9", 77.631, 54.959],
    ["M9", 77.631, 56.952],
    ["M9", 77.631, 58.945],
    ["M9", 77.631, 60.938],
    ["M9", 77.631, 62.931],
    ["M9", 77.631, 64.925],
    ["M9", 77.631, 66.918],
    ["M9", 82.120, 50.972],
    ["M9", 82.120, 52.965],
    ["M9", 82.120, 54.959],
    ["M9", 82.120, 56.952],
    ["M9", 82.120, 58.945],
    ["M9", 82.120, 60.938],
    ["M9", 82.120, 62.931],
    ["M9", 82.120, 64.925],
    ["M9", 82.120, 66.918],
    ["M9", 87.120, 50.972],
    ["M9", 87.120, 52.965],
    ["M9", 87.120, 54.959],
    ["M9", 87.120, 56.952],
    ["M9", 87.120, 58.945],
    ["M9", 87.120, 60.938],
    ["M9", 87.120, 62.931],
    ["M9", 87.120, 64.925],
    ["M9", 87.120, 66.918],
    ["M9", 92.120, 50.972],
    ["M9", 92.120, 52.965],
    ["M9", 92.120, 54.959],
    ["M9", 92.120, 56.952],
    ["M9", 92.120, 58.945],
    ["M9", 92.120, 60.938],
    ["M9", 92.120, 62.931],
    ["M9", 92.120, 64.925],
    ["M9", 92.120, 66.918],
    ["M9", 77.631, 150.972],
    ["M9", 77.631, 152.965],
    ["M9", 77.631, 154.958],
    ["M9", 77.631, 156.952],
    ["M9", 77.631, 158.945],
    ["M9", 77.631, 160.938],
    ["M9", 77.631, 162.931],
    ["M9", 77.631, 164.925],
    ["M9", 77.631, 166.918],
    ["M9", 82.120, 150.972],
    ["M9", 82.120, 152.965],
    ["M9", 82.120, 154.958],
    ["M9", 82.120, 156.952],
    ["M9", 82.120, 158.945],
    ["M9", 82.120, 160.938],
    ["M9", 82.120, 162.931],
    ["M9", 82.120, 164.925],
    ["M9", 82.120, 166.918],
    ["M9", 87.120, 150.972],
    ["M9", 87.120, 152.965],
    ["M9", 87.120, 154.958],
    ["M9", 87.120, 156.952],
    ["M9", 87.120, 158.945],
    ["M9", 87.120, 160.938],
    ["M9", 87.120, 162.931],
    ["M9", 87.120, 164.925],
    ["M9", 87.120, 166.918],
    ["M9", 92.120, 150.972],
    ["M9", 92.120, 152.965],
    ["M9", 92.120, 154.958],
    ["M9", 92.120, 156.952],
    ["M9", 92.120, 158.945],
    ["M9", 92.120, 160.938],
    ["M9", 92.120, 162.931],
    ["M9", 92.120, 164.925],
    ["M9", 92.120, 166.918],
    ["M9", 102.631, 2.457],
    ["M9", 102.631, 4.523],
    ["M9", 102.631, 6.589],
    ["M9", 102.631, 8.655],
    ["M9", 102.631, 10.720],
    ["M9", 102.631, 12.786],
    ["M9", 102.631, 14.852],
    ["M9", 102.631, 16.918],
    ["M9", 107.120, 2.457],
    ["M9", 107.120, 4.523],
    ["M9", 107.120, 6.589],
    ["M9", 107.120, 8.655],
    ["M9", 107.120, 10.720],
    ["M9", 107.120, 12.786],
    ["M9", 107.120, 14.852],
    ["M9", 107.120, 16.918],
    ["M9", 112.120, 2.457],
    ["M9", 112.120, 4.523],
    ["M9", 112.120, 6.589],
    ["M9", 112.120, 8.655],
    ["M9", 112.120, 10.720],
    ["M9", 112.120, 12.786],
    ["M9", 112.120, 14.852],
    ["M9", 112.120, 16.918],
    ["M9", 117.120, 2.457],
    ["M9", 117.120, 4.523],
    ["M9", 117.120, 6.589],
    ["M9", 117.120, 8.655],
    ["M9", 117.120, 10.720],
    ["M9", 117.120, 12.786],
    ["M9", 117.120, 14.852],
    ["M9", 117.120, 16.918],
    ["M9", 102.631, 100.972],
    ["M9", 102.631, 102.965],
    ["M9", 102.631, 104.958],
    ["M9", 102.631, 106.952],
    ["M9", 102.631, 108.945],
    ["M9", 102.631, 110.938],
    ["M9", 102.631, 112.931],
    ["M9", 102.631, 114.925],
    ["M9", 102.631, 116.918],
    ["M9", 107.120, 100.972],
    ["M9", 107.120, 102.965],
    ["M9", 107.120, 104.958],
    ["M9", 107.120, 106.952],
    ["M9", 107.120, 108.945],
    ["M9", 107.120, 110.938],
    ["M9", 107.120, 112.931],
    ["M9", 107.120, 114.925],
    ["M9", 107.120, 116.918],
    ["M9", 112.120, 100.972],
    ["M9", 112.120, 102.965],
    ["M9", 112.120, 104.958],
    ["M9", 112.120, 106.952],
    ["M9", 112.120, 108.945],
    ["M9", 112.120, 110.938],
    ["M9", 112.120, 112.931],
    ["M9", 112.120, 114.925],
    ["M9", 112.120, 116.918],
    ["M9", 117.120, 100.972],
    ["M9", 117.120, 102.965],
    ["M9", 117.120, 104.958],
    ["M9", 117.120, 106.952],
    ["M9", 117.120, 108.945],
    ["M9", 117.120, 110.938],
    ["M9", 117.120, 112.931],
    ["M9", 117.120, 114.925],
    ["M9", 117.120, 116.918],
    ["M9", 102.631, 200.972],
    ["M9", 102.631, 203.038],
    ["M9", 102.631, 205.104],
    ["M9", 102.631, 207.170],
    ["M9", 102.631, 209.235],
    ["M9", 102.631, 211.301],
    ["M9", 102.631, 213.367],
    ["M9", 102.631, 215.433],
    ["M9", 107.120, 200.972],
    ["M9", 107.120, 203.038],
    ["M9", 107.120, 205.104],
    ["M9", 107.120, 207.170],
    ["M9", 107.120, 209.235],
    ["M9", 107.120, 211.301],
    ["M9", 107.120, 213.367],
    ["M9", 107.120, 215.433],
    ["M9", 112.120, 200.972],
    ["M9", 112.120, 203.038],
    ["M9", 112.120, 205.104],
    ["M9", 112.120, 207.170],
    ["M9", 112.120, 209.235],
    ["M9", 112.120, 211.301],
    ["M9", 112.120, 213.367],
    ["M9", 112.120, 215.433],
    ["M9", 117.120, 200.972],
    ["M9", 117.120, 203.038],
    ["M9", 117.120, 205.104],
    ["M9", 117.120, 207.170],
    ["M9", 117.120, 209.235],
    ["M9", 117.120, 211.301],
    ["M9", 117.120, 213.367],
    ["M9", 117.120, 215.433],
    ["M9", 127.631, 50.972],
    ["M9", 127.631, 52.965],
    ["M9", 127.631, 54.959],
    ["M9", 127.631, 56.952],
    ["M9", 127.631, 58.945],
    ["M9", 127.631, 60.938],
    ["M9", 127.631, 62.931],
    ["M9", 127.631, 64.925],
    ["M9", 127.631, 66.918],
    ["M9", 132.120, 50.972],
    ["M9", 132.120, 52.965],
    ["M9", 132.120, 54.959],
    ["M9", 132.120, 56.952],
    ["M9", 132.120, 58.945],
    ["M9", 132.120, 60.938],
    ["M9", 132.120, 62.931],
    ["M9", 132.120, 64.925],
    ["M9", 132.120, 66.918],
    ["M9", 137.120, 50.972],
    ["M9", 137.120, 52.965],
    ["M9", 137.120, 54.959],
    ["M9", 137.120, 56.952],
    ["M9", 137.120, 58.945],
    ["M9", 137.120, 60.938],
    ["M9", 137.120, 62.931],
    ["M9", 137.120, 64.925],
    ["M9", 137.120, 66.918],
    ["M9", 142.120, 50.972],
    ["M9", 142.120, 52.965],
    ["M9", 142.120, 54.959],
    ["M9", 142.120, 56.952],
    ["M9", 142.120, 58.945],
    ["M9", 142.120, 60.938],
    ["M9", 142.120, 62.931],
    ["M9", 142.120, 64.925],
    ["M9", 142.120, 66.918],
    ["M9", 127.631, 150.972],
    ["M9", 127.631, 152.965],
    ["M9", 127.631, 154.958],
    ["M9", 127.631, 156.952],
    ["M9", 127.631, 158.945],
    ["M9", 127.631, 160.938],
    ["M9", 127.631, 162.931],
    ["M9", 127.631, 164.925],
    ["M9", 127.631, 166.918],
    ["M9", 132.120, 150.972],
    ["M9", 132.120, 152.965],
    ["M9", 132.120, 154.958],
    ["M9", 132.120, 156.952],
    ["M9", 132.120, 158.945],
    ["M9", 132.120, 160.938],
    ["M9", 132.120, 162.931],
    ["M9", 132.120, 164.925],
    ["M9", 132.120, 166.918],
    ["M9", 137.120, 150.972],
    ["M9", 137.120, 152.965],
    ["M9", 137.120, 154.958],
    ["M9", 137.120, 156.952],
    ["M9", 137.120, 158.945],
    ["M9", 137.120, 160.938],
    ["M9", 137.120, 162.931],
    ["M9", 137.120, 164.925],
    ["M9", 137.120, 166.918],
    ["M9", 142.120, 150.972],
    ["M9", 142.120, 152.965],
    ["M9", 142.120, 154.958],
    ["M9", 142.120, 156.952],
    ["M9", 142.120, 158.945],
    ["M9", 142.120, 160.938],
    ["M9", 142.120, 162.931],
    ["M9", 142.120, 164.925],
    ["M9", 142.120, 166.918],
]
sources.VSS = [
    ["M9", 4.620, 50.972],
    ["M9", 4.620, 52.965],
    ["M9", 4.620, 54.959],
    ["M9", 4.620, 56.952],
    ["M9", 4.620, 58.945],
    ["M9", 4.620, 60.938],
    ["M9", 4.620, 62.931],
    ["M9", 4.620, 64.925],
    ["M9", 4.620, 66.918],
    ["M9", 9.620, 50.972],
    ["M9", 9.620, 52.965],
    ["M9", 9.620, 54.959],
    ["M9", 9.620, 56.952],
    ["M9", 9.620, 58.945],
    ["M9", 9.620, 60.938],
    ["M9", 9.620, 62.931],
    ["M9", 9.620, 64.925],
    ["M9", 9.620, 66.918],
    ["M9", 14.620, 50.972],
    ["M9", 14.620, 52.965],
    ["M9", 14.620, 54.959],
    ["M9", 14.620, 56.952],
    ["M9", 14.620, 58.945],
    ["M9", 14.620, 60.938],
    ["M9", 14.620, 62.931],
    ["M9", 14.620, 64.925],
    ["M9", 14.620, 66.918],
    ["M9", 4.620, 150.972],
    ["M9", 4.620, 152.965],
    ["M9", 4.620, 154.958],
    ["M9", 4.620, 156.952],
    ["M9", 4.620, 158.945],
    ["M9", 4.620, 160.938],
    ["M9", 4.620, 162.931],
    ["M9", 4.620, 164.925],
    ["M9", 4.620, 166.918],
    ["M9", 9.620, 150.972],
    ["M9", 9.620, 152.965],
    ["M9", 9.620, 154.958],
    ["M9", 9.620, 156.952],
    ["M9", 9.620, 158.945],
    ["M9", 9.620, 160.938],
    ["M9", 9.620, 162.931],
    ["M9", 9.620, 164.925],
    ["M9", 9.620, 166.918],
    ["M9", 14.620, 150.972],
    ["M9", 14.620, 152.965],
    ["M9", 14.620, 154.958],
    ["M9", 14.620, 156.952],
    ["M9", 14.620, 158.945],
    ["M9", 14.620, 160.938],
    ["M9", 14.620, 162.931],
    ["M9", 14.620, 164.925],
    ["M9", 14.620, 166.918],
    ["M9", 29.620, 2.457],
    ["M9", 29.620, 4.523],
    ["M9", 29.620, 6.589],
    ["M9", 29.620, 8.655],
    ["M9", 29.620, 10.720],
    ["M9", 29.620, 12.786],
    ["M9", 29.620, 14.852],
    ["M9", 29.620, 16.918],
    ["M9", 34.620, 2.457],
    ["M9", 34.620, 4.523],
    ["M9", 34.620, 6.589],
    ["M9", 34.620, 8.655],
    ["M9", 34.620, 10.720],
    ["M9", 34.620, 12.786],
    ["M9", 34.620, 14.852],
    ["M9", 34.620, 16.918],
    ["M9", 39.620, 2.457],
    ["M9", 39.620, 4.523],
    ["M9", 39.620, 6.589],
    ["M9", 39.620, 8.655],
    ["M9", 39.620, 10.720],
    ["M9", 39.620, 12.786],
    ["M9", 39.620, 14.852],
    ["M9", 39.620, 16.918],
    ["M9", 29.620, 100.972],
    ["M9", 29.620, 102.965],
    ["M9", 29.620, 104.958],
    ["M9", 29.620, 106.952],
    ["M9", 29.620, 108.945],
    ["M9", 29.620, 110.938],
    ["M9", 29.620, 112.931],
    ["M9", 29.620, 114.925],
    ["M9", 29.620, 116.918],
    ["M9", 34.620, 100.972],
    ["M9", 34.620, 102.965],
    ["M9", 34.620, 104.958],
    ["M9", 34.620, 106.952],
    ["M9", 34.620, 108.945],
    ["M9", 34.620, 110.938],
    ["M9", 34.620, 112.931],
    ["M9", 34.620, 114.925],
    ["M9", 34.620, 116.918],
    ["M9", 39.620, 100.972],
    ["M9", 39.620, 102.965],
    ["M9", 39.620, 104.958],
    ["M9", 39.620, 106.952],
    ["M9", 39.620, 108.945],
    ["M9", 39.620, 110.938],
    ["M9", 39.620, 112.931],
    ["M9", 39.620, 114.925],
    ["M9", 39.620, 116.918],
    ["M9", 29.620, 200.972],
    ["M9", 29.620, 203.038],
    ["M9", 29.620, 205.104],
    ["M9", 29.620, 207.170],
    ["M9", 29.620, 209.235],
    ["M9", 29.620, 211.301],
    ["M9", 29.620, 213.367],
    ["M9", 29.620, 215.433],
    ["M9", 34.620, 200.972],
    ["M9", 34.620, 203.038],
    ["M9", 34.620, 205.104],
    ["M9", 34.620, 207.170],
    ["M9", 34.620, 209.235],
    ["M9", 34.620, 211.301],
    ["M9", 34.620, 213.367],
    ["M9", 34.620, 215.433],
    ["M9", 39.620, 200.972],
    ["M9", 39.620, 203.038],
    ["M9", 39.620, 205.104],
    ["M9", 39.620, 207.170],
    ["M9", 39.620, 209.235],
    ["M9", 39.620, 211.301],
    ["M9", 39.620, 213.367],
    ["M9", 39.620, 215.433],
    ["M9", 54.620, 50.972],
    ["M9", 54.620, 52.965],
    ["M9", 54.620, 54.959],
    ["M9", 54.620, 56.952],
    ["M9", 54.620, 58.945],
    ["M9", 54.620, 60.938],
    ["M9", 54.620, 62.931],
    ["M9", 54.620, 64.925],
    ["M9", 54.620, 66.918],
    ["M9", 59.620, 50.972],
    ["M9", 59.620, 52.965],
    ["M9", 59.620, 54.959],
    ["M9", 59.620, 56.952],
    ["M9", 59.620, 58.945],
    ["M9", 59.620, 60.938],
    ["M9", 59.620, 62.931],
    ["M9", 59.620, 64.925],
    ["M9", 59.620, 66.918],
    ["M9", 64.620, 50.972],
    ["M9", 64.620, 52.965],
    ["M9", 64.620, 54.959],
    ["M9", 64.620, 56.952],
    ["M9", 64.620, 58.945],
    ["M9", 64.620, 60.938],
    ["M9", 64.620, 62.931],
    ["M9", 64.620, 64.925],
    ["M9", 64.620, 66.918],
    ["M9", 54.620, 150.972],
    ["M9", 54.620, 152.965],
    ["M9", 54.620, 154.958],
    ["M9", 54.620, 156.952],
    ["M9", 54.620, 158.945],
    ["M9", 54.620, 160.938],
    ["M9", 54.620, 162.931],
    ["M9", 54.620, 164.925],
    ["M9", 54.620, 166.918],
    ["M9", 59.620, 150.972],
    ["M9", 59.620, 152.965],
    ["M9", 59.620, 154.958],
    ["M9", 59.620, 156.952],
    ["M9", 59.620, 158.945],
    ["M9", 59.620, 160.938],
    ["M9", 59.620, 162.931],
    ["M9", 59.620, 164.925],
    ["M9", 59.620, 166.918],
    ["M9", 64.620, 150.972],
    ["M9", 64.620, 152.965],
    ["M9", 64.620, 154.958],
    ["M9", 64.620, 156.952],
    ["M9", 64.620, 158.945],
    ["M9", 64.620, 160.938],
    ["M9", 64.620, 162.931],
    ["M9", 64.620, 164.925],
    ["M9", 64.620, 166.918],
    ["M9", 79.620, 2.457],
    ["M9", 79.620, 4.523],
    ["M9", 79.620, 6.589],
    ["M9", 79.620, 8.655],
    ["M9", 79.620, 10.720],
    ["M9", 79.620, 12.786],
    ["M9", 79.620, 14.852],
    ["M9", 79.620, 16.918],
    ["M9", 84.620, 2.457],
    ["M9", 84.620, 4.523],
    ["M9", 84.620, 6.589],
    ["M9", 84.620, 8.655],
    ["M9", 84.620, 10.720],
    ["M9", 84.620, 12.786],
    ["M9", 84.620, 14.852],
    ["M9", 84.620, 16.918],
    ["M9", 89.620, 2.457],
    ["M9", 89.620, 4.523],
    ["M9", 89.620, 6.589],
    ["M9", 89.620, 8.655],
    ["M9", 89.620, 10.720],
    ["M9", 89.620, 12.786],
    ["M9", 89.620, 14.852],
    ["M9", 89.620, 16.918],
    ["M9", 79.620, 100.972],
    ["M9", 79.620, 102.965],
    ["M9", 79.620, 104.958],
    ["M9", 79.620, 106.952],
    ["M9", 79.620, 108.945],
    ["M9", 79.620, 110.938],
    ["M9", 79.620, 112.931],
    ["M9", 79.620, 114.925],
    ["M9", 79.620, 116.918],
    ["M9", 84.620, 100.972],
    ["M9", 84.620, 102.965],
    ["M9", 84.620, 104.958],
    ["M9", 84.620, 106.952],
    ["M9", 84.620, 108.945],
    ["M9", 84.620, 110.938],
    ["M9", 84.620, 112.931],
    ["M9", 84.620, 114.925],
    ["M9", 84.620, 116.918],
    ["M9", 89.620, 100.972],
    ["M9", 89.620, 102.965],
    ["M9", 89.620, 104.958],
    ["M9", 89.620, 106.952],
    ["M9", 89.620, 108.945],
    ["M9", 89.620, 110.938],
    ["M9", 89.620, 112.931],
    ["M9", 89.620, 114.925],
    ["M9", 89.620, 116.918],
    ["M9", 79.620, 200.972],
    ["M9", 79.620, 203.038],
    ["M9", 79.620, 205.104],
    ["M9", 79.620, 207.170],
    ["M9", 79.620, 209.235],
    ["M9", 79.620, 211.301],
    ["M9", 79.620, 213.367],
    ["M9", 79.620, 215.433],
    ["M9", 84.620, 200.972],
    ["M9", 84.620, 203.038],
    ["M9", 84.620, 205.104],
    ["M9", 84.620, 207.170],
    ["M9", 84.620, 209.235],
    ["M9", 84.620, 211.301],
    ["M9", 84.620, 213.367],
    ["M9", 84.620, 215.433],
    ["M9", 89.620, 200.972],
    ["M9", 89.620, 203.038],
    ["M9", 89.620, 205.104],
    ["M9", 89.620, 207.170],
    ["M9", 89.620, 209.235],
    ["M9", 89.620, 211.301],
    ["M9", 89.620, 213.367],
    ["M9", 89.620, 215.433],
    ["M9", 104.620, 50.972],
    ["M9", 104.620, 52.965],
    ["M9", 104.620, 54.959],
    ["M9", 104.620, 56.952],
    ["M9", 104.620, 58.945],
    ["M9", 104.620, 60.938],
    ["M9", 104.620, 62.931],
    ["M9", 104.620, 64.925],
    ["M9", 104.620, 66.918],
    ["M9", 109.620, 50.972],
    ["M9", 109.620, 52.965],
    ["M9", 109.620, 54.959],
    ["M9", 109.620, 56.952],
    ["M9", 109.620, 58.945],
    ["M9", 109.620, 60.938],
    ["M9", 109.620, 62.931],
    ["M9", 109.620, 64.925],
    ["M9", 109.620, 66.918],
    ["M9", 114.620, 50.972],
    ["M9", 114.620, 52.965],
    ["M9", 114.620, 54.959],
    ["M9", 114.620, 56.952],
    ["M9", 114.620, 58.945],
    ["M9", 114.620, 60.938],
    ["M9", 114.620, 62.931],
    ["M9", 114.620, 64.925],
    ["M9", 114.620, 66.918],
    ["M9", 104.620, 150.972],
    ["M9", 104.620, 152.965],
    ["M9", 104.620, 154.958],
    ["M9", 104.620, 156.952],
    ["M9", 104.620, 158.945],
    ["M9", 104.620, 160.938],
    ["M9", 104.620, 162.931],
    ["M9", 104.620, 164.925],
    ["M9", 104.620, 166.918],
    ["M9", 109.620, 150.972],
    ["M9", 109.620, 152.965],
    ["M9", 109.620, 154.958],
    ["M9", 109.620, 156.952],
    ["M9", 109.620, 158.945],
    ["M9", 109.620, 160.938],
    ["M9", 109.620, 162.931],
    ["M9", 109.620, 164.925],
    ["M9", 109.620, 166.918],
    ["M9", 114.620, 150.972],
    ["M9", 114.620, 152.965],
    ["M9", 114.620, 154.958],
    ["M9", 114.620, 156.952],
    ["M9", 114.620, 158.945],
    ["M9", 114.620, 160.938],
    ["M9", 114.620, 162.931],
    ["M9", 114.620, 164.925],
    ["M9", 114.620, 166.918],
    ["M9", 129.620, 2.457],
    ["M9", 129.620, 4.523],
    ["M9", 129.620, 6.589],
    ["M9", 129.620, 8.655],
    ["M9", 129.620, 10.720],
    ["M9", 129.620, 12.786],
    ["M9", 129.620, 14.852],
    ["M9", 129.620, 16.918],
    ["M9", 134.620, 2.457],
    ["M9", 134.620, 4.523],
    ["M9", 134.620, 6.589],
    ["M9", 134.620, 8.655],
    ["M9", 134.620, 10.720],
    ["M9", 134.620, 12.786],
    ["M9", 134.620, 14.852],
    ["M9", 134.620, 16.918],
    ["M9", 139.620, 2.457],
    ["M9", 139.620, 4.523],
    ["M9", 139.620, 6.589],
    ["M9", 139.620, 8.655],
    ["M9", 139.620, 10.720],
    ["M9", 139.620, 12.786],
    ["M9", 139.620, 14.852],
    ["M9", 139.620, 16.918],
    ["M9", 129.620, 100.972],
    ["M9", 129.620, 102.965],
    ["M9", 129.620, 104.958],
    ["M9", 129.620, 106.952],
    ["M9", 129.620, 108.945],
    ["M9", 129.620, 110.938],
    ["M9", 129.620, 112.931],
    ["M9", 129.620, 114.925],
    ["M9", 129.620, 116.918],
    ["M9", 134.620, 100.972],
    ["M9", 134.620, 102.965],
    ["M9", 134.620, 104.958],
    ["M9", 134.620, 106.952],
    ["M9", 134.620, 108.945],
    ["M9", 134.620, 110.938],
    ["M9", 134.620, 112.931],
    ["M9", 134.620, 114.925],
    ["M9", 134.620, 116.918],
    ["M9", 139.620, 100.972],
    ["M9", 139.620, 102.965],
    ["M9", 139.620, 104.958],
    ["M9", 139.620, 106.952],
    ["M9", 139.620, 108.945],
    ["M9", 139.620, 110.938],
    ["M9", 139.620, 112.931],
    ["M9", 139.620, 114.925],
    ["M9", 139.620, 116.918],
    ["M9", 129.620, 200.972],
    ["M9", 129.620, 203.038],
    ["M9", 129.620, 205.104],
    ["M9", 129.620, 207.170],
    ["M9", 129.620, 209.235],
    ["M9", 129.620, 211.301],
    ["M9", 129.620, 213.367],
    ["M9", 129.620, 215.433],
    ["M9", 134.620, 200.972],
    ["M9", 134.620, 203.038],
    ["M9", 134.620, 205.104],
    ["M9", 134.620, 207.170],
    ["M9", 134.620, 209.235],
    ["M9", 134.620, 211.301],
    ["M9", 134.620, 213.367],
    ["M9", 134.620, 215.433],
    ["M9", 139.620, 200.972],
    ["M9", 139.620, 203.038],
    ["M9", 139.620, 205.104],
    ["M9", 139.620, 207.170],
    ["M9", 139.620, 209.235],
    ["M9", 139.620, 211.301],
    ["M9", 139.620, 213.367],
    ["M9", 139.620, 215.433],
]
