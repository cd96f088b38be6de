#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import arith  # noqa: E402

ONE = arith.FACTOR_ONE


def signed_value(rng, bits):
    if bits <= 1:
        return rng.choice([-1, 0])
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def pick_width(rng, widths):
    return signed_value(rng, rng.choice(widths))


# TABLE

def table_rows(rng):
    rows = []
    for n in range(64):
        style = n % 8
        words = []
        for _ in range(4):
            if style == 0:
                # saturating values and slopes
                value = rng.choice([-(1 << 31), (1 << 31) - 1, signed_value(rng, 32)])
                slope = rng.choice([-(1 << 31), (1 << 31) - 1, signed_value(rng, 32)])
            elif style in (1, 2):
                # small odd values and power-of-two slopes for rounding ties
                value = 2 * rng.randrange(-64, 64) + 1
                slope = rng.choice([0, 0, 1 << 16, -(1 << 16), 1 << 19, 3 << 16])
            else:
                value = pick_width(rng, [8, 16, 20, 21, 22, 23, 24, 26])
                slope = pick_width(rng, [4, 12, 16, 20, 24, 28, 32])
            words += [value, slope]
        row = 0
        for w, word in enumerate(words):
            row |= (word & 0xFFFFFFFF) << (32 * w)
        rows.append(row)
    return rows


# PAIRS

def displacement(rng):
    style = rng.random()
    if style < 0.06:
        # beyond the 16-bit unit: clamps and lies outside the table
        return tuple(rng.choice([-(1 << 23), (1 << 23) - 1, signed_value(rng, 24)]) for _ in range(3))
    if style < 0.26:
        # powers of two: exact squares and rounding ties everywhere
        return tuple(rng.choice([0, 1, -1]) * (1 << rng.randrange(8, 19)) for _ in range(3))
    if style < 0.32:
        # ties of the first rounding, d[3:0] = 8
        return tuple((signed_value(rng, 17) << 4) | 8 for _ in range(3))
    if style < 0.40:
        # close to the table edge, r2n near 2^29
        axis = rng.randrange(3)
        edge = [0, 0, 0]
        edge[axis] = rng.choice([1, -1]) * (370727 + rng.randrange(-24, 24))
        return tuple(edge)
    limit = 1 << 18
    return tuple(rng.randrange(-limit, limit) for _ in range(3))


def coefficients(rng):
    style = rng.random()
    if style < 0.1:
        return [rng.choice([-(1 << 23), (1 << 23) - 1]) for _ in range(24)]
    if style < 0.2:
        return [2 * rng.randrange(-2048, 2048) + 1 for _ in range(24)]
    return [pick_width(rng, [6, 12, 16, 20, 22, 24]) for _ in range(24)]


def factor(rng):
    style = rng.random()
    if style < 0.08:
        return 0
    if style < 0.2:
        return ONE
    if style < 0.35:
        return ONE >> 1
    if style < 0.4:
        return 1
    return rng.randrange(0, ONE + 1)


def pair_terms(rows, d):
    e, r2n = arith.front_end(*d)
    in_range, idx, fr = arith.table_index(r2n)
    h, s = arith.interpolate(rows[idx], fr, in_range)
    m = arith.monomials(e, r2n)
    return e, r2n, h, s, m


# SATURATION

# Row 61 holds the unit-vector pairs of the saturation passes. A slope of one in channel 3 makes Gs follow P_3,
# and the small slopes of channels 0 to 2 keep Gs clear of its own limits, so a wrong P_3 bound changes the force.
SATURATION_ROW = 61
SATURATION_WORDS = [1 << 20, 1 << 10, 3 << 20, -(1 << 10), -(1 << 21), 1 << 10, 1 << 22, 1 << 20]
SATURATION_COEFFICIENTS = {17: [(1 << 23) - 1] * 24, 18: [-(1 << 23)] * 24}
FULL_SCALE = (1 << 23) - 1


def saturation_pairs(rng):
    pairs = []
    for home in SATURATION_COEFFICIENTS:
        # unit vectors near (1, 1, 1) / sqrt(6): every cubic monomial has the sign of the octant
        for sign in (1, -1, 1, -1):
            e = [rng.randrange(13070, 13160) for _ in range(3)]
            pairs.append((home, tuple(sign * 16 * value + rng.randrange(-8, 8) for value in e)))
        # |e| of about one and more: t2 at its limit and clamped, past the table
        pairs.append((home, (FULL_SCALE, FULL_SCALE, -FULL_SCALE)))
        pairs.append((home, (-FULL_SCALE, 16 * 300, 0)))
        pairs.append((home, (16 * 32767, 16 * 182, 16 * 10)))
        pairs.append((home, (0, -(1 << 23), 16 * 23170)))
        # scaled displacement at and next to the lower clamp, on every axis
        for axis in range(3):
            for value in (-16 * 32768, -16 * 32768 + 8, -16 * 32767 - 8, -16 * 32736, -16 * 32767):
                d = [16 * 100, -16 * 100, 16 * 50]
                d[axis] = value
                pairs.append((home, tuple(d)))
    return pairs


