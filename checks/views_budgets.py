#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict

DELAY = re.compile(r'^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)'
                   r'(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$')
MULTICYCLE = re.compile(r'^set_multicycle_path -setup\s+-(from|to) \[list (.*)\] (\d+)$')
PERIOD = re.compile(r'^create_clock -name (\S+) -period ([0-9.]+)')
PORT = re.compile(r'\[get_ports \{([^}]+)\}\]')


def read_mode(path):
    with open(path) as file:
        text = file.read().replace('\\\n', ' ')
    delays = {}
    cycles = {}
    period = None
    references = set()
    for line in text.splitlines():
        line = ' '.join(line.split())
        match = DELAY.match(line)
        if match:
            direction, value, _clock, side, reference, port = match.groups()
            delays[(port, side)] = (direction, float(value))
            if reference:
                references.add(reference)
            continue
        match = MULTICYCLE.match(line)
        if match:
            for port in PORT.findall(match.group(2)):
                cycles[port] = int(match.group(3))
            continue
        match = PERIOD.match(line)
        if match:
            period = float(match.group(2))
    if not delays or period is None:
        sys.exit(f'{path}: no port delays or no clock period')
    return period, delays, cycles, references


def bus(port):
    match = re.match(r'^(.*)\[(\d+)\]$', port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('modes', nargs='+', help='MODE=SDC')
    args = parser.parse_args()

    modes = OrderedDict(item.split('=', 1) for item in args.modes)
    read = {mode: read_mode(path) for mode, path in modes.items()}
    ports = sorted({port for _, delays, _, _ in read.values() for port, _ in delays})

    # ports of one bus with the same budgets in every mode share a row
    rows = OrderedDict()
    for port in ports:
        name, bit = bus(port)
        direction = None
        cells = []
        for mode, (period, delays, cycles, _) in read.items():
            values = []
            for side in ('max', 'min'):
                if (port, side) not in delays:
                    values.append('-')
                    continue
                direction, value = delays[(port, side)]
                values.append(f'{value:g}')
            cell = ' / '.join(values)
            if port in cycles:
                cell += f' ({cycles[port]} cycles)'
            cells.append(cell)
        key = (name, direction, tuple(cells))
        rows.setdefault(key, []).append(bit)

    header = ['Ports', 'Direction'] + [f'{mode}, max / min (ps)' for mode in modes]
    table = []
    for (name, direction, cells), bits in rows.items():
        if bits == [None]:
            label = name
        else:
            bits = sorted(bits)
            label = f'{name}[{bits[-1]}:{bits[0]}]' if bits == list(range(bits[0], bits[-1] + 1)) \
                else f'{name}[{",".join(map(str, bits))}]'
        table.append([label, direction or '-'] + list(cells))
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    with open(args.out, 'w') as out:
        out.write('vpk_slice port budgets\n\n')
        out.write('Delays outside the slice, counted from the mean clock arrival at its registers '
                  '(each mode names its reference register below); a minimum output delay below 0 '
                  'is the hold that the outside asks of an output.\n\n')
        for mode, (period, _, _, references) in read.items():
            out.write(f'{mode}: clock period {period:g} ps, reference {", ".join(sorted(references)) or "the clock edge"}\n')
        out.write('\n' + rule + '\n')
        out.write('  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + '\n')
        out.write(rule + '\n')
        for row in table:
            out.write('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + '\n')
        out.write(rule + '\n')
    print(f'{args.out}: {len(table)} rows, {len(ports)} ports')


if __name__ == '__main__':
    main()
