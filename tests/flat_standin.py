#!/usr/bin/env python3
"""Writes a stand-in top around eight copies of a routed partition, so that the
flat-timing check runs at the unit's size before the top is routed: a balanced
clock tree to each copy's clock pin, one register at every partition pin, its
own parasitics and a constraint file. Its figures say nothing of the real top.

Usage: flat_standin.py PARTITION_NETLIST OUTDIR
"""
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_mini import BUFFER, CLOCK_BUFFER, FLOP, INVERTER, Netlist  # noqa: E402

INSTANCES = [f"u_part_{number}" for number in range(8)]
HELD_LOW = {"scan_en"}
LEAF_LOAD = 24


def partition_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+);", line)
            if match:
                direction, high, name = match.groups()
                ports.append((direction, name, int(high) + 1 if high else 0))
            elif line.lstrip().startswith(("wire", "module")) and ports:
                break
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def standin(ports):
    design = Netlist("vsu_standin", [("input", "clk", 0), ("input", "scan_en", 0)])
    design.connect("clk", "clk", "I")
    design.connect("scan_en", "scan_en", "I")
    design.wire("clk_trunk")
    design.cell(CLOCK_BUFFER, "clk_root", {"A": ("clk", "I"), "Y": ("clk_trunk", "O")})

    leaf_count = 0
    for number, instance in enumerate(INSTANCES):
        tap = design.wire(f"tap_{number}")
        design.cell("BUFx16f_ASAP7_75t_R", f"clk_tap_{number}", {"A": ("clk_trunk", "I"), "Y": (tap, "O")})
        pins = {}
        registers = []
        for direction, name, width in ports:
            bits = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
            nets = []
            for bit in bits:
                stem = re.sub(r"\W+", "_", f"part{number}_{bit}").strip("_")
                if name == "clk":
                    nets.append(tap)
                    design.connect(tap, f"{instance}:{bit}", "I")
                    continue
                if name in HELD_LOW:
                    nets.append(name)
                    design.connect(name, f"{instance}:{bit}", "I")
                    continue
                net = design.wire(f"pin_{stem}")
                nets.append(net)
                design.connect(net, f"{instance}:{bit}", "I" if direction == "input" else "O")
                registers.append((direction, stem, net))
            pins[name] = nets
        for index, (direction, stem, net) in enumerate(registers):
            if index % LEAF_LOAD == 0:
                leaf = design.wire(f"clk_leaf_{leaf_count}")
                design.cell(CLOCK_BUFFER, f"clk_leaf_buffer_{leaf_count}", {"A": (tap, "I"), "Y": (leaf, "O")})
                leaf_count += 1
            if direction == "input":
                design.wire(f"{stem}_qn")
                design.cell(FLOP, f"drive_{stem}", {"CLK": (leaf, "I"), "D": (f"{stem}_qn", "I"), "QN": (f"{stem}_qn", "O")})
                design.cell(BUFFER, f"drive_buffer_{stem}", {"A": (f"{stem}_qn", "I"), "Y": (net, "O")})
            else:
                design.wire(f"{stem}_qn")
                design.wire(f"{stem}_out")
                design.cell(FLOP, f"sample_{stem}", {"CLK": (leaf, "I"), "D": (net, "I"), "QN": (f"{stem}_qn", "O")})
                design.cell(INVERTER, f"sample_load_{stem}", {"A": (f"{stem}_qn", "I"), "Y": (f"{stem}_out", "O")})
        connections = {}
        for direction, name, width in ports:
            nets = pins[name]
            text = nets[0] if not width else "{" + ", ".join(reversed(nets)) + "}"
            connections[name] = (text, None)
        design.cells.append(("vsu_partition", instance, connections))
    return design


CONSTRAINTS = """\
create_clock -name clk -period 741 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
"""


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    folder = Path(argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    design = standin(partition_ports(argv[1]))
    design.nets = {net: nodes for net, nodes in design.nets.items() if len(nodes) > 1}
    (folder / "top.v").write_text(design.verilog())
    (folder / "top.spef").write_text(design.spef(0.05, 1.0))
    (folder / "standin.sdc").write_text(CONSTRAINTS)
    print(f"wrote a stand-in top with {len(design.cells)} cells to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
