#!/usr/bin/env python3
"""Writes a small two-level design for the flat-timing check: a top with two
copies of a small partition, both netlists, their parasitics, the top's
constraints and the partition's own. With --skewed, one partition's clock tap
runs through a long buffer chain and one partition register hangs behind a
chain of its own, so that slack and every clock figure fail. With
--unannotated, two nets of the top lack parasitics.

Usage: flat_mini.py OUTDIR [--skewed] [--unannotated]
"""
import sys
from pathlib import Path

CELL = "_ASAP7_75t_R"
FLOP = "DFFHQNx1" + CELL
BUFFER = "BUFx2" + CELL
CLOCK_BUFFER = "BUFx4" + CELL
INVERTER = "INVx1" + CELL
INSTANCES = ["u_part_0", "u_part_1"]
TAP_CHAIN = 40
LEAF_CHAIN = 8


class Netlist:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports  # (direction, name, width)
        self.wires = []
        self.cells = []
        self.nets = {}  # net name -> list of (node, direction) for parasitics

    def wire(self, name):
        self.wires.append(name)
        return name

    def connect(self, net, node, direction):
        self.nets.setdefault(net, []).append((node, direction))

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))
        for pin, (net, direction) in pins.items():
            self.connect(net, f"{name}:{pin}", direction)

    def port_bits(self):
        for direction, name, width in self.ports:
            if width:
                for bit in range(width):
                    yield direction, f"{name}[{bit}]"
            else:
                yield direction, name

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(p[1] for p in self.ports)});"]
        for direction, name, width in self.ports:
            bus = f" [{width - 1}:0]" if width else ""
            lines.append(f"  {direction}{bus} {name};")
        for wire in self.wires:
            lines.append(f"  wire {wire};")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, (net, _) in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, resistance_kohm, capacitance_ff):
        lines = [
            '*SPEF "IEEE 1481-1998"',
            f'*DESIGN "{self.name}"',
            '*DATE "0"',
            '*VENDOR "tests"',
            '*PROGRAM "flat_mini.py"',
            '*VERSION "1"',
            '*DESIGN_FLOW "PIN_CAP NONE"',
            "*DIVIDER /",
            "*DELIMITER :",
            "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS",
            "*C_UNIT 1 FF",
            "*R_UNIT 1 KOHM",
            "*L_UNIT 1 UH",
            "",
            "*PORTS",
        ]
        for direction, name in self.port_bits():
            lines.append(f"{name} {'I' if direction == 'input' else 'O'}")
        lines.append("")
        for net, nodes in self.nets.items():
            lines.append(f"*D_NET {net} {capacitance_ff * (len(nodes) + 1):.3f}")
            lines.append("*CONN")
            for node, direction in nodes:
                kind = "*I" if ":" in node else "*P"
                lines.append(f"{kind} {node} {direction}")
            lines.append("*CAP")
            lines.append(f"1 {net}:1 {capacitance_ff:.3f}")
            for index, (node, _) in enumerate(nodes, 2):
                lines.append(f"{index} {node} {capacitance_ff:.3f}")
            lines.append("*RES")
            for index, (node, _) in enumerate(nodes, 1):
                lines.append(f"{index} {net}:1 {node} {resistance_kohm:.4f}")
            lines.append("*END")
            lines.append("")
        return "\n".join(lines)


def partition(skewed):
    ports = [
        ("input", "clk", 0),
        ("input", "rst_n", 0),
        ("input", "tri_valid", 0),
        ("input", "tri_index", 2),
        ("output", "tri_credit", 0),
        ("output", "drn_data", 2),
    ]
    block = Netlist("mini_partition", ports)
    for direction, name in block.port_bits():
        block.connect(name, name, "I" if direction == "input" else "O")

    block.wire("clknet")
    block.cell(CLOCK_BUFFER, "clkbuf_0", {"A": ("clk", "I"), "Y": ("clknet", "O")})
    leaf = "clknet"
    if skewed:
        for index in range(LEAF_CHAIN):
            net = block.wire(f"late_clk_{index}")
            block.cell(BUFFER, f"late_clkbuf_{index}", {"A": (leaf, "I"), "Y": (net, "O")})
            leaf = net

    inputs = [("tri_valid", "valid"), ("tri_index[0]", "index_0"), ("tri_index[1]", "index_1"), ("rst_n", "reset")]
    for port, stem in inputs:
        block.wire(f"{stem}_qn")
        block.cell(FLOP, f"{stem}_q", {"CLK": ("clknet", "I"), "D": (port, "I"), "QN": (f"{stem}_qn", "O")})

    block.wire("mix_0")
    block.wire("mix_1")
    block.cell("NAND2xp5" + CELL, "mix_gate_0", {"A": ("valid_qn", "I"), "B": ("index_0_qn", "I"), "Y": ("mix_0", "O")})
    block.cell("NOR2xp33" + CELL, "mix_gate_1", {"A": ("index_1_qn", "I"), "B": ("reset_qn", "I"), "Y": ("mix_1", "O")})
    for bit in range(2):
        clock = leaf if bit == 1 else "clknet"
        block.wire(f"data_{bit}_qn")
        block.cell(FLOP, f"data_q_{bit}", {"CLK": (clock, "I"), "D": (f"mix_{bit}", "I"), "QN": (f"data_{bit}_qn", "O")})
        block.cell(BUFFER, f"drn_data_buffer_{bit}", {"A": (f"data_{bit}_qn", "I"), "Y": (f"drn_data[{bit}]", "O")})
    block.cell(INVERTER, "credit_inverter", {"A": ("valid_qn", "I"), "Y": ("tri_credit", "O")})
    return block


