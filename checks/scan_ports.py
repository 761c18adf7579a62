#!/usr/bin/env python3
"""Proof for the scan ports' ten-cycle paths in the mission and memory-test modes.

The constraints give the paths from scan_in and to scan_out ten cycles outside the shift, because with
scan_en held at 0 a scan flop takes its D input. That holds only if each scan input reaches nothing but
scan flops' SI pins. This script follows every top scan_in port through buffers, delay cells and
inverters, into the slices through their scan_in pins and on inside the slice's netlist, and fails on
any other load: a D, enable, clock or reset pin, a logic gate, an output port or a slice pin that is
not a scan input. It also fails where a scan input reaches no SI pin at all.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chain_list import BUFFER, FLOP, INVERTER, ChainError, Module, bits, identifier  # noqa: E402

# output pins of the kit's cells that can appear on these nets
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def port_directions(path, name):
    """{port name: direction} of a module, bits written out."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(name), text, re.M)
    if not start:
        raise ChainError(f"{path} has no module {name}")
    body = text[start.end():text.index("endmodule", start.end())]
    directions = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if not match:
            continue
        names = [identifier(n.strip()) for n in match.group(5).split(",") if n.strip()]
        for port in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{port}[{bit}]"] = match.group(1)
            else:
                directions[port] = match.group(1)
    return directions


class Fanout:
    """The loads of each net of a module."""

    def __init__(self, module, block_outputs):
        self.module = module
        self.loads = {}
        self.assigns = {}
        for net, driver in module.drivers.items():
            if driver[0] == "assign":
                self.assigns.setdefault(driver[2]["A"], []).append(net)
        for instance, (cell, pins) in module.instances.items():
            outputs = block_outputs.get(cell, CELL_OUTPUTS)
            for pin, nets in pins.items():
                if pin in outputs:
                    continue
                for bit, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((cell, instance, pin, bit))


def follow(fanout, start, outputs, on_slice_pin=None):
    """SI pins reached from net start, and the problems met on the way."""
    reached = []
    problems = []
    seen = set()
    pending = [start]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            problems.append(f"{start} reaches the output port {net}")
        pending.extend(fanout.assigns.get(net, []))
        for cell, instance, pin, bit in fanout.loads.get(net, []):
            pins = fanout.module.instances[instance][1]
            if FLOP.match(cell) and pin == "SI":
                reached.append(f"{instance}/SI")
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                pending.extend(pins["Y"])
            elif on_slice_pin is not None and cell == "vpk_slice":
                if pin == "scan_in":
                    inner, inner_problems = on_slice_pin(bit)
                    reached.extend(f"{instance}/{sink}" for sink in inner)
                    problems.extend(f"{start}: {instance}: {problem}" for problem in inner_problems)
                else:
                    problems.append(f"{start} reaches {instance} pin {pin}[{bit}]")
            else:
                problems.append(f"{start} reaches {cell} {instance} pin {pin}")
    if not reached:
        problems.append(f"{start} reaches no scan flop's SI pin")
    return reached, problems


def main():
    parser = argparse.ArgumentParser(description="Prove that the scan inputs reach only scan flops' SI pins.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    args = parser.parse_args()
    try:
        slice_ports = port_directions(args.slice_netlist, "vpk_slice")
        top_ports = port_directions(args.top_netlist, "vpk_top")
        slice_outputs = {re.sub(r"\[\d+\]$", "", p) for p, d in slice_ports.items() if d == "output"}
        part = Module(args.slice_netlist, "vpk_slice")
        top = Module(args.top_netlist, "vpk_top")
        part_fanout = Fanout(part, {})
        top_fanout = Fanout(top, {"vpk_slice": slice_outputs})
    except (ChainError, OSError, ValueError) as error:
        print(f"SCAN PORTS FAIL: {error}")
        return 1

    slice_inputs = sorted((p for p, d in slice_ports.items() if p.startswith("scan_in[") and d == "input"),
                          key=lambda p: int(p[8:-1]))
    top_inputs = sorted((p for p, d in top_ports.items() if p.startswith("scan_in[") and d == "input"),
                        key=lambda p: int(p[8:-1]))
    if not slice_inputs or not top_inputs:
        print("SCAN PORTS FAIL: a netlist declares no scan_in port")
        return 1
    slice_outputs_bits = {p for p, d in slice_ports.items() if d == "output"}
    top_outputs_bits = {p for p, d in top_ports.items() if d == "output"}

    inside = {}

    def on_slice_pin(bit):
        if bit not in inside:
            inside[bit] = follow(part_fanout, f"scan_in[{bit}]", slice_outputs_bits)
        return inside[bit]

    problems = []
    sinks = 0
    for port in slice_inputs:
        reached, found = on_slice_pin(int(port[8:-1]))
        problems.extend(f"vpk_slice: {problem}" for problem in found)
    for port in top_inputs:
        reached, found = follow(top_fanout, port, top_outputs_bits, on_slice_pin)
        sinks += len(reached)
        problems.extend(f"vpk_top: {problem}" for problem in found)
    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"SCAN PORTS FAIL: {len(problems)} loads of scan inputs that are not scan flops' SI pins")
        return 1
    print(f"SCAN PORTS PASS: {len(top_inputs)} top scan inputs reach {sinks} SI pins and nothing else, "
          f"through the slices' {len(slice_inputs)} scan inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
