import functools
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import gen_cases  # noqa: E402
from model import sus_model as sm  # noqa: E402

CASES = ROOT / "tests" / "cases"


def random_channel(seed, antennas=sm.ANTENNAS):
    rng = random.Random(seed)
    return [[(rng.getrandbits(8) - 128, rng.getrandbits(8) - 128) for _ in range(antennas)]
            for _ in range(sm.USERS)]


def matrix_of(channel, shift):
    _, sums = sm.run_chain(channel)
    return sm.stored_matrix(sm.gram_store(sm.tail_round(sums[-1], shift)))


def diagonal_matrix(norms):
    matrix = [[(0, 0)] * sm.USERS for _ in range(sm.USERS)]
    for k, norm in enumerate(norms):
        matrix[k][k] = (norm, 0)
    return matrix


def orthogonal_channel(powers):
    rows = [[-1 if bin(r & a).count("1") & 1 else 1 for a in range(sm.ANTENNAS)] for r in range(sm.USERS)]
    return [[(amplitude * sign, 0) for sign in row] for row, amplitude in zip(rows, powers)]


# ROUNDING AND SATURATION

@pytest.mark.parametrize("shift", range(1, 16))
def test_rounding_ties(shift):
    half = 1 << (shift - 1)
    odd = list(range(-129, 129, 2)) + [(1 << (24 - shift)) - 1, -(1 << (24 - shift)) + 1]
    for m in odd:
        tie = m * half
        expected = round(Fraction(tie, 1 << shift))
        assert expected % 2 == 0
        assert sm.rnd(tie, shift) == expected
        assert sm.rnd(tie - 1, shift) == round(Fraction(tie - 1, 1 << shift))
        assert sm.rnd(tie + 1, shift) == round(Fraction(tie + 1, 1 << shift))


@pytest.mark.parametrize("shift", range(1, 16))
def test_rounding_sweep(shift):
    span = 3 << shift
    for x in range(-span, span):
        assert sm.rnd(x, shift) == round(Fraction(x, 1 << shift))


def test_shift_zero_identity():
    for x in (-(1 << 23), -32768, -32767, -1, 0, 1, 12345, 32767, (1 << 23) - 1):
        assert sm.rnd(x, 0) == x
    entries = [(i, -i) for i in range(-32767, 32768, 257)]
    assert sm.tail_round(entries, 0) == entries


def test_saturation_both_directions():
    assert sm.sat16(32767) == 32767
    assert sm.sat16(32768) == 32767
    assert sm.sat16(4194304) == 32767
    assert sm.sat16(-32767) == -32767
    assert sm.sat16(-32768) == -32767
    assert sm.sat16(-4194304) == -32767
    assert sm.tail_round([(4194304, -4194304), (-4194304, 4194304)], 6) == [(32767, -32767), (-32767, 32767)]


def test_saturated_conjugate_example():
    assert sm.rnd(-2200000, 6) == -34375
    values = [(0, 0)] * sm.ENTRIES
    values[1] = (1000, -2200000)
    matrix = sm.stored_matrix(sm.gram_store(sm.tail_round(values, 6)))
    assert matrix[0][1] == (sm.rnd(1000, 6), -32767)
    assert matrix[1][0] == (sm.rnd(1000, 6), 32767)


# RECIPROCAL SQUARE ROOT