def top(skewed):
    ports = [
        ("input", "clk", 0),
        ("input", "in_valid", 0),
        ("output", "out_data", 2),
    ]
    design = Netlist("mini_top", ports)
    for direction, name in design.port_bits():
        design.connect(name, name, "I" if direction == "input" else "O")

    design.wire("clk_trunk")
    design.cell(CLOCK_BUFFER, "clk_root", {"A": ("clk", "I"), "Y": ("clk_trunk", "O")})
    design.wire("clk_reg")
    design.cell(CLOCK_BUFFER, "clk_top_leaf", {"A": ("clk_trunk", "I"), "Y": ("clk_reg", "O")})

    design.wire("in_valid_qn")
    design.cell(FLOP, "in_valid_q", {"CLK": ("clk_reg", "I"), "D": ("in_valid", "I"), "QN": ("in_valid_qn", "O")})
    design.wire("reset_n")
    design.cell(INVERTER, "reset_driver", {"A": ("in_valid_qn", "I"), "Y": ("reset_n", "O")})
    for bit in range(2):
        design.wire(f"index_{bit}")
        design.cell(INVERTER, f"index_driver_{bit}", {"A": ("in_valid_qn", "I"), "Y": (f"index_{bit}", "O")})

    for number, instance in enumerate(INSTANCES):
        source = "clk_trunk"
        if skewed and number == 1:
            for index in range(TAP_CHAIN):
                net = design.wire(f"tap_delay_{index}")
                design.cell(BUFFER, f"tap_delay_buffer_{index}", {"A": (source, "I"), "Y": (net, "O")})
                source = net
        tap = design.wire(f"tap_{number}")
        design.cell(CLOCK_BUFFER, f"clk_tap_{number}", {"A": (source, "I"), "Y": (tap, "O")})
        design.wire(f"credit_{number}")
        design.wire(f"drain_{number}_0")
        design.wire(f"drain_{number}_1")
        # Bus pins take a concatenation and get their parasitics bit by bit below
        pins = {
            "clk": (tap, "I"),
            "rst_n": ("reset_n", "I"),
            "tri_valid": ("in_valid_qn", "I"),
            "tri_index": ("{index_1, index_0}", None),
            "tri_credit": (f"credit_{number}", "O"),
            "drn_data": (f"{{drain_{number}_1, drain_{number}_0}}", None),
        }
        design.cells.append(("mini_partition", instance, pins))
        for pin, (net, direction) in pins.items():
            if direction:
                design.connect(net, f"{instance}:{pin}", direction)
        for bit in range(2):
            design.connect(f"index_{bit}", f"{instance}:tri_index[{bit}]", "I")
            design.connect(f"drain_{number}_{bit}", f"{instance}:drn_data[{bit}]", "O")

    for bit in range(2):
        design.wire(f"out_{bit}")
        design.wire(f"out_{bit}_qn")
        design.cell("AND2x2" + CELL, f"out_gate_{bit}", {"A": (f"drain_0_{bit}", "I"), "B": (f"drain_1_{bit}", "I"), "Y": (f"out_{bit}", "O")})
        design.cell(FLOP, f"out_q_{bit}", {"CLK": ("clk_reg", "I"), "D": (f"out_{bit}", "I"), "QN": (f"out_{bit}_qn", "O")})
        design.cell(BUFFER, f"out_buffer_{bit}", {"A": (f"out_{bit}_qn", "I"), "Y": (f"out_data[{bit}]", "O")})
    design.wire("credit_sum")
    design.wire("credit_sum_qn")
    design.cell("AND2x2" + CELL, "credit_gate", {"A": ("credit_0", "I"), "B": ("credit_1", "I"), "Y": ("credit_sum", "O")})
    design.cell(FLOP, "credit_q", {"CLK": ("clk_reg", "I"), "D": ("credit_sum", "I"), "QN": ("credit_sum_qn", "O")})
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

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports in_valid]
set_load 5 [all_outputs]
set_input_delay -clock clk -max 300 [get_ports in_valid]
set_input_delay -clock clk -min 200 [get_ports in_valid]
set_output_delay -clock clk -max 300 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
"""


BLOCK_CONSTRAINTS = """\
create_clock -name clk -period 741 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 445 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
"""


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    folder = Path(argv[1])
    skewed = "--skewed" in argv[2:]
    unannotated = "--unannotated" in argv[2:]
    folder.mkdir(parents=True, exist_ok=True)
    block = partition(skewed)
    design = top(skewed)

    if unannotated:
        for net in ("index_0", "index_1"):
            del design.nets[net]
    text = design.verilog()
    (folder / "partition.v").write_text(block.verilog())
    (folder / "top.v").write_text(text)
    (folder / "partition.spef").write_text(block.spef(0.02, 0.4))
    (folder / "top.spef").write_text(design.spef(0.05, 1.0))
    (folder / "mini.sdc").write_text(CONSTRAINTS)
    (folder / "partition.sdc").write_text(BLOCK_CONSTRAINTS)
    print(f"wrote a small two-level design to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
