#!/usr/bin/env python3
"""Fails on negative slack or router violations that signoff/pending does not list.

Usage: slack_gate.py PENDING SUMMARY:LEVEL[:STAGE] ...
Each summary holds lines 'NAME VALUE', and the top's 'tap PIN VALUE' lines
give the clock arrival at each H-tree tap. Every NAME ending in _wns_ps that is
negative, and a nonzero router_violations, pass only where the pending list
has a row STAGE_FIGURE_LEVEL, FIGURE being NAME without _wns_ps (STAGE is
placement by default: placement_setup_partition). A missing file, an unread
line or a summary without slack figures fails.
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
            if len(words) == 3 and words[0] == "tap":
                figures[f"tap_{words[1]}_ps"] = float(words[2])
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = float(words[1])
    if not any(name.endswith("_wns_ps") for name in figures):
        raise ValueError(f"{path}: no slack figure")
    return figures


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    pending = read_pending(argv[1])
    failed = 0
    passed = 0
    for item in argv[2:]:
        parts = item.split(":")
        path, level = parts[0], parts[1]
        stage = parts[2] if len(parts) > 2 else "placement"
        figures = read_summary(path)
        checks = []
        for name, value in sorted(figures.items()):
            if name.startswith("placement_"):
                continue
            if name.endswith("_wns_ps"):
                checks.append((name[: -len("_wns_ps")], value, value >= 0, "ps"))
            elif name == "router_violations":
                checks.append((name, value, value == 0, ""))
        for figure, value, good, unit in checks:
            key = f"{stage}_{figure}_{level}"
            if good:
                print(f"pass  {key}: {value:g} {unit}")
                passed += 1
            elif key in pending:
                print(f"open  {key}: {value:g} {unit}, listed in {argv[1]}")
                passed += 1
            else:
                print(f"FAIL  {key}: {value:g} {unit} and no pending row")
                failed += 1
    print(f"slack gate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  slack gate: {error}")
        sys.exit(1)
