#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

GROUPS = {
    'vpk_top': [
        ('request inputs', r'req_valid|req_config|req_lane_(valid|index|value)\[\d+\]|rsp_ready'),
        ('request and response outputs', r'req_ready|rsp_valid|rsp_error|rsp_data\[\d+\]'),
        ('``l2_ready``', r'l2_ready'),
        ('L2 outputs', r'l2_valid|l2_(addr|data|mask)\[\d+\]'),
        ('``rst_n``', r'rst_n'),
        ('``scan_en``', r'scan_en'),
        ('scan inputs', r'scan_in\[\d+\]'),
        ('scan outputs', r'scan_out\[\d+\]'),
    ],
    'vpk_slice': [
        ('update inputs', r'in_valid|in_flush|in_(index|value)\[\d+\]'),
        ('``wb_credit``', r'wb_credit'),
        ('MBIST inputs', r'mbist_(mode|valid|tag|write|data|clear)|mbist_addr\[\d+\]'),
        ('``rst_n``', r'rst_n'),
        ('``scan_en``', r'scan_en'),
        ('scan inputs', r'scan_in\[\d+\]'),
        ('credit and status outputs', r'in_credit|sts_(retire|flush_done|error)'),
        ('MBIST results', r'mbist_fail\[\d+\]'),
        ('write-back outputs', r'wb_valid|wb_(addr|data|mask)\[\d+\]'),
        ('scan outputs', r'scan_out\[\d+\]'),
    ],
}
CHECKS = ['setup', 'hold']


def read(path):
    if not path.is_file():
        sys.exit(f'FAIL {path} is missing: its timing run did not finish')
    ports = {}
    for line in path.read_text().splitlines():
        port, direction, period, setup, hold = line.split()
        ports[port] = {'direction': direction, 'period': float(period),
                       'setup': None if setup == 'untimed' else float(setup),
                       'hold': None if hold == 'untimed' else float(hold)}
    if not ports:
        sys.exit(f'FAIL {path} holds no port')
    return ports


def group_of(level, port):
    for name, pattern in GROUPS[level]:
        if re.fullmatch(pattern, port):
            return name
    sys.exit(f'FAIL {level}: port {port} is in no group')


def difference(check, model, flat):
    """Model minus flat, positive where the model is optimistic; None where case analysis holds the port."""
    if flat[check] is None:
        return None
    if model[check] is None:
        return math.inf
    # the setup check falls on the next edge, so it is taken from that edge and the periods drop out
    if check == 'setup':
        return (model['setup'] - model['period']) - (flat['setup'] - flat['period'])
    return model['hold'] - flat['hold']


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule]) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', type=Path)
    parser.add_argument('--levels', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--limit', type=float, required=True)
    options = parser.parse_args()

    text = ''
    misses = []
    for level in options.levels:
        counts = {}
        worst = {}
        best = {}
        for corner in options.corners:
            model = read(options.folder / f'{level}_{corner}_model.txt')
            for mode in options.modes:
                flat = read(options.folder / f'{level}_{corner}_{mode}.txt')
                if set(model) != set(flat):
                    sys.exit(f'FAIL {level} {corner} {mode}: the model and the netlist differ in ports: '
                             f'{sorted(set(model) ^ set(flat))[:5]}')
                for port, figures in flat.items():
                    group = group_of(level, port)
                    counts.setdefault(group, set()).add(port)
                    for check in CHECKS:
                        delta = difference(check, model[port], figures)
                        if delta is None:
                            continue
                        key = (group, corner, mode, check)
                        if key not in worst or delta > worst[key][0]:
                            worst[key] = (delta, port)
                        if key not in best or delta < best[key][0]:
                            best[key] = (delta, port)
                        if delta > options.limit:
                            misses.append((delta, level, corner, mode, check, group, port))

        header = ['Port group', 'Ports', 'Corner'] + [f'{mode} {check}' for mode in options.modes for check in CHECKS]
        names = [name for name, _ in GROUPS[level]]
        missing = [name for name in names if name not in counts]
        if missing:
            sys.exit(f'FAIL {level}: no port in the groups {missing}')

        def cells(figures):
            rows = []
            for name in names:
                for corner in options.corners:
                    row = [name if corner == options.corners[0] else '',
                           str(len(counts[name])) if corner == options.corners[0] else '', corner]
                    for mode in options.modes:
                        for check in CHECKS:
                            key = (name, corner, mode, check)
                            row.append('held' if key not in figures else
                                       'no arc' if figures[key][0] == math.inf else f'{figures[key][0]:+.1f}')
                    rows.append(row)
            return rows

        text += (f'{level}: model slack less flat slack at the most optimistic port of each group, ps '
                 f'(positive where the model is optimistic; held: case analysis holds the port)\n'
                 + table(header, cells(worst)) +
                 f'\n{level}: the same at the most pessimistic port of each group\n' + table(header, cells(best)) + '\n')

    limit = f'{options.limit:g} ps'
    if misses:
        misses.sort(reverse=True)
        text += f'{len(misses)} port checks are optimistic by more than {limit}; the worst:\n'
        for delta, level, corner, mode, check, group, port in misses[:10]:
            figure = 'no arc in the model' if delta == math.inf else f'{delta:+.2f} ps'
            text += f'FAIL {level} {corner} {mode} {check}: {port} ({group}) {figure}\n'
        text += 'VIEWS MODEL COMPARE FAIL\n'
    else:
        text += f'no model is optimistic by more than {limit} at any port\nVIEWS MODEL COMPARE PASS\n'
    (options.folder / 'model_compare.txt').write_text(text)
    print(text, end='')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
