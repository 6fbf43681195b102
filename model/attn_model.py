from dataclasses import dataclass, field

import numpy as np

CHUNK = 256
PATCH = 64
GROUP = 8
DIM = 16
LANES = 16

EXP2_TABLE = np.array([round(4096 * 2 ** (i / 16)) for i in range(17)], dtype=np.int64)

ORDER_PATCH = 0
ORDER_WINDOW = 1


@dataclass
class HeadResult:
    rows: np.ndarray                 # 256 x 16 INT8, by point index
    order_error: bool
    table_error: bool
    trace: dict = field(default_factory=dict)


# TABLE

def slot_points(table, order):
    table = np.asarray(table, dtype=np.int64)
    if order == ORDER_PATCH:
        return (table >> 8) & 0xFF
    return table & 0xFF


def tag_decreases(table):
    tags = (np.asarray(table, dtype=np.int64) >> 16) & 0xFFFF
    falls = tags[1:] < tags[:-1]
    first_of_patch = (np.arange(1, CHUNK) % PATCH) == 0
    return bool(np.any(falls & ~first_of_patch))


# TILE STAGES

def score(q, k):
    return np.einsum("pqd,pkd->pqk", q.astype(np.int64), k.astype(np.int64))


def scale_score(s, scale):
    return (s * scale) >> 12


def group_max(t):
    ti = t >> 8
    gmax = ti.reshape(*ti.shape[:-1], -1, GROUP).max(axis=-1)
    running = np.maximum.accumulate(gmax, axis=-1)
    delta = np.zeros_like(running)
    delta[..., 1:] = np.minimum(running[..., 1:] - running[..., :-1], 31)
    return gmax, running, delta


def exp2(t, running):
    m_key = np.repeat(running, GROUP, axis=-1)
    e = t - (m_key << 8)
    shift = np.minimum(-(e >> 8), 31)
    ef = e & 0xFF
    i = ef >> 4
    f = ef & 0xF
    v = EXP2_TABLE[i] + (((EXP2_TABLE[i + 1] - EXP2_TABLE[i]) * f) >> 4)
    return v >> shift


def accumulate(p, v, delta):
    # A group's products are added at once. This equals the per-key update because the
    # rescale shift applies only at the group's first key.
    queries = p.shape[1]
    acc = np.zeros((p.shape[0], queries, DIM), dtype=np.int64)
    total = np.zeros((p.shape[0], queries), dtype=np.int64)
    for g in range(PATCH // GROUP):
        keys = slice(GROUP * g, GROUP * (g + 1))
        pv = p[:, :, keys, None] * v[:, None, keys, :]
        acc = (acc >> delta[:, :, g, None]) + pv.sum(axis=2)
        total = (total >> delta[:, :, g]) + p[:, :, keys].sum(axis=2)
    return acc, total


# NORMALIZER

def normalize(acc, total):
    total = total[..., None]
    quotient, remainder = np.divmod(acc, total)
    twice = 2 * remainder
    up = (twice > total) | ((twice == total) & (quotient & 1 == 1))
    return np.clip(quotient + up, -128, 127)


# HEAD

def run_head(q, k, v, table, scale, order, order_check=True, table_check=True):
    """Q, K, V are 256 x 16 INT8 by point index; table holds 256 words in slot order."""
    points = slot_points(table, order)
    by_slot = lambda rows: np.asarray(rows, dtype=np.int64)[points].reshape(CHUNK // PATCH, PATCH, DIM)
    qs, ks, vs = by_slot(q), by_slot(k), by_slot(v)

    s = score(qs, ks)
    t = scale_score(s, int(scale))
    gmax, running, delta = group_max(t)
    p = exp2(t, running)
    acc, total = accumulate(p, vs, delta)
    out = normalize(acc, total).reshape(CHUNK, DIM)

    rows = np.zeros((CHUNK, DIM), dtype=np.int64)
    written = np.zeros(CHUNK, dtype=bool)
    for slot in range(CHUNK):
        rows[points[slot]] = out[slot]
        written[points[slot]] = True

    flat = lambda a: a.reshape(CHUNK, -1)
    trace = dict(points=points, s=flat(s), t=flat(t), gmax=flat(gmax), running=flat(running),
                 delta=flat(delta), p=flat(p), acc=flat(acc), sum=total.reshape(CHUNK), out=out)
    order_error = order_check and order == ORDER_PATCH and tag_decreases(table)
    table_error = table_check and not written.all()
    return HeadResult(rows.astype(np.int8), bool(order_error), bool(table_error), trace)


def query_slot(patch, pass_, lane, lanes=LANES):
    """Slot of the query that lane holds in a pass; None for an idle lane of a short last pass."""
    within = lanes * pass_ + lane
    return PATCH * patch + within if within < PATCH else None


def table_word(tag, patch_point, window_point):
    return (tag & 0xFFFF) << 16 | (patch_point & 0xFF) << 8 | (window_point & 0xFF)
