#!/usr/bin/env python3
"""Compares the block port times of flat timing with those the block was closed against.

Usage: port_budgets.py PENDING MODE BLOCK_TABLE FLAT_TABLE [BLOCK_TABLE FLAT_TABLE]...
Each pair holds the port table of the block timed alone with its own
constraints and that of the flat run, for one corner. For setup, the time used
outside the block in the flat run must be at most the time its constraints
allow. For hold, an input must arrive no earlier and an output be required no
later than the constraints assumed. A failing port passes only where PENDING
lists flat_port_PORT_MODE_SIDE (flat_port_tri_valid_func_setup). A port that
one table lacks, a row that cannot be read or a table without rows fails.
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


def read_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if len(lines) < 3:
        raise ValueError(f"{path}: no rows")
    if lines[0].startswith("Setup"):
        side = "setup"
    elif lines[0].startswith("Hold"):
        side = "hold"
    else:
        raise ValueError(f"{path}: cannot read the title '{lines[0]}'")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        words = line.split(None, 6)
        if len(words) < 6 or words[1] not in ("inp", "out"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        values = None if words[3] == "-" else (float(words[3]), float(words[4]), float(words[5]))
        rows[words[0]] = (words[1], values)
    return side, rows


def main(argv):
    if len(argv) < 5 or len(argv) % 2 == 0:
        print(__doc__)
        return 2
    pending = read_pending(argv[1])
    mode = argv[2]
    passed = failed = 0
    print(f"{'port':16} {'dir':4} {'side':5} {'flat':>8} {'allowed':>8} {'margin':>8}")
    for block_path, flat_path in zip(argv[3::2], argv[4::2]):
        side, assumed = read_table(block_path)
        flat_side, measured = read_table(flat_path)
        if flat_side != side:
            raise ValueError(f"{block_path} is a {side} table and {flat_path} a {flat_side} table")
        for port in sorted(set(assumed) | set(measured)):
            key = f"flat_port_{port}_{mode}_{side}"
            if port not in assumed or port not in measured:
                missing = block_path if port not in assumed else flat_path
                print(f"FAIL  {key}: no row in {missing}")
                failed += 1
                continue
            direction, allowed = assumed[port]
            flat = measured[port][1]
            if allowed is None or flat is None:
                print(f"note  {key}: no timed path through the port")
                continue
            # Setup: outside time, at most the allowed. Hold: input arrival at
            # least the assumed one, output requirement at most the assumed one.
            if side == "setup":
                index, sign = 0, 1
            elif direction == "inp":
                index, sign = 0, -1
            else:
                index, sign = 1, 1
            margin = sign * (allowed[index] - flat[index])
            print(f"{port:16} {direction:4} {side:5} {flat[index]:8.1f} {allowed[index]:8.1f} {margin:8.1f}")
            text = f"{flat[index]:.1f} ps in the flat run against {allowed[index]:.1f} ps in the block's own"
            if margin >= 0:
                print(f"pass  {key}: {text}")
                passed += 1
            elif key in pending:
                print(f"open  {key}: {text}, listed in {argv[1]}")
                passed += 1
            else:
                print(f"FAIL  {key}: {text} and no pending row")
                failed += 1
    print(f"port budgets: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError) as error:
        print(f"FAIL  port budgets: {error}")
        sys.exit(1)
