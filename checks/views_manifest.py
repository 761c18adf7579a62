#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ['File', 'Bytes', 'SHA-256', 'Target', 'Commit', 'Tree', 'Source']


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    return subprocess.run(['git', *args], capture_output=True, text=True, check=True).stdout.strip()


def write(args):
    views = Path(args.views)
    rows = []
    for name in args.files:
        path = views / name
        record = Path(args.records) / name
        if not path.is_file():
            sys.exit(f'{path} is missing')
        if not record.is_file():
            sys.exit(f'{path} has no record of the target that made it')
        fields = record.read_text().split()
        if len(fields) != 5 or fields[0] != name:
            sys.exit(f'{record}: unreadable record')
        _, target, commit, tree, source = fields
        rows.append([name, str(path.stat().st_size), digest(path), target, commit[:12], tree, source])

    # the extraction rules hold one density model for each process corner
    models = len(re.findall(r'^DensityModel \d+', Path(args.rules).read_text(), re.M))
    if models == 1:
        parasitics = (f'The extraction rules ({Path(args.rules).name}) hold one process corner, so each level has '
                      'one SPEF, which serves the SS, TT and FF corners alike.')
    else:
        parasitics = (f'The extraction rules ({Path(args.rules).name}) hold {models} process corners, and each '
                      'level\'s SPEF was extracted with the first.')
    state = 'clean' if not git('status', '--porcelain', '--untracked-files=no') else 'modified'

    widths = [max(len(row[column]) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    rule = '  '.join('=' * width for width in widths)
    with open(args.out, 'w') as out:
        out.write('Maipure-VPK hand-off views\n\n')
        out.write(f'Collected by make views at commit {git("rev-parse", "HEAD")} ({state} tree); each file\'s '
                  'line names the target and the commit that made it, and the file it came from.\n')
        out.write(parasitics + '\n')
        out.write('Every timing model rests on the typical-only SRAM views and is marked as an estimate in its header.\n\n')
        out.write(rule + '\n')
        out.write('  '.join(cell.ljust(width) for cell, width in zip(COLUMNS, widths)).rstrip() + '\n')
        out.write(rule + '\n')
        for row in rows:
            out.write('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + '\n')
        out.write(rule + '\n')


def verify(args):
    views = Path(args.views)
    lines = (views / 'MANIFEST.txt').read_text().splitlines()
    rules = [number for number, line in enumerate(lines) if line.startswith('====')]
    if len(rules) != 3:
        sys.exit('MANIFEST.txt has no table')
    failures = 0
    rows = lines[rules[1] + 1:rules[2]]
    for line in rows:
        name, size, sha = line.split()[:3]
        path = views / name
        if not path.is_file():
            print(f'FAIL {name}: missing')
            failures += 1
        elif path.stat().st_size != int(size) or digest(path) != sha:
            print(f'FAIL {name}: differs from the manifest')
            failures += 1
    if not rows or failures:
        print(f'FAIL manifest: {failures} of {len(rows)} files missing or changed')
        sys.exit(1)
    print(f'views manifest: {len(rows)} files match their sizes and checksums')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('write')
    command.add_argument('--views', required=True)
    command.add_argument('--records', required=True)
    command.add_argument('--rules', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('files', nargs='+')
    command.set_defaults(run=write)
    command = commands.add_parser('verify')
    command.add_argument('--views', required=True)
    command.set_defaults(run=verify)
    args = parser.parse_args()
    args.run(args)


if __name__ == '__main__':
    main()
