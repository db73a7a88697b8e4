import argparse
import random
import sys
from pathlib import Path

from model import sus_model as sm

TAIL = sm.NODES - 1
NORMAL_SHIFT = 6
ALONE_SHIFT = 3  # 16 antennas give an eighth of the chain's diagonal, so three bits less
WORKLOAD_THRESHOLD = 0x0800
CASE_FILES = ("meta.hex", "cfg.hex", "chan.hex", "up.hex", "down.hex", "res.hex")


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# CHANNEL PATTERNS

def random_user(rng, antennas=sm.ANTENNAS, amplitude=128):
    if amplitude == 128:
        return [(rng.getrandbits(8) - 128, rng.getrandbits(8) - 128) for _ in range(antennas)]
    return [(rng.randrange(-amplitude, amplitude + 1), rng.randrange(-amplitude, amplitude + 1))
            for _ in range(antennas)]


def random_channel(rng, antennas=sm.ANTENNAS):
    return [random_user(rng, antennas) for _ in range(sm.USERS)]


def constant_channel(value, antennas=sm.ANTENNAS):
    return [[value] * antennas for _ in range(sm.USERS)]


def walsh(row, antenna):
    return -1 if bin(row & antenna).count("1") & 1 else 1


def walsh_rows(rng):
    rows = rng.sample(range(sm.ANTENNAS), sm.USERS)
    order = list(range(sm.ANTENNAS))
    rng.shuffle(order)
    return [[walsh(row, order[a]) for a in range(sm.ANTENNAS)] for row in rows]


def scaled(pattern, scalar):
    ci, cq = scalar
    return [(ci * sign, cq * sign) for sign in pattern]


def scalars(rng, count, low, high):
    # Distinct |c|^2 keep the pivot order free of ties.
    chosen = []
    powers = set()
    while len(chosen) < count:
        ci = rng.randrange(-127, 128)
        cq = rng.randrange(-127, 128)
        power = ci * ci + cq * cq
        if low <= power <= high and power not in powers:
            powers.add(power)
            chosen.append((ci, cq))
    chosen.sort(key=lambda c: -(c[0] ** 2 + c[1] ** 2))
    return chosen


def rotate(value, quarter):
    i, q = value
    for _ in range(quarter):
        i, q = -q, i
    return i, q


def config(position, shift=NORMAL_SHIFT, cap=sm.MAX_CAP, threshold=0xFFFF):
    head, tail = sm.position_flags(position)
    return sm.Config(shift=shift, cap=cap, threshold=threshold, head=head, tail=tail)


# CASES

def case_workload(rng):
    groups = []
    for g in range(10):
        threshold = 0xFFFF if g == 4 else WORKLOAD_THRESHOLD
        groups.append((random_channel(rng), config(TAIL, threshold=threshold)))

    # Group 9 repeats group 8 with a new user 0, so only row 0 of the Gram matrix changes.
    channel = groups[8][0]
    first = sm.run_group(channel, groups[8][1]).selection.users
    while True:
        changed = [random_user(rng)] + channel[1:]
        if sm.run_group(changed, groups[8][1]).selection.users != first:
            break
    groups[9] = (changed, groups[8][1])

    results = [sm.run_group(c, cfg) for c, cfg in groups]
    require(sum(r.selection.drops for r in results) > 0, "workload threshold drops nothing")
    require(results[4].selection.rounds == sm.MAX_CAP and results[4].selection.drops == 0,
            "workload group 4 is not a full selection")
    return TAIL, groups


def corner_channel(rng, antennas=sm.ANTENNAS):
    corners = [(-128, -128), (127, -128), (-128, 127), (127, 127)]
    return [[rng.choice(corners)] * antennas for _ in range(sm.USERS)]


def case_head(rng):
    groups = [(random_channel(rng), config(0)) for _ in range(8)]
    groups.append((constant_channel((-128, -128)), config(0)))
    groups.append((corner_channel(rng), config(0)))
    return 0, groups


def case_middle(rng):
    groups = [(random_channel(rng), config(3)) for _ in range(7)]
    groups.append((corner_channel(rng), config(3)))
    return 3, groups