def test_rsqrt_definition():
    assert sm.rsqrt(1) == 32767
    for n in range(1, 32768):
        r = sm.rsqrt(n)
        largest = (math.isqrt((1 << 32) // n) + 1) // 2
        assert (2 * largest - 1) ** 2 * n <= 1 << 32 < (2 * largest + 1) ** 2 * n
        assert r == min(32767, largest)
        if n > 1:
            # nearest to 2^15 / sqrt(n), with no ties
            assert (2 * r - 1) ** 2 * n < 1 << 32 < (2 * r + 1) ** 2 * n


# FORMATS AND LAYOUTS

def test_entry_order():
    assert len(sm.ENTRY_ORDER) == sm.ENTRIES == 528
    assert sm.ENTRY_ORDER[0] == (0, 0)
    assert sm.ENTRY_ORDER[31] == (0, 31)
    assert sm.ENTRY_ORDER[32] == (1, 1)
    assert sm.ENTRY_ORDER[-1] == (31, 31)


def test_channel_beats():
    users = random_channel(1, sm.NODE_ANTENNAS)
    beats = sm.channel_beats(users)
    assert len(beats) == sm.BEATS
    assert sm.unpack_beats(beats) == users
    i, q = users[5][9]
    assert (beats[11] >> 16) & 0xFF == i & 0xFF
    assert (beats[11] >> 24) & 0xFF == q & 0xFF
    assert sm.channel_beats([[(-128, 127)] + [(0, 0)] * 15] + [[(0, 0)] * 16] * 31)[0] == 0x7F80


def test_entry_and_config_words():
    assert sm.entry_word((-1, 1)) == 0x000001FFFFFF
    assert sm.unpack_entry(sm.entry_word((-4194304, 4194303))) == (-4194304, 4194303)
    word = sm.Config(shift=5, cap=16, threshold=0xABCD, head=True, tail=False).word()
    assert word == 0xABCD << 11 | 16 << 6 | 5 << 2 | 1
    assert sm.Config.from_word(word) == sm.Config(shift=5, cap=16, threshold=0xABCD, head=True)
    assert sm.position_flags(0) == (True, False)
    assert sm.position_flags(3) == (False, False)
    assert sm.position_flags(7) == (False, True)
    assert sm.position_flags(8) == (True, True)


def test_gram_store_layout():
    values = [(n, -(n + 1)) for n in range(sm.ENTRIES)]
    banks = sm.gram_store(values)
    assert all(word is not None for bank in banks for word in bank)
    assert sm.gram_location(0, 0) == (0, 0)
    assert sm.gram_location(0, 5) == (1, 1)
    assert sm.gram_location(5, 0) == (0, 40)
    assert sm.gram_location(31, 31) == (3, 255)
    assert sm.pair_word(1, -1) == 0xFFFF0001
    for (i, j), (vi, vq) in zip(sm.ENTRY_ORDER, values):
        assert banks[j % 4][8 * i + j // 4] == sm.pair_word(vi, vq)
        if i != j:
            assert banks[i % 4][8 * j + i // 4] == sm.pair_word(vi, -vq)
    locations = {sm.gram_location(i, j) for i in range(sm.USERS) for j in range(sm.USERS)}
    assert len(locations) == 1024


def test_store_is_hermitian():
    for shift in (0, 6):
        matrix = matrix_of(random_channel(2), shift)
        for i in range(sm.USERS):
            assert matrix[i][i][1] == 0
            assert 0 <= matrix[i][i][0] <= 32767
            for j in range(sm.USERS):
                assert matrix[i][j] == (matrix[j][i][0], -matrix[j][i][1])


def test_coefficient_layout():
    locations = {sm.coefficient_location(k, s) for k in range(sm.USERS) for s in range(sm.MAX_CAP)}
    assert len(locations) == sm.USERS * sm.MAX_CAP
    for k in range(sm.USERS):
        banks = [sm.coefficient_location(k, s)[0] for s in range(sm.MAX_CAP)]
        assert banks.count(0) == banks.count(1) == 8
    assert sm.coefficient_location(3, 5) == (0, 26)


# CHAIN

def test_chain_sum_is_full_gram():
    channel = random_channel(3)
    partials, sums = sm.run_chain(channel)
    assert len(partials) == sm.NODES
    assert sums[-1] == sm.gram_partial(channel)
    for node in range(sm.NODES):
        assert partials[node] == sm.gram_partial(sm.node_users(channel, node))
        exact = [(sum(p[e][0] for p in partials[:node + 1]), sum(p[e][1] for p in partials[:node + 1]))
                 for e in range(sm.ENTRIES)]
        assert sums[node] == exact


def test_chain_extremes_fit():
    channel = [[(-128, -128)] * sm.ANTENNAS] + [[(127, -128)] * sm.ANTENNAS] * 31
    _, sums = sm.run_chain(channel)
    assert sums[-1][0] == (4194304, 0)
    assert sums[-1] == sm.gram_partial(channel)


# SELECTION

def test_cap_clamp():
    assert [sm.clamp_cap(c) for c in (0, 1, 7, 16, 17, 31)] == [1, 1, 7, 16, 16, 16]
    norms = [1000 + k for k in range(sm.USERS)]
    assert sm.select(diagonal_matrix(norms), 0, 0xFFFF).users == [31]
    assert sm.select(diagonal_matrix(norms), 31, 0xFFFF).users == list(range(31, 15, -1))


@pytest.mark.parametrize("cap", [1, 5, 16])
def test_orthogonal_users_fill_cap(cap):
    amplitudes = [20 + 3 * ((7 * u) % 32) for u in range(sm.USERS)]
    matrix = matrix_of(orthogonal_channel(amplitudes), 6)
    selection = sm.select(matrix, cap, 0xFFFF)
    strongest = sorted(range(sm.USERS), key=lambda u: -amplitudes[u])[:cap]
    assert selection.users == strongest
    assert selection.drops == 0
    assert all(value == (0, 0) for value in selection.coefficients.values())


@pytest.mark.parametrize("threshold", [0, 0x4000, 0x8000, 0xC000, 0xF000])
def test_identical_users_select_one(threshold):
    row = random_channel(4)[0]
    matrix = matrix_of([row] * sm.USERS, 6)
    selection = sm.select(matrix, 16, threshold)
    assert selection.users == [0]
    assert selection.dropped == [list(range(1, sm.USERS))]
    assert selection.beats() == [0x20]


def test_all_zero_is_empty():
    matrix = matrix_of([[(0, 0)] * sm.ANTENNAS] * sm.USERS, 6)
    selection = sm.select(matrix, 16, 0xFFFF)
    assert selection.users == []
    assert selection.beats() == [0x60]


def test_cap_one():
    matrix = matrix_of(random_channel(5), 6)
    strongest = max(range(sm.USERS), key=lambda k: (matrix[k][k][0], -k))
    selection = sm.select(matrix, 1, 0xFFFF)
    assert selection.users == [strongest]
    assert selection.candidates == []
    assert selection.beats() == [0x20 | strongest]


def test_cap_sixteen():
    selection = sm.select(matrix_of(random_channel(6), 6), 16, 0xFFFF)
    assert len(selection.users) == len(set(selection.users)) == 16
    assert selection.candidates == list(range(31, 16, -1))
    beats = selection.beats()
    assert [b >> 5 for b in beats] == [0] * 15 + [1]
    assert [b & 0x1F for b in beats] == selection.users


def test_threshold_zero_and_full():
    matrix = matrix_of(random_channel(7), 6)
    strict = sm.select(matrix, 16, 0)
    assert len(strict.users) == 1
    assert strict.drops == 31
    loose = sm.select(matrix, 16, 0xFFFF)
    assert loose.rounds == 16
    assert loose.drops == 0


def test_drop_compare_is_strict():
    matrix = diagonal_matrix([20000, 9000] + [0] * 30)
    matrix[1][0] = (7000, -3000)
    matrix[0][1] = (7000, 3000)
    selection = sm.select(matrix, 2, 0xFFFF)
    coef_i, coef_q = selection.coefficients[1, 0]
    magnitude = coef_i ** 2 + coef_q ** 2
    edge = (4 * magnitude - 1) // 9000
    assert sm.select(matrix, 2, edge).users == [0]
    assert sm.select(matrix, 2, edge + 1).users == [0, 1]


def test_lowest_index_wins_tie():
    norms = [100] * sm.USERS
    norms[7] = norms[3] = norms[20] = 30000
    selection = sm.select(diagonal_matrix(norms), 4, 0xFFFF)
    assert selection.users == [3, 7, 20, 0]


def test_coefficients_follow_cholesky():
    matrix = matrix_of(random_channel(8), 6)
    selection = sm.select(matrix, 16, 0xFFFF)
    gram = [[complex(*matrix[i][j]) for j in range(sm.USERS)] for i in range(sm.USERS)]
    factor = {}
    for t, pivot in enumerate(selection.users[:-1]):
        norm = gram[pivot][pivot].real - sum(abs(factor[pivot, s]) ** 2 for s in range(t))
        for k in range(sm.USERS):
            if (k, t) not in selection.coefficients:
                continue
            value = gram[k][pivot] - sum(factor[k, s] * factor[pivot, s].conjugate() for s in range(t))
            factor[k, t] = value / math.sqrt(norm)
            assert abs(complex(*selection.coefficients[k, t]) / 128 - factor[k, t]) < 0.1


# BOUNDARY GROUPS

@functools.cache
def boundary_groups():
    return gen_cases.build("boundary")[1]


def test_fault_free_selection_matches_model():
    for seed, threshold in ((9, 0x0800), (10, 0x4000), (11, 0xFFFF)):
        matrix = matrix_of(random_channel(seed), 6)
        for cap in (1, 4, 16):
            assert gen_cases.select_with(matrix, cap, threshold) == sm.select(matrix, cap, threshold).users


def test_boundary_groups_tell_faults():
    groups = boundary_groups()
    assert len(groups) <= 10
    for (channel, cfg), fault in zip(groups, gen_cases.BOUNDARY_FAULTS):
        matrix = matrix_of(channel, cfg.shift)
        model = sm.select(matrix, cfg.cap, cfg.threshold).users
        assert 2 <= cfg.cap <= 4, fault
        assert model != gen_cases.fault_users(matrix, cfg.cap, cfg.threshold, fault), fault
        # the other faults need not show in this group, but the fault-free path must agree with the model
        assert gen_cases.select_with(matrix, cfg.cap, cfg.threshold) == model


def test_boundary_full_selections():
    groups = boundary_groups()[len(gen_cases.BOUNDARY_FAULTS):]
    assert len(groups) == 2
    for channel, cfg in groups:
        selection = sm.run_group(channel, cfg).selection
        assert selection.rounds == 16 and selection.drops == 0
    assert any(value != (0, 0) for value in sm.run_group(*groups[0]).selection.coefficients.values())


def test_saturated_group_is_not_positive_definite():
    (channel, cfg), = [group for group, fault in zip(boundary_groups(), gen_cases.BOUNDARY_FAULTS)
                       if fault == "square_bit28"]
    matrix = matrix_of(channel, cfg.shift)
    assert [matrix[k][k][0] for k in range(3)] == [32767] * 3
    real = [[matrix[i][j][0] for j in range(3)] for i in range(3)]
    assert all(matrix[i][j][1] == 0 for i in range(3) for j in range(3))
    determinant = (real[0][0] * (real[1][1] * real[2][2] - real[1][2] * real[2][1])
                   - real[0][1] * (real[1][0] * real[2][2] - real[1][2] * real[2][0])
                   + real[0][2] * (real[1][0] * real[2][1] - real[1][1] * real[2][0]))
    assert determinant < 0
    selection = sm.select(matrix, cfg.cap, cfg.threshold)
    assert selection.users == [0, 1]
    assert selection.coefficients[2, 1][0] == 25087
    assert gen_cases.fault_users(matrix, cfg.cap, cfg.threshold, "square_bit28") == [0, 1, 2]


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_case_files_match_model(tmp_path):
    assert CASES.is_dir(), "tests/cases is missing"
    gen_cases.generate(tmp_path)
    written = sorted(p.name for p in tmp_path.iterdir())
    committed = sorted(p.name for p in CASES.iterdir() if p.is_dir())
    assert written == committed == sorted(gen_cases.CASES)
    for name in written:
        fresh = sorted(p.name for p in (tmp_path / name).iterdir())
        kept = sorted(p.name for p in (CASES / name).iterdir())
        assert fresh == kept, name
        for file_name in fresh:
            assert (tmp_path / name / file_name).read_text() == (CASES / name / file_name).read_text(), \
                f"{name}/{file_name}"


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_file_shapes(name):
    folder = CASES / name
    groups, position, results = read_hex(folder / "meta.hex")
    head, tail = sm.position_flags(position)
    assert 1 <= groups <= 10
    configs = [sm.Config.from_word(word) for word in read_hex(folder / "cfg.hex")]
    assert len(configs) == groups
    assert all((c.head, c.tail) == (head, tail) for c in configs)
    assert len(read_hex(folder / "chan.hex")) == sm.BEATS * groups
    assert (folder / "up.hex").exists() != head
    assert (folder / "down.hex").exists() != tail
    assert (folder / "res.hex").exists() == tail
    if not head:
        assert len(read_hex(folder / "up.hex")) == sm.ENTRIES * groups
    if not tail:
        assert len(read_hex(folder / "down.hex")) == sm.ENTRIES * groups
        assert results == 0
    if tail:
        beats = read_hex(folder / "res.hex")
        assert len(beats) == results
        assert sum(b >> 5 & 1 for b in beats) == groups


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_files_are_self_consistent(name):
    folder = CASES / name
    groups, position, _ = read_hex(folder / "meta.hex")
    head, tail = sm.position_flags(position)
    configs = [sm.Config.from_word(word) for word in read_hex(folder / "cfg.hex")]
    beats = read_hex(folder / "chan.hex")
    up = read_hex(folder / "up.hex") if not head else None
    down = read_hex(folder / "down.hex") if not tail else None
    results = read_hex(folder / "res.hex") if tail else None

    for g, cfg in enumerate(configs):
        own = sm.gram_partial(sm.unpack_beats(beats[sm.BEATS * g:sm.BEATS * (g + 1)]))
        upstream = [(0, 0)] * sm.ENTRIES
        if not head:
            upstream = [sm.unpack_entry(word) for word in up[sm.ENTRIES * g:sm.ENTRIES * (g + 1)]]
        total = sm.chain_add(upstream, own)
        if not tail:
            assert [sm.entry_word(e) for e in total] == down[sm.ENTRIES * g:sm.ENTRIES * (g + 1)]
            continue

        matrix = sm.stored_matrix(sm.gram_store(sm.tail_round(total, cfg.shift)))
        expected = sm.select(matrix, cfg.cap, cfg.threshold).beats()
        assert results[:len(expected)] == expected, f"{name} group {g}"
        results = results[len(expected):]
    assert not results
