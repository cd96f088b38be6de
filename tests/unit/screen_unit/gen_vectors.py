#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import arith
import gen_cases
from meam_tables import EV, GV, LV

LATENCY = 14                            # last triplet accepted to factor_valid
SETTLE = 20                             # idle cycles around a configuration change
PROJECT_CONFIG = gen_cases.config_values()[:2]


# PAIRS

class Pair:
    def __init__(self, d, triplets, none=False, lane=0):
        self.d = tuple(d)
        self.triplets = list(triplets)
        self.none = none
        self.lane = lane
        self.e, self.r2n = arith.front_end(*self.d)
        self.R = arith.screen_R(self.r2n)


def pack_displacement(d):
    word = 0
    for axis, value in enumerate(d):
        word |= (value & 0xFFFFFF) << (24 * axis)
    return word


def random_displacement(rng, scale):
    return tuple(rng.randint(-scale, scale) for _ in range(3))


def displacement_for_r(rng, radius):
    # random direction, length in angstroms
    while True:
        v = [rng.gauss(0.0, 1.0) for _ in range(3)]
        length = sum(c * c for c in v) ** 0.5
        if length > 1e-6:
            break
    return tuple(max(-(1 << 23), min((1 << 23) - 1, round(c / length * radius * 65536))) for c in v)


# COVERAGE

def log2_tie(y):
    p = y.bit_length() - 1
    z = y << (46 - p)
    li = (z >> 41) & 31
    lf = (z >> 31) & 1023
    return ((LV[li + 1] - LV[li]) * lf) & 1023 == 512


def factor_ties(total, zero):
    if zero or total >= 24 * 4096:
        return False, False
    n = total >> 12
    f = total & 4095
    ei = f >> 7
    ef = f & 127
    product = (EV[ei] - EV[ei + 1]) * ef
    mantissa = EV[ei] - arith.rne(product, 7)
    mantissa_tie = product & 127 == 64
    factor_tie = n >= 1 and mantissa & ((1 << n) - 1) == 1 << (n - 1)
    return mantissa_tie, factor_tie


def triplet_marks(step):
    marks = {step["action"]}
    if step["D"] == 0:
        marks.add("D = 0")
    if step["D"] > 0 and step["P"] == 0:
        marks.add("P = 0")
    if step["action"] == "zero" and step["u"] is not None:
        marks.add("zero by u")
    if step["action"] in ("log", "zero") and step["u"] is not None:
        if log2_tie(step["P"]) or log2_tie(step["Q"]):
            marks.add("tie in LOG2")
        if step["u"] == 0:
            marks.add("u = 0")
    if step["action"] == "log":
        u = step["u"]
        gi = u >> 10
        gf = u & 1023
        if ((GV[gi + 1] - GV[gi]) * gf) & 1023 == 512:
            marks.add("tie in g")
    return marks


def pair_marks(pair, result):
    marks = set()
    for d in pair.d:
        rounded = arith.rne(d, 4)
        if abs(rounded) > 32767:
            marks.add("e saturated")
        elif d & 15 == 8:
            marks.add("tie in e")
    if pair.r2n & 16383 == 8192:
        marks.add("tie in R")
    if arith.rne(pair.r2n, 14) > 65535:
        marks.add("R saturated")
    if pair.none:
        marks.add("pair without third atoms")
        return marks
    for step in result["triplets"]:
        marks |= triplet_marks(step)
    if result["sum"] == arith.SCREEN_SUM_MAX:
        marks.add("sum saturated")
    total = sum(step["g"] for step in result["triplets"])
    if total >= 1 << 20 and total % (1 << 20) < 24 * 4096 and not result["zero"]:
        marks.add("sum past 2^20")
    if not result["zero"] and result["sum"] >= 24 * 4096:
        marks.add("sum over 24")
    if not result["zero"] and result["sum"] in (24 * 4096 - 1, 24 * 4096):
        marks.add("sum at 24")
    if 0 < result["S"] < arith.FACTOR_ONE:
        marks.add("factor between 0 and 1")
    mantissa_tie, factor_tie = factor_ties(result["sum"], result["zero"])
    if mantissa_tie:
        marks.add("tie in m")
    if factor_tie:
        marks.add("tie in S")
    if len(pair.triplets) >= 200:
        marks.add("long triplet run")
    return marks


# SCHEDULE

