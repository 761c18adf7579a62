#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TIMEOUT = 600
MONITOR_MACRO = re.compile(r"^mbist (\d+) macro (\S+) first (-?\d+) last (-?\d+)$")
MONITOR_DONE = re.compile(r"^mbist (\d+) done in cycle (\d+), fail bits 0x([0-9a-fA-F]+)$")
REPORTED = re.compile(r"^memory test reported fail bits 0x([0-9a-fA-F]+)$")


class CheckError(Exception):
    pass


def read_list(path):
    rows = {}
    length = None
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "length":
            length = int(fields[1])
        elif fields[0] == "bit":
            header = fields
        elif header is None:
            raise CheckError(f"{path}:{number}: a row before the column names")
        else:
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            for key in ("bit", "slice", "step", "first", "last"):
                row[key] = int(row[key])
            # the bench names hierarchy levels with dots, the netlists with a slash between the levels
            path_name = row["instance"].replace("/", ".")
            if path_name in rows:
                raise CheckError(f"{path}:{number}: {row['instance']} listed twice")
            rows[path_name] = row
    if length is None or header is None or not rows:
        raise CheckError(f"{path} has no length, column names or rows")
    return rows, length


def simulate(command, plusargs, log):
    try:
        result = subprocess.run(shlex.split(command) + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        Path(log).write_text(f"stopped after {TIMEOUT} s\n")
        return None, []
    except OSError as error:
        Path(log).write_text(f"did not start: {error}\n")
        return None, []
    Path(log).write_text(result.stdout)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
    return passed, lines


def check_clean(command, rows, length, work):
    log = work / "mbist.log"
    passed, lines = simulate(command, ["+test=mbist"], log)
    if not passed:
        return [f"test=mbist did not end in BENCH PASS (see {log})"], 0

    problems = []
    tests = {}
    for line in lines:
        macro = MONITOR_MACRO.match(line)
        done = MONITOR_DONE.match(line)
        if macro:
            tests.setdefault(int(macro.group(1)), {})[macro.group(2)] = (int(macro.group(3)), int(macro.group(4)))
        elif done:
            test = int(done.group(1))
            if int(done.group(2)) != length:
                problems.append(f"test {test}: done in cycle {done.group(2)}, the list's length is {length}")
            if int(done.group(3), 16):
                problems.append(f"test {test}: fail bits 0x{done.group(3)} without a fault")
    if not tests:
        return [f"test=mbist printed no macro (see {log})"], 0

    for test, seen in sorted(tests.items()):
        for name in sorted(set(rows) - set(seen)):
            problems.append(f"test {test}: {name} is listed but not in the bench")
        for name in sorted(set(seen) - set(rows)):
            problems.append(f"test {test}: {name} is in the bench but not listed")
        for name in sorted(set(seen) & set(rows)):
            row = rows[name]
            if seen[name] != (row["first"], row["last"]):
                problems.append(f"test {test}: {row['instance']} takes its test in cycles {seen[name][0]} to "
                                f"{seen[name][1]}, listed {row['first']} to {row['last']}")
    return problems, len(tests)


def check_fault(command, name, row, work):
    log = work / f"fault_bit{row['bit']}.log"
    passed, lines = simulate(command, ["+test=mbist_fault", f"+macro_fault={name}", f"+fault_bit={row['bit']}"], log)
    reported = [int(match.group(1), 16) for match in map(REPORTED.match, lines) if match]
    expected = 1 << row["bit"]
    if passed and reported == [expected]:
        return None
    seen = ", ".join(f"0x{value:010x}" for value in reported) or "none"
    return (f"fault in {row['instance']}: fail bits {seen}, listed bit {row['bit']} (0x{expected:010x})"
            f"{'' if passed else ', bench failed'} (see {log})")


def main():
    parser = argparse.ArgumentParser(description="Hold the macro test-order list against the bench's memory-test runs.")
    parser.add_argument("--list", required=True)
    parser.add_argument("--sim", required=True, help="the simulator command that runs the bench, without plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        rows, length = read_list(args.list)
    except (CheckError, OSError, ValueError) as error:
        print(f"MACRO TEST ORDER CHECK FAIL: cannot read the list, {error}")
        return 1

    problems, tests = check_clean(args.sim, rows, length, work)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        faults = list(pool.map(lambda item: check_fault(args.sim, item[0], item[1], work), sorted(rows.items())))
    problems += [fault for fault in faults if fault]

    summary = (f"{len(rows)} macros, cycles and length checked in {tests} fault-free tests, "
               f"each macro's fail bit in its own fault run")
    if problems:
        for problem in problems[:40]:
            print(problem)
        print(f"MACRO TEST ORDER CHECK FAIL: {len(problems)} problems, {summary}")
        return 1
    steps = sorted({(row["step"], row["first"], row["last"]) for row in rows.values()})
    for step, first, last in steps:
        count = sum(1 for row in rows.values() if row["step"] == step)
        print(f"step {step}: {count} macros, cycles {first} to {last}")
    print(f"MACRO TEST ORDER CHECK PASS: {summary}, length {length}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
