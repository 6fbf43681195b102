import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import attn_model as model  # noqa: E402
import check_bounds  # noqa: E402
import gen_cases  # noqa: E402

T = [4096, 4277, 4467, 4664, 4871, 5087, 5312, 5547, 5793, 6049, 6317, 6597, 6889, 7194, 7512, 7845, 8192]


# SCALAR REFERENCE
# Written key by key from the arithmetic rules, apart from the vectorized model.

def reference_row(q, keys, values, scale):
    acc = [0] * 16
    total = 0
    running = None
    for g in range(8):
        ts = [(sum(int(a) * int(b) for a, b in zip(q, keys[8 * g + j])) * scale) >> 12 for j in range(8)]
        gmax = max(t >> 8 for t in ts)
        delta = 0 if running is None else min(max(running, gmax) - running, 31)
        running = gmax if running is None else max(running, gmax)
        for j, t in enumerate(ts):
            e = t - (running << 8)
            shift = min(-(e >> 8), 31)
            i, f = (e & 255) >> 4, e & 15
            p = (T[i] + (((T[i + 1] - T[i]) * f) >> 4)) >> shift
            pv = [p * int(x) for x in values[8 * g + j]]
            if j == 0:
                acc = [(a >> delta) + x for a, x in zip(acc, pv)]
                total = (total >> delta) + p
            else:
                acc = [a + x for a, x in zip(acc, pv)]
                total += p
    out = []
    for a in acc:
        quotient, remainder = divmod(a, total)
        if 2 * remainder > total or (2 * remainder == total and quotient % 2):
            quotient += 1
        out.append(max(-128, min(127, quotient)))
    return out, acc, total