def bounds_reached(rows, coef, d, bounds):
    e, r2n, h, s, m = pair_terms(rows, d)
    if arith.rne(r2n, 15) > 32767:
        bounds["t2"] += 1
    if r2n >= arith.TABLE_LIMIT:
        return
    result = arith.force(coef, e, r2n, h, s, m, ONE)
    P3 = result["P"][3]
    if abs(P3) < (1 << 23) - 1:
        return
    bounds["P3 high" if P3 > 0 else "P3 low"] += 1

    # the force must change with P_3 one step inside its bound
    inside = P3 - 1 if P3 > 0 else P3 + 1
    P = result["P"][:3] + [inside]
    Gs = arith.sat(sum(arith.rne(s[l] * P[l], 20) for l in range(4)), 32)
    A = [arith.rne(Gs * ec, 7) for ec in e]
    f = [arith.wrap(arith.rne(ONE * arith.wrap(A[c] + result["B"][c], 40), 23), 40) for c in range(3)]
    assert f != result["f"], d


# SCENARIO

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=8)
    parser.add_argument("--pairs", type=int, default=90)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows = table_rows(rng)
    rows[SATURATION_ROW] = sum((word & 0xFFFFFFFF) << (32 * w) for w, word in enumerate(SATURATION_WORDS))
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "table.hex"), "w") as table:
        for row in rows:
            table.write(f"{row:064x}\n")

    items = []
    sets = []
    forces = []
    homes = []
    counts = {"density": 0, "force": 0}

    state = {"home": None, "words": None, "force": None}

    def close_run(force_pass):
        if state["home"] is None:
            return
        if force_pass:
            homes.append((state["home"], state["force"]))
        else:
            sets.append((state["home"], state["words"]))
        state["home"] = None

    def add_pair(force_pass, home, d, S, nbr, delay, gap):
        e, r2n, h, s, m = pair_terms(rows, d)
        if state["home"] != home:
            close_run(force_pass)
            state["home"] = home
            state["words"] = [0] * 24
            state["force"] = [0, 0, 0]
        if force_pass:
            f = arith.force(coef[home], e, r2n, h, s, m, S)["f"]
            forces.append((nbr, f))
            state["force"] = [arith.wrap(state["force"][c] - f[c], 40) for c in range(3)]
            counts["force"] += 1
        else:
            phi = arith.density_terms(h, m)
            add = arith.density_contrib(S, phi)
            state["words"] = [arith.wrap(state["words"][k] + add[k], 32) for k in range(24)]
            counts["density"] += 1
        items.append((0, force_pass, home, nbr, d, S, delay, gap, coef[home] if force_pass else None))

    for number in range(args.passes):
        force_pass = number % 2
        coef = {}
        home = rng.randrange(128)
        remaining = args.pairs
        while remaining > 0:
            run = min(remaining, rng.choice([1, 1, 2, 3, 4, 6]))
            remaining -= run
            home = (home + rng.randrange(1, 128)) % 128 if rng.random() < 0.9 else home
            if home not in coef:
                coef[home] = coefficients(rng)
            for _ in range(run):
                d = displacement(rng)
                S = factor(rng)
                delay = rng.choice([10, 13, 10, 11, 12, 13, 14, 17, 22, 30])
                gap = 0 if rng.random() < 0.75 else rng.randrange(1, 4)
                nbr = rng.randrange(256)
                add_pair(force_pass, home, d, S, nbr, delay, gap)
        close_run(force_pass)
        items.append((1,))

    # saturation of t2 and both bounds of P_3, in a density pass and a force pass
    coef = dict(SATURATION_COEFFICIENTS)
    pairs = saturation_pairs(rng)
    bounds = {"t2": 0, "P3 high": 0, "P3 low": 0}
    for force_pass in (0, 1):
        for home, d in pairs:
            add_pair(force_pass, home, d, ONE, rng.randrange(256), rng.choice([10, 13]), 0)
            if force_pass:
                bounds_reached(rows, coef[home], d, bounds)
        close_run(force_pass)
        items.append((1,))
    print(f"saturation pairs: t2 {bounds['t2']}, P3 high {bounds['P3 high']}, P3 low {bounds['P3 low']}")
    assert min(bounds.values()) >= 4, bounds

    with open(os.path.join(args.out, "pairs.txt"), "w") as out:
        for item in items:
            if item[0] == 1:
                out.write("1 0 0 0 " + "0" * 18 + " 000000 0 0 " + "0" * 144 + "\n")
                continue
            _, force_pass, home, nbr, d, S, delay, gap, coef = item
            packed = 0
            for axis, value in enumerate(d):
                packed |= (value & 0xFFFFFF) << (24 * axis)
            words = 0
            for k, value in enumerate(coef or [0] * 24):
                words |= (value & 0xFFFFFF) << (24 * k)
            out.write(f"0 {force_pass} {home} {nbr} {packed:018x} {S:06x} {delay} {gap} {words:0144x}\n")

    with open(os.path.join(args.out, "sets.txt"), "w") as out:
        for home, words in sets:
            packed = 0
            for k, value in enumerate(words):
                packed |= (value & 0xFFFFFFFF) << (32 * k)
            out.write(f"{home} {packed:0192x}\n")

    with open(os.path.join(args.out, "forces.txt"), "w") as out:
        for nbr, f in forces:
            packed = 0
            for c, value in enumerate(f):
                packed |= (value & ((1 << 40) - 1)) << (40 * c)
            out.write(f"{nbr} {packed:030x}\n")

    with open(os.path.join(args.out, "homes.txt"), "w") as out:
        for home, f in homes:
            packed = 0
            for c, value in enumerate(f):
                packed |= (value & ((1 << 40) - 1)) << (40 * c)
            out.write(f"{home} {packed:030x}\n")

    print(f"{counts['density']} density pairs, {counts['force']} force pairs, "
          f"{len(sets)} sets, {len(forces)} forces, {len(homes)} home sums")


if __name__ == "__main__":
    main()
