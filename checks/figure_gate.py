#!/usr/bin/env python3
"""Judges the figures of the own checks against their limits and the pending list.

Usage: figure_gate.py PENDING FIGURES... [--expect NAME]...
Each figures file holds lines 'NAME VALUE'. A figure that breaks its limit
passes only where PENDING has a row whose key is NAME without its unit
(flat_setup_func_slow for flat_setup_func_slow_wns_ps). A missing file, an
unread line, a name that no rule knows, or an expected name that no file gives
fails.
"""
import re
import sys

# name pattern, comparison, limit
LIMITS = [
    (r"flat_(setup|hold)_\w+_(slow|fast)_wns_ps", ">=", 0.0),
    (r"flat_unannotated_\w+_nets", "<=", 0.0),
    (r"clock_tap_spread_(slow|fast)_ps", "<=", 20.0),
    (r"clock_insertion_(slow|fast)_ps", "<=", 650.0),
    (r"clock_skew_unit_(slow|fast)_ps", "<=", 120.0),
    (r"clock_skew_\w+_(slow|fast)_ps", "<=", 60.0),
    (r"hold_buffer_share_\w+_pct", "<", 7.0),
    (r"slvt_share_\w+_pct", "<=", 35.0),
]

# Figures that are recorded but carry no limit of their own
RECORDED = [
    r"flat_(setup|hold)_\w+_tns_ps",
    r"clock_insertion_derated_(slow|fast)_ps",
    r"cell_area_\w+_um2",
    r"hold_buffers_\w+",
    r"hold_buffer_area_\w+_um2",
    r"slvt_cells_\w+",
    r"cells_\w+",
]

UNITS = ("_wns_ps", "_ps", "_pct", "_nets", "_um2", "_um")


def key_of(name):
    for unit in UNITS:
        if name.endswith(unit):
            return name[: -len(unit)]
    return name


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figures(path):
    figures = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures.append((words[0], float(words[1])))
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def judge(name, value):
    for pattern, comparison, limit in LIMITS:
        if re.fullmatch(pattern, name):
            good = {">=": value >= limit, "<=": value <= limit, "<": value < limit}[comparison]
            return good, f"{comparison} {limit:g}"
    for pattern in RECORDED:
        if re.fullmatch(pattern, name):
            return None, ""
    raise ValueError(f"no rule for figure {name}")


def main(argv):
    expected = []
    files = []
    arguments = iter(argv[1:])
    for argument in arguments:
        if argument == "--expect":
            expected.append(next(arguments))
        else:
            files.append(argument)
    if len(files) < 2:
        print(__doc__)
        return 2
    pending = read_pending(files[0])
    seen = set()
    passed = failed = 0
    for path in files[1:]:
        for name, value in read_figures(path):
            seen.add(name)
            good, limit = judge(name, value)
            key = key_of(name)
            if good is None:
                print(f"note  {name}: {value:g}")
            elif good:
                print(f"pass  {key}: {value:g} ({limit})")
                passed += 1
            elif key in pending:
                print(f"open  {key}: {value:g} ({limit}), listed in {files[0]}")
                passed += 1
            else:
                print(f"FAIL  {key}: {value:g} ({limit}) and no pending row")
                failed += 1
    for name in expected:
        if name not in seen:
            print(f"FAIL  {key_of(name)}: no figure {name}")
            failed += 1
    print(f"figure gate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL  figure gate: {error}")
        sys.exit(1)
