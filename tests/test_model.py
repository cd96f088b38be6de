#!/usr/bin/env python3
import math
import pathlib
import random
import sys
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import arith
import beats
import gen_cases
from meam_model import StreamBlocked, Tile
from meam_tables import EV, GV, LV

RADIAL = gen_cases.radial_rows()
EMBED = gen_cases.embed_rows()
CMIN, CRANGE, WEIGHTS = gen_cases.config_values()


# ROUNDING AND LIMITS

def test_rne_ties():
    assert [arith.rne(x, 1) for x in (-5, -3, -1, 1, 3, 5)] == [-2, -2, 0, 0, 2, 2]
    assert [arith.rne(x, 2) for x in (-10, -6, -2, 2, 6, 10)] == [-2, -2, 0, 0, 2, 2]
    assert arith.rne(-7, 0) == -7
    for s in range(0, 7):
        for x in range(-300, 301):
            assert arith.rne(x, s) == round(Fraction(x, 1 << s)), (x, s)


def test_limits():
    assert arith.sat(1 << 23, 24) == (1 << 23) - 1
    assert arith.sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert arith.sat(-5, 24) == -5
    assert arith.satsym16(-32768) == -32767
    assert arith.satsym16(40000) == 32767
    assert arith.wrap(1 << 39, 40) == -(1 << 39)
    assert arith.wrap((1 << 40) + 3, 40) == 3
    assert arith.wrap(-1, 32) == -1


def test_tables():
    def away(x):
        return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)

    gv = [away(-4096 * 2 * math.log2(1 - (1 - 2 ** (-k / 4)) ** 4)) for k in range(65)]
    assert GV == gv
    assert LV == [away(4096 * math.log2(1 + k / 32)) for k in range(33)]
    assert EV == [away(2 ** 23 * 2 ** (-k / 32)) for k in range(33)]
    assert (GV[0], LV[32], EV[0], EV[32]) == (0, 4096, 1 << 23, 1 << 22)


# FRONT END AND DENSITY TERMS

def test_front_end():
    e, r2n = arith.front_end(-(1 << 23), (1 << 23) - 1, 8)
    assert e == (-32767, 32767, 0)
    assert r2n == 2 * 32767 ** 2
    assert arith.table_index(r2n)[0] is False
    assert arith.table_index((1 << 29) - 1) == (True, 63, 0xFFFF)
    assert arith.table_index(1 << 29)[0] is False


def test_density_terms_against_float():
    rng = random.Random(1)
    worst = 0.0
    for _ in range(400):
        d = [rng.randint(-(1 << 18), 1 << 18) for _ in range(3)]
        e, r2n = arith.front_end(*d)
        in_range, idx, fr = arith.table_index(r2n)
        if not in_range:
            continue
        h, _ = arith.interpolate(RADIAL[idx], fr, in_range)
        m = arith.monomials(e, r2n)
        phi = arith.density_terms(h, m)

        x = [ea / 32768 for ea in e]
        r2 = sum(c * c for c in x)
        frac = (r2n % (1 << 23)) / (1 << 23)
        hf = [(RADIAL[idx][2 * l] + RADIAL[idx][2 * l + 1] * frac) / 2 ** 20 for l in range(4)]
        mono = [1.0, x[0], x[1], x[2],
                x[0] * x[0], x[1] * x[1], x[2] * x[2], x[0] * x[1], x[0] * x[2], x[1] * x[2], r2,
                x[0] ** 3, x[1] ** 3, x[2] ** 3, x[0] ** 2 * x[1], x[0] ** 2 * x[2], x[1] ** 2 * x[0],
                x[1] ** 2 * x[2], x[2] ** 2 * x[0], x[2] ** 2 * x[1], x[0] * x[1] * x[2],
                r2 * x[0], r2 * x[1], r2 * x[2]]
        # monomials carry 15 fractional bits, so the error scales with h
        for k in range(24):
            expected = hf[arith.CHANNEL[k]] * mono[k] * 2 ** 20
            bound = abs(h[arith.CHANNEL[k]]) * 2 ** -14 + 2
            worst = max(worst, abs(phi[k] - expected) / bound)
    print(f"  density term error: {worst:.3f} of the bound")
    assert worst < 1


# SCREENING

def test_log2_against_float():
    rng = random.Random(2)
    worst = 0.0
    for _ in range(3000):
        y = rng.randrange(1, 1 << rng.randint(1, 47))
        worst = max(worst, abs(arith.log2_fixed(y) - 4096 * math.log2(y)))
    print(f"  LOG2 error: {worst:.2f} LSB of Q6.12")
    assert worst < 4


