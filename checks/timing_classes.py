#!/usr/bin/env python3
"""Worst setup and hold slack of each path class of the top, from a sign-off run's timing folder."""
import argparse
import re
import sys
from pathlib import Path

NORTH_INPUTS = re.compile(r"^(req_valid|req_config|req_lane_valid|req_lane_index|req_lane_value|rsp_ready)(\[|$)")

# class name, test on (start, end)
CLASSES = [
    ("request inputs", lambda start, end: bool(NORTH_INPUTS.match(start))),
    ("reset input", lambda start, end: start == "rst_n"),
    ("accept stage, inside", lambda start, end: end.startswith("u_accept.") and not NORTH_INPUTS.match(start)
     and start != "rst_n"),
    ("accept to compare", lambda start, end: start.startswith("u_accept.") and end.startswith("u_compare.")),
    # the dispatch registers load through multiplexers in place of the first design's clock gates
    ("dispatch registers", lambda start, end: end.startswith("u_dispatch.")),
    ("clock gate enables", lambda start, end: end.endswith("/ENA")),
    ("scan ports", lambda start, end: start.startswith(("scan_in[", "scan_en")) or end.startswith("scan_out[")),
    ("L2 outputs", lambda start, end: end.startswith("l2_")),
    ("slice outputs", lambda start, end: start.startswith("gen_slice[")),
    ("slice inputs", lambda start, end: end.startswith("gen_slice[")),
    ("all", lambda start, end: True),
]


def read_slacks(path):
    if not path.is_file():
        raise SystemExit(f"{path}: missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise SystemExit(f"{path}:{number}: unparsed slack line")
        rows.append((fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"{path}: no slack lines")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder of the top (MODE/CORNER/sta.tsv)")
    parser.add_argument("--modes", default="func mbist shift")
    parser.add_argument("--paths", type=int, default=0, help="also list this many worst ends of each class")
    args = parser.parse_args()

    print(f"{'class':24} {'mode':6} {'setup SS ps':>11}  {'worst setup end':44} {'hold FF ps':>10}  worst hold end")
    for mode in args.modes.split():
        setup = read_slacks(Path(args.timing) / mode / "SS" / "sta.tsv")
        hold = read_slacks(Path(args.timing) / mode / "FF" / "sta.tsv")
        for name, test in CLASSES:
            worst_setup = min(((slack, end) for side, slack, end, start in setup if side == "max" and test(start, end)),
                              default=None)
            worst_hold = min(((slack, end) for side, slack, end, start in hold if side == "min" and test(start, end)),
                             default=None)
            if worst_setup is None or worst_hold is None:
                print(f"{name:24} {mode:6} no paths")
                continue
            print(f"{name:24} {mode:6} {worst_setup[0]:11.1f}  {worst_setup[1][:44]:44} {worst_hold[0]:10.1f}  {worst_hold[1]}")
            for side, rows, corner in (("max", setup, "SS"), ("min", hold, "FF")):
                ends = sorted((slack, end, start) for kind, slack, end, start in rows if kind == side and test(start, end))
                for slack, end, start in ends[:args.paths]:
                    print(f"    {'setup' if side == 'max' else 'hold'} {corner} {slack:8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
