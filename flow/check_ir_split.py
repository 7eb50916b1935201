#!/usr/bin/env python3
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOTAL_LIMIT_PCT = 3.0  # per rail, all levels together
TOP = "ftm_top"
PARTITIONS = ("ftm_bank", "ftm_migrate")

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def share(level):
    with open(ROOT / "signoff" / f"{level}.limits.toml", "rb") as stream:
        return float(tomllib.load(stream)["limits"]["ir_drop_pct"])


def shown(path):
    return str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path)


def rail_drops(level, reports):
    """The worst drop of each rail in percent, or None and the reason."""
    full = reports / level / "report.json"
    path = shown(full)
    if not full.is_file():
        return None, f"no sign-off IR result, {path} is missing"
    try:
        report = json.loads(full.read_text())
        name = report["name"]
        ir = report["checks"].get("ir")
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        return None, f"no sign-off IR result, {path} is unreadable ({error})"
    if name != level:
        return None, f"no sign-off IR result, {path} is a run of {name}"

    # A layout rebuilt since the run leaves its result stale.
    for input_path, digest in report.get("inputs", {}).items():
        layout = ROOT / input_path
        if layout.suffix == ".odb" and layout.is_file() and hashlib.sha256(layout.read_bytes()).hexdigest() != digest:
            return None, f"no sign-off IR result, {input_path} has changed since the run in {path}"
    if ir is None or ir.get("status") not in ("pass", "fail", "open"):
        status = "not run" if ir is None else ir.get("status")
        return None, f"no sign-off IR result, the ir check of {path} is {status}"
    drops = {}
    for item in ir.get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not rail:
            continue
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if not value or item.get("status") == "error":
            return None, f"no sign-off IR result, unreadable item {item.get('name')!r} in {path}: {item.get('text')!r}"
        drops[rail.group(1)] = float(value.group(1))
    if not drops:
        return None, f"no sign-off IR result, no rail in {path}"
    return drops, path


# SPLIT OF THE LIMIT
reports = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build" / "signoff"
shares = {level: share(level) for level in (TOP, *PARTITIONS)}
largest = max(shares[level] for level in PARTITIONS)
verdict("ir_split", shares[TOP] + largest <= TOTAL_LIMIT_PCT,
        f"top {shares[TOP]:g}% and partitions up to {largest:g}% make {shares[TOP] + largest:g}%, limit {TOTAL_LIMIT_PCT:g}%")

# EACH LEVEL
results = {}
for level in (TOP, *PARTITIONS):
    drops, source = rail_drops(level, reports)
    results[level] = drops
    if drops is None:
        verdict("ir_share", False, f"{level}: {source}")
        continue
    worst = max(drops, key=drops.get)
    rails = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops.items()))
    verdict("ir_share", drops[worst] <= shares[level],
            f"{level}: {rails}, share {shares[level]:g}% ({source})")

# RAILS ACROSS LEVELS
# A partition's drop adds to the top's at the partition's supply pins.
missing = [level for level, drops in results.items() if drops is None]
if missing:
    verdict("ir_total", False, f"not judged, no sign-off IR result for {', '.join(missing)}")
else:
    for rail, top_drop in sorted(results[TOP].items()):
        absent = [level for level in PARTITIONS if rail not in results[level]]
        if absent:
            verdict("ir_total", False, f"{rail}: no result for this rail in {', '.join(absent)}")
            continue
        level = max(PARTITIONS, key=lambda level: results[level][rail])
        total = top_drop + results[level][rail]
        verdict("ir_total", total <= TOTAL_LIMIT_PCT,
                f"{rail}: top {top_drop:.3f}% + {level} {results[level][rail]:.3f}% = {total:.3f}%, limit {TOTAL_LIMIT_PCT:g}%")
    for level in PARTITIONS:
        extra = sorted(results[level].keys() - results[TOP].keys())
        if extra:
            verdict("ir_total", False, f"{level}: rails {', '.join(extra)} have no result at the top")

if failures:
    print(f"IR SPLIT CHECK FAILED: {failures} checks")
    sys.exit(1)
print("IR SPLIT CHECK PASSED")
