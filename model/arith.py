try:
    from .meam_tables import EV, GV, LV
except ImportError:
    from meam_tables import EV, GV, LV

# WORD LAYOUT
CHANNEL = [0, 1, 1, 1] + [2] * 7 + [3] * 13
WEIGHT_CLASS = [0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 5, 5, 5, 6, 6, 6, 6, 6, 6, 7, 8, 8, 8]
WORD_NAMES = [
    "rho0", "x", "y", "z",
    "xx", "yy", "zz", "xy", "xz", "yz", "t2",
    "xxx", "yyy", "zzz", "xxy", "xxz", "xyy", "yyz", "xzz", "yzz", "xyz",
    "t3x", "t3y", "t3z",
]
WORD = {name: k for k, name in enumerate(WORD_NAMES)}

TABLE_LIMIT = 1 << 29
FACTOR_ONE = 1 << 23
SCREEN_SUM_MAX = (1 << 20) - 1


# ROUNDING AND LIMITS

def rne(x, s):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def satsym16(x):
    return max(-32767, min(32767, x))


def wrap(x, bits):
    x &= (1 << bits) - 1
    if x >> (bits - 1):
        x -= 1 << bits
    return x


# FRONT END

def front_end(dx, dy, dz):
    e = tuple(satsym16(rne(d, 4)) for d in (dx, dy, dz))
    r2n = e[0] * e[0] + e[1] * e[1] + e[2] * e[2]
    return e, r2n


def table_index(r2n):
    in_range = r2n < TABLE_LIMIT
    idx = (r2n >> 23) & 63
    fr = (r2n >> 7) & 0xFFFF
    return in_range, idx, fr


def row_words(row, count=8):
    if isinstance(row, int):
        return [wrap(row >> (32 * w), 32) for w in range(count)]
    return [wrap(word, 32) for word in row]


def interpolate(row, fr, in_range=True):
    if not in_range:
        return [0] * 4, [0] * 4
    words = row_words(row)
    h = []
    s = []
    for l in range(4):
        value = words[2 * l]
        slope = words[2 * l + 1]
        h.append(sat(value + rne(slope * fr, 16), 24))
        s.append(slope)
    return h, s


# MONOMIALS

def monomials(e, r2n):
    ex, ey, ez = e
    q = {
        "xx": rne(ex * ex, 15), "yy": rne(ey * ey, 15), "zz": rne(ez * ez, 15),
        "xy": rne(ex * ey, 15), "xz": rne(ex * ez, 15), "yz": rne(ey * ez, 15),
    }
    t2 = min(rne(r2n, 15), 32767)
    c = {
        "xxx": rne(q["xx"] * ex, 15), "yyy": rne(q["yy"] * ey, 15), "zzz": rne(q["zz"] * ez, 15),
        "xxy": rne(q["xx"] * ey, 15), "xxz": rne(q["xx"] * ez, 15), "xyy": rne(q["yy"] * ex, 15),
        "yyz": rne(q["yy"] * ez, 15), "xzz": rne(q["zz"] * ex, 15), "yzz": rne(q["zz"] * ey, 15),
        "xyz": rne(q["xy"] * ez, 15),
    }
    t3 = [rne(t2 * ea, 15) for ea in e]
    m = [1, ex, ey, ez]
    m += [q[name] for name in ("xx", "yy", "zz", "xy", "xz", "yz")]
    m.append(t2)
    m += [c[name] for name in ("xxx", "yyy", "zzz", "xxy", "xxz", "xyy", "yyz", "xzz", "yzz", "xyz")]
    m += t3
    return m


# DENSITY PASS

def density_terms(h, m):
    phi = [h[0]]
    for k in range(1, 24):
        phi.append(rne(h[CHANNEL[k]] * m[k], 15))
    return phi


def density_contrib(S, phi):
    return [rne(S * value, 23) for value in phi]


# SCREENING

def log2_fixed(y):
    assert 0 < y < (1 << 47)
    p = y.bit_length() - 1
    z = y << (46 - p)
    li = (z >> 41) & 31
    lf = (z >> 31) & 1023
    return 4096 * p + LV[li] + rne((LV[li + 1] - LV[li]) * lf, 10)


def screen_R(r2n):
    return min(rne(r2n, 14), 65535)


def screen_triplet(R, A, B, cmin, crange):
    E = (A - B) ** 2
    N = 2 * R * (A + B) - E - R * R
    D = R * R - E
    P = 256 * N - cmin * D
    Q = crange * D
    step = {"E": E, "N": N, "D": D, "P": P, "Q": Q, "u": None, "g": 0}
    if D <= 0:
        step["action"] = "outside"
    elif P <= 0:
        step["action"] = "zero"
    elif P >= Q:
        step["action"] = "clear"
    else:
        u = max(log2_fixed(Q) - log2_fixed(P), 0)
        step["u"] = u
        if u >= 16 * 4096:
            step["action"] = "zero"
        else:
            gi = u >> 10
            gf = u & 1023
            step["g"] = GV[gi] + rne((GV[gi + 1] - GV[gi]) * gf, 10)
            step["action"] = "log"
    return step


