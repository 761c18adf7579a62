#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SCRIPT = "checks/macro_test_order.py"

# March C- operations per address in each element: w0; r0 w1; r1 w0; r0 w1; r1 w0; r0
MARCH = (1, 2, 2, 2, 2, 1)

# registered hops from the controller's state to a macro's pins
# Each is looked for in the RTL, so that a change to the command path stops the list instead of
# shifting every cycle in it.
COMMAND_PATH = (
    ("rtl/vpk_mbist_controller.sv", r"mbist_valid\s*<=\s*state\s*==\s*RUN\s*;", "the controller's command register"),
    ("rtl/vpk_spine_row.sv", r"slice_mbist_valid\s*<=\s*mbist_valid\s*;", "the row's transport register"),
    ("rtl/vpk_slice.sv", r"port_mbist_valid\s*<=\s*mbist_valid\s*;", "the slice's port register"),
)

# fail bit of each macro within its slice, and the slices' bits within the results register
FAIL_WIRING = (
    ("rtl/vpk_slice.sv", r"\.fail\s*\(\s*mbist_fail\[word\]\s*\)", "data macro w drives the slice's fail bit w"),
    ("rtl/vpk_slice.sv", r"\.fail\s*\(\s*mbist_fail\[WORDS\]\s*\)", "the tag macro drives the slice's fail bit WORDS"),
    ("rtl/vpk_top.sv", r"\.mbist_fail\s*\(\s*mbist_fail\[FIRST\s*\*\s*MACROS_PER_SLICE\s*\+:\s*2\s*\*\s*MACROS_PER_SLICE\]\s*\)",
     "row r drives bits from 2r x MACROS_PER_SLICE"),
    ("rtl/vpk_top.sv", r"\.slice_mbist_fail\s*\(\s*slice_mbist_fail\[FIRST\s*\+:\s*2\]\s*\)", "row r takes slices 2r and 2r+1"),
    ("rtl/vpk_top.sv", r"\.mbist_fail\s*\(\s*slice_mbist_fail\[s\]\s*\)", "slice s drives slice_mbist_fail[s]"),
)

DATA_MACRO = re.compile(r"^g_data\[(\d+)\]\.u_ram\.u_macro$")
TAG_MACRO = re.compile(r"^u_tag_ram\.u_macro$")
SLICE_INSTANCE = re.compile(r"^gen_slice\[(\d+)\]\.u_slice$")


class ListError(Exception):
    pass


def source(rtl, name):
    path = Path(rtl) / Path(name).name
    try:
        return path.read_text()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")


def require(rtl, name, pattern, what):
    if not re.search(pattern, source(rtl, name)):
        raise ListError(f"{name} no longer shows {what}; the list's model of the RTL must be revised")


def parameters(text, names, known):
    values = dict(known)
    for name in names:
        match = re.search(r"localparam\s+(?:int|logic\s*\[[^]]*\])\s+%s\s*=\s*([^;]+);" % name, text)
        if not match:
            raise ListError(f"no localparam {name}")
        expression = match.group(1).strip()
        if expression == "'1":
            values[name] = "'1"
            continue
        expression = re.sub(r"\$clog2\s*\(", "clog2(", expression)
        expression = re.sub(r"\b\w+'\(", "(", expression)
        expression = expression.replace("/", "//")
        try:
            values[name] = eval(expression, {"__builtins__": {}, "clog2": lambda n: math.ceil(math.log2(n))}, values)
        except Exception:
            raise ListError(f"cannot evaluate {name} = {match.group(1).strip()}")
    return values


# netlist instances

def instances(path, cells):
    text = Path(path).read_text()
    found = []
    for match in re.finditer(r"^\s*(%s)\s+(\\\S+|\w+)\s*\(" % "|".join(map(re.escape, cells)), text, re.M):
        name = match.group(2)
        found.append((match.group(1), name[1:] if name.startswith("\\") else name))
    return found


def macro_cells(rtl):
    cells = []
    for name in ("rtl/vpk_ram_data.sv", "rtl/vpk_ram_tag.sv"):
        match = re.search(r"^\s*(\w+)\s+u_macro\s*\(", source(rtl, name), re.M)
        if not match:
            raise ListError(f"{name} instantiates no u_macro")
        cells.append(match.group(1))
    return cells