class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.expect = {}
        self.config = PROJECT_CONFIG
        self.free = 0                   # first cycle a new pair may load in
        self.last_trip = None           # last triplet of the previous pair
        self.pending = []               # (t_last, cycle, factor, lane, marks)
        self.coverage = {}
        self.overlaps = 0
        self.resets = 0

    def at(self, cycle):
        while len(self.cycles) <= cycle:
            rng = self.rng
            # junk on every input that is not valid in its cycle
            self.cycles.append({
                "rst": 0, "cmin": self.config[0], "crange": self.config[1],
                "load": 0, "d": rng.getrandbits(72), "none": rng.getrandbits(1),
                "lane": rng.getrandbits(2), "tvalid": 0, "a": rng.getrandbits(16),
                "b": rng.getrandbits(16), "last": rng.getrandbits(1),
            })
        return self.cycles[cycle]

    def reset(self, length):
        start = max(self.free, len(self.cycles))
        for cycle in range(start, start + length):
            self.at(cycle)["rst"] = 1
        self.drop(start, start + length - 1)
        self.free = start + length + self.rng.randint(0, 2)
        self.last_trip = None
        self.resets += 1

    def drop(self, first, last):
        kept = []
        for entry in self.pending:
            t_last = entry[0]
            if t_last + LATENCY - 1 >= first and t_last <= last:
                continue
            kept.append(entry)
        self.pending = kept

    def configure(self, cmin, crange):
        # the old values stay until the last triplet has passed the products
        start = max(self.free, len(self.cycles)) + SETTLE
        self.at(start - 1)
        self.config = (cmin, crange)
        self.free = start + SETTLE

    def pair(self, pair, overlap=None, first_gap=None, bubble=0.2, cut=None):
        rng = self.rng
        if overlap is None:
            overlap = rng.random() < 0.5
        if pair.none:
            load = max(self.free, (self.last_trip + 1) if self.last_trip is not None else 0)
            load += rng.choice([0, 0, 1, 2])
        elif overlap and self.last_trip is not None and self.last_trip >= self.free - 1:
            load = self.last_trip
            self.overlaps += 1
        else:
            load = max(self.free, (self.last_trip if self.last_trip is not None else 0) + 1)
            load += rng.choice([0, 0, 0, 1, 3])
        cycle = self.at(load)
        cycle["load"] = 1
        cycle["d"] = pack_displacement(pair.d)
        cycle["none"] = int(pair.none)
        cycle["lane"] = pair.lane
        if pair.none:
            t_last = load
            self.free = load + 1
            self.last_trip = None
        else:
            if first_gap is None:
                first_gap = rng.choice([0, 0, 0, 1, 2])
            t = load + 1 + first_gap
            count = len(pair.triplets) if cut is None else cut
            for n, (a, b) in enumerate(pair.triplets[:count]):
                if n > 0 and rng.random() < bubble:
                    t += rng.randint(1, 2)
                slot = self.at(t)
                slot["tvalid"] = 1
                slot["a"] = a
                slot["b"] = b
                slot["last"] = int(n == len(pair.triplets) - 1)
                t += 1
            t_last = t - 1
            self.free = t_last
            self.last_trip = t_last
            if cut is not None:
                return
        result = arith.screen_pair(pair.R, pair.triplets, self.config[0], self.config[1], pair.none)
        marks = pair_marks(pair, result)
        self.pending.append((t_last, t_last + LATENCY, result["S"], pair.lane, marks))

    def finish(self):
        end = max([entry[1] for entry in self.pending] + [len(self.cycles)]) + SETTLE
        self.at(end)
        for t_last, cycle, factor, lane, marks in self.pending:
            assert cycle not in self.expect, f"two factors due in cycle {cycle}"
            self.expect[cycle] = (factor, lane)
            for mark in marks:
                self.coverage[mark] = self.coverage.get(mark, 0) + 1
        for cycle, entry in enumerate(self.cycles):
            if entry["load"] and entry["none"]:
                assert not entry["tvalid"], f"pair without third atoms loaded with a triplet in cycle {cycle}"

    def write(self, path):
        with open(path, "w") as out:
            for cycle, entry in enumerate(self.cycles):
                factor, lane = self.expect.get(cycle, (0, 0))
                valid = int(cycle in self.expect)
                out.write(f"{entry['rst']:x} {entry['cmin']:03x} {entry['crange']:03x} {entry['load']:x} "
                          f"{entry['d']:018x} {entry['none']:x} {entry['lane']:x} {entry['tvalid']:x} "
                          f"{entry['a']:04x} {entry['b']:04x} {entry['last']:x} "
                          f"{valid:x} {factor:06x} {lane:x}\n")