def screen_factor(total, zero, none):
    if none:
        return FACTOR_ONE
    if zero or total >= 24 * 4096:
        return 0
    n = total >> 12
    f = total & 4095
    ei = f >> 7
    ef = f & 127
    mantissa = EV[ei] - rne((EV[ei] - EV[ei + 1]) * ef, 7)
    return rne(mantissa, n)


def screen_pair(R, triplets, cmin, crange, none):
    total = 0
    zero = False
    steps = []
    if not none:
        for A, B in triplets:
            step = screen_triplet(R, A, B, cmin, crange)
            if step["action"] == "zero":
                zero = True
            total = min(total + step["g"], SCREEN_SUM_MAX)
            step["sum"] = total
            step["zero"] = zero
            steps.append(step)
    S = screen_factor(total, zero, none)
    return {"S": S, "sum": total, "zero": zero, "triplets": steps}


# PER-ATOM UNIT

def embed_lookup(table, ni):
    if callable(table):
        row = table(ni)
    else:
        row = table[ni]
    if isinstance(row, int):
        return wrap(row, 32), wrap(row >> 32, 32)
    return wrap(row[0], 32), wrap(row[1], 32)


def atom(rho, written, weights, embed_table):
    if not written:
        rho = [0] * 24
    r16 = [sat(rne(value, 4), 24) for value in rho]
    v = [rne(weights[WEIGHT_CLASS[k]] * r16[k], 12) for k in range(24)]
    rb = sum(rne(v[k] * r16[k], 16) for k in range(24))
    rb2 = min(max(rb, 0), (1 << 32) - 1)
    rbc = min(rb2, (1 << 22) - 1)
    ni = rbc >> 15
    nf = rbc & 0x7FFF
    Fv, Fs = embed_lookup(embed_table, ni)
    E = wrap(Fv + rne(Fs * nf, 15), 32)
    a = [sat(-rne(Fs * v[k], 20), 24) for k in range(24)]
    return {"a": a, "E": E, "Fs": Fs, "Fv": Fv, "rb2": rb2, "rb": rb,
            "r16": r16, "v": v, "ni": ni, "nf": nf}


# FORCE PASS

def force(a, e, r2n, h, s, m, S):
    ex, ey, ez = e
    pa = [a[0]] + [rne(a[k] * m[k], 15) for k in range(1, 24)]
    P = [sat(sum(pa[k] for k in range(24) if CHANNEL[k] == l), 24) for l in range(4)]
    Gs = sat(sum(rne(s[l] * P[l], 20) for l in range(4)), 32)
    A = [rne(Gs * ec, 7) for ec in e]

    def w(name):
        return a[WORD[name]]

    def mul(x, y):
        return rne(x * y, 15)

    qxx, qyy, qzz, qxy, qxz, qyz, t2 = m[4:11]

    # angular part
    Q1 = [w("x"), w("y"), w("z")]
    Q2 = [
        2 * mul(w("xx"), ex) + mul(w("xy"), ey) + mul(w("xz"), ez) + 2 * mul(w("t2"), ex),
        2 * mul(w("yy"), ey) + mul(w("xy"), ex) + mul(w("yz"), ez) + 2 * mul(w("t2"), ey),
        2 * mul(w("zz"), ez) + mul(w("xz"), ex) + mul(w("yz"), ey) + 2 * mul(w("t2"), ez),
    ]
    T3 = sat(mul(w("t3x"), ex) + mul(w("t3y"), ey) + mul(w("t3z"), ez), 24)
    Q3 = [
        3 * mul(w("xxx"), qxx) + 2 * mul(w("xxy"), qxy) + 2 * mul(w("xxz"), qxz)
        + mul(w("xyy"), qyy) + mul(w("xzz"), qzz) + mul(w("xyz"), qyz)
        + 2 * mul(T3, ex) + mul(w("t3x"), t2),
        3 * mul(w("yyy"), qyy) + mul(w("xxy"), qxx) + 2 * mul(w("xyy"), qxy)
        + 2 * mul(w("yyz"), qyz) + mul(w("yzz"), qzz) + mul(w("xyz"), qxz)
        + 2 * mul(T3, ey) + mul(w("t3y"), t2),
        3 * mul(w("zzz"), qzz) + mul(w("xxz"), qxx) + mul(w("yyz"), qyy)
        + 2 * mul(w("xzz"), qxz) + 2 * mul(w("yzz"), qyz) + mul(w("xyz"), qxy)
        + 2 * mul(T3, ez) + mul(w("t3z"), t2),
    ]
    Ql = [Q1, Q2, Q3]

    B = [sum(rne(h[l] * sat(Ql[l - 1][c], 24), 20) for l in (1, 2, 3)) for c in range(3)]
    V = [wrap(A[c] + B[c], 40) for c in range(3)]
    f = [wrap(rne(S * V[c], 23), 40) for c in range(3)]
    return {"f": f, "pa": pa, "P": P, "Gs": Gs, "A": A, "Q1": Q1, "Q2": Q2,
            "T3": T3, "Q3": Q3, "B": B, "V": V}
