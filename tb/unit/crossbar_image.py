#!/usr/bin/env python3
# ------------------------------------------------------------------
# crossbar_image.py  Start contents of the working sets
# ------------------------------------------------------------------
"""Write the start contents of both working sets into one file (first
argument, seed as optional second): set A addresses 0 to 511, then set B."""

import random
import sys


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    with open(sys.argv[1], "w") as handle:
        handle.writelines(f"{rng.randrange(1 << 48):012x}\n" for _ in range(1024))


if __name__ == "__main__":
    main()
