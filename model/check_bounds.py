import argparse
import sys

import numpy as np

import attn_model as model

QUOTIENT_LOW = -128.22
QUOTIENT_HIGH = 127.22
P_LIMIT = 8192
SUM_MIN = 4096
SUM_LIMIT = 1 << 20
ACC_LIMIT = 1 << 26


def identity_table():
    return [model.table_word(0, i, i) for i in range(model.CHUNK)]


def random_head(rng):
    q = np.clip(rng.normal(0, 30, (256, 16)), -128, 127).astype(np.int64)
    k = np.clip(rng.normal(0, 30, (256, 16)), -128, 127).astype(np.int64)
    v = rng.integers(-128, 128, (256, 16))
    return q, k, v, int(rng.integers(600, 1201))


def full_range_head(rng):
    q, k, v = (rng.integers(-128, 128, (256, 16)) for _ in range(3))
    return q, k, v, int(rng.integers(0, 4096))


def staircase_head(rng):
    # Raise the maximum a little at every group and put V at one extreme, so that every
    # rescale truncates and the truncation errors pile up against a small sum.
    q = np.full((256, 16), int(rng.integers(1, 128)))
    step = int(rng.integers(1, 40))
    noise = rng.integers(0, 3, (256, 16))
    k = np.clip((np.arange(256)[:, None] % 64 // 8) * step // 8 + noise - 64, -128, 127)
    v = np.full((256, 16), int(rng.choice([-128, 127])))
    mixed = rng.random((256, 16)) < 0.05
    v[mixed] = rng.integers(-128, 128, mixed.sum())
    return q, k, v, int(rng.integers(1, 4096))


def spike_head(rng):
    q, k, _, _ = full_range_head(rng)
    v = np.where(rng.random((256, 16)) < 0.5, -128, 127)
    return q, k, v, 4095


MAKERS = (random_head, full_range_head, staircase_head, spike_head)


def measure(heads, seed):
    rng = np.random.default_rng(seed)
    stats = dict(quotient_min=np.inf, quotient_max=-np.inf, p_max=0, sum_min=np.inf, sum_max=0,
                 acc_min=0, acc_max=0, heads=0)
    for n in range(heads):
        q, k, v, scale = MAKERS[n % len(MAKERS)](rng)
        trace = model.run_head(q, k, v, identity_table(), scale, model.ORDER_PATCH).trace
        quotient = trace["acc"] / trace["sum"][:, None]
        stats["quotient_min"] = min(stats["quotient_min"], quotient.min())
        stats["quotient_max"] = max(stats["quotient_max"], quotient.max())
        stats["p_max"] = max(stats["p_max"], int(trace["p"].max()))
        stats["sum_min"] = min(stats["sum_min"], int(trace["sum"].min()))
        stats["sum_max"] = max(stats["sum_max"], int(trace["sum"].max()))
        stats["acc_min"] = min(stats["acc_min"], int(trace["acc"].min()))
        stats["acc_max"] = max(stats["acc_max"], int(trace["acc"].max()))
        stats["heads"] += 1
    return stats


def failures(stats):
    found = []
    if stats["heads"] == 0:
        found.append("no head was run")
    if not QUOTIENT_LOW <= stats["quotient_min"] <= stats["quotient_max"] <= QUOTIENT_HIGH:
        found.append(f"quotient outside [{QUOTIENT_LOW}, {QUOTIENT_HIGH}]")
    if stats["p_max"] >= P_LIMIT:
        found.append(f"p reaches {stats['p_max']}")
    if stats["sum_min"] < SUM_MIN or stats["sum_max"] >= SUM_LIMIT:
        found.append(f"sum outside [{SUM_MIN}, {SUM_LIMIT})")
    if stats["acc_min"] < -ACC_LIMIT or stats["acc_max"] >= ACC_LIMIT:
        found.append("accumulator outside 27 signed bits")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--heads", type=int, default=400)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    stats = measure(args.heads, args.seed)
    print(f"heads {stats['heads']} (4 patches, 256 query rows each)")
    print(f"quotient acc/S  min {stats['quotient_min']:.4f}  max {stats['quotient_max']:.4f}")
    print(f"p max {stats['p_max']}  sum min {stats['sum_min']}  sum max {stats['sum_max']}")
    print(f"acc min {stats['acc_min']}  max {stats['acc_max']}")

    found = failures(stats)
    for line in found:
        print("FAIL:", line)
    print("BOUNDS FAIL" if found else "BOUNDS PASS")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
