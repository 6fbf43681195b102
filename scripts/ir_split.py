#!/usr/bin/env python3
import json
import sys

LIMIT_PCT = 3.0
REPORTS = {
    "attn_tile": "build/signoff/attn_tile/report.json",
    "ustka_attn": "build/signoff/ustka_attn/report.json",
}

# Each level's own share (1% tile, 2% top) is a limit of its sign-off run. The drops add across the
# hierarchy, so only their sum is judged here.
total = 0.0
for level, path in REPORTS.items():
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        drop = float(figures["ir_drop_pct"])
        if not 0.0 <= drop <= 100.0:
            raise ValueError(drop)
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL {level}: no ir_drop_pct in {path} ({error!r})")
    print(f"{level:12s} ir_drop_pct {drop:.3f}")
    total += drop

print(f"{'sum':12s} ir_drop_pct {total:.3f} (limit {LIMIT_PCT})")
if total > LIMIT_PCT:
    sys.exit(f"FAIL static IR drop over both levels is {total:.3f}%, over {LIMIT_PCT}%")
print("IR drop split within the limit")
