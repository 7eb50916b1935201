#!/usr/bin/env python3
"""Prints the figures that the README and the integration notes quote.

Reads build/signoff/LEVEL/report.json and the DRC markers of every level
(as the last sign-off runs left them) and prints one block per level: the
verdict, slack, clock, IR, power, size and DRC marker counts by rule. It
judges nothing. A missing report, figure or marker file is an error
(exit 1), never a blank.

    scripts/figures.py [BUILD]       default: build
"""
import collections
import json
import pathlib
import sys

LEVELS = ("ftm_bank", "ftm_migrate", "ftm_top")

FIGURES = (
    ("setup slack, func, SS (ps)", "setup_slack_func_SS_ns", 1000),
    ("setup slack, func, FF (ps)", "setup_slack_func_FF_ns", 1000),
    ("hold slack, func, SS (ps)", "hold_slack_func_SS_ns", 1000),
    ("hold slack, func, FF (ps)", "hold_slack_func_FF_ns", 1000),
    ("hold slack, shift, FF (ps)", "hold_slack_shift_FF_ns", 1000),
    ("clock arrival SS / TT / FF (ps)",
     ("clock_arrival_clk_func_SS_ns", "clock_arrival_clk_func_TT_ns", "clock_arrival_clk_func_FF_ns"), 1000),
    ("port skew at SS (ps)", "port_skew_ns", 1000),
    ("clock slew at TT (ps)", "clock_slew_ps", 1),
    ("static IR drop (%)", "ir_drop_pct", 1, 3),
    ("power at TT (mW)", "power_mw", 1),
    ("die area (um2)", "die_area_um2", 1),
    ("die width x height (um)", ("die_width_um", "die_height_um"), 1),
    ("utilization at sign-off (%)", "utilisation_pct", 1),
    ("placed cells", "placed_cells", 1),
    ("mutants caught, all / control (%)", ("mutants_percent", "control_mutants_percent"), 1),
    ("DRC violations", "drc_violations", 1),
    ("DRC stock markers", "drc_stock_markers", 1),
)


def fail(message):
    print(f"figures: {message}", file=sys.stderr)
    sys.exit(1)


def value(figures, key, scale, path, digits):
    if key not in figures:
        fail(f"{path} has no figure {key}")
    number = figures[key] * scale
    return f"{number:,.{digits}f}" if isinstance(number, float) else f"{number:,}"


def main():
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build")
    for level in LEVELS:
        folder = build / "signoff" / level
        path = folder / "report.json"
        if not path.is_file():
            fail(f"{path} is missing")
        report = json.loads(path.read_text())
        figures = report.get("figures")
        checks = report.get("checks")
        if not figures or not checks:
            fail(f"{path} has no figures or checks")
        statuses = collections.Counter(check["status"] for check in checks.values())
        print(f"{level}: SIGNOFF {report['verdict']}, {len(checks)} checks "
              f"({', '.join(f'{count} {status}' for status, count in sorted(statuses.items()))})")
        for label, keys, scale, *digits in FIGURES:
            keys = keys if isinstance(keys, tuple) else (keys,)
            digits = digits[0] if digits else 1
            print(f"  {label}: {' / '.join(value(figures, key, scale, path, digits) for key in keys)}")
        for name in ("ir", "slack", "clocks"):
            for item in checks.get(name, {}).get("items", []):
                if item["name"] in ("drop/VDD", "drop/VSS", "setup/func/SS", "hold/func/FF", "slew/func/TT"):
                    print(f"  {name} {item['name']}: {item['text']}")
        markers = folder / "drc" / "violations.txt"
        if not markers.is_file():
            fail(f"{markers} is missing")
        rules = collections.Counter()
        for number, line in enumerate(markers.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{markers}:{number} is not 'RULE X1 Y1 X2 Y2': {line!r}")
            rules[fields[0]] += 1
        print(f"  DRC markers by rule ({sum(rules.values()):,} in {len(rules)} rules):")
        for rule, count in rules.most_common():
            print(f"    {rule}: {count:,}")


if __name__ == "__main__":
    main()
