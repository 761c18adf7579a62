#!/usr/bin/env python3
import re
import sys
from pathlib import Path

GROUPS = [
    ('request inputs', r'req_valid|req_config|req_lane_(valid|index|value)\[\d+\]|rsp_ready'),
    ('request and response outputs', r'req_ready|rsp_valid|rsp_error|rsp_data\[\d+\]'),
    ('L2 outputs', r'l2_valid|l2_(addr|data|mask)\[\d+\]'),
    ('l2_ready', r'l2_ready'),
    ('reset and scan inputs', r'rst_n|scan_en|scan_in\[\d+\]'),
    ('scan outputs', r'scan_out\[\d+\]'),
]
CORNERS = ['SS', 'FF']
CHECKS = ['setup', 'hold']


def read(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        port, direction, *figures = line.split()
        setup, hold, late, early = map(float, figures)
        ports[port] = {'direction': direction, 'setup': setup, 'hold': hold, 'late': late, 'early': early}
    if not ports:
        sys.exit(f'{path} holds no port')
    return ports


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    sys.exit(f'port {port} is in no group')


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule]) + '\n'


def main():
    folder = Path(sys.argv[1])
    cells = {}
    counts = {}
    for corner in CORNERS:
        model = read(folder / f'model_{corner}.txt')
        flat = read(folder / f'flat_{corner}.txt')
        if set(model) != set(flat):
            sys.exit(f'{corner}: the model and the flat netlist differ in ports: {sorted(set(model) ^ set(flat))[:5]}')
        for port, figures in flat.items():
            group = group_of(port)
            if corner == CORNERS[0]:
                counts[group] = counts.get(group, 0) + 1
            for check, time in zip(CHECKS, ('late', 'early')):
                cell = cells.setdefault((group, corner, check), {'delta': 0.0, 'flat': None})
                delta = model[port][check] - figures[check]
                if abs(delta) > abs(cell['delta']):
                    cell['delta'] = delta
                # the binding time: latest required input or latest output at setup, the other way at hold
                if figures['direction'] == 'input':
                    binding = min if check == 'setup' else max
                else:
                    binding = max if check == 'setup' else min
                cell['flat'] = figures[time] if cell['flat'] is None else binding(cell['flat'], figures[time])

    header = ['Port group', 'Ports'] + [f'{corner} {check}' for corner in CORNERS for check in CHECKS]
    differences = []
    flat_times = []
    for name, _ in GROUPS:
        if name not in counts:
            sys.exit(f'no port in the group {name}')
        differences.append([name, str(counts[name])] + [f"{cells[(name, corner, check)]['delta']:+.1f}"
                                                         for corner in CORNERS for check in CHECKS])
        flat_times.append([name, str(counts[name])] + [f"{cells[(name, corner, check)]['flat']:.1f}"
                                                        for corner in CORNERS for check in CHECKS])
    text = ('Model slack minus flat slack at the port of each group that differs most, ps '
            '(positive where the model is optimistic)\n' + table(header, differences) +
            '\nFlat timing, ps from the clock pin\'s edge: inputs\' latest arrival (setup) and hold time, '
            'outputs\' latest (setup) and earliest arrival (hold), the binding port of each group\n' +
            table(header, flat_times))
    (folder / 'model_compare.txt').write_text(text)
    print(text, end='')


if __name__ == '__main__':
    main()
