#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCRIPT = "checks/scan_chain_list.py"
LIMIT = 1000
SLICE_INSTANCE = "gen_slice[{}].u_slice"
FLOP = re.compile(r"SDFH")
# buffers and the delay cells that hold repair may use
BUFFER = re.compile(r"(BUFx|HB[0-9]xp67)")
INVERTER = re.compile(r"INVx")


class ChainError(Exception):
    pass


def package_sizes(path):
    text = Path(path).read_text()
    sizes = {}
    for name in ("NUM_SLICES", "SPINE_CHAINS", "SLICE_CHAINS"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if not match:
            raise ChainError(f"{path} has no {name}")
        sizes[name] = int(match.group(1))
    return sizes


def read_chains(path, expected):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise ChainError(f"{path}:{number}: not 'CHAIN INSTANCE'")
        # the layout escapes brackets that are part of a flattened name
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if sorted(chains) != list(range(expected)):
        raise ChainError(f"{path} has chains {sorted(chains)}, not 0 to {expected - 1}")
    for chain, flops in chains.items():
        if len(flops) > LIMIT:
            raise ChainError(f"{path}: chain {chain} has {len(flops)} flops, over {LIMIT}")
    every = [flop for flops in chains.values() for flop in flops]
    if len(set(every)) != len(every):
        raise ChainError(f"{path} lists a flop twice")
    return chains


def top_chains(sizes, spine, slice_chains):
    chains = {}
    for chain in range(sizes["SPINE_CHAINS"]):
        chains[chain] = list(spine[chain])
    for index in range(sizes["NUM_SLICES"]):
        instance = SLICE_INSTANCE.format(index)
        for local in range(sizes["SLICE_CHAINS"]):
            chain = sizes["SPINE_CHAINS"] + sizes["SLICE_CHAINS"] * index + local
            chains[chain] = [f"{instance}/{flop}" for flop in slice_chains[local]]
    return chains


# netlist reading

def identifier(token):
    return token[1:] if token.startswith("\\") else token


def bits(expression):
    """Nets of a connection, least significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        tokens = re.findall(r"\\\S+|[^\s{},]+", expression[1:-1])
        return [identifier(token) for token in reversed(tokens)]
    return [identifier(expression)] if expression else []


class Module:
    def __init__(self, path, name):
        text = Path(path).read_text()
        start = re.search(r"^module\s+%s\b" % re.escape(name), text, re.M)
        if not start:
            raise ChainError(f"{path} has no module {name}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.name = name
        self.drivers = {}
        self.instances = {}
        self.flops = 0
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("(", "input", "output", "wire")):
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=")
                self.drivers[identifier(target.strip())] = ("assign", None, {"A": identifier(source.strip())})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ChainError(f"{path}: cannot read '{statement[:80]}'")
            cell, instance, connections = match.group(1), identifier(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                pins[pin] = bits(expression)
            self.instances[instance] = (cell, pins)
            if FLOP.match(cell):
                self.flops += 1
            for pin, nets in pins.items():
                if pin in ("Y", "QN") or pin == "scan_out":
                    for bit, net in enumerate(nets):
                        self.drivers[net] = (cell, instance, pin, bit)

    def trace(self, start, stop, enter=None):
        """Flops met from net start back to net stop, in shift order, and the inverters."""
        flops = []
        inverters = 0
        net = start
        while net != stop:
            if len(flops) > 2 * LIMIT:
                raise ChainError(f"{self.name}: chain from {start} loops")
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"{self.name}: net {net} on the chain from {start} has no driver")
            cell = driver[0]
            if cell == "assign":
                net = driver[2]["A"]
                continue
            instance, pin, bit = driver[1], driver[2], driver[3]
            pins = self.instances[instance][1]
            if FLOP.match(cell):
                flops.append(instance)
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inverters += 1
                net = pins["A"][0]
            elif pin == "scan_out" and enter is not None:
                inner, inner_inverters = enter(bit)
                flops.extend(f"{instance}/{flop}" for flop in reversed(inner))
                inverters += inner_inverters
                net = pins["scan_in"][bit]
            else:
                raise ChainError(f"{self.name}: {cell} {instance} drives the chain from {start}")
        return list(reversed(flops)), inverters


def cross_check(sizes, chains, top_path, slice_path):
    top = Module(top_path, "vpk_top")
    part = Module(slice_path, "vpk_slice")
    slice_traces = {}

    def enter(bit):
        if bit not in slice_traces:
            slice_traces[bit] = part.trace(f"scan_out[{bit}]", f"scan_in[{bit}]")
        return slice_traces[bit]

    problems = []
    for chain, listed in chains.items():
        try:
            traced, inverters = top.trace(f"scan_out[{chain}]", f"scan_in[{chain}]", enter)
        except ChainError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        # repair may buffer a chain with pairs of inverters
        if inverters % 2:
            problems.append(f"chain {chain}: an odd number of inverters ({inverters}) between its flops")
        if traced != listed:
            position = next((index for index, (a, b) in enumerate(zip(traced, listed)) if a != b),
                            min(len(traced), len(listed)))
            problems.append(f"chain {chain}: the netlist has {len(traced)} flops, the list {len(listed)}, "
                            f"first difference at position {position}")
    instances = sum(1 for cell, _ in top.instances.values() if cell == "vpk_slice")
    if instances != sizes["NUM_SLICES"]:
        problems.append(f"the top netlist has {instances} slices, not {sizes['NUM_SLICES']}")
    stitched = sum(len(flops) for flops in chains.values())
    present = top.flops + instances * part.flops
    if stitched != present:
        problems.append(f"the netlists hold {present} scan flops, the chains {stitched}")
    return problems


def write_list(path, chains, sources):
    lines = [
        f"# generated by {SCRIPT} from {sources[0]} and {sources[1]}; do not edit",
        "# scan_en high shifts every chain; each flop inverts (QN drives the next SI)",
        "# flops are listed from scan_in to scan_out as CHAIN POSITION INSTANCE, with / between hierarchy levels",
        f"# {len(chains)} chains, {sum(len(flops) for flops in chains.values())} flops",
    ]
    for chain in sorted(chains):
        flops = chains[chain]
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] length {len(flops)}")
        lines.extend(f"{chain} {position} {flop}" for position, flop in enumerate(flops))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the top's scan chain list from the layout's chain lists.")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--package", default="rtl/vpk_pkg.sv")
    parser.add_argument("--top-netlist", help="trace every chain here and in --slice-netlist, and compare")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # a failed run leaves no list behind
    Path(args.out).unlink(missing_ok=True)
    try:
        sizes = package_sizes(args.package)
        spine = read_chains(args.top_chains, sizes["SPINE_CHAINS"])
        slice_chains = read_chains(args.slice_chains, sizes["SLICE_CHAINS"])
        chains = top_chains(sizes, spine, slice_chains)
        problems = []
        if args.top_netlist or args.slice_netlist:
            if not (args.top_netlist and args.slice_netlist):
                raise ChainError("the cross-check needs both netlists")
            problems = cross_check(sizes, chains, args.top_netlist, args.slice_netlist)
    except (ChainError, OSError) as error:
        print(f"SCAN CHAIN LIST FAIL: {error}")
        return 1

    lengths = [len(flops) for flops in chains.values()]
    summary = (f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    if problems:
        for problem in problems[:20]:
            print(problem)
        print(f"SCAN CHAIN LIST FAIL: {len(problems)} problems against the netlists, {summary}")
        return 1
    write_list(args.out, chains, (args.top_chains, args.slice_chains))
    checked = "traced in the netlists" if args.top_netlist else "not traced in a netlist"
    print(f"SCAN CHAIN LIST PASS: {summary}, {checked}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
