#!/usr/bin/env python3
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import arith

ATOMS = 128


def word(value, bits):
    return value & ((1 << bits) - 1)


def random_signed(rng, bits):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


# DENSITY WORDS
# Each atom draws its words in one style, so that every case mixes typical
# values with ties, saturation and clamping.

def density_words(rng, style):
    if style == "zero":
        return [0] * 24
    if style == "small":
        return [rng.randrange(-(1 << 18), 1 << 18) for _ in range(24)]
    if style == "typical":
        return [rng.randrange(-(1 << 24), 1 << 24) for _ in range(24)]
    if style == "ties":
        return [(rng.randrange(-(1 << 20), 1 << 20) << 4) | 8 for _ in range(24)]
    if style == "binary":
        return [rng.choice([1, -1]) * ((2 * rng.randrange(0, 64) + 1) << rng.randrange(4, 16)) for _ in range(24)]
    if style == "spread":
        return [rng.choice([1, -1]) * int(2 ** rng.uniform(12, 21)) for _ in range(24)]
    if style == "large":
        return [rng.choice([-(1 << 31), (1 << 31) - 1, random_signed(rng, 32)]) for _ in range(24)]
    if style == "edge":
        edges = [(1 << 27) - 9, (1 << 27) - 8, (1 << 27) - 7, -(1 << 27) - 8, -(1 << 27) - 9, -(1 << 27) + 8]
        return [rng.choice(edges) for _ in range(24)]
    raise ValueError(style)


def weights_for(rng, style):
    if style == "random":
        return [random_signed(rng, 16) for _ in range(9)]
    if style == "positive":
        return [rng.randrange(1 << 10, 1 << 13) for _ in range(9)]
    if style == "powers":
        return [rng.choice([1, -1]) << rng.randrange(0, 15) for _ in range(9)]
    if style == "extreme":
        return [rng.choice([-(1 << 15), (1 << 15) - 1, 0, -1, 1]) for _ in range(9)]
    raise ValueError(style)


def embedding_for(rng, style):
    table = []
    for _ in range(128):
        if style == "random":
            value = random_signed(rng, 32)
            slope = random_signed(rng, 32)
        elif style == "ties":
            value = random_signed(rng, 32)
            slope = rng.choice([1, -1, 3, -3]) << rng.randrange(12, 21)
        elif style == "extreme":
            value = rng.choice([-(1 << 31), (1 << 31) - 1, random_signed(rng, 32)])
            slope = rng.choice([-(1 << 31), (1 << 31) - 1, random_signed(rng, 32)])
        else:
            raise ValueError(style)
        table.append((value, slope))
    return table


CASES = [
    ("positive", "random", ["spread", "typical", "small", "zero"]),
    ("random", "random", ["typical", "small", "large", "edge"]),
    ("powers", "ties", ["ties", "binary", "spread", "small"]),
    ("extreme", "extreme", ["large", "edge", "ties", "zero"]),
    ("positive", "extreme", ["spread", "small", "typical", "ties"]),
]


def write_case(directory, seed, weight_style, table_style, styles):
    rng = random.Random(seed)
    weights = weights_for(rng, weight_style)
    table = embedding_for(rng, table_style)
    rows = [0] * (2 * ATOMS)
    expected_rows = [0] * (2 * ATOMS)
    derivative = [0] * (2 * ATOMS)
    written = []
    coverage = {"r16 saturated": 0, "rb negative": 0, "rb2 clamped": 0, "rbc clamped": 0,
                "a saturated": 0, "ni spread": set(), "r16 ties": 0, "v ties": 0,
                "rb ties": 0, "E ties": 0, "a ties": 0}

    for atom in range(ATOMS):
        is_written = rng.random() > 0.1
        rho = density_words(rng, rng.choice(styles))
        result = arith.atom(rho, is_written, weights, table)
        written.append(int(is_written))

        # Bank b, row r, word w holds density word k = 8b + 4r + w.
        for k in range(24):
            bank, rest = divmod(k, 8)
            row, position = divmod(rest, 4)
            shift = 128 * bank + 32 * position
            rows[2 * atom + row] |= word(rho[k], 32) << shift
            expected_rows[2 * atom + row] |= word(result["a"][k], 32) << shift

        derivative[2 * atom] = word(result["E"], 32) | (word(result["Fs"], 32) << 32)
        derivative[2 * atom + 1] = result["rb2"]

        coverage["r16 saturated"] += sum(abs(value) >= (1 << 23) - 1 for value in result["r16"])
        coverage["rb negative"] += result["rb"] < 0
        coverage["rb2 clamped"] += result["rb2"] == (1 << 32) - 1
        coverage["rbc clamped"] += result["rb2"] >= (1 << 22)
        coverage["a saturated"] += sum(abs(value) >= (1 << 23) - 1 for value in result["a"])
        coverage["ni spread"].add(result["ni"])

        if is_written:
            r16, v, slope = result["r16"], result["v"], result["Fs"]
            coverage["r16 ties"] += sum(value % 16 == 8 for value in rho)
            coverage["v ties"] += sum((weights[arith.WEIGHT_CLASS[k]] * r16[k]) % 4096 == 2048 for k in range(24))
            coverage["rb ties"] += sum((v[k] * r16[k]) % 65536 == 32768 for k in range(24))
            coverage["E ties"] += (slope * result["nf"]) % 32768 == 16384
            coverage["a ties"] += sum((slope * v[k]) % (1 << 20) == 1 << 19 for k in range(24))

    directory.mkdir(parents=True, exist_ok=True)
    (directory / "weights.hex").write_text("".join(f"{word(w, 16):04x}\n" for w in weights))
    (directory / "embedding.hex").write_text(
        "".join(f"{word(slope, 32):08x}{word(value, 32):08x}\n" for value, slope in table))
    (directory / "written.hex").write_text("".join(f"{flag:x}\n" for flag in written))
    (directory / "density.hex").write_text("".join(f"{row:096x}\n" for row in rows))
    (directory / "expected_density.hex").write_text("".join(f"{row:096x}\n" for row in expected_rows))
    (directory / "expected_derivative.hex").write_text("".join(f"{row:016x}\n" for row in derivative))

    coverage["ni spread"] = len(coverage["ni spread"])
    return coverage


def main():
    output = pathlib.Path(sys.argv[1])
    total = {}
    for index, (weight_style, table_style, styles) in enumerate(CASES):
        coverage = write_case(output / f"case{index}", 1000 + index, weight_style, table_style, styles)
        print(f"case{index}: " + ", ".join(f"{name} {count}" for name, count in coverage.items()))
        for name, count in coverage.items():
            total[name] = total.get(name, 0) + count

    # Every corner must appear in at least one case.
    missing = [name for name, count in total.items() if count == 0]
    if missing:
        print("atom cases miss: " + ", ".join(missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