def float_factor(R, triplets, cmin, crange):
    product = 1.0
    for A, B in triplets:
        E = (A - B) ** 2
        N = 2 * R * (A + B) - E - R * R
        D = R * R - E
        if D <= 0:
            continue
        x = (N / D - cmin / 256) / (crange / 256)
        if x <= 0:
            return 0.0
        if x < 1:
            product *= (1 - (1 - x) ** 4) ** 2
    return product


def test_screening_against_float():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(3000):
        R = rng.randint(4000, 20000)
        triplets = [(rng.randint(R // 2, 3 * R), rng.randint(R // 2, 3 * R)) for _ in range(rng.randint(1, 8))]
        fixed = arith.screen_pair(R, triplets, CMIN, CRANGE, False)["S"] / 2 ** 23
        expected = float_factor(R, triplets, CMIN, CRANGE)
        worst = max(worst, abs(fixed - expected))
    print(f"  screening factor error: {worst:.5f}")
    assert worst < 0.01


def test_screening_order_free():
    rng = random.Random(4)
    for _ in range(300):
        R = rng.randint(4000, 20000)
        triplets = [(rng.randint(R // 2, 3 * R), rng.randint(R // 2, 3 * R)) for _ in range(6)]
        first = arith.screen_pair(R, triplets, CMIN, CRANGE, False)["S"]
        rng.shuffle(triplets)
        assert arith.screen_pair(R, triplets, CMIN, CRANGE, False)["S"] == first


def test_screening_cases():
    R = 8000
    assert arith.screen_pair(R, [], CMIN, CRANGE, True)["S"] == 1 << 23
    assert arith.screen_triplet(R, 20000, 4000, CMIN, CRANGE)["action"] == "outside"
    assert arith.screen_triplet(R, 4000, 4000, CMIN, CRANGE)["action"] == "zero"
    assert arith.screen_triplet(R, 20000, 20000, CMIN, CRANGE)["action"] == "clear"
    assert arith.screen_pair(R, [(4000, 4000), (20000, 20000)], CMIN, CRANGE, False)["S"] == 0


# PER-ATOM UNIT AND FORCES

def float_energy(rho, weights, embed):
    r16 = [r / 16 for r in rho]
    rb = sum(weights[arith.WEIGHT_CLASS[k]] / 4096 * r16[k] ** 2 for k in range(24)) / 2 ** 16
    rbc = min(max(rb, 0.0), (1 << 22) - 1)
    n = int(rbc) >> 15
    value, slope = embed[n]
    return value + slope * (rbc - (n << 15)) / 2 ** 15


def test_atom_against_float():
    rng = random.Random(5)
    worst = 0.0
    for _ in range(200):
        rho = [rng.randint(-(1 << 22), 1 << 22) for _ in range(24)]
        rho[0] = rng.randint(1 << 22, 5 << 22)
        result = arith.atom(rho, True, WEIGHTS, EMBED)
        expected = float_energy(rho, WEIGHTS, EMBED)
        # measured as the rb2 error that would explain it, in Q16.16 LSB
        worst = max(worst, abs(result["E"] - expected) / (abs(result["Fs"]) / 2 ** 15 + 1))
    print(f"  embedding energy error: {worst:.1f} LSB of rb2")
    assert worst < 64
    assert arith.atom([5] * 24, False, WEIGHTS, EMBED)["a"] == [0] * 24


def pair_energy_terms(d, S):
    e = [c / 16 for c in d]
    r2n = sum(c * c for c in e)
    idx = int(r2n) >> 23
    frac = (r2n - (idx << 23)) / (1 << 23)
    h = [RADIAL[idx][2 * l] + RADIAL[idx][2 * l + 1] * frac for l in range(4)]
    x = e
    t2 = r2n / 2 ** 15
    q = {"xx": x[0] * x[0], "yy": x[1] * x[1], "zz": x[2] * x[2],
         "xy": x[0] * x[1], "xz": x[0] * x[2], "yz": x[1] * x[2]}
    q = {name: value / 2 ** 15 for name, value in q.items()}
    m = [1.0, x[0], x[1], x[2], q["xx"], q["yy"], q["zz"], q["xy"], q["xz"], q["yz"], t2,
         q["xx"] * x[0] / 2 ** 15, q["yy"] * x[1] / 2 ** 15, q["zz"] * x[2] / 2 ** 15,
         q["xx"] * x[1] / 2 ** 15, q["xx"] * x[2] / 2 ** 15, q["yy"] * x[0] / 2 ** 15,
         q["yy"] * x[2] / 2 ** 15, q["zz"] * x[0] / 2 ** 15, q["zz"] * x[1] / 2 ** 15,
         q["xy"] * x[2] / 2 ** 15, t2 * x[0] / 2 ** 15, t2 * x[1] / 2 ** 15, t2 * x[2] / 2 ** 15]
    phi = [h[0]] + [h[arith.CHANNEL[k]] * m[k] / 2 ** 15 for k in range(1, 24)]
    return [S * p / 2 ** 23 for p in phi]


def test_force_is_energy_gradient():
    # f = -2^9 dE/de with e in Q1.15 units, from the chain of scalings in the density and force formulas
    lattice = gen_cases.Lattice(seed=7)
    tile = Tile()
    tile.load_radial(RADIAL)
    tile.load_embed(EMBED)
    tile.set_config(CMIN, CRANGE, WEIGHTS)
    home = 42
    records = [lattice.pair(home, j) for j in sorted(lattice.neighbors(home))]
    stream = gen_cases.Stream()
    stream.full_step(records, 1)
    tile.run(stream.pairs, stream.trips)

    pairs = [r for r in tile.trace if r["pass"] == 0]
    factors = [r["S"] for r in pairs]
    forces = [r["f"] for r in tile.trace if r["pass"] == 1]

    def energy(displacements):
        rho = [0.0] * 24
        for d, S in zip(displacements, factors):
            for k, value in enumerate(pair_energy_terms(d, S)):
                rho[k] += value
        return float_energy(rho, WEIGHTS, EMBED)

    base = [list(r["d"]) for r in records]
    worst = 0.0
    scale = max(abs(c) for f in forces for c in f)
    for n in range(len(records)):
        for c in range(3):
            step = 64
            plus = [list(d) for d in base]
            minus = [list(d) for d in base]
            plus[n][c] += step
            minus[n][c] -= step
            gradient = (energy(plus) - energy(minus)) / (2 * step / 16)
            expected = -(2 ** 9) * gradient
            worst = max(worst, abs(forces[n][c] - expected))
    print(f"  force error against the energy gradient: {worst:.0f} of largest component {scale}")
    assert scale > 1 << 20
    assert worst < 2e-3 * scale


# BEATS AND SEQUENCING

def test_beats_round_trip():
    beat = beats.pack_pair((-1, 5, -(1 << 23)), 127, 255, 1, 1, 0xA5, 9)
    fields = beats.unpack_pair(beat)
    assert fields["d"] == (-1, 5, -(1 << 23))
    assert (fields["home"], fields["nbr"], fields["pass"], fields["none"], fields["tag"], fields["step"]) == \
        (127, 255, 1, 1, 0xA5, 9)
    assert (beat >> 72) & 0x7F == 127 and (beat >> 126) == 0
    command = beats.pack_command(beats.OP_STEP_START, 6)
    assert command == (1 << 126) | 0x601
    trip = beats.unpack_triplet(beats.pack_triplet(0xFFFF, 3, 1, 0x7E, 15))
    assert trip == {"rik2": 0xFFFF, "rjk2": 3, "last": 1, "tag": 0x7E, "step": 15}
    atom, f = beats.unpack_force(beats.pack_force(200, [-1, (1 << 39) - 1, -(1 << 39)]))
    assert atom == 200 and f == [-1, (1 << 39) - 1, -(1 << 39)]


def test_sequencing():
    lattice = gen_cases.Lattice(seed=8)
    records = [lattice.pair(i, j) for i in (3, 4) for j in sorted(lattice.neighbors(i))[:4]]
    stream = gen_cases.Stream()
    stream.pair(records[0], 2, 0, 0, none=True)
    stream.full_step(records, 2)
    tile = Tile()
    tile.load_radial(RADIAL)
    tile.load_embed(EMBED)
    tile.set_config(CMIN, CRANGE, WEIGHTS)
    result = tile.run(stream.pairs, stream.trips)
    assert result["count"] == {"pairs": 16, "triplets": 2 * sum(len(r["triplets"]) for r in records),
                               "discard": 1, "steps": 1, "forces": 256}
    assert result["trip_left"] == 0

    # forces on j and i cancel
    total = [0, 0, 0]
    for beat in result["force_beats"]:
        _, f = beats.unpack_force(beat)
        total = [arith.wrap(t + c, 40) for t, c in zip(total, f)]
    assert total == [0, 0, 0]

    blocked = Tile()
    try:
        blocked.run([beats.pack_command(beats.OP_DRAIN)], [])
    except StreamBlocked:
        pass
    else:
        raise AssertionError("a drain in IDLE must wait")


def test_lane_order_free():
    lattice = gen_cases.Lattice(seed=9)
    records = [lattice.pair(5, j) for j in sorted(lattice.neighbors(5))]
    outputs = []
    for seed in (1, 2):
        random.Random(seed).shuffle(records)
        stream = gen_cases.Stream()
        stream.full_step(records, 1)
        tile = Tile()
        tile.load_radial(RADIAL)
        tile.load_embed(EMBED)
        tile.set_config(CMIN, CRANGE, WEIGHTS)
        outputs.append((tile.run(stream.pairs, stream.trips)["force_beats"], tile.banks, tile.deriv))
    assert outputs[0] == outputs[1]


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