# TRIPLET POOLS

def classify(R, a, b, config):
    return arith.screen_triplet(R, a, b, config[0], config[1])


def triplet_pools(rng, R, config, tries=400):
    pools = {"outside": [], "zero": [], "clear": [], "log": []}
    if R == 0:
        return pools
    for _ in range(tries):
        mode = rng.random()
        if mode < 0.6:
            # third atom around the pair, squared distances near R
            a = min(0xFFFF, max(0, int(R * rng.uniform(0.05, 2.5))))
            b = min(0xFFFF, max(0, int(R * rng.uniform(0.05, 2.5))))
        elif mode < 0.8:
            a = rng.getrandbits(16)
            b = min(0xFFFF, max(0, a + rng.randint(-R, R)))
        else:
            a = rng.getrandbits(16)
            b = rng.getrandbits(16)
        step = classify(R, a, b, config)
        pools[step["action"]].append((a, b))
    return pools


def pick(rng, pools, weights):
    names = [name for name in weights if pools[name] and weights[name] > 0]
    if not names:
        return None
    name = rng.choices(names, [weights[name] for name in names])[0]
    return rng.choice(pools[name])


def mixed_pair(rng, d, config, count, weights, lane=None):
    pair = Pair(d, [], lane=rng.getrandbits(2) if lane is None else lane)
    pools = triplet_pools(rng, pair.R, config)
    for _ in range(count):
        triplet = pick(rng, pools, weights)
        if triplet is None:
            triplet = (rng.getrandbits(16), rng.getrandbits(16))
        pair.triplets.append(triplet)
    return pair


def none_pair(rng):
    return Pair(random_displacement(rng, 1 << 22), [], none=True, lane=rng.getrandbits(2))


# SEGMENTS

def lattice_segment(schedule, rng, limit):
    lattice = gen_cases.Lattice(rng.getrandbits(32))
    count = 0
    for i in range(128):
        for j in lattice.neighbors(i):
            record = lattice.pair(i, j)
            triplets = record["triplets"]
            pair = Pair(record["d"], triplets, none=not triplets, lane=rng.getrandbits(2))
            schedule.pair(pair)
            count += 1
            if count >= limit:
                return


def mixed_segment(schedule, rng, pairs, weights, counts=(1, 8), scale=None):
    config = schedule.config
    for _ in range(pairs):
        if rng.random() < 0.1:
            schedule.pair(none_pair(rng))
            continue
        if scale is None:
            d = displacement_for_r(rng, rng.uniform(0.5, 7.0))
        else:
            d = random_displacement(rng, scale)
        pair = mixed_pair(rng, d, config, rng.randint(*counts), weights)
        schedule.pair(pair)


def tie_segment(schedule, rng, pairs):
    # single log triplets whose intermediates round a tie
    config = schedule.config
    found = 0
    attempts = 0
    while found < pairs and attempts < 200 * pairs:
        attempts += 1
        d = displacement_for_r(rng, rng.uniform(1.5, 6.0))
        pair = Pair(d, [], lane=rng.getrandbits(2))
        pools = triplet_pools(rng, pair.R, config, tries=60)
        for a, b in pools["log"]:
            step = classify(pair.R, a, b, config)
            marks = triplet_marks(step)
            mantissa_tie, factor_tie = factor_ties(step["g"], False)
            if marks & {"tie in LOG2", "tie in g"} or mantissa_tie or factor_tie:
                pair.triplets = [(a, b)]
                schedule.pair(pair)
                found += 1
                break


def saturation_segment(schedule, rng, pairs):
    # long runs of heavy triplets
    config = schedule.config
    for _ in range(pairs):
        d = displacement_for_r(rng, rng.uniform(2.0, 5.0))
        pair = Pair(d, [], lane=rng.getrandbits(2))
        pools = triplet_pools(rng, pair.R, config, tries=800)
        heavy = [t for t in pools["log"] if classify(pair.R, *t, config)["g"] > 40000]
        light = [t for t in pools["log"] if classify(pair.R, *t, config)["g"] < 8000]
        if not heavy:
            continue
        run = [rng.choice(heavy) for _ in range(rng.randint(10, 40))]
        if light and rng.random() < 0.5:
            run += [rng.choice(light) for _ in range(rng.randint(1, 6))]
        rng.shuffle(run)
        pair.triplets = run
        schedule.pair(pair, bubble=0.0)


