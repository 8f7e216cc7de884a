#!/usr/bin/env python3
"""Writes the DEF of a bare top: the die and the eight partitions placed as the
top's floorplan places them, with 10.368 um channels and a 41.04 um spine, and
nothing else. The final floorplan check's channel items read it when no routed
top exists.

Usage: top_outline.py PARTITION_LEF OUTPUT_DEF
"""
import math
import re
import sys

CHANNEL = 10.368
X_GRID = 0.432
Y_GRID = 2.16
SPINE = 41.04
UNITS = 1000


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    with open(argv[1]) as handle:
        match = re.search(r"MACRO vsu_partition.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
    if not match:
        print(f"no size of vsu_partition in {argv[1]}")
        return 1
    width, height = float(match.group(1)), float(match.group(2))
    pitch = snap_up(width + CHANNEL, X_GRID)
    die_width = CHANNEL + 4 * pitch
    lower_y = snap_up(CHANNEL, Y_GRID)
    upper_y = snap_up(lower_y + height + SPINE, Y_GRID)
    die_height = snap_up(upper_y + height + CHANNEL, Y_GRID)

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN vsu_top ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {round(die_width * UNITS)} {round(die_height * UNITS)} ) ;",
        "COMPONENTS 8 ;",
    ]
    for number in range(8):
        x = CHANNEL + (number % 4) * pitch
        y, orient = (lower_y, "N") if number < 4 else (upper_y, "FS")
        lines.append(f"- u_part_{number} vsu_partition + FIXED ( {round(x * UNITS)} {round(y * UNITS)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote a bare top of {die_width:.2f} x {die_height:.2f} um to {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
