#!/usr/bin/env python3
import argparse
import re
import sys

import chains


def instance_span(text, name):
    """Start and end of an instance's connection list in the netlist text."""
    written = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(name) + r"\s"
    match = re.search(r"\s" + written + r"\s*\(", text)
    if not match:
        raise chains.ChainError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.end(), end


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body = text[start:end]
    match = re.search(r"\." + pin + r"\((.*?)\)", body)
    if not match:
        raise chains.ChainError(f"{name} has no pin {pin}")
    body = body[:match.start(1)] + net + body[match.end(1):]
    return text[:start] + body + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)", text[start:end])
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with one fault in its first scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("fault", choices=["broken", "swapped"])
    parser.add_argument("output")
    arguments = parser.parse_args()

    module = chains.parse_netlist(arguments.netlist)[arguments.top]
    block_names = {cell for cell, _ in module.instances.values() if not cell.endswith(("_R", "_L", "_SL"))}
    traced, _ = chains.trace(module, {name: (1, 0) for name in block_names})
    links = [link for link in traced[0][4] if chains.SCAN_FLOP.match(module.instances[link][0])]
    with open(arguments.netlist) as handle:
        text = handle.read()

    # A broken link ties the scan input of the middle flop of chain 0 low. A
    # swapped link exchanges the scan inputs of the flops at a third and two
    # thirds of it, which shortens the chain and leaves a loop beside it.
    if arguments.fault == "broken":
        flop = links[len(links) // 2]
        text = set_pin(text, flop, "SI", "1'b0")
        print(f"broken link: scan input of {flop} tied low")
    else:
        first = links[len(links) // 3]
        second = links[2 * len(links) // 3]
        first_net = get_pin(text, first, "SI")
        second_net = get_pin(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"swapped link: scan inputs of {first} and {second} exchanged")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
