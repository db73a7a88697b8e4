import math
from dataclasses import dataclass, field

USERS = 32
NODES = 8
NODE_ANTENNAS = 16
ANTENNAS = NODES * NODE_ANTENNAS
BEATS = 2 * USERS
ENTRIES = USERS * (USERS + 1) // 2
MAX_CAP = 16
LIMIT = 32767
CHAIN_BITS = 24
ALONE = 8  # node position of a node that is head and tail

ENTRY_ORDER = [(i, j) for i in range(USERS) for j in range(i, USERS)]


# ROUNDING AND SATURATION

# Convergent rounding, round half to even (Lab Exercise 3, section 2.2 "Implementing convergent rounding").
def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1)) - 1 + ((x >> shift) & 1)) >> shift


# Symmetric limits keep the conjugate of every stored value representable.
def sat16(x):
    return min(LIMIT, max(-LIMIT, x))


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# Nearest integer to 2^15 / sqrt(n). Only n = 1 reaches the clamp.
def rsqrt(n):
    return min(LIMIT, (math.isqrt((1 << 32) // n) + 1) // 2)


def clamp_cap(cap):
    return min(MAX_CAP, max(1, cap))


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    shift: int = 0
    cap: int = MAX_CAP
    threshold: int = 0xFFFF
    head: bool = False
    tail: bool = False

    def word(self):
        return ((self.threshold & 0xFFFF) << 11 | (self.cap & 0x1F) << 6
                | (self.shift & 0xF) << 2 | int(self.tail) << 1 | int(self.head))

    @classmethod
    def from_word(cls, word):
        return cls(shift=(word >> 2) & 0xF, cap=(word >> 6) & 0x1F, threshold=(word >> 11) & 0xFFFF,
                   head=bool(word & 1), tail=bool(word & 2))


def position_flags(position):
    return position in (0, ALONE), position in (NODES - 1, ALONE)


# CHANNEL BEATS

def node_users(channel, node):
    first = NODE_ANTENNAS * node
    return [row[first:first + NODE_ANTENNAS] for row in channel]


def channel_beats(users):
    beats = []
    for row in users:
        for half in (row[:8], row[8:]):
            word = 0
            for lane, (i, q) in enumerate(half):
                word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * lane)
            beats.append(word)
    return beats


def unpack_beats(beats):
    users = []
    for u in range(USERS):
        row = []
        for word in beats[2 * u:2 * u + 2]:
            for lane in range(8):
                antenna = word >> (16 * lane)
                row.append((wrap(antenna, 8), wrap(antenna >> 8, 8)))
        users.append(row)
    return users


# GRAM PARTIAL AND CHAIN

def gram_partial(users):
    entries = []
    for i, j in ENTRY_ORDER:
        sum_i = sum_q = 0
        for (ai, aq), (bi, bq) in zip(users[i], users[j]):
            sum_i += ai * bi + aq * bq
            sum_q += aq * bi - ai * bq
        entries.append((sum_i, sum_q))
    return entries


def chain_add(upstream, own):
    return [(wrap(ui + oi, CHAIN_BITS), wrap(uq + oq, CHAIN_BITS)) for (ui, uq), (oi, oq) in zip(upstream, own)]


def entry_word(entry):
    i, q = entry
    return (q & 0xFFFFFF) << 24 | (i & 0xFFFFFF)


def unpack_entry(word):
    return wrap(word, CHAIN_BITS), wrap(word >> 24, CHAIN_BITS)


def run_chain(channel):
    nodes = len(channel[0]) // NODE_ANTENNAS
    partials = [gram_partial(node_users(channel, n)) for n in range(nodes)]
    sums = []
    total = [(0, 0)] * ENTRIES
    for partial in partials:
        total = chain_add(total, partial)
        sums.append(total)
    return partials, sums


# TAIL ROUNDING AND GRAM STORE

def tail_round(entries, shift):
    return [(sat16(rnd(i, shift)), sat16(rnd(q, shift))) for i, q in entries]


def pair_word(i, q):
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def unpack_pair(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def gram_location(i, j):
    return j % 4, 8 * i + j // 4


def gram_store(values):
    banks = [[None] * 256 for _ in range(4)]
    for (i, j), (vi, vq) in zip(ENTRY_ORDER, values):
        bank, address = gram_location(i, j)
        banks[bank][address] = pair_word(vi, vq)
        if i != j:
            bank, address = gram_location(j, i)
            banks[bank][address] = pair_word(vi, -vq)
    return banks


def stored_matrix(banks):
    matrix = []
    for i in range(USERS):
        row = []
        for j in range(USERS):
            bank, address = gram_location(i, j)
            row.append(unpack_pair(banks[bank][address]))
        matrix.append(row)
    return matrix


# SELECTION

@dataclass
class Selection:
    users: list = field(default_factory=list)
    dropped: list = field(default_factory=list)      # users dropped, one list per round with coefficients
    candidates: list = field(default_factory=list)   # coefficients computed, one count per round
    coefficients: dict = field(default_factory=dict)  # (k, s) -> (I, Q), Q7
    norms: list = field(default_factory=list)

    @property
    def rounds(self):
        return len(self.users)

    @property
    def drops(self):
        return sum(len(users) for users in self.dropped)

    def beats(self):
        return result_beats(self.users)


def select(matrix, cap, threshold):
    cap = clamp_cap(cap)
    norm = [matrix[k][k][0] for k in range(USERS)]
    diagonal = list(norm)
    active = [True] * USERS
    result = Selection()

    for t in range(cap):
        remaining = [k for k in range(USERS) if active[k]]
        if not remaining:
            break
        pivot = max(remaining, key=lambda k: (norm[k], -k))
        if norm[pivot] == 0:
            break
        result.users.append(pivot)
        active[pivot] = False
        if t == cap - 1:
            break

        scale = rsqrt(norm[pivot])
        remaining.remove(pivot)
        dropped = []
        for k in remaining:
            gram_i, gram_q = matrix[k][pivot]
            acc_i = gram_i << 14
            acc_q = gram_q << 14
            for s in range(t):
                a, b = result.coefficients[k, s]
                c, d = result.coefficients[pivot, s]
                acc_i -= a * c + b * d
                acc_q -= b * c - a * d
            error_i = sat16(rnd(acc_i, 14))
            error_q = sat16(rnd(acc_q, 14))
            coef_i = sat16(rnd(error_i * scale, 8))
            coef_q = sat16(rnd(error_q * scale, 8))
            result.coefficients[k, t] = (coef_i, coef_q)

            magnitude = coef_i * coef_i + coef_q * coef_q
            norm[k] = max(0, norm[k] - rnd(magnitude, 14))
            if 4 * magnitude > threshold * diagonal[k]:
                active[k] = False
                dropped.append(k)
        result.dropped.append(dropped)
        result.candidates.append(len(remaining))

    result.norms = norm
    return result


def result_beats(users):
    if not users:
        return [0x60]
    return [int(n == len(users) - 1) << 5 | user for n, user in enumerate(users)]


def coefficient_location(k, s):
    return (k + s) % 2, 8 * k + s // 2


def coefficient_store(coefficients):
    banks = [[None] * 256 for _ in range(2)]
    for (k, s), (i, q) in coefficients.items():
        bank, address = coefficient_location(k, s)
        banks[bank][address] = pair_word(i, q)
    return banks


# GROUP THROUGH THE CHAIN

@dataclass
class Group:
    partials: list
    sums: list
    values: list
    store: list
    matrix: list
    selection: Selection


def run_group(channel, config):
    partials, sums = run_chain(channel)
    values = tail_round(sums[-1], config.shift)
    store = gram_store(values)
    matrix = stored_matrix(store)
    selection = select(matrix, config.cap, config.threshold)
    return Group(partials, sums, values, store, matrix, selection)
