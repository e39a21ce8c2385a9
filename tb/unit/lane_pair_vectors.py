#!/usr/bin/env python3
# ------------------------------------------------------------------
# lane_pair_vectors.py  Lane vectors with weight-store images
# ------------------------------------------------------------------
"""Write the bin lane vectors into a folder (first argument, seed as optional
second) and, for each step, the weight store's expected contents after it."""

import copy
import os
import sys

import bin_lane_vectors

# ================================================================
# Lane state after each step
# ================================================================

snapshots = []


def recorded(method):
    def wrapper(self, *args):
        result = method(self, *args)
        snapshots.append((copy.deepcopy(self.weight), copy.deepcopy(self.power)))
        return result
    return wrapper


class RecordedLane(bin_lane_vectors.Lane):
    pass


for name in ("clear", "filter", "error", "gradient", "update"):
    setattr(RecordedLane, name, recorded(getattr(bin_lane_vectors.Lane, name)))

# ================================================================
# Store images
# ================================================================


def entry(weight, power):
    wr, wi = weight
    return (power << 48) | ((wi & 0xFFFFFF) << 24) | (wr & 0xFFFFFF)


def image(weights, powers):
    # Pair j of band b lies in bank j[1:0] at word {b, j[7:2]}, the even
    # bin in the lower half. Line bank * 256 + word.
    words = [0] * 1024
    for band in range(4):
        for pair in range(256):
            even = entry(weights[band][2 * pair], powers[band][2 * pair])
            odd = entry(weights[band][2 * pair + 1], powers[band][2 * pair + 1])
            words[(pair & 3) * 256 + band * 64 + (pair >> 2)] = (odd << 64) | even
    return words


def main():
    folder = sys.argv[1]
    bin_lane_vectors.Lane = RecordedLane
    bin_lane_vectors.main()
    if len(snapshots) != len(bin_lane_vectors.STEPS):
        sys.exit(f"{len(snapshots)} lane states for {len(bin_lane_vectors.STEPS)} steps")
    os.makedirs(folder, exist_ok=True)
    for number, (weights, powers) in enumerate(snapshots):
        with open(os.path.join(folder, f"step{number}_ws.hex"), "w") as handle:
            handle.writelines(f"{w:032x}\n" for w in image(weights, powers))


if __name__ == "__main__":
    main()
