#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # name -> (direction, msb, lsb) or (direction, None, None)
        self.instances = {}        # name -> (cell, {pin: [bits]})
        self.wires = {}
        self.aliases = []          # (left bit, right bit) from assign statements


def bit_name(name):
    return name[1:] if name.startswith("\\") else name


def parse_expression(stream, module):
    """Returns the bits of a connection, most significant first."""
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            bits += parse_expression(stream, module)
            token = next(stream)
            if token == "}":
                return bits
            if token != ",":
                raise ChainError(f"unexpected {token} in a concatenation")
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        digits = value.lstrip("sS")[1:].replace("_", "")
        radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()]
        if any(c in "xXzZ?" for c in digits):
            return ["1'bx"] * int(width)
        number = int(digits, radix)
        return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(width)))]
    name = bit_name(token)
    following = next(stream)
    if following == "[":
        first = int(next(stream))
        token = next(stream)
        if token == ":":
            second = int(next(stream))
            next(stream)
            step = -1 if first >= second else 1
            return [f"{name}[{k}]" for k in range(first, second + step, step)]
        return [f"{name}[{first}]"]
    stream.push(following)
    port = module.ports.get(name) or module.wires.get(name)
    if port and port[1] is not None:
        msb, lsb = port[1], port[2]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
    return [name]


class Stream:
    def __init__(self, iterator):
        self.iterator = iterator
        self.pushed = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.pushed:
            return self.pushed.pop()
        return next(self.iterator)

    def push(self, token):
        self.pushed.append(token)


def parse_range(stream):
    token = next(stream)
    if token != "[":
        stream.push(token)
        return None, None
    msb = int(next(stream))
    next(stream)
    lsb = int(next(stream))
    next(stream)
    return msb, lsb


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    stream = Stream(tokens(text))
    modules = {}
    for token in stream:
        if token != "module":
            continue
        module = Module(bit_name(next(stream)))
        while next(stream) != ";":
            pass
        for token in stream:
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                msb, lsb = parse_range(stream)
                names = []
                for name in stream:
                    if name == ";":
                        break
                    if name != ",":
                        names.append(bit_name(name))
                for name in names:
                    if token == "wire":
                        module.wires[name] = (token, msb, lsb)
                    else:
                        module.ports[name] = (token, msb, lsb)
            elif token == "assign":
                left = parse_expression(stream, module)
                if next(stream) != "=":
                    raise ChainError(f"{path}: unreadable assign in {module.name}")
                right = parse_expression(stream, module)
                if next(stream) != ";" or len(left) != len(right):
                    raise ChainError(f"{path}: unreadable assign in {module.name}")
                module.aliases += list(zip(left, right))
            else:
                cell = bit_name(token)
                name = bit_name(next(stream))
                if next(stream) != "(":
                    raise ChainError(f"{path}: unreadable instance {name} in {module.name}")
                pins = {}
                for token in stream:
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise ChainError(f"{path}: unreadable pin list of {name} in {module.name}")
                    pin = next(stream)
                    next(stream)
                    token = next(stream)
                    if token == ")":
                        pins[pin] = []
                        continue
                    stream.push(token)
                    pins[pin] = parse_expression(stream, module)
                    next(stream)
                if next(stream) != ";":
                    raise ChainError(f"{path}: unreadable instance {name} in {module.name}")
                module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{k}]" for k in range(lsb, msb - step, -step)]


# A chain runs from a bit of scan_in through buffers, inverters and the SI to
# QN path of each scan flop to a bit of scan_out. A hardened block counts as
# one link with the length and inversions of its own chain. Returns
# [(in bit, out bit, length, inversions, links)] and the scan flops on no chain.
def trace(module, blocks):
    loads = defaultdict(list)
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if len(bits) == 1:
                loads[bits[0]].append((name, cell, pin))
    for left, right in module.aliases:
        loads[right].append((left, "assign", None))
    outputs = set(port_bits(module, "scan_out"))
    scan_flops = {name for name, (cell, pins) in module.instances.items() if SCAN_FLOP.match(cell)}

    def next_link(net):
        found = []
        seen = set()
        work = [(net, 0)]
        while work:
            net, inversions = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, inversions))
            for name, cell, pin in loads.get(net, []):
                if cell == "assign":
                    work.append((name, inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell in blocks and pin == "scan_in":
                    found.append(("block", name, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = module.instances[name][1].get("Y", [])
                    if len(output) == 1:
                        work.append((output[0], inversions + (1 if INVERTER.match(cell) else 0)))
        return found

    chains = []
    on_chain = set()
    for start in port_bits(module, "scan_in"):
        net, length, inversions, links = start, 0, 0, []
        while True:
            found = next_link(net)
            if len(found) != 1:
                where = f"after {length} flops of the chain from {start}"
                if not found:
                    raise ChainError(f"{module.name}: chain broken {where}: net {net} reaches no scan input or scan_out")
                raise ChainError(f"{module.name}: chain forks {where}: net {net} reaches {', '.join(f[1] for f in found)}")
            kind, name, link_inversions = found[0]
            inversions += link_inversions
            if kind == "port":
                chains.append((start, name, length, inversions, links))
                break
            if name in on_chain:
                raise ChainError(f"{module.name}: chain from {start} loops back to {name}")
            on_chain.add(name)
            links.append(name)
            cell, pins = module.instances[name]
            if kind == "flop":
                length += 1
                inversions += 1
                net = pins.get("QN", [None])[0]
            else:
                block_length, block_inversions = blocks[cell]
                length += block_length
                inversions += block_inversions
                net = pins.get("scan_out", [None])[0]
            if net is None:
                raise ChainError(f"{module.name}: {name} has no scan output net")
    off_chain = sorted(scan_flops - on_chain)
    return chains, off_chain


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes the shift testbench's plusargs.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--block", action="append", default=[], help="NETLIST:MODULE of a hardened block")
    parser.add_argument("--plusargs")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            path, name = entry.rsplit(":", 1)
            block = parse_netlist(path)[name]
            chains, off_chain = trace(block, {})
            if len(chains) != 1 or off_chain:
                raise ChainError(f"{name}: {len(chains)} chains and {len(off_chain)} scan flops off them, one chain through all expected")
            blocks[name] = (chains[0][2], chains[0][3])
            print(f"block {name}: one chain of {chains[0][2]} flops, {chains[0][3]} inversions")
        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise ChainError(f"{arguments.netlist} has no module {arguments.top}")
        chains, off_chain = trace(modules[arguments.top], blocks)
    except (ChainError, KeyError, StopIteration, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    for index, (start, end, length, inversions, _) in enumerate(chains):
        print(f"chain {index}: {start} to {end}, {length} flops, {inversions} inversions")
    if off_chain:
        print(f"SCAN CHAINS FAIL: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        return 1
    if any(chain[2] == 0 for chain in chains):
        print("SCAN CHAINS FAIL: a chain holds no flop")
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            print(f"+chains={len(chains)}", file=handle)
            for index, (_, _, length, inversions, _) in enumerate(chains):
                print(f"+length_{index}={length} +inversions_{index}={inversions}", file=handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
