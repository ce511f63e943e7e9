#!/usr/bin/env python3
"""Port-path slacks under the hand-off constraints held to those under the signed-off ones"""

import argparse
import sys
from pathlib import Path


def read_slacks(path):
    """{(check, direction, endpoint): slack} and the session's seconds"""
    slacks = {}
    seconds = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:2] == ["#", "session"] and len(words) == 4:
            seconds = int(words[2])
            continue
        if len(words) != 4 or words[0] not in ("setup", "hold") or words[1] not in ("from_inputs", "to_outputs"):
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        slacks[(words[0], words[1], words[2])] = float(words[3])
    if seconds is None or not slacks:
        raise ValueError(f"{path}: no session time or no slack")
    return slacks, seconds


def compare(label, signed_path, handoff_path, limit):
    try:
        signed, signed_seconds = read_slacks(signed_path)
        handoff, handoff_seconds = read_slacks(handoff_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return False
    missing = sorted(set(signed) - set(handoff))
    extra = sorted(set(handoff) - set(signed))
    common = [key for key in signed if key in handoff]
    if not common:
        print(f"FAIL {label}: no endpoint in common")
        return False
    worst = max((abs(handoff[key] - signed[key]), key) for key in common)
    difference, (check, direction, endpoint) = worst
    counts = {check: sum(1 for key in signed if key[0] == check) for check in ("setup", "hold")}
    ok = not missing and not extra and difference <= limit
    text = (f"{label}: {counts['setup']} setup and {counts['hold']} hold endpoints, largest difference "
            f"{difference:.4f} ps ({check} {direction.replace('_', ' ')}, {endpoint}), sessions {signed_seconds} s "
            f"signed-off and {handoff_seconds} s hand-off")
    if missing:
        text += f"; {len(missing)} endpoints only under the signed-off constraints, such as {' '.join(missing[0])}"
    if extra:
        text += f"; {len(extra)} only under the hand-off ones, such as {' '.join(extra[0])}"
    print(f"{'ok' if ok else 'FAIL'} {text}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed (ps)")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNED", "HANDOFF"),
                        help="label and the slack files of one database, mode and corner")
    args = parser.parse_args()

    failed = sum(not compare(label, Path(signed), Path(handoff), args.limit) for label, signed, handoff in args.pair)
    print(f"hand-off constraints: {len(args.pair) - failed} of {len(args.pair)} within {args.limit} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
