#!/usr/bin/env python3
"""Standard-cell power of each database's sign-off run against its target"""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"(\d+(?:\.\d+)?)\s*mW\b")


def standard_cell_power(run):
    """power_mw less macro_power_mw of a run's report.json, or the reason it can't be read"""
    path = Path(run) / "report.json"
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures")
    except (OSError, ValueError, AttributeError) as error:
        return None, f"{path} can't be read: {error}"
    if not isinstance(figures, dict):
        return None, f"{path} has no figures"
    values = []
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value != value:
            return None, f"{path} has no value for {name}"
        values.append(value)
    return values[0] - values[1], None


def listed_figures(path):
    """mW figures of the pending list's standard-cell-power rows; None when there is no such row"""
    figures = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["standard-cell-power"]:
                figures = (figures or []) + [float(f) for f in FIGURE.findall(line)]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", action="append", nargs=5, required=True,
                        metavar=("NAME", "RUN", "TARGET", "BASELINE", "BASELINE_RUN"),
                        help="a database, its sign-off run folder, its target and baseline (mW) and the baseline's run")
    parser.add_argument("--pending", required=True, help="the pending list")
    options = parser.parse_args()

    try:
        listed = listed_figures(options.pending)
    except OSError as error:
        listed = error

    failed = 0
    for name, run, target, baseline, baseline_run in options.database:
        limits = f"at most {float(target):.2f} mW, baseline {float(baseline):.3f} mW ({baseline_run})"
        measured, problem = standard_cell_power(run)
        if measured is None:
            print(f"power: FAIL, {name}: {problem}, {limits}")
            failed += 1
            continue
        figure = f"{name} {measured:.3f} mW of standard cells ({run}), {limits}"
        if measured <= float(target):
            print(f"power: pass, {figure}")
        elif isinstance(listed, OSError):
            print(f"power: FAIL, {figure}, and the pending list can't be read: {listed}")
            failed += 1
        elif listed is not None and not listed:
            print(f"power: FAIL, {figure}, and the standard-cell-power row gives no figure in mW")
            failed += 1
        elif listed and max(listed) >= round(measured, 3):
            print(f"power: open, {figure}, listed at {max(listed):.3f} mW by standard-cell-power")
        elif listed:
            print(f"power: FAIL, {figure}, over the {max(listed):.3f} mW that standard-cell-power lists")
            failed += 1
        else:
            print(f"power: FAIL, {figure}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
