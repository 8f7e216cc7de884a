#!/usr/bin/env python3
"""Fails on negative placed slack that signoff/pending does not list.

Usage: slack_gate.py PENDING SUMMARY:LEVEL [SUMMARY:LEVEL ...]
Each summary holds lines 'NAME VALUE' in ps. A negative setup or hold figure
passes only where the pending list has a row placement_setup_LEVEL or
placement_hold_LEVEL. A missing file or an unread line fails.
"""
import sys


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = float(words[1])
    for name in ("setup_wns_ps", "hold_wns_ps"):
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    return figures


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    pending = read_pending(argv[1])
    failed = 0
    passed = 0
    for item in argv[2:]:
        path, level = item.rsplit(":", 1)
        figures = read_summary(path)
        for kind in ("setup", "hold"):
            slack = figures[f"{kind}_wns_ps"]
            key = f"placement_{kind}_{level}"
            if slack >= 0:
                print(f"pass  {key}: {slack:.1f} ps")
                passed += 1
            elif key in pending:
                print(f"open  {key}: {slack:.1f} ps, listed in {argv[1]}")
                passed += 1
            else:
                print(f"FAIL  {key}: {slack:.1f} ps and no pending row")
                failed += 1
    print(f"slack gate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError) as error:
        print(f"FAIL  slack gate: {error}")
        sys.exit(1)
