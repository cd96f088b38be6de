#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

try:
    from .beats import KIND_COMMAND, KIND_PAIR, OP_ATOM_PHASE, OP_DRAIN, OP_STEP_START, unpack_pair, unpack_triplet
except ImportError:
    from beats import KIND_COMMAND, KIND_PAIR, OP_ATOM_PHASE, OP_DRAIN, OP_STEP_START, unpack_pair, unpack_triplet

ROOT = Path(__file__).resolve().parent.parent
FRAME = 4
SLOT = 3                    # default frame phase: the lane slot at cycle 3 mod 4, the first beat at cycle 1
FACTOR_DELAY = 14           # last triplet taken to the factor at the lane
ROWS_DELAY = 5              # coefficient fetch to rows landed
REFILL_HOLD = 8             # last start using a coefficient buffer to its refetch
LOOKAHEAD = 64              # frames a predicted start may lie ahead
ENTRY_OFFSET = 12           # lane start to the first word written into the pair's entry
FINISH = {0: 4, 1: 6}       # first back-end cycle to the last density add or the force-bank write


class CaseError(Exception):
    pass


# CASE INPUT

def read_hex(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CaseError(f"{path}: {error.strerror}")
    values = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            values.append(int(text, 16))
        except ValueError:
            raise CaseError(f"{path}:{number}: not a hex word")
    if not values:
        raise CaseError(f"{path}: no beats")
    return values


def case_passes(folder):
    pairs = [unpack_pair(beat) for beat in read_hex(folder / "pairs.hex")]
    trips = [unpack_triplet(beat) for beat in read_hex(folder / "trips.hex")]
    passes = []
    current = None
    step = None
    phase = None
    discards = 0
    next_trip = 0
    for beat in pairs:
        if beat["kind"] != KIND_PAIR:
            if beat["kind"] == KIND_COMMAND and beat["op"] == OP_STEP_START:
                step = beat["step"]
                phase = 0
            elif beat["kind"] == KIND_COMMAND and beat["op"] == OP_ATOM_PHASE:
                phase = 1
            elif beat["kind"] == KIND_COMMAND and beat["op"] == OP_DRAIN:
                phase = None
            if current is not None:
                current.discards.append(discards)
            discards = 0
            current = None
            continue
        if step is not None and (beat["step"] != step or phase is None or beat["pass"] != phase):
            if not beat["none"]:
                raise CaseError(f"{folder}: a discarded pair beat of tag {beat['tag']} has triplets, "
                                "and stale triplets are not modeled")
            discards += 1
            continue
        if current is None:
            current = Pass(f"case pass {len(passes)}", beat["pass"])
            passes.append(current)
        count = 0
        while not beat["none"]:
            if next_trip >= len(trips) or trips[next_trip]["tag"] != beat["tag"]:
                raise CaseError(f"{folder}: triplet {next_trip} does not follow the pair of tag {beat['tag']}")
            count += 1
            next_trip += 1
            if trips[next_trip - 1]["last"]:
                break
        current.counts.append(count)
        current.homes.append(beat["home"])
        current.discards.append(discards)
        discards = 0
    if current is not None:
        current.discards.append(discards)
    if next_trip != len(trips):
        raise CaseError(f"{folder}: {len(trips) - next_trip} triplet beats belong to no pair")
    if not passes:
        raise CaseError(f"{folder}: no pass")
    return passes


class Pass:
    """Pairs of one pass. discards[k] counts the discarded beats in front of pair k,
    and the last item those in front of the command that ends the pass."""

    def __init__(self, title, force, counts=None, homes=None, discards=None):
        self.title = title
        self.force = force
        self.counts = counts or []
        self.homes = homes or []
        self.discards = discards or []


def burst_pass(title, force, light_first, light_counts):
    """Runs of eight pairs of 8 triplets and of 16 light pairs, 14 pairs per home atom."""
    counts = []
    for _ in range(40):
        heavy = [8] * 8
        light = [light_counts[n % len(light_counts)] for n in range(16)]
        counts += light + heavy if light_first else heavy + light
    return Pass(title, force, counts, [k // 14 for k in range(len(counts))])


def discard_pass(title, force):
    """Light and heavy pairs with a discarded beat in front of every third pair."""
    one_pass = burst_pass(title, force, False, [0, 1])
    one_pass.discards = [1 if k % 3 == 0 else 0 for k in range(len(one_pass.counts))] + [1]
    return one_pass


# DESIGNS

class Design:
    def __init__(self, name, ahead, every, offset, slack, entries=None, overtake=False, next_slot=False):
        self.name = name
        self.ahead = ahead          # the lane may start a pair before its last triplet
        self.every = every          # back-end cycles per pair
        self.offset = offset        # lane start to the first back-end cycle, at the earliest
        self.slack = slack          # last triplet to the first back-end cycle, at the latest
        self.entries = entries      # result entries of a lane
        self.overtake = overtake    # a pair without triplets may pass waiting pairs of its home atom
        self.queue = 4              # pair beats taken and not yet screened, at most
        # A pair that has not started is committed only as its lane's next pair
        # to start, in the lane's next slot. A pair without triplets judged while
        # a last triplet may come must fit behind that triplet's pair.
        self.next_slot = next_slot


def designs(force):
    """Candidates for one pass. The first back-end cycle X must come by t_last + slack."""
    table = [
        # The present lane takes the factor at offset 13 and adds the last words
        # 5 cycles later (density) or writes the force 9 cycles later.
        Design("present", False, 4, 13, 19),
        # A path from the last triplet to the results shorter by 2 or 5 cycles.
        Design("shorter path, window 8", False, 4, 13, 21),
        Design("shorter path, window 11, 3 places", False, 4, 13, 24),
    ]
    # Ahead starts with result entries. Density: the last words at X + every + 1.
    # Force: the force-bank write at X + every + 4. The back end reads an entry
    # no earlier than the cycle after the front end writes the words it needs,
    # from offset 14 (density) or 17 (force, V_z written at 17 and read at X + 1).
    # A back end of 4 cycles keeps the present lane's offsets.
    offset = 17 if force else 14

    def slack(every):
        return 28 - every - 4 if force else 24 - every - 1

    table.append(Design("ahead, back end 4, 4 entries", True, 4, 13, 19, 4, True))
    table.append(Design("ahead, back end 3, 4 entries, none in order", True, 3, offset, slack(3), 4, False))
    table.append(Design("ahead, back end 3, 4 entries", True, 3, offset, slack(3), 4, True))
    table.append(Design("ahead, back end 3 and 2, 4 entries", True, 2 if force else 3, offset,
                        slack(2 if force else 3), 4, True))
    table.append(Design("ahead, back end 3 and 2, 3 entries", True, 2 if force else 3, offset,
                        slack(2 if force else 3), 3, True))
    table.append(Design("ahead, back end 2, 4 entries", True, 2, offset, slack(2), 4, True))
    # The chosen design, as the RTL builds it.
    table.append(Design("ahead, back end 3 and 2, 4 entries, next slot", True, 2 if force else 3, offset,
                        slack(2 if force else 3), 4, True, True))
    return table


# SCHEDULE

class Schedule:
    def __init__(self, design, one_pass, slot=SLOT):
        self.design = design
        self.slot = slot
        self.force = one_pass.force
        self.counts = one_pass.counts
        self.homes = one_pass.homes
        size = len(self.counts)
        self.taken = [None] * size      # pair beat taken
        self.last = [None] * size       # last triplet taken, or the pair beat of a pair without triplets
        self.start = [None] * size      # lane start
        self.begin = [None] * size      # first back-end cycle
        self.commits = []               # pairs in the order their factors reach the lane
        self.applied = 0                # commits with a back-end cycle
        self.port = 0
        self.port_since = 0
        self.screen = None
        self.screen_from = 0
        self.screen_taken = 0
        self.next_screen = 0
        self.next_start = 0
        self.late = {}                  # pairs whose factor comes a cycle late
        self.double = False             # the last cycle committed a last triplet's pair and a pair without triplets
        self.hide = None                # a pair whose entry counts as in use for good
        self.buffers = []               # coefficient buffers of the force pass: atom, fetch, last start
        self.fetch_at = None
        self.offered = {}               # a pair beat judged in this cycle
        self.entries_most = 0
        self.wait_most = {"last triplet": 0, "other triplet": 0, "pair": 0, "pair without triplets": 0}
        self.trip_offered = 0
        self.trip_waiting = False       # a triplet offered in the previous cycle and not taken
        self.trip_waiting_last = False  # and it carries the last flag
        self.discards = one_pass.discards
        self.most = {"committed, not started": 0, "dispatch records": 0, "atom order": 0,
                     "factor order": 0, "held factors": 0}
        self.command_wait = None
        self.first_beat = None
        self.last_beat = None

    # BACK END, in the order of the factors
    def ready_at(self, k, start, last):
        return max(start + self.design.offset, last + FACTOR_DELAY + self.late.get(k, 0))

    def back_end(self):
        while self.applied < len(self.commits):
            k = self.commits[self.applied]
            if self.start[k] is None:
                return
            begin = self.ready_at(k, self.start[k], self.last[k])
            if self.applied > 0:
                begin = max(begin, self.begin[self.commits[self.applied - 1]] + self.design.every)
            if begin > self.last[k] + self.design.slack:
                raise RuntimeError(f"{self.design.name}: pair {k} misses its latency limit")
            self.begin[k] = begin
            self.applied += 1

    # pairs started before the pair 'started' and not through the back end at t
    def in_use_at(self, t, begins, started):
        count = 0
        for j in range(max(0, self.next_start - 16), started):
            begin = self.begin[j] if self.begin[j] is not None and j != self.hide else begins.get(j)
            if begin is None or begin + self.design.every > t:
                count += 1
        return count

    # pairs started before t whose entries are still in use when a pair started at t takes its own
    def entries_at(self, t, begins, started):
        return self.in_use_at(t + ENTRY_OFFSET, begins, started)

    # COEFFICIENT BUFFERS (force pass)
    def rows_at(self, home):
        for buffer in self.buffers:
            if buffer["atom"] == home:
                return buffer["fetch"] + ROWS_DELAY
        return None

    def fetch(self, t):
        if self.fetch_at is not None and t < self.fetch_at + ROWS_DELAY:
            return
        wanted = None
        guessed = False
        for k in range(self.next_start, min(self.port + 1, len(self.counts))):
            if self.rows_at(self.homes[k]) is None and (k < self.port or t >= self.port_since + 1):
                wanted = self.homes[k]
                break
        if wanted is None and self.buffers:
            newest = max(self.buffers, key=lambda buffer: buffer["fetch"])
            guess = newest["atom"] + 1
            if guess <= 127 and self.rows_at(guess) is None and len(self.buffers) == 2:
                wanted = guess
                guessed = True
        if wanted is None:
            return
        free = None
        if len(self.buffers) < 2:
            free = {"atom": None, "fetch": 0, "last_start": None}
            self.buffers.append(free)
        else:
            order = sorted(self.buffers, key=lambda buffer: buffer["fetch"])
            # a guessed atom goes only into the buffer that is not the newest
            for buffer in order[:1] if guessed else order:
                used = any(self.homes[k] == buffer["atom"] for k in range(self.next_start, min(self.port + 1, len(self.counts))))
                recent = buffer["last_start"] is not None and t < buffer["last_start"] + REFILL_HOLD
                if not used and not recent:
                    free = buffer
                    break
        if free is None:
            return
        free["atom"] = wanted
        free["fetch"] = t
        free["last_start"] = None
        self.fetch_at = t

    # LANE STARTS
    def start_ok(self, k, t, last, begins, started):
        design = self.design
        taken = self.taken[k] if self.taken[k] is not None else self.offered.get(k)
        if taken is None or taken > t - 1:
            return False
        if not design.ahead and (last is None or last > t - 1):
            return False
        if self.force:
            rows = self.rows_at(self.homes[k])
            if rows is None or rows > t:
                return False
        return design.entries is None or self.entries_at(t, begins, started) < design.entries

    # A pair is committed at t only if its first back-end cycle will come in time.
    def fits(self, k, t, late=0):
        design = self.design
        starts = {}
        begins = {}
        started = self.next_start
        slot = t + 1
        while slot % FRAME != self.slot:
            slot += 1
        final = max([k] + [j for j in self.commits[self.applied:]])
        if design.next_slot and self.start[k] is None and k != self.next_start:
            return False
        for j in range(self.next_start, final + 1):
            last = t if j == k else self.last[j]
            guard = 0
            while not self.start_ok(j, slot, last, begins, started):
                if design.next_slot and j == k:
                    return False
                slot += FRAME
                guard += 1
                if guard > LOOKAHEAD:
                    return False
            starts[j] = slot
            started = j + 1
            slot += FRAME
        previous = self.begin[self.commits[self.applied - 1]] if self.applied else None
        for j in self.commits[self.applied:] + [k]:
            start = self.start[j] if self.start[j] is not None else starts[j]
            begin = self.ready_at(j, start, t if j == k else self.last[j]) + (late if j == k else 0)
            if previous is not None:
                begin = max(begin, previous + design.every)
            begins[j] = begin
            previous = begin
        return begins[k] <= t + design.slack

    def none_ok(self, k, t, trip_ready):
        """pair_ready for a pair without triplets, formed in cycle t - 1 for cycle t.
        A triplet that first shows up in cycle t cannot be seen. While a triplet
        that may be the last can be taken in t, the pair must fit behind the pair
        in screening committed in t, with its own factor a cycle later, and the
        entry of the pair in screening still counts as in use."""
        design = self.design
        may_last = trip_ready and not (self.trip_waiting and not self.trip_waiting_last)
        if may_last and not design.next_slot:
            return False
        oldest = self.screen if self.screen is not None else (self.next_screen if self.next_screen < k else None)
        if oldest is not None:
            if not design.overtake or self.homes[oldest] != self.homes[k]:
                return False
        late = 0
        saved = None
        if may_last:
            late = 1
            saved = (self.applied, list(self.begin))
            self.last[self.screen] = t
            self.commits.append(self.screen)
            self.back_end()
            self.hide = self.screen
        self.offered = {k: t}
        ok = self.fits(k, t, late)
        self.offered = {}
        self.hide = None
        if saved is not None:
            self.commits.pop()
            self.last[self.screen] = None
            self.applied, self.begin = saved
        return ok

    def note_beat(self, t):
        if self.first_beat is None:
            self.first_beat = t
        self.last_beat = t

    def commit(self, k, t):
        self.last[k] = t
        self.commits.append(k)
        self.back_end()

    def skip_none(self):
        while self.next_screen < self.port and self.counts[self.next_screen] == 0:
            self.next_screen += 1

    def lane_idle(self, t):
        """Every pair committed and through the back end: the command at the port may go."""
        if self.applied < len(self.counts):
            return False
        return not self.commits or t > self.begin[self.commits[-1]] + FINISH[self.force]

    def trip_at_port(self):
        """The pair and the place of the triplet at the port, the source never running dry."""
        k = self.screen if self.screen is not None else self.next_screen
        taken = self.screen_taken if self.screen is not None else 0
        while k < len(self.counts) and self.counts[k] == 0:
            k += 1
            taken = 0
        if k >= len(self.counts):
            return None, False
        return k, taken == self.counts[k] - 1

    def run(self):
        design = self.design
        counts = self.counts
        size = len(counts)
        discards = list(self.discards) if self.discards else [0] * (size + 1)
        command_taken = None
        t = 0
        while command_taken is None:
            if t > 40 * size + 1000:
                raise RuntimeError(f"{design.name}: no progress")
            if self.force:
                self.fetch(t)

            # lane start in its frame slot
            if t % FRAME == self.slot and self.next_start < size:
                k = self.next_start
                if self.start_ok(k, t, self.last[k], {}, k):
                    self.start[k] = t
                    self.next_start += 1
                    for buffer in self.buffers:
                        if buffer["atom"] == self.homes[k]:
                            buffer["last_start"] = t
                    self.back_end()
            in_use = sum(1 for j in range(max(0, self.next_start - 16), self.next_start)
                         if self.start[j] + ENTRY_OFFSET <= t and (self.begin[j] is None or self.begin[j] + design.every > t))
            self.entries_most = max(self.entries_most, in_use)
            if design.entries is not None and in_use > design.entries:
                raise RuntimeError(f"{design.name}: {in_use} entries in use at cycle {t}")
            self.count_records(t)

            # READY REGISTERS, formed in t - 1 from the state of cycle t

            trip_ready = False
            if self.screen is not None and self.screen_from <= t:
                # after a cycle that committed two pairs the factor line takes the second
                trip_ready = (self.trip_waiting and not self.trip_waiting_last) or \
                    (not self.double and self.fits(self.screen, t))

            pair_ready = False
            port_item = None
            if t >= self.port_since + 1:
                if discards[self.port] > 0:
                    # a discarded beat never reaches a lane and is taken after its waiting cycle
                    port_item = "discard"
                    pair_ready = True
                elif self.port < size:
                    k = self.port
                    port_item = k
                    if counts[k] == 0:
                        pair_ready = self.none_ok(k, t, trip_ready or (not design.overtake and self.screen is not None))
                    else:
                        queued = sum(1 for j in range(self.next_screen, self.port) if counts[j] > 0 and j != self.screen)
                        pair_ready = queued < design.queue
                else:
                    # the command at the end of the pass; trip_ready does not depend on it
                    port_item = "command"
                    pair_ready = self.lane_idle(t)

            # TRANSFERS IN CYCLE t

            commits_now = 0
            self.double = False
            offered, is_last = self.trip_at_port()
            taken = False
            if offered is not None and trip_ready:
                assert offered == self.screen
                k = self.screen
                taken = True
                kind = "last triplet" if is_last else "other triplet"
                self.wait_most[kind] = max(self.wait_most[kind], t - max(self.trip_offered, self.screen_from))
                self.trip_offered = t + 1
                self.screen_taken += 1
                self.note_beat(t)
                if is_last:
                    self.screen = None
                    self.next_screen = k + 1
                    self.commit(k, t)
                    commits_now += 1
            self.trip_waiting = offered is not None and not taken
            self.trip_waiting_last = self.trip_waiting and is_last

            if pair_ready:
                if port_item == "discard":
                    discards[self.port] -= 1
                    self.port_since = t + 1
                elif port_item == "command":
                    command_taken = t
                else:
                    k = port_item
                    kind = "pair" if counts[k] else "pair without triplets"
                    self.wait_most[kind] = max(self.wait_most[kind], t - self.port_since)
                    self.taken[k] = t
                    self.note_beat(t)
                    self.port += 1
                    self.port_since = t + 1
                    if counts[k] == 0:
                        if commits_now:
                            # behind the last triplet's pair, its factor a cycle later
                            self.late[k] = 1
                            self.double = True
                        self.commit(k, t)
                        commits_now += 1
            if commits_now > 1 and not design.next_slot:
                raise RuntimeError(f"{design.name}: two pairs committed in cycle {t}")

            # screening takes the next pair with triplets, in the force pass
            # once it has started or a fetch of its coefficients has
            self.skip_none()
            fetched = True
            if self.force and self.next_screen < self.port and self.start[self.next_screen] is None:
                rows = self.rows_at(self.homes[self.next_screen])
                fetched = rows is not None and rows - ROWS_DELAY < t
            if self.screen is None and self.next_screen < self.port and fetched:
                self.screen = self.next_screen
                self.screen_from = t + 1
                self.screen_taken = 0
            t += 1
        self.command_wait = command_taken - max(self.last)
        return self

    def count_records(self, t):
        """Dispatch records, the lane's atom order and its factor order in cycle t."""
        committed_unstarted = sum(1 for k in range(self.next_start, self.port) if self.last[k] is not None)
        records = 0
        for k in range(min(self.next_start, self.next_screen), self.port):
            screened = k < self.next_screen or k == self.screen
            if self.start[k] is None or (self.counts[k] > 0 and not screened):
                records += 1
        self.most["committed, not started"] = max(self.most["committed, not started"], committed_unstarted)
        self.most["dispatch records"] = max(self.most["dispatch records"], records)
        recent = self.commits[max(0, self.applied - 16):]
        pending = [k for k in recent if self.begin[k] is None or self.begin[k] >= t]
        self.most["atom order"] = max(self.most["atom order"], sum(1 for k in pending if self.last[k] < t))
        held = sum(1 for k in pending if self.last[k] + FACTOR_DELAY < t)
        arriving = sum(1 for k in pending if self.last[k] + FACTOR_DELAY == t)
        self.most["factor order"] = max(self.most["factor order"], held + arriving)
        self.most["held factors"] = max(self.most["held factors"], held)

    def rate(self):
        cycles = self.last_beat - self.first_beat + 1
        return 100.0 * max(FRAME * len(self.counts), sum(self.counts)) / cycles, cycles


def worst(design, one_pass, phases):
    """The run of the lowest rate over the given frame phases, with the largest
    counts and waits of all of them."""
    runs = [Schedule(design, one_pass, slot).run() for slot in phases]
    low = min(runs, key=lambda run: run.rate()[0])
    for run in runs:
        for name, value in run.most.items():
            low.most[name] = max(low.most[name], value)
        for name, value in run.wait_most.items():
            low.wait_most[name] = max(low.wait_most[name], value)
        low.entries_most = max(low.entries_most, run.entries_most)
        low.command_wait = max(low.command_wait, run.command_wait)
    return low


def lone_pair_wait(design, force):
    """Cycles from offer to take of a pair without triplets with the lane idle, over the frame phases."""
    one_pass = Pass("lone", force, [0], [0])
    return max(Schedule(design, one_pass, slot).run().wait_most["pair without triplets"] for slot in range(FRAME))


def main():
    parser = argparse.ArgumentParser(description="Pass rate of the lane start rules")
    parser.add_argument("case", nargs="?", default=str(ROOT / "tests" / "cases" / "workload"))
    parser.add_argument("--design", help="only the designs whose name starts with this")
    args = parser.parse_args()
    try:
        passes = case_passes(Path(args.case))
    except CaseError as error:
        print(f"schedule: {error}", file=sys.stderr)
        return 1
    case_count = len(passes)
    for force in (0, 1):
        name = "force" if force else "density"
        passes.append(burst_pass(f"burst 8 then 0 and 1, {name}", force, False, [0, 1]))
        passes.append(burst_pass(f"burst 0 and 1 then 8, {name}", force, True, [0, 1]))
        passes.append(burst_pass(f"burst 8 then 1, {name}", force, False, [1]))
        passes.append(burst_pass(f"burst 1 then 8, {name}", force, True, [1]))
        passes.append(discard_pass(f"burst 8 then 0 and 1 with discarded beats, {name}", force))

    lowest = {}
    for number, one_pass in enumerate(passes):
        phases = range(FRAME) if number < case_count else [SLOT]
        print(f"{one_pass.title} ({'force' if one_pass.force else 'density'}): "
              f"P {len(one_pass.counts)} T {sum(one_pass.counts)}")
        for design in designs(one_pass.force):
            if args.design and not design.name.startswith(args.design):
                continue
            run = worst(design, one_pass, phases)
            value, cycles = run.rate()
            waits = " ".join(f"{wait}" for wait in run.wait_most.values())
            most = run.most
            print(f"  {design.name:52s} C {cycles:5d} {value:7.2f} %  entries {run.entries_most}  waits {waits}"
                  f"  records {most['dispatch records']} unstarted {most['committed, not started']}"
                  f"  atoms {most['atom order']} factors {most['factor order']} held {most['held factors']}"
                  f"  command {run.command_wait}")
            if number < case_count:
                lowest[design.name] = min(lowest.get(design.name, 1000.0), value)

    print("lowest case pass, lone pair without triplets taken after (density, force):")
    for density_design, force_design in zip(designs(0), designs(1)):
        if density_design.name in lowest:
            lone = (lone_pair_wait(density_design, 0), lone_pair_wait(force_design, 1))
            print(f"  {density_design.name:52s} {lowest[density_design.name]:7.2f} %  {lone[0]} and {lone[1]} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
