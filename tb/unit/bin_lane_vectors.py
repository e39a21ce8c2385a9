#!/usr/bin/env python3
# ------------------------------------------------------------------
# bin_lane_vectors.py  Lane unit vectors from the numeric rules
# ------------------------------------------------------------------
"""Write the bin lane testbench's pass list, memory images and expected
results into one folder (first argument, seed as optional second)."""

import os
import random
import sys

RECIP = [(8192 * 2 // (32 + i) + 1) // 2 for i in range(32)]


def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sh(value, exponent):
    return rnd(value, -exponent)


def sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def bitrev9(value):
    return int(f"{value:09b}"[::-1], 2)


def word(re, im):
    return ((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)


def split(w):
    re = w & 0xFFFFFF
    im = (w >> 24) & 0xFFFFFF
    return (re - (1 << 24) if re >> 23 else re), (im - (1 << 24) if im >> 23 else im)


def sample18(rng):
    # Spread magnitudes so that every shift and saturation is reached.
    value = rng.randrange(-(1 << 17), 1 << 17)
    return value >> rng.choice([0, 0, 0, 2, 5, 8, 11, 14, 17])


class Lane:
    def __init__(self):
        self.weight = [[(0, 0)] * 512 for _ in range(4)]
        self.power = [[0] * 512 for _ in range(4)]

    def clear(self, floor):
        for band in range(4):
            self.weight[band] = [(0, 0)] * 512
            self.power[band] = [floor] * 512

    def filter(self, band, set_a):
        out = [0] * 512
        for k in range(512):
            xr, xi = split(set_a[bitrev9(k)])
            wr, wi = self.weight[band][k]
            out[bitrev9(k)] = word(sat(rnd(xr * wr - xi * wi, 23), 18),
                                   sat(rnd(xr * wi + xi * wr, 23), 18))
        return out

    def error(self, set_b, feedback, exp_y):
        out = list(set_b)
        energy = 0
        for n in range(256, 512):
            yr, yi = split(set_b[n])
            d = feedback[n - 256]
            dr = (d & 0xFFFF) - ((d & 0x8000) << 1)
            di = (d >> 16) - ((d & 0x80000000) >> 15)
            er = sat(dr - sat(sh(yr, exp_y), 18), 18)
            ei = sat(di - sat(sh(yi, exp_y), 18), 18)
            out[n] = word(er, ei)
            out[n - 256] = 0
            energy += er * er + ei * ei
        return out, usat(rnd(energy, 8), 32)

    def gradient(self, band, set_a, set_b, exp_x, exp_e, step, smooth, floor):
        out = list(set_b)
        for k in range(512):
            xr, xi = split(set_a[bitrev9(k)])
            er, ei = split(set_b[bitrev9(k)])
            p_in = usat(sh(xr * xr + xi * xi, 2 * exp_x - 28), 16)
            p_old = self.power[band][k]
            p_new = max(p_old + rnd(p_in - p_old, smooth), floor)
            self.power[band][k] = p_new
            lead = p_new.bit_length() - 1
            index = ((p_new << 5) >> lead) & 31
            scale = step * RECIP[index]
            pr = xr * er + xi * ei
            pi = xr * ei - xi * er
            shift = exp_x + exp_e - lead - 28
            out[bitrev9(k)] = word(sat(sh(pr * scale, shift), 18), sat(sh(pi * scale, shift), 18))
        return out

    def update(self, band, set_b, exp_g):
        beats = []
        for k in range(512):
            gr, gi = split(set_b[bitrev9(k)])
            wr, wi = self.weight[band][k]
            wr = sat(wr + sat(sh(gr, exp_g + 22), 24), 24)
            wi = sat(wi + sat(sh(gi, exp_g + 22), 24), 24)
            self.weight[band][k] = (wr, wi)
            beats.append((self.power[band][k] << 48) | ((wi & 0xFFFFFF) << 24) | (wr & 0xFFFFFF))
        return beats


# pass, band, exp_x, exp_y, exp_e, exp_g, step, smooth, floor, ready mode
# The last gradient pass brings the gradient's alignment count down to 26, so
# that the low bits of the scaled product reach the rounded result.
STEPS = [
    (0, 0, 0, 0, 0, 0, 0x20, 3, 0x0010, 0),
    (4, 1, 0, 0, 0, -14, 0x20, 3, 0x0010, 0),
    (1, 1, 0, 0, 0, 0, 0x20, 3, 0x0010, 0),
    (2, 1, 0, -3, 0, 0, 0x20, 3, 0x0010, 0),
    (3, 1, 5, 0, 7, 0, 0x20, 3, 0x0010, 0),
    (4, 1, 0, 0, 0, -20, 0x20, 3, 0x0010, 1),
    (3, 1, 12, 0, 2, 0, 0xFF, 0, 0x0100, 0),
    (4, 1, 0, 0, 0, 3, 0x20, 3, 0x0010, 2),
    (4, 2, 0, 0, 0, -9, 0x20, 3, 0x0010, 3),
    (2, 2, 0, 2, 0, 0, 0x20, 3, 0x0010, 0),
    (1, 2, 0, 0, 0, 0, 0x20, 3, 0x0010, 0),
    (3, 2, -2, 0, -5, 0, 0x01, 7, 0x0001, 0),
    (3, 2, 9, 0, 11, 0, 0x80, 1, 0x7FFF, 0),
    (4, 2, 0, 0, 0, -30, 0x20, 3, 0x0010, 1),
    (2, 3, 0, -40, 0, 0, 0x20, 3, 0x0010, 0),
    (3, 3, 14, 0, 14, 0, 0xFF, 2, 0xFFFF, 0),
    (4, 3, 0, 0, 0, -60, 0x20, 3, 0x0010, 0),
    (3, 0, 8, 0, 18, 0, 0x01, 0, 0x0001, 0),
]


def main():
    folder = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    os.makedirs(folder, exist_ok=True)
    lane = Lane()
    lines = []
    for number, (pas, band, ex, ey, ee, eg, step, smooth, floor, mode) in enumerate(STEPS):
        set_a = [word(sample18(rng), sample18(rng)) for _ in range(512)]
        set_b = [word(sample18(rng), sample18(rng)) for _ in range(512)]
        feedback = [rng.randrange(1 << 32) for _ in range(256)]
        out_b = list(set_b)
        beats = [0] * 512
        energy = 0
        if pas == 0:
            lane.clear(floor)
        elif pas == 1:
            out_b = lane.filter(band, set_a)
        elif pas == 2:
            out_b, energy = lane.error(set_b, feedback, ey)
        elif pas == 3:
            out_b = lane.gradient(band, set_a, set_b, ex, ee, step, smooth, floor)
        else:
            beats = lane.update(band, set_b, eg)
        lines.append(f"{pas:x}{band:x}{ex & 0xFF:02x}{ey & 0xFF:02x}{ee & 0xFF:02x}{eg & 0xFF:02x}"
                     f"{step:02x}{smooth:x}{floor:04x}{mode:x}")
        files = {"a": (set_a, 12), "b": (set_b, 12), "f": (feedback, 8), "bout": (out_b, 12),
                 "wt": (beats, 16), "ep": ([energy], 8)}
        for name, (values, digits) in files.items():
            with open(os.path.join(folder, f"step{number}_{name}.hex"), "w") as handle:
                handle.writelines(f"{v:0{digits}x}\n" for v in values)
    with open(os.path.join(folder, "steps.hex"), "w") as handle:
        handle.writelines(line + "\n" for line in lines)


if __name__ == "__main__":
    main()