def run_checked(head, slots=range(0, 256, 5)):
    result = model.run_head(head.q, head.k, head.v, head.table, head.scale, head.order)
    points = result.trace["points"]
    for slot in slots:
        keys = points[64 * (slot // 64) : 64 * (slot // 64 + 1)]
        out, acc, total = reference_row(head.q[points[slot]], head.k[keys], head.v[keys], head.scale)
        assert list(result.trace["acc"][slot]) == acc, f"slot {slot}"
        assert result.trace["sum"][slot] == total, f"slot {slot}"
        assert list(result.trace["out"][slot]) == out, f"slot {slot}"
    return result


def identity_table():
    return [model.table_word(i, i, i) for i in range(256)]


def slot_head(rows):
    q, k, v, scale = rows
    return gen_cases.Head(0, q, k, v, scale, table=identity_table())


def rne_mean(values):
    quotient, remainder = divmod(int(np.sum(values)), len(values))
    if 2 * remainder > len(values) or (2 * remainder == len(values) and quotient % 2):
        quotient += 1
    return quotient


@pytest.fixture
def rng():
    return np.random.default_rng(2024)


# EXP2

def test_exp2_table_constants():
    assert list(model.EXP2_TABLE) == T


def test_interpolation_stays_below_two():
    p = model.exp2(np.arange(256).reshape(1, 256), np.zeros((1, 32), dtype=np.int64))[0]
    assert p[0] == 4096
    assert p.max() == p[255] == 8170
    assert np.all(np.diff(p) >= 0)


# AGAINST THE SCALAR REFERENCE

@pytest.mark.parametrize("order", [model.ORDER_PATCH, model.ORDER_WINDOW])
@pytest.mark.parametrize("scale", [0, 1, 777, 4095])
def test_random_head_matches_reference(rng, order, scale):
    run_checked(gen_cases.random_head(rng, 0, scale, order))


def test_full_range_matches_reference(rng):
    run_checked(slot_head(gen_cases.full_range_rows(rng, 4095)), slots=range(256))


# R7: SCORE ONE STEP BELOW THE NEXT INTEGER

def test_score_just_below_integer_step(rng):
    result = run_checked(slot_head(gen_cases.near_step_rows(rng)), slots=range(256))
    trace = result.trace
    hits = 0
    for slot in range(256):
        key = trace["t"][slot].argmax()
        if trace["t"][slot, key] & 255 == 255:
            assert trace["p"][slot, key] == 8170
            hits += 1
    assert hits > 50
    assert trace["p"].max() < 8192
    assert trace["sum"].min() >= 4096


# R8: LARGE RISES OF THE MAXIMUM AND SHIFT SATURATION

def test_group_max_rises(rng):
    q, k, v, scale = gen_cases.rising_max_rows(rng)
    result = run_checked(slot_head((q, k, v, scale)), slots=range(256))
    trace = result.trace
    expected_delta = [
        [0, 0, 0, 0, 0, 0, 0, 31],
        [0, 0, 0, 0, 31, 0, 0, 1],
        [0, 31, 0, 1, 1, 31, 0, 0],
        [0, 1, 30, 0, 29, 1, 31, 0],
    ]
    upward = np.all(q == 32, axis=1)
    for slot in np.flatnonzero(upward):
        patch = slot // 64
        assert list(trace["gmax"][slot]) == gen_cases.RISES[patch]
        assert list(trace["delta"][slot]) == expected_delta[patch]


def test_saturated_rescale_leaves_minus_one(rng):
    q, k, v, scale = gen_cases.rising_max_rows(rng)
    trace = model.run_head(q, k, v, identity_table(), scale, model.ORDER_PATCH).trace
    last = slice(56, 64)
    for slot in np.flatnonzero(np.all(q[:64] == 32, axis=1)):
        fresh = trace["p"][slot, last] @ v[last]
        assert list(trace["acc"][slot]) == list(fresh - 1)
        assert trace["sum"][slot] == trace["p"][slot, last].sum()


def test_exponent_shift_saturates(rng):
    q, k, v, scale = gen_cases.rising_max_rows(rng)
    trace = model.run_head(q, k, v, identity_table(), scale, model.ORDER_PATCH).trace
    ti = trace["t"] >> 8
    below = np.repeat(trace["running"], 8, axis=1) - ti
    assert np.any(below >= 40)
    assert np.all(trace["p"][below >= 31] == 0)
    assert np.all(trace["p"][below < 12] > 0)


# FLAT AND CONSTANT INPUTS

def test_all_equal_scores(rng):
    q, k, v, scale = gen_cases.equal_score_rows(rng)
    result = run_checked(slot_head((q, k, v, scale)))
    for slot in range(256):
        keys = slice(64 * (slot // 64), 64 * (slot // 64 + 1))
        assert len(set(result.trace["p"][slot])) == 1
        assert list(result.trace["out"][slot]) == [rne_mean(v[keys, d]) for d in range(16)]


def test_scale_zero_is_plain_mean(rng):
    q, k, v, scale = gen_cases.full_range_rows(rng, 0)
    result = model.run_head(q, k, v, identity_table(), scale, model.ORDER_PATCH)
    assert np.all(result.trace["p"] == 4096)
    for slot in (0, 100, 255):
        keys = slice(64 * (slot // 64), 64 * (slot // 64 + 1))
        assert list(result.rows[slot]) == [rne_mean(v[keys, d]) for d in range(16)]


@pytest.mark.parametrize("value, score", [(-128, 262144), (127, 258064)])
def test_int8_extremes(value, score):
    result = run_checked(slot_head(gen_cases.constant_rows(value, 4095)))
    assert np.all(result.trace["s"] == score)
    assert np.all(result.rows == value)
    assert not result.order_error and not result.table_error


# R10: TABLE ERRORS AND R13: ROWS BY POINT INDEX

def test_rows_land_at_point_index(rng):
    head = gen_cases.random_head(rng, 0, 900)
    plain = model.run_head(head.q, head.k, head.v, identity_table(), head.scale, model.ORDER_PATCH)
    shuffled = model.run_head(head.q, head.k, head.v, head.table, head.scale, model.ORDER_PATCH)
    points = shuffled.trace["points"]
    assert np.array_equal(shuffled.rows[points], shuffled.trace["out"].astype(np.int8))
    assert not np.array_equal(plain.rows, shuffled.rows)


def test_duplicate_point_keeps_later_slot(rng):
    head = gen_cases.duplicates(rng)[2]
    points = model.slot_points(head.table, model.ORDER_PATCH)
    assert points[10] == points[75]
    unnamed = sorted(set(range(256)) - set(points))
    assert len(unnamed) == 1

    result = model.run_head(head.q, head.k, head.v, head.table, head.scale, head.order)
    assert result.table_error and not result.order_error
    assert np.all(result.rows[unnamed[0]] == 0)
    assert list(result.rows[points[75]]) == list(result.trace["out"][75])
    assert list(result.trace["out"][10]) != list(result.trace["out"][75])

    quiet = model.run_head(head.q, head.k, head.v, head.table, head.scale, head.order, table_check=False)
    assert not quiet.table_error


def test_order_error(rng):
    window, boundary, _, falling = gen_cases.duplicates(rng)
    run = lambda head, **options: model.run_head(head.q, head.k, head.v, head.table, head.scale, head.order, **options)
    assert run(falling).order_error
    assert not run(falling, order_check=False).order_error
    assert not run(boundary).order_error
    assert not run(window).order_error
    assert model.tag_decreases(window.table)


# LANES

def test_short_last_pass_at_twelve_lanes():
    assert model.query_slot(1, 5, 3, lanes=12) == 127
    assert model.query_slot(1, 5, 4, lanes=12) is None
    slots = [model.query_slot(0, j, l, lanes=12) for j in range(6) for l in range(12)]
    assert sorted(s for s in slots if s is not None) == list(range(64))


# R11: BOUNDS

def test_bounds_hold():
    stats = check_bounds.measure(heads=40, seed=3)
    assert check_bounds.failures(stats) == []
    assert stats["quotient_min"] < -128 and stats["quotient_max"] > 127


def test_bounds_check_catches_rounded_interpolation(monkeypatch):
    def rounded(t, running):
        e = t - (np.repeat(running, 8, axis=-1) << 8)
        shift = np.minimum(-(e >> 8), 31)
        i = np.minimum(((e & 255) + 8) >> 4, 16)
        return model.EXP2_TABLE[i] >> shift

    monkeypatch.setattr(model, "exp2", rounded)
    assert any("p reaches 8192" in line for line in check_bounds.failures(check_bounds.measure(heads=8, seed=3)))


# CASE FILES

def decode_and_run(folder):
    memories = {b: dict(q={}, k={}, v={}, table={}) for b in (0, 1)}
    errors = 0
    count = int(read_hex(folder / "heads.hex")[0], 16)
    for h in range(count):
        beats = read_hex(folder / f"head_{h}_in.hex")
        for line in beats[:-1]:
            addr, data = int(line[:3], 16), int(line[3:], 16)
            target, buffer, row = addr >> 9, addr >> 8 & 1, addr & 255
            if target == 3:
                for j in range(4):
                    memories[buffer]["table"][4 * row + j] = data >> (32 * j) & 0xFFFFFFFF
            else:
                memories[buffer]["qkv"[target]][row] = [(data >> (8 * d) & 255 ^ 128) - 128 for d in range(16)]
        addr, data = int(beats[-1][:3], 16), int(beats[-1][3:], 16)
        assert addr >> 9 == 4 and addr & 255 == 0
        memory = memories[addr >> 8 & 1]
        rows = [np.array([memory[n][p] for p in range(256)]) for n in "qkv"]
        table = [memory["table"][s] for s in range(256)]
        result = model.run_head(*rows, table, data & 0xFFF, data >> 16 & 1)
        errors |= result.order_error | result.table_error << 1

        expected = read_hex(folder / f"head_{h}_out.hex")
        assert len(expected) == 256
        got = [sum((int(x) & 255) << (8 * d) for d, x in enumerate(row)) for row in result.rows]
        assert got == [int(line, 16) for line in expected], f"{folder.name} head {h}"
        assert int(read_hex(folder / f"head_{h}_err.hex")[0], 16) == errors
        assert len(beats) == int(read_hex(folder / "heads.hex")[1 + h], 16)
    return count


def read_hex(path):
    return [line for line in path.read_text().split("\n") if line and not line.startswith("//")]


@pytest.mark.parametrize("name", list(gen_cases.CASE_SETS))
def test_case_files_decode_to_expected_rows(name):
    assert decode_and_run(gen_cases.CASES / name) > 0


def test_case_files_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    for name, (maker, seed) in gen_cases.CASE_SETS.items():
        gen_cases.write_set(name, maker(np.random.default_rng(seed)))
        committed = sorted(p.name for p in (Path(__file__).resolve().parents[1] / "cases" / name).glob("*.hex"))
        assert committed == sorted(p.name for p in (tmp_path / name).glob("*.hex"))
        for file in committed:
            fresh = (tmp_path / name / file).read_text()
            assert fresh == (Path(__file__).resolve().parents[1] / "cases" / name / file).read_text(), f"{name}/{file}"