def build_list(rtl, top_netlist, slice_netlist):
    for name, pattern, what in COMMAND_PATH + FAIL_WIRING:
        require(rtl, name, pattern, what)
    sizes = parameters(source(rtl, "rtl/vpk_pkg.sv"),
                       ("NUM_SLICES", "WORD_BITS", "WORDS", "SET_BITS", "SETS", "DATA_ADDR_WIDTH", "MACROS_PER_SLICE"), {})
    sizes = parameters(source(rtl, "rtl/vpk_mbist_controller.sv"),
                       ("DATA_LAST", "TAG_LAST", "LAST_ELEMENT", "SETTLE_CYCLES", "DRAIN_CYCLES", "RELEASE_CYCLES"), sizes)
    if sizes["LAST_ELEMENT"] != len(MARCH) - 1:
        raise ListError(f"the controller runs {sizes['LAST_ELEMENT'] + 1} March elements, the list counts {len(MARCH)}")
    if sizes["MACROS_PER_SLICE"] != sizes["WORDS"] + 1:
        raise ListError("MACROS_PER_SLICE is not one tag macro and WORDS data macros")

    # cycle 0 takes the start, and the first operation leaves the controller after the settle cycles
    data_words = 1 << sizes["DATA_ADDR_WIDTH"] if sizes["DATA_LAST"] == "'1" else sizes["DATA_LAST"] + 1
    tag_words = sizes["TAG_LAST"] + 1
    first = sizes["SETTLE_CYCLES"] + 1 + len(COMMAND_PATH)
    data_operations = sum(MARCH) * data_words
    tag_operations = sum(MARCH) * tag_words
    steps = {
        "data": (1, first, first + data_operations - 1),
        "tag": (2, first + data_operations, first + data_operations + tag_operations - 1),
    }
    length = sizes["SETTLE_CYCLES"] + data_operations + tag_operations + sizes["DRAIN_CYCLES"] + sizes["RELEASE_CYCLES"] + 1

    cells = macro_cells(rtl)
    slices = {}
    for _, name in instances(top_netlist, ["vpk_slice"]):
        match = SLICE_INSTANCE.match(name)
        if not match:
            raise ListError(f"{top_netlist}: slice instance {name} has no slice number")
        slices[int(match.group(1))] = name
    if sorted(slices) != list(range(sizes["NUM_SLICES"])):
        raise ListError(f"{top_netlist} has slices {sorted(slices)}, not 0 to {sizes['NUM_SLICES'] - 1}")

    roles = {}
    for cell, name in instances(slice_netlist, cells):
        data = DATA_MACRO.match(name)
        if data and cell == cells[0] and int(data.group(1)) < sizes["WORDS"]:
            roles[name] = int(data.group(1))
        elif TAG_MACRO.match(name) and cell == cells[1]:
            roles[name] = sizes["WORDS"]
        else:
            raise ListError(f"{slice_netlist}: {cell} {name} is neither a data word nor the tag macro")
    if sorted(roles.values()) != list(range(sizes["MACROS_PER_SLICE"])):
        raise ListError(f"{slice_netlist} holds macros {sorted(roles.values())}, not 0 to {sizes['MACROS_PER_SLICE'] - 1}")

    rows = []
    for number, instance in sorted(slices.items()):
        for macro, position in sorted(roles.items(), key=lambda item: item[1]):
            role = "tag" if position == sizes["WORDS"] else f"data{position}"
            step, start, end = steps["tag" if role == "tag" else "data"]
            rows.append({
                "bit": sizes["MACROS_PER_SLICE"] * number + position,
                "instance": f"{instance}/{macro}",
                "cell": cells[1] if role == "tag" else cells[0],
                "slice": number,
                "role": role,
                "step": step,
                "first": start,
                "last": end,
            })
    return sorted(rows, key=lambda row: row["bit"]), length


def write_list(path, rows, length, sources):
    lines = [
        f"# generated by {SCRIPT} from the RTL, {sources[0]} and {sources[1]}; do not edit",
        "# one row per macro in the bit order of the MBIST results register (rsp_data[39:0] of the test's response)",
        "# cycle 0 is the edge at which the MBIST controller takes the start, and the test's length in the response",
        f"# counts the same cycles ({length})",
        "# step 1 runs March C- on every data macro together, then step 2 on every tag macro together",
        "# first and last are the cycles in which the macro's pins take its first and its last test operation",
        f"length {length}",
        "bit instance cell slice role step first last",
    ]
    for row in rows:
        lines.append(" ".join(str(row[key]) for key in ("bit", "instance", "cell", "slice", "role", "step", "first", "last")))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the MBIST test order of the macros from the RTL and the final netlists.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    Path(args.out).unlink(missing_ok=True)
    try:
        rows, length = build_list(args.rtl, args.top_netlist, args.slice_netlist)
    except (ListError, OSError) as error:
        print(f"MACRO TEST ORDER FAIL: {error}")
        return 1
    write_list(args.out, rows, length, (args.top_netlist, args.slice_netlist))
    tags = sum(1 for row in rows if row["role"] == "tag")
    print(f"MACRO TEST ORDER written: {len(rows)} macros ({len(rows) - tags} data, {tags} tag), "
          f"length {length} cycles, to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
