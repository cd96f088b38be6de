try:
    from .arith import wrap
except ImportError:
    from arith import wrap

KIND_PAIR = 0
KIND_COMMAND = 1

OP_STEP_START = 1
OP_ATOM_PHASE = 2
OP_DRAIN = 3

MASK24 = (1 << 24) - 1
MASK40 = (1 << 40) - 1


def field(beat, high, low):
    return (beat >> low) & ((1 << (high - low + 1)) - 1)


# PAIR STREAM

def pack_pair(d, home, nbr, pass_, none, tag, step):
    dx, dy, dz = d
    beat = dx & MASK24
    beat |= (dy & MASK24) << 24
    beat |= (dz & MASK24) << 48
    beat |= (home & 0x7F) << 72
    beat |= (nbr & 0xFF) << 79
    beat |= (pass_ & 1) << 87
    beat |= (none & 1) << 88
    beat |= (tag & 0xFF) << 89
    beat |= (step & 0xF) << 97
    beat |= KIND_PAIR << 126
    return beat


def pack_command(op, step=0, kind=KIND_COMMAND):
    return (op & 0xF) | (step & 0xF) << 8 | (kind & 3) << 126


def unpack_pair(beat):
    kind = field(beat, 127, 126)
    if kind == KIND_COMMAND:
        return {"kind": kind, "op": field(beat, 3, 0), "step": field(beat, 11, 8)}
    return {
        "kind": kind,
        "d": (wrap(field(beat, 23, 0), 24), wrap(field(beat, 47, 24), 24), wrap(field(beat, 71, 48), 24)),
        "home": field(beat, 78, 72),
        "nbr": field(beat, 86, 79),
        "pass": field(beat, 87, 87),
        "none": field(beat, 88, 88),
        "tag": field(beat, 96, 89),
        "step": field(beat, 100, 97),
    }


# TRIPLET STREAM

def pack_triplet(rik2, rjk2, last, tag, step):
    beat = rik2 & 0xFFFF
    beat |= (rjk2 & 0xFFFF) << 16
    beat |= (last & 1) << 32
    beat |= (tag & 0xFF) << 33
    beat |= (step & 0xF) << 41
    return beat


def unpack_triplet(beat):
    return {
        "rik2": field(beat, 15, 0),
        "rjk2": field(beat, 31, 16),
        "last": field(beat, 32, 32),
        "tag": field(beat, 40, 33),
        "step": field(beat, 44, 41),
    }


# FORCE OUTPUT

def pack_force(atom, f):
    beat = atom & 0xFF
    beat |= (f[0] & MASK40) << 8
    beat |= (f[1] & MASK40) << 48
    beat |= (f[2] & MASK40) << 88
    return beat


def unpack_force(beat):
    return field(beat, 7, 0), [wrap(field(beat, 8 + 40 * c + 39, 8 + 40 * c), 40) for c in range(3)]
