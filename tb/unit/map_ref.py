#!/usr/bin/env python3
"""Reference arithmetic of the mapper, row reciprocal and interpolator, and their unit-test vectors."""

import argparse
import math
import pathlib
import random


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    return max(low, min(high, value))


ATAN = [math.floor(math.atan(i / 64) * 65536 / math.pi + 0.5) for i in range(65)]


def row_recip(dy):
    if dy < 16:
        return False, 0
    return True, min((2 ** 29 + dy) // (2 * dy), 2 ** 24 - 1)


def map_detail(dx, dy, row_ok, recip, cfg):
    """Every intermediate value of one pixel."""
    v = {"row_ok": row_ok}
    v["t"] = t = sat(rnd(dx * recip, 14), -32768, 32767)
    m = min(abs(t), 16384)
    i = m >> 8
    f = m & 255
    if i == 64:
        a_mag = ATAN[64]
    else:
        a_mag = ATAN[i] + rnd((ATAN[i + 1] - ATAN[i]) * f, 8)
    angle = -a_mag if t < 0 else a_mag

    v["d"] = d = angle - cfg["angle0"]
    v["bp"] = bp = rnd(d * cfg["beam_scale"], 16)
    v["beam_int"] = bp >> 8

    v["n"] = n = dx * dx + dy * dy
    v["q"] = q = math.isqrt(n)
    v["r"] = r = q + (1 if n - q * q > q else 0)
    if cfg["virtual_apex"]:
        v["k"] = k = sat(rnd(r * recip, 14), 0, 65535)
        off = rnd(cfg["offset"] * k, 14)
    else:
        off = cfg["offset"]
    v["rg"] = rg = r - off
    v["sp"] = sp = rnd(rg * cfg["sample_scale"], 8)
    v["sample_int"] = sp >> 8

    v["outside"] = (not row_ok or abs(t) > 16384 or d < 0 or v["beam_int"] > cfg["num_beams"] - 2
                    or rg < 0 or v["sample_int"] > cfg["num_samples"] - 2)
    return v


def map_pixel(dx, dy, row_ok, recip, cfg):
    """Returns (in_sector, beam_int, beam_frac, sample_int, sample_frac), fields 0 outside."""
    v = map_detail(dx, dy, row_ok, recip, cfg)
    if v["outside"]:
        return 0, 0, 0, 0, 0
    return 1, v["beam_int"], v["bp"] & 255, v["sample_int"], v["sp"] & 255


def corner_counts(rows):
    """How often the vectors sit on each decision edge."""
    names = ["in sector", "in sector, virtual apex", "invalid row", "recip saturated",
             "|t| = 16384", "|t| = 16385", "d = 0", "d = -1",
             "beam_int = NUM_BEAMS-2", "beam_int = NUM_BEAMS-1", "N = q*q", "N = q*q+q", "N = q*q+q+1",
             "N = q*q+2q", "RG = 0", "RG = -1", "sample_int = NUM_SAMPLES-2", "sample_int = NUM_SAMPLES-1",
             "k saturated", "dx or dy at the port limit"]
    counts = dict.fromkeys(names, 0)
    for dx, dy, row_ok, recip, cfg, expect in rows:
        v = map_detail(dx, dy, row_ok, recip, cfg)
        n, q = v["n"], v["q"]
        hits = [expect[0] == 1, expect[0] == 1 and cfg["virtual_apex"] == 1, not row_ok,
                recip == 2 ** 24 - 1, abs(v["t"]) == 16384, abs(v["t"]) == 16385, v["d"] == 0, v["d"] == -1,
                v["beam_int"] == cfg["num_beams"] - 2, v["beam_int"] == cfg["num_beams"] - 1,
                n == q * q, n == q * q + q, n == q * q + q + 1, n == q * q + 2 * q, v["rg"] == 0, v["rg"] == -1,
                v["sample_int"] == cfg["num_samples"] - 2, v["sample_int"] == cfg["num_samples"] - 1,
                v.get("k") == 65535, dx in (-131072, 131071) or dy in (-131072, 131071)]
        for name, hit in zip(names, hits):
            counts[name] += bool(hit)
    return counts


def lerp(a, c, w):
    return a + rnd((c - a) * w, 8)


def interp(pixel_ok, beam_frac, sample_frac, s00, s01, s10, s11):
    if not pixel_ok:
        return 0
    v0 = lerp(s00, s01, sample_frac)
    v1 = lerp(s10, s11, sample_frac)
    return sat(lerp(v0, v1, beam_frac), 0, 65535)


# vector generation

CONFIG_KEYS = ["angle0", "beam_scale", "offset", "sample_scale", "num_beams", "num_samples", "virtual_apex"]


def s16(rng):
    return rng.choice([-32768, -32767, -1, 0, 1, 32767, rng.randrange(-32768, 32768)])


def u16(rng):
    return rng.choice([0, 1, 65535, 65534, 32768, rng.randrange(65536), rng.randrange(65536)])


def u9(rng):
    return rng.choice([0, 1, 2, 3, 255, 256, 257, 511, rng.randrange(512), rng.randrange(257)])


def random_config(rng):
    return {
        "angle0": s16(rng),
        "beam_scale": u16(rng),
        "offset": u16(rng),
        "sample_scale": u16(rng),
        "num_beams": u9(rng),
        "num_samples": u9(rng),
        "virtual_apex": rng.randrange(2),
    }


def sector_config(rng):
    """A plausible probe setup, so that a good share of pixels is in the sector."""
    num_beams = rng.choice([2, 3, 64, 128, 192, 255, 256, rng.randrange(2, 257)])
    num_samples = rng.choice([2, 3, 128, 255, 256, rng.randrange(2, 257)])
    half = rng.randrange(1024, 16385)
    angle0 = -half + rng.randrange(-64, 65)
    beam_scale = sat((num_beams - 1) * 2 ** 24 // (2 * half) + rng.randrange(-64, 65), 0, 65535)
    depth = rng.randrange(2048, 70000)
    sample_scale = sat((num_samples - 1) * 2 ** 16 // depth + rng.randrange(-8, 9), 0, 65535)
    return {
        "angle0": angle0,
        "beam_scale": beam_scale,
        "offset": rng.choice([0, rng.randrange(4096), rng.randrange(65536)]),
        "sample_scale": sample_scale,
        "num_beams": num_beams,
        "num_samples": num_samples,
        "virtual_apex": rng.randrange(2),
        "depth": depth,
    }


def sector_pixel(rng, depth):
    dy = rng.randrange(16, max(17, min(depth, 131072)))
    dx = rng.randrange(-dy, dy + 1)
    return dx, dy


def display_pixel(rng):
    """dx, dy from display coordinates below 1024 and 16-bit apex registers."""
    x = rng.randrange(1024)
    y = rng.randrange(1024)
    apex_x = rng.choice([rng.randrange(-32768, 32768), 16 * 512 + rng.randrange(-4096, 4096), -32768, 32767])
    apex_y = rng.choice([rng.randrange(-32768, 32768), rng.randrange(-4096, 256), -32768, 32767])
    return 16 * x - apex_x, 16 * y - apex_y


def corner_pixels(rng):
    """Yields (dx, dy) pairs at the edges of every step."""
    dy = rng.choice([16, 17, 18, 31, 32, 255, 256, 4095, 4096, 49136, 65535, 65536, 131071,
                     15, 0, -1, -16, -131072, rng.randrange(16, 49137), rng.randrange(16, 200)])
    kind = rng.randrange(8)
    if kind == 0:
        # tangent near +-45 degrees
        dx = rng.choice([1, -1]) * (dy + rng.randrange(-3, 4))
    elif kind == 1:
        # tangent near a table step
        step = rng.randrange(0, 65)
        dx = rng.choice([1, -1]) * (step * 256 * dy // 16384 + rng.randrange(-2, 3))
    elif kind == 2:
        # range near q*q + q, q*q and q*q + 2q with dy = q
        dx = rng.randrange(1, 363)
        q = dx * dx + rng.choice([-1, 0, 1])
        q = sat(q, 16, 131071)
        dy = q
        dx = rng.choice([dx, -dx])
    elif kind == 3:
        # the same with dx = q and a small dy
        dy = rng.randrange(16, 363)
        q = dy * dy + rng.choice([-1, 0, 1])
        dx = rng.choice([q, -q])
    elif kind == 4:
        # range exactly q*q + 2q or q*q
        dx = 2 * rng.randrange(8, 256)
        dy = dx * dx // 2
        if rng.randrange(2):
            dx = 0
    elif kind == 5:
        # full port range
        dx = rng.randrange(-131072, 131072)
        dy = rng.randrange(-131072, 131072)
    elif kind == 6:
        dx = rng.choice([0, 1, -1, 131071, -131072, 49136, -32767])
    else:
        a, b = rng.choice([(3, 4), (5, 12), (8, 15), (20, 21), (119, 120)])
        scale = rng.randrange(1, 131071 // max(a, b))
        dx, dy = a * scale, b * scale
        if rng.randrange(2):
            dx, dy = dy, dx
        dx = rng.choice([dx, -dx])
    dy = sat(dy, -131072, 131071)
    dx = sat(dx, -131072, 131071)
    return dx, dy


def tune_config(rng, cfg, dx, dy, row_ok, recip):
    """Moves one register to its decision edge for this pixel."""
    v = map_detail(dx, dy, row_ok, recip, cfg)
    angle = v["d"] + cfg["angle0"]
    cfg = dict(cfg)
    choice = rng.randrange(4)
    if choice == 0:
        cfg["angle0"] = sat(angle + rng.randrange(-2, 3), -32768, 32767)
    elif choice == 1:
        if cfg["virtual_apex"]:
            # offset * k / 2^14 close to the range
            if v["k"]:
                cfg["offset"] = sat((v["r"] << 14) // v["k"] + rng.randrange(-2, 3), 0, 65535)
        else:
            cfg["offset"] = sat(v["r"] + rng.randrange(-2, 3), 0, 65535)
    elif choice == 2:
        if v["d"] > 0 and cfg["beam_scale"]:
            cfg["num_beams"] = sat(v["beam_int"] + rng.randrange(1, 4), 0, 511)
    else:
        if v["rg"] > 0 and cfg["sample_scale"]:
            cfg["num_samples"] = sat(v["sample_int"] + rng.randrange(1, 4), 0, 511)
    return cfg


def map_vectors(rng, count):
    rows = []
    while len(rows) < count:
        base = sector_config(rng) if rng.randrange(3) else random_config(rng)
        for _ in range(rng.choice([1, 2, 8, 32, 64, 200])):
            mode = rng.randrange(10)
            if mode < 4 and "depth" in base:
                dx, dy = sector_pixel(rng, base["depth"])
            elif mode < 6:
                dx, dy = display_pixel(rng)
            else:
                dx, dy = corner_pixels(rng)
            row_ok, recip = row_recip(dy)
            if rng.randrange(50) == 0:
                # any reciprocal, row_ok still follows dy
                recip = rng.choice([0, 1, 2 ** 24 - 1, rng.randrange(2 ** 24)])
            cfg = base
            if rng.randrange(4) == 0:
                # the registers are static in flight, so a tuned set is its own block
                cfg = tune_config(rng, base, dx, dy, row_ok, recip)
            expect = map_pixel(dx, dy, row_ok, recip, cfg)
            rows.append((dx, dy, int(row_ok), recip, cfg, expect))
    return rows[:count]


def write_map(path, rows, corrupt):
    with open(path, "w") as out:
        for index, (dx, dy, row_ok, recip, cfg, expect) in enumerate(rows):
            expect = list(expect)
            if index == corrupt:
                expect[4] ^= 1
            fields = [dx & 0x3FFFF, dy & 0x3FFFF, row_ok, recip, cfg["angle0"] & 0xFFFF,
                      cfg["beam_scale"], cfg["offset"], cfg["sample_scale"], cfg["num_beams"],
                      cfg["num_samples"], cfg["virtual_apex"]] + expect
            out.write(" ".join(f"{v:x}" for v in fields) + "\n")


def write_recip(path, corrupt):
    with open(path, "w") as out:
        for index, dy in enumerate(range(-131072, 131072)):
            row_ok, recip = row_recip(dy)
            if index == corrupt:
                recip ^= 1
            out.write(f"{dy & 0x3FFFF:x} {int(row_ok):x} {recip:x}\n")


def write_interp(path, rng, count, corrupt):
    edges = [0, 1, 2, 127, 128, 129, 32767, 32768, 65534, 65535]
    with open(path, "w") as out:
        for index in range(count):
            taps = [rng.choice(edges) if rng.randrange(4) == 0 else rng.randrange(65536) for _ in range(4)]
            if rng.randrange(8) == 0:
                taps = [rng.choice([0, 65535]) for _ in range(4)]
            weights = [rng.choice([0, 1, 127, 128, 129, 254, 255]) if rng.randrange(4) == 0 else rng.randrange(256)
                       for _ in range(2)]
            pixel_ok = int(rng.randrange(10) != 0)
            value = interp(pixel_ok, weights[0], weights[1], *taps)
            if index == corrupt:
                value ^= 1
            fields = [pixel_ok, weights[0], weights[1]] + taps + [value]
            out.write(" ".join(f"{v:x}" for v in fields) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["map", "recip", "interp"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stats", action="store_true", help="print how often the map vectors hit each edge")
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one bit of this vector's expected value")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    if args.unit == "map":
        rows = map_vectors(rng, args.count)
        write_map(args.out, rows, args.corrupt)
        if args.stats:
            for name, count in corner_counts(rows).items():
                print(f"{count:8d}  {name}")
    elif args.unit == "recip":
        write_recip(args.out, args.corrupt)
    else:
        write_interp(args.out, rng, args.count, args.corrupt)


if __name__ == "__main__":
    main()
