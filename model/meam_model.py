try:
    from . import arith
    from .beats import (KIND_COMMAND, KIND_PAIR, OP_ATOM_PHASE, OP_DRAIN, OP_STEP_START,
                        pack_force, unpack_pair, unpack_triplet)
except ImportError:
    import arith
    from beats import (KIND_COMMAND, KIND_PAIR, OP_ATOM_PHASE, OP_DRAIN, OP_STEP_START,
                       pack_force, unpack_pair, unpack_triplet)

IDLE, DENSITY, ATOM, FORCE, DRAIN, DONE = range(6)
PHASE_NAMES = ["IDLE", "DENSITY", "ATOM", "FORCE", "DRAIN", "DONE"]

# commands each phase takes
TAKES = {
    IDLE: OP_STEP_START,
    DENSITY: OP_ATOM_PHASE,
    FORCE: OP_DRAIN,
    DONE: OP_STEP_START,
}
KNOWN_OPS = (OP_STEP_START, OP_ATOM_PHASE, OP_DRAIN)


class StreamBlocked(Exception):
    pass


class Tile:
    def __init__(self):
        self.radial = [0] * 64
        self.embed = [0] * 128
        self.cmin = 0
        self.crange = 0
        self.weights = [0] * 9
        self.banks = [[0] * 256 for _ in range(3)]
        self.deriv = [0] * 256
        self.records = [[0, 0, 0] for _ in range(256)]
        self.rho = {}
        self.step_rho = {}
        self.atom_results = []
        self.phase = IDLE
        self.step = 0
        self.count = {"pairs": 0, "triplets": 0, "discard": 0, "steps": 0, "forces": 0}
        self.force_beats = []
        self.passes = []
        self.trace = []
        self.trips = []
        self.trip_next = 0

    # TABLES AND CONFIGURATION

    def load_radial(self, rows):
        self.radial = [pack_words(row, 32) for row in rows]

    def load_embed(self, rows):
        self.embed = [pack_words(row, 32) for row in rows]

    def set_config(self, cmin, crange, weights):
        self.cmin = cmin & 0xFFF
        self.crange = crange & 0xFFF
        self.weights = [arith.wrap(w, 16) for w in weights]

    # BANK ACCESS

    def density_words(self, atom):
        words = []
        for k in range(24):
            row = self.banks[k >> 3][2 * atom + ((k >> 2) & 1)]
            words.append(arith.wrap(row >> (32 * (k & 3)), 32))
        return words

    def store_density_words(self, atom, words):
        for b in range(3):
            for r in range(2):
                row = 0
                for w in range(4):
                    row |= (words[8 * b + 4 * r + w] & 0xFFFFFFFF) << (32 * w)
                self.banks[b][2 * atom + r] = row

    # STREAMS

    def run(self, pair_beats, trip_beats):
        self.trips = [unpack_triplet(beat) for beat in trip_beats]
        self.trip_next = 0
        for beat in pair_beats:
            self.pair_beat(beat)
        return {
            "force_beats": list(self.force_beats),
            "trip_left": len(self.trips) - self.trip_next,
            "count": dict(self.count),
            "passes": list(self.passes),
        }

    def pair_beat(self, beat):
        fields = unpack_pair(beat)
        kind = fields["kind"]

        if kind == KIND_COMMAND and fields["op"] in KNOWN_OPS:
            self.command(fields)
        elif kind != KIND_PAIR:
            self.count["discard"] += 1
        elif self.phase not in (DENSITY, FORCE):
            self.count["discard"] += 1
        elif fields["step"] != self.step or fields["pass"] != (self.phase == FORCE):
            self.count["discard"] += 1
        else:
            self.pair(fields)

    def command(self, fields):
        op = fields["op"]
        if TAKES.get(self.phase) != op:
            raise StreamBlocked(f"command {op} waits forever in phase {PHASE_NAMES[self.phase]}")

        if op == OP_STEP_START:
            self.step = fields["step"]
            self.count["steps"] += 1
            self.rho = {}
            self.records = [[0, 0, 0] for _ in range(256)]
            self.open_pass(DENSITY)
        elif op == OP_ATOM_PHASE:
            self.phase = ATOM
            self.atom_phase()
            self.open_pass(FORCE)
        else:
            self.phase = DRAIN
            self.drain()
            self.phase = DONE

    def open_pass(self, phase):
        self.phase = phase
        self.last_home = None
        self.finished_homes = set()
        self.passes.append({"step": self.step, "pass": int(phase == FORCE), "pairs": 0, "triplets": 0})

    # PAIRS

    def take_triplets(self, tag):
        triplets = []
        while True:
            if self.trip_next >= len(self.trips):
                raise StreamBlocked(f"pair with tag {tag} waits for triplets")
            fields = self.trips[self.trip_next]
            self.trip_next += 1
            if fields["step"] != self.step or fields["tag"] != tag:
                self.count["discard"] += 1
                continue
            self.count["triplets"] += 1
            self.passes[-1]["triplets"] += 1
            triplets.append((fields["rik2"], fields["rjk2"]))
            if fields["last"]:
                return triplets

    def pair(self, fields):
        home = fields["home"]
        nbr = fields["nbr"]
        if home != self.last_home:
            if home in self.finished_homes:
                raise ValueError(f"home atom {home} appears twice in one pass")
            if self.last_home is not None:
                self.finished_homes.add(self.last_home)
            self.last_home = home
        self.count["pairs"] += 1
        self.passes[-1]["pairs"] += 1

        triplets = [] if fields["none"] else self.take_triplets(fields["tag"])
        e, r2n = arith.front_end(*fields["d"])
        in_range, idx, fr = arith.table_index(r2n)
        h, s = arith.interpolate(self.radial[idx], fr, in_range)
        m = arith.monomials(e, r2n)
        screen = arith.screen_pair(arith.screen_R(r2n), triplets, self.cmin, self.crange, fields["none"])
        S = screen["S"]
        record = {"step": self.step, "pass": int(self.phase == FORCE), "home": home, "nbr": nbr,
                  "tag": fields["tag"], "triplets": len(triplets), "r2n": r2n, "S": S,
                  "actions": [step["action"] for step in screen["triplets"]]}

        if self.phase == DENSITY:
            contrib = arith.density_contrib(S, arith.density_terms(h, m))
            rho = self.rho.setdefault(home, [0] * 24)
            for k in range(24):
                rho[k] = arith.wrap(rho[k] + contrib[k], 32)
        else:
            a = [arith.wrap(word, 24) for word in self.density_words(home)]
            f = arith.force(a, e, r2n, h, s, m, S)["f"]
            for c in range(3):
                self.records[nbr][c] = arith.wrap(self.records[nbr][c] + f[c], 40)
                self.records[home][c] = arith.wrap(self.records[home][c] - f[c], 40)
            record["f"] = f
        self.trace.append(record)

    # ATOM PHASE

    def atom_phase(self):
        self.step_rho[self.step] = {atom: list(rho) for atom, rho in self.rho.items()}
        self.atom_results = []
        for atom, rho in self.rho.items():
            self.store_density_words(atom, rho)
        for atom in range(128):
            written = atom in self.rho
            result = arith.atom(self.density_words(atom), written, self.weights, self.embed)
            self.atom_results.append(result)
            self.store_density_words(atom, result["a"])
            self.deriv[2 * atom] = (result["Fs"] & 0xFFFFFFFF) << 32 | (result["E"] & 0xFFFFFFFF)
            self.deriv[2 * atom + 1] = result["rb2"]

    # DRAIN

    def drain(self):
        for atom in range(256):
            self.force_beats.append(pack_force(atom, self.records[atom]))
            self.records[atom] = [0, 0, 0]
        self.count["forces"] += 256


def pack_words(row, width):
    if isinstance(row, int):
        return row
    value = 0
    for w, word in enumerate(row):
        value |= (word & ((1 << width) - 1)) << (width * w)
    return value