def case_alone(rng):
    antennas = sm.NODE_ANTENNAS
    settings = [dict(cap=1, threshold=0x4000), dict(cap=16, threshold=0x2000), dict(cap=16, threshold=0),
                dict(cap=16, threshold=0xFFFF), dict(cap=16, threshold=0x4000)]
    groups = [(random_channel(rng, antennas), config(sm.ALONE, shift=ALONE_SHIFT, **s)) for s in settings]

    # Back-to-back pair that differs only in user 0.
    channel, cfg = groups[-1]
    first = sm.run_group(channel, cfg).selection.users
    while True:
        changed = [random_user(rng, antennas)] + channel[1:]
        if sm.run_group(changed, cfg).selection.users != first:
            break
    groups.append((changed, cfg))

    results = [sm.run_group(c, g) for c, g in groups]
    require(results[0].selection.rounds == 1, "alone cap 1 group does not stop after one user")
    require(results[2].selection.drops > 0, "alone threshold 0 group drops nothing")
    return sm.ALONE, groups


def saturating_channel(rng):
    # Users 0..15 are four large base vectors in four phases, so their sums reach both signs in I and Q.
    bases = [random_user(rng, amplitude=127) for _ in range(4)]
    for base in bases:
        for a, (i, q) in enumerate(base):
            base[a] = (i if abs(i) > 90 else 127 - (i & 31), q if abs(q) > 90 else -127 + (q & 31))
    channel = [[rotate(value, u % 4) for value in bases[u // 4]] for u in range(16)]
    channel += [random_user(rng) for _ in range(16)]
    return channel


def saturates_both_ways(channel, shift):
    _, sums = sm.run_chain(channel)
    rounded = [(sm.rnd(i, shift), sm.rnd(q, shift)) for i, q in sums[-1]]
    return (max(i for i, _ in rounded) > sm.LIMIT and min(i for i, _ in rounded) < -sm.LIMIT
            and max(q for _, q in rounded) > sm.LIMIT and min(q for _, q in rounded) < -sm.LIMIT)


def identical_channel(rng):
    row = random_user(rng)
    return [list(row) for _ in range(sm.USERS)]


def case_extreme(rng):
    groups = [(constant_channel((-128, -128)), config(TAIL, threshold=0x8000)),
              (constant_channel((0, 0)), config(TAIL)),
              (identical_channel(rng), config(TAIL, threshold=0xC000))]

    # Identical users at 0xFFFF: the rounded coefficient can stay under the threshold, so a second
    # user with a small residual norm is selected. Search for such a vector to cover that path.
    while True:
        channel = identical_channel(rng)
        if sm.run_group(channel, config(TAIL)).selection.rounds > 1:
            break
    groups.append((channel, config(TAIL)))

    saturating = saturating_channel(rng)
    require(saturates_both_ways(saturating, NORMAL_SHIFT), "saturation group stays in range at shift 6")
    groups.append((saturating, config(TAIL, threshold=0x8000)))

    wide = random_channel(rng)
    require(saturates_both_ways(wide, 0), "random group stays in range at shift 0")
    groups.append((wide, config(TAIL, shift=0, threshold=0x8000)))
    groups.append((random_channel(rng), config(TAIL, shift=15, threshold=0x4000)))

    results = [sm.run_group(c, g) for c, g in groups]
    require(results[0].selection.users == [0], "all -128 group does not select user 0 alone")
    require(results[1].selection.users == [], "all zero group is not empty")
    require(len(results[2].selection.users) == 1, "identical users select more than one")
    return TAIL, groups


def orthogonal_channel(rng, strong_parity):
    patterns = walsh_rows(rng)
    strong = scalars(rng, 16, 8000, 16000)
    weak = scalars(rng, 16, 500, 4000)
    channel = [None] * sm.USERS
    for n in range(16):
        channel[2 * n + strong_parity] = scaled(patterns[2 * n + strong_parity], strong[n])
        channel[2 * n + 1 - strong_parity] = scaled(patterns[2 * n + 1 - strong_parity], weak[n])
    return channel


def weak_random_channel(rng, strong_parity):
    channel = orthogonal_channel(rng, strong_parity)
    for u in range(1 - strong_parity, sm.USERS, 2):
        channel[u] = random_user(rng, amplitude=31)
    return channel


def dropping_channel(rng, pivot):
    # The pivot and every user of the other parity share one Walsh row, so pivot 0 drops them all.
    patterns = walsh_rows(rng)
    strong = scalars(rng, 16, 5000, 16000)
    weak = scalars(rng, 16, 500, 4000)
    channel = [None] * sm.USERS
    channel[pivot] = scaled(patterns[pivot], strong[0])
    for n, u in enumerate(range(pivot + 2, sm.USERS, 2)):
        channel[u] = scaled(patterns[u], strong[n + 1])
    for n, u in enumerate(range(1 - pivot, sm.USERS, 2)):
        channel[u] = scaled(patterns[pivot], weak[n])
    return channel


def case_parity(rng):
    groups = []
    for parity in (0, 1):
        groups.append((orthogonal_channel(rng, parity), config(TAIL)))
    for parity in (0, 1):
        groups.append((weak_random_channel(rng, parity), config(TAIL)))
    for pivot in (0, 1):
        groups.append((dropping_channel(rng, pivot), config(TAIL, threshold=0x8000)))

    results = [sm.run_group(c, g).selection for c, g in groups]
    for n, parity in enumerate((0, 1, 0, 1)):
        selection = results[n]
        require(selection.rounds == 16 and selection.drops == 0, f"parity group {n} drops or stops early")
        require(all(u % 2 == parity for u in selection.users), f"parity group {n} selects the other parity")
    for n, pivot in ((4, 0), (5, 1)):
        selection = results[n]
        require(selection.users[0] == pivot, f"parity group {n} starts at the wrong pivot")
        require(sorted(selection.dropped[0]) == list(range(1 - pivot, sm.USERS, 2)),
                f"parity group {n} pivot 0 does not drop one parity")
        require(selection.rounds == 16 and selection.drops == 16, f"parity group {n} is not 16 users")
    return TAIL, groups


def case_ring(rng):
    settings = [dict(shift=6, cap=16, threshold=0x4000), dict(shift=7, cap=0, threshold=0xFFFF),
                dict(shift=5, cap=8, threshold=0x0800), dict(shift=4, cap=31, threshold=0x0600),
                dict(shift=6, cap=3, threshold=0), dict(shift=8, cap=12, threshold=0xFFFF)]
    groups = [(random_channel(rng), config(TAIL, **s)) for s in settings]
    return TAIL, groups


def case_resets_tail(rng):
    thresholds = [WORKLOAD_THRESHOLD, 0xFFFF, WORKLOAD_THRESHOLD, 0x4000, WORKLOAD_THRESHOLD, 0xFFFF]
    return TAIL, [(random_channel(rng), config(TAIL, threshold=t)) for t in thresholds]


def case_resets_alone(rng):
    thresholds = [0x2000, 0xFFFF, 0x2000, 0x4000, 0x2000, 0xFFFF]
    return sm.ALONE, [(random_channel(rng, sm.NODE_ANTENNAS), config(sm.ALONE, shift=ALONE_SHIFT, threshold=t))
                      for t in thresholds]


# FAULT MODELS
# The selection below repeats the model's loop with one cut or product replaced. It only serves to pick
# groups whose result list tells a fault from the model, so the model itself stays free of hooks.

def spec_error(acc):
    return sm.sat16(sm.rnd(acc, 14))


def spec_coefficient(product):
    return sm.sat16(sm.rnd(product, 8))


def spec_magnitude(coef_i, coef_q):
    return coef_i * coef_i + coef_q * coef_q


def spec_term(magnitude):
    return sm.rnd(magnitude, 14)


# Only a value from 24,576 to 32,767 has Booth digit 7 at +2 with bit 13 set, so only its square loses 2^28.
def square_without_bit28(value):
    square = value * value
    return square - (1 << 28) if 24576 <= value <= sm.LIMIT else square


FAULTS = {
    "error_high": dict(error=lambda acc: sm.sat16(sm.rnd(acc, 14) + 1)),
    "coefficient_high": dict(coefficient=lambda product: sm.sat16(sm.rnd(product, 8) + 1)),
    "coefficient_bit1": dict(coefficient=lambda product: sm.sat16(sm.rnd(product & ~2, 8))),
    "coefficient_tie_up": dict(coefficient=lambda product: sm.sat16((product >> 8) + ((product >> 7) & 1))),
    "term_high": dict(term=lambda magnitude: sm.rnd(magnitude, 14) + 1),
    "root_high": dict(root=lambda norm: min(sm.LIMIT, sm.rsqrt(norm) + 1)),
    "root_low": dict(root=lambda norm: sm.rsqrt(norm) - 1),
    "square_bit28": dict(magnitude=lambda coef_i, coef_q: square_without_bit28(coef_i) + square_without_bit28(coef_q)),
}


def select_with(matrix, cap, threshold, error=spec_error, coefficient=spec_coefficient,
                magnitude=spec_magnitude, term=spec_term, root=sm.rsqrt):
    cap = sm.clamp_cap(cap)
    norm = [matrix[k][k][0] for k in range(sm.USERS)]
    diagonal = list(norm)
    active = [True] * sm.USERS
    users = []
    coefficients = {}
    for t in range(cap):
        remaining = [k for k in range(sm.USERS) if active[k]]
        if not remaining:
            break
        pivot = max(remaining, key=lambda k: (norm[k], -k))
        if norm[pivot] == 0:
            break
        users.append(pivot)
        active[pivot] = False
        if t == cap - 1:
            break

        scale = root(norm[pivot])
        remaining.remove(pivot)
        for k in remaining:
            acc_i = matrix[k][pivot][0] << 14
            acc_q = matrix[k][pivot][1] << 14
            for s in range(t):
                a, b = coefficients[k, s]
                c, d = coefficients[pivot, s]
                acc_i -= a * c + b * d
                acc_q -= b * c - a * d
            coef_i = coefficient(error(acc_i) * scale)
            coef_q = coefficient(error(acc_q) * scale)
            coefficients[k, t] = (coef_i, coef_q)
            square = magnitude(coef_i, coef_q)
            norm[k] = max(0, norm[k] - term(square))
            if 4 * square > threshold * diagonal[k]:
                active[k] = False
    return users


def fault_users(matrix, cap, threshold, fault):
    return select_with(matrix, cap, threshold, **FAULTS[fault])


# Thresholds at which a candidate of round 0 just stays or just drops under the model or under the fault alone.
def edge_thresholds(matrix, fault):
    hooks = dict(error=spec_error, coefficient=spec_coefficient, magnitude=spec_magnitude, root=sm.rsqrt)
    norms = [matrix[k][k][0] for k in range(sm.USERS)]
    pivot = max(range(sm.USERS), key=lambda k: (norms[k], -k))
    if norms[pivot] == 0:
        return []
    edges = []
    for model in (hooks, dict(hooks, **FAULTS[fault])):
        found = set()
        scale = model["root"](norms[pivot])
        for k in range(sm.USERS):
            if k == pivot or norms[k] == 0:
                continue
            gram_i, gram_q = matrix[k][pivot]
            coef_i = model["coefficient"](model["error"](gram_i << 14) * scale)
            coef_q = model["coefficient"](model["error"](gram_q << 14) * scale)
            square = model["magnitude"](coef_i, coef_q)
            edge = (4 * square - 1) // norms[k] + 1 if square else 0
            found.update(t for t in (edge - 1, edge) if 0 <= t <= 0xFFFF)
        edges.append(found)
    # A fault of the norm term moves no edge, so it is looked for at every edge.
    if "term" in FAULTS[fault]:
        return sorted(edges[0])
    return sorted(edges[0] ^ edges[1])


def tail_matrix(channel, shift):
    return sm.stored_matrix(sm.gram_store(sm.tail_round(sm.gram_partial(channel), shift)))


# Users along a few shared directions with their own noise, so correlations are strong and spread.
def parallel_channel(rng, directions, noise):
    bases = [random_user(rng, amplitude=100) for _ in range(directions)]
    channel = []
    for _ in range(sm.USERS):
        base = rng.choice(bases)
        gain = rng.uniform(0.2, 1.0)
        turn = rng.randrange(4)
        user = []
        for value, (ni, nq) in zip(base, random_user(rng, amplitude=noise)):
            i, q = rotate(value, turn)
            user.append((max(-128, min(127, round(gain * i) + ni)), max(-128, min(127, round(gain * q) + nq))))
        channel.append(user)
    return channel


def boundary_group(rng, fault, attempts=400):
    for _ in range(attempts):
        channel = parallel_channel(rng, rng.randrange(2, 5), rng.choice((8, 24, 48)))
        matrix = tail_matrix(channel, NORMAL_SHIFT)
        for threshold in edge_thresholds(matrix, fault):
            # A smaller cap gives a prefix of the same list, so the shortest cap that differs is found from cap 4.
            model = sm.select(matrix, 4, threshold).users
            faulty = fault_users(matrix, 4, threshold, fault)
            if model != faulty:
                differs = next(n for n in range(4) if model[n:n + 1] != faulty[n:n + 1])
                return channel, config(TAIL, cap=max(2, differs + 1), threshold=threshold)
    raise CaseError(f"no boundary group found for fault {fault}")


# Three users with saturated Gram entries give a stored matrix that is not positive definite. In round 1
# the residual of user 2 against user 1 saturates e, and L(2,1) = 25,087 makes |L|^2 larger than any
# threshold allows, so user 2 drops and the list ends after two users. A square that loses 2^28 keeps
# user 2 with a norm above zero, and it would be selected third.
def saturated_channel(rng):
    patterns = walsh_rows(rng)
    first, second = patterns[0], patterns[1]
    channel = constant_channel((0, 0))
    for user, (along, across) in enumerate(((0, 100), (90, 31), (90, -35))):
        channel[user] = [(along * u + across * z, along * u + across * z) for u, z in zip(second, first)]
    return channel


def strong_channel(rng):
    while True:
        channel = parallel_channel(rng, 6, 48)
        if sm.run_group(channel, config(TAIL)).selection.rounds == sm.MAX_CAP:
            return channel


BOUNDARY_FAULTS = ("coefficient_bit1", "square_bit28", "coefficient_tie_up", "coefficient_high", "error_high",
                   "term_high", "root_high", "root_low")


def case_boundary(rng):
    groups = []
    for fault in BOUNDARY_FAULTS:
        if fault == "square_bit28":
            groups.append((saturated_channel(rng), config(TAIL, cap=3, threshold=0xC000)))
        else:
            groups.append(boundary_group(rng, fault))

    # Two full selections back to back, the first with strongly correlated users.
    groups.append((strong_channel(rng), config(TAIL)))
    groups.append((random_channel(rng), config(TAIL, threshold=0x4000)))

    for (channel, cfg), fault in zip(groups, BOUNDARY_FAULTS):
        matrix = tail_matrix(channel, cfg.shift)
        require(sm.select(matrix, cfg.cap, cfg.threshold).users != fault_users(matrix, cfg.cap, cfg.threshold, fault),
                f"boundary group for fault {fault} does not tell it from the model")
    for channel, cfg in groups[len(BOUNDARY_FAULTS):]:
        selection = sm.run_group(channel, cfg).selection
        require(selection.rounds == sm.MAX_CAP and selection.drops == 0, "boundary full selection drops or stops early")
    return TAIL, groups


CASES = {
    "workload": (case_workload, 101),
    "head": (case_head, 102),
    "middle": (case_middle, 103),
    "alone": (case_alone, 104),
    "extreme": (case_extreme, 105),
    "parity": (case_parity, 106),
    "ring": (case_ring, 107),
    "resets_tail": (case_resets_tail, 108),
    "resets_alone": (case_resets_alone, 109),
    "boundary": (case_boundary, 110),
}


# FILES

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(position, groups):
    head, tail = sm.position_flags(position)
    node = 0 if position == sm.ALONE else position
    results = [sm.run_group(channel, cfg) for channel, cfg in groups]

    beats = []
    up = []
    down = []
    res = []
    for (channel, _), result in zip(groups, results):
        beats += sm.channel_beats(sm.node_users(channel, node))
        if not head:
            up += [sm.entry_word(e) for e in result.sums[node - 1]]
        if not tail:
            down += [sm.entry_word(e) for e in result.sums[node]]
        if tail:
            res += result.selection.beats()

    files = {
        "meta.hex": hex_lines([len(groups), position, len(res)], 8),
        "cfg.hex": hex_lines([cfg.word() for _, cfg in groups], 7),
        "chan.hex": hex_lines(beats, 32),
    }
    if not head:
        files["up.hex"] = hex_lines(up, 12)
    if not tail:
        files["down.hex"] = hex_lines(down, 12)
    if tail:
        files["res.hex"] = hex_lines(res, 2)
    return files, results


def build(name):
    builder, seed = CASES[name]
    position, groups = builder(random.Random(seed))
    require(len(groups) <= 10, f"{name} has more than 10 groups")
    return position, groups


def generate(out):
    out = Path(out)
    summary = {}
    for name in CASES:
        position, groups = build(name)
        files, results = case_files(position, groups)
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in CASE_FILES:
            if stale not in files and (folder / stale).exists():
                (folder / stale).unlink()
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        summary[name] = (position, groups, results)
    return summary


def report(summary, stream):
    stream.write("case group shift cap threshold users rounds drops coefficients\n")
    for name, (position, groups, results) in summary.items():
        if not sm.position_flags(position)[1]:
            continue
        for g, ((_, cfg), result) in enumerate(zip(groups, results)):
            selection = result.selection
            stream.write(f"{name} {g} {cfg.shift} {cfg.cap} 0x{cfg.threshold:04x} "
                         f"{','.join(map(str, selection.users)) or '-'} {selection.rounds} "
                         f"{selection.drops} {sum(selection.candidates)}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--report", action="store_true", help="print rounds and drops of every tail group")
    args = parser.parse_args(argv)
    summary = generate(args.out)
    if args.report:
        report(summary, sys.stdout)


if __name__ == "__main__":
    main()
