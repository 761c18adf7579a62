#!/usr/bin/env python3
import argparse
import csv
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
    traces = {}
    for chain, listed in chains.items():
        try:
            traced, inverters = top.trace(f"scan_out[{chain}]", f"scan_in[{chain}]", enter)
        except ChainError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        traces[chain] = traced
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
    slices = sorted(name for name, (cell, _) in top.instances.items() if cell == "vpk_slice")
    return problems, traces, slices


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


# slice placement in the layout

def slice_placements(path):
    """Origin (um) and orientation of every vpk_slice component, and the die's width (um)."""
    placements = {}
    units = 1000
    width = None
    statement = ""
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                fields = line.split()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(fields[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    width = (max(numbers[0::2]) - min(numbers[0::2])) / units
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[2] != "vpk_slice":
                continue
            match = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(fields))
            if not match:
                raise ChainError(f"{path}: slice {fields[1]} is not placed")
            placements[fields[1].replace("\\", "")] = (int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
    if not inside:
        raise ChainError(f"{path} has no COMPONENTS section")
    if width is None:
        raise ChainError(f"{path} has no DIEAREA")
    return placements, width


# the left column is mirrored about the y axis (MY, FN in DEF) so that every slice faces the spine column
COLUMN_ORIENTATION = {"left": "FN", "right": "N"}


def slice_columns(placements, slices, count):
    problems = []
    for name in sorted(set(slices) - set(placements)):
        problems.append(f"slice {name} of the netlist is not in the layout")
    for name in sorted(set(placements) - set(slices)):
        problems.append(f"slice {name} of the layout is not in the netlist")
    columns = sorted({x for x, _, _ in placements.values()})
    if len(columns) != 2:
        problems.append(f"the slices stand in {len(columns)} columns, not 2")
        return {}, problems
    rows = {}
    for name, (x, y, orientation) in placements.items():
        column = "left" if x == columns[0] else "right"
        rows[name] = (column, x, y, orientation)
        if orientation != COLUMN_ORIENTATION[column]:
            problems.append(f"slice {name} in the {column} column is placed {orientation}, "
                            f"not {COLUMN_ORIENTATION[column]}")
    for column in COLUMN_ORIENTATION:
        held = sum(1 for row in rows.values() if row[0] == column)
        if held != count // 2:
            problems.append(f"the {column} column holds {held} slices, not {count // 2}")
    return rows, problems


def partitions(sizes, traces):
    """Partition of each chain from its flops, held to chain 16+8s+c being chain c of slice s."""
    names = {}
    problems = []
    for chain, flops in traces.items():
        owners = {flop.split("/", 1)[0] if "/" in flop else "" for flop in flops}
        if chain < sizes["SPINE_CHAINS"]:
            expected = ""
        else:
            expected = SLICE_INSTANCE.format((chain - sizes["SPINE_CHAINS"]) // sizes["SLICE_CHAINS"])
        if owners != {expected}:
            problems.append(f"chain {chain}: flops of {sorted(owner or 'the spine' for owner in owners)}, "
                            f"not of {expected or 'the spine'} alone")
        names[chain] = expected
    return names, problems


def write_handoff(csv_path, rst_path, sizes, traces, owners, columns, sources):
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "partition", "instance", "orientation", "length",
                         "position", "flop"])
        for chain in sorted(traces):
            owner = owners[chain]
            partition = "spine" if not owner else f"slice {owner_number(owner)}"
            orientation = columns[owner][3] if owner else ""
            for position, flop in enumerate(traces[chain]):
                writer.writerow([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", partition, owner, orientation,
                                 len(traces[chain]), position, flop])

    lengths = [len(flops) for flops in traces.values()]
    lines = [
        "vpk_top scan chains",
        "===================",
        "",
        f"Generated by {SCRIPT}; do not edit.",
        "Each chain is traced in the final netlists from its scan_out port back to its scan_in port, and held against",
        "the layout's chain lists and the slices' placement in the top's layout.",
        f"The {len(traces)} chains hold {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain.",
        "Every chain shifts with scan_en high, and every flop inverts (QN drives the next SI).",
        f"The flops of each chain, from scan_in to scan_out, are listed in {Path(csv_path).name}.",
        "",
    ]
    lines += simple_table([("Source", "File"), ("top netlist", sources[0]), ("slice netlist", sources[1]),
                           ("top layout", sources[2])])
    lines += [
        "",
        "Slices",
        "------",
        "",
        "The eight slices are instances of one hard macro with one netlist, so the flops of a slice's chain shift in",
        "the vpk_slice netlist's order in both orientations.",
        "The left column is placed mirrored (FN) so that every slice faces the spine column, and the right column",
        "unmirrored (N).",
        "",
    ]
    table = [("Instance", "Column", "Orientation", "Origin (um)", "Chains", "Order through the slice")]
    for owner in sorted({owner for owner in owners.values() if owner}, key=owner_number):
        column, x, y, orientation = columns[owner]
        chains = sorted(chain for chain, name in owners.items() if name == owner)
        table.append((owner, column, orientation, f"{x:.3f}, {y:.3f}", f"{chains[0]} to {chains[-1]}",
                      "vpk_slice netlist"))
    lines += simple_table(table) + ["", "Chains", "------", ""]
    table = [("Chain", "Scan in", "Scan out", "Partition", "Slice chain", "Length", "First flop", "Last flop")]
    for chain in sorted(traces):
        owner = owners[chain]
        partition = f"slice {owner_number(owner)} ({columns[owner][3]})" if owner else "spine"
        local = str((chain - sizes["SPINE_CHAINS"]) % sizes["SLICE_CHAINS"]) if owner else ""
        ends = [flop.split("/", 1)[-1] for flop in (traces[chain][0], traces[chain][-1])]
        table.append((str(chain), f"scan_in[{chain}]", f"scan_out[{chain}]", partition, local,
                      str(len(traces[chain])), ends[0], ends[1]))
    lines += simple_table(table)
    lines += ["", "A slice's first and last flops are named within the slice."]
    Path(rst_path).write_text("\n".join(lines) + "\n")


def owner_number(owner):
    return int(re.search(r"\[(\d+)\]", owner).group(1))


def simple_table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Write the top's scan chain list from the layout's chain lists.")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--package", default="rtl/vpk_pkg.sv")
    parser.add_argument("--top-netlist", help="trace every chain here and in --slice-netlist, and compare")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-def", help="the top's layout, for the slices' orientations in the hand-off form")
    parser.add_argument("--csv", help="hand-off form: every flop of every chain, traced in the netlists")
    parser.add_argument("--rst", help="hand-off form: the chains and the slices' orientations")
    args = parser.parse_args()

    # a failed run leaves no list behind
    outputs = [output for output in (args.out, args.csv, args.rst) if output]
    for output in outputs:
        Path(output).unlink(missing_ok=True)
    handoff = bool(args.csv or args.rst)
    try:
        if handoff and not (args.csv and args.rst and args.top_def and args.top_netlist):
            raise ChainError("the hand-off form needs --csv, --rst, --top-def and both netlists")
        sizes = package_sizes(args.package)
        spine = read_chains(args.top_chains, sizes["SPINE_CHAINS"])
        slice_chains = read_chains(args.slice_chains, sizes["SLICE_CHAINS"])
        chains = top_chains(sizes, spine, slice_chains)
        problems = []
        if args.top_netlist or args.slice_netlist:
            if not (args.top_netlist and args.slice_netlist):
                raise ChainError("the cross-check needs both netlists")
            problems, traces, slices = cross_check(sizes, chains, args.top_netlist, args.slice_netlist)
        if handoff:
            owners, owner_problems = partitions(sizes, traces)
            placements, _ = slice_placements(args.top_def)
            columns, column_problems = slice_columns(placements, slices, sizes["NUM_SLICES"])
            problems += owner_problems + column_problems
    except (ChainError, OSError) as error:
        print(f"SCAN CHAIN LIST FAIL: {error}")
        return 1

    lengths = [len(flops) for flops in chains.values()]
    summary = (f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    if problems:
        for problem in problems[:20]:
            print(problem)
        against = "the netlists and the layout" if handoff else "the netlists"
        print(f"SCAN CHAIN LIST FAIL: {len(problems)} problems against {against}, {summary}")
        return 1
    write_list(args.out, chains, (args.top_chains, args.slice_chains))
    checked = "traced in the netlists" if args.top_netlist else "not traced in a netlist"
    if handoff:
        write_handoff(args.csv, args.rst, sizes, traces, owners, columns,
                      (args.top_netlist, args.slice_netlist, args.top_def))
        flipped = sum(1 for column in columns.values() if column[3] == COLUMN_ORIENTATION["left"])
        checked += f", {flipped} slices FN and {len(columns) - flipped} N in the layout"
    print(f"SCAN CHAIN LIST PASS: {summary}, {checked}, written to {', '.join(outputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