def front_end_segment(schedule, rng):
    config = schedule.config
    extremes = [(1 << 23) - 1, -(1 << 23), (1 << 19) + 7, -(1 << 19) - 8, 0, 8, -8, 24, -24,
                524280, -524280, 524264, -524264]
    shapes = []
    for _ in range(24):
        shapes.append(tuple(rng.choice(extremes) for _ in range(3)))
    for _ in range(24):
        # exact ties of the front end rounding
        shapes.append(tuple((rng.randint(-32000, 32000) << 4) + rng.choice([8, -8]) for _ in range(3)))
    for _ in range(12):
        # r2n halfway between two values of R
        while True:
            e = [rng.randint(-20000, 20000) for _ in range(3)]
            if sum(c * c for c in e) & 16383 == 8192:
                break
        shapes.append(tuple(c << 4 for c in e))
    for _ in range(8):
        # R saturated
        shapes.append(tuple(rng.choice([1, -1]) * rng.randint(300000, 1 << 23) for _ in range(3)))
    shapes.append((0, 0, 0))
    for d in shapes:
        pair = mixed_pair(rng, d, config, rng.randint(1, 6),
                          {"outside": 1, "zero": 1, "clear": 1, "log": 3})
        if pair.R > 0 and rng.random() < 0.5:
            pair.triplets.append((pair.R // 2, pair.R // 2))
        schedule.pair(pair)
        # D = 0 only for the exact R, so any error in R changes the factor
        schedule.pair(Pair(d, [(pair.R, 0)], lane=rng.getrandbits(2)))


def boundary_triplets(R, config, offset):
    # P and P - Q grow by 1024 R for each step of A with B - A fixed, so the
    # first A past either crossing leaves P or Q - P below 1024 R.
    cmin, crange = config
    e = offset * offset
    d = R * R - e
    if d <= 0:
        return []
    p_base = 256 * (2 * R * offset - e - R * R) - cmin * d
    found = []
    for limit in (p_base, p_base - crange * d):
        a = -limit // (1024 * R)
        if limit + 1024 * R * a > 0:
            a -= 1
        for candidate in (a, a + 1):
            if 0 <= candidate <= 0xFFFF and 0 <= candidate + offset <= 0xFFFF:
                found.append((candidate, candidate + offset))
    return found


def boundary_segment(schedule, rng, pairs):
    config = schedule.config
    for _ in range(pairs):
        d = displacement_for_r(rng, rng.uniform(3.0, 7.9))
        pair = Pair(d, [], lane=rng.getrandbits(2))
        if pair.R == 0:
            continue
        chosen = []
        for _ in range(40):
            for triplet in boundary_triplets(pair.R, config, rng.randint(-300, 300)):
                marks = triplet_marks(classify(pair.R, *triplet, config))
                if marks & {"zero by u", "u = 0"} or rng.random() < 0.05:
                    chosen.append(triplet)
        if chosen:
            pair.triplets = rng.sample(chosen, min(len(chosen), 4))
            schedule.pair(pair)


def corner_segment(schedule, rng, pairs):
    # squared distances at the edges of the screening region, one pair each;
    # with R a multiple of 4, A = B = R/4 gives N = 0
    for _ in range(pairs):
        while True:
            d = displacement_for_r(rng, rng.uniform(1.0, 7.9))
            R = Pair(d, []).R
            if R % 4 == 0:
                break
        triplets = [(R, 0), (0, R), (R // 4, R // 4), (R, R), (0, 0),
                    (0xFFFF, 0xFFFF), (0xFFFF, 0), (min(R + 1, 0xFFFF), 1)]
        rng.shuffle(triplets)
        for triplet in triplets:
            schedule.pair(Pair(d, [triplet], lane=rng.getrandbits(2)))


def threshold_segment(schedule, rng, pairs):
    # two log triplets whose g add up to just below or exactly 24 * 4096,
    # taken from a sweep of A just past P = 0, where g falls from its maximum
    config = schedule.config
    found = 0
    for _ in range(20 * pairs):
        if found >= pairs:
            return
        d = displacement_for_r(rng, rng.uniform(2.0, 6.0))
        pair = Pair(d, [], lane=rng.getrandbits(2))
        by_g = {}
        for _ in range(4):
            offset = rng.randint(-200, 200)
            start = boundary_triplets(pair.R, config, offset)
            if not start:
                continue
            a = start[0][0]
            for step in range(1500):
                triplet = (a + step, a + step + offset)
                if not (0 <= triplet[0] <= 0xFFFF and 0 <= triplet[1] <= 0xFFFF):
                    break
                result = classify(pair.R, *triplet, config)
                if result["action"] == "log":
                    by_g.setdefault(result["g"], triplet)
        for target in (24 * 4096, 24 * 4096 - 1):
            for g, triplet in by_g.items():
                if target - g in by_g:
                    pair.triplets = [triplet, by_g[target - g]]
                    schedule.pair(pair)
                    found += 1
                    break
        # a sum past 2^20 whose low 20 bits are below 24 * 4096
        if by_g:
            largest = max(by_g)
            run = []
            total = 0
            while total + largest < 1 << 20:
                run.append(by_g[largest])
                total += largest
            closing = [g for g in by_g if (1 << 20) <= total + g < (1 << 20) + 24 * 4096]
            if closing:
                run.append(by_g[rng.choice(closing)])
                rng.shuffle(run)
                schedule.pair(Pair(d, run, lane=rng.getrandbits(2)), bubble=0.0)


def long_segment(schedule, rng):
    config = schedule.config
    for count in (250, 600):
        d = displacement_for_r(rng, rng.uniform(2.0, 5.0))
        pair = mixed_pair(rng, d, config, count, {"outside": 4, "zero": 0, "clear": 4, "log": 1})
        schedule.pair(pair, bubble=0.02)


def reset_segment(schedule, rng):
    config = schedule.config
    weights = {"outside": 1, "zero": 1, "clear": 1, "log": 3}
    for _ in range(6):
        schedule.pair(mixed_pair(rng, displacement_for_r(rng, 3.0), config, rng.randint(1, 4), weights))
    # pair in screening when the reset comes
    partial = mixed_pair(rng, displacement_for_r(rng, 3.0), config, 6, weights)
    schedule.pair(partial, cut=3)
    schedule.reset(rng.randint(1, 3))
    for _ in range(6):
        schedule.pair(mixed_pair(rng, displacement_for_r(rng, 3.0), config, rng.randint(1, 4), weights))


# MAIN

REQUIRED = [
    "outside", "zero", "clear", "log", "zero by u", "u = 0", "tie in LOG2", "tie in g",
    "tie in m", "tie in S", "tie in e", "tie in R", "e saturated", "R saturated", "sum saturated",
    "sum over 24", "factor between 0 and 1", "pair without third atoms", "long triplet run",
    "D = 0", "P = 0", "sum at 24", "sum past 2^20",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    schedule = Schedule(rng)

    # power-on reset
    schedule.reset(4)
    schedule.resets = 0

    balanced = {"outside": 1, "zero": 1, "clear": 1, "log": 3}
    schedule.configure(*PROJECT_CONFIG)
    lattice_segment(schedule, rng, 300)
    mixed_segment(schedule, rng, 300, balanced)
    tie_segment(schedule, rng, 150)
    boundary_segment(schedule, rng, 60)
    corner_segment(schedule, rng, 8)
    threshold_segment(schedule, rng, 6)
    saturation_segment(schedule, rng, 30)
    front_end_segment(schedule, rng)
    long_segment(schedule, rng)
    reset_segment(schedule, rng)

    for config in ((0, 4095), (4095, 0), (256, 1), (0, 0), (rng.getrandbits(12), rng.getrandbits(12))):
        schedule.configure(*config)
        mixed_segment(schedule, rng, 120, balanced)
        tie_segment(schedule, rng, 20)
        boundary_segment(schedule, rng, 10)
        corner_segment(schedule, rng, 3)
    schedule.configure(*PROJECT_CONFIG)
    mixed_segment(schedule, rng, 200, balanced, counts=(1, 2), scale=1 << 23)
    mixed_segment(schedule, rng, 200, {"outside": 0, "zero": 0, "clear": 0, "log": 1}, counts=(1, 3))

    schedule.finish()
    schedule.write(args.out)

    print(f"{len(schedule.cycles)} cycles, {len(schedule.expect)} factors, "
          f"{schedule.overlaps} loads with a last triplet, {schedule.resets} resets in traffic")
    for name in REQUIRED:
        print(f"  {name}: {schedule.coverage.get(name, 0)}")
    missing = [name for name in REQUIRED if not schedule.coverage.get(name)]
    if missing or not schedule.overlaps or not schedule.resets:
        print("missing cases: " + ", ".join(missing or ["overlap or reset"]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
