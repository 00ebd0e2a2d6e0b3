#!/usr/bin/env python3
# =============================================================================
# audit_cells.py  Removed-cell audit of netlists and DEF files
# =============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

VERILOG_WORDS = {
    'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'logic',
    'assign', 'supply0', 'supply1', 'tri', 'parameter', 'localparam', 'defparam',
    'specify', 'endspecify', 'generate', 'endgenerate', 'always', 'initial',
}

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
INSTANCE = re.compile(r'(' + IDENTIFIER + r')\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(' + IDENTIFIER + r')\s*\(')
COMMENTS = re.compile(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', re.S)


def open_text(path):
    if str(path).endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path, 'r')


def verilog_instances(path):
    """(instance, cell) pairs of a structural netlist, one statement at a time."""
    with open_text(path) as handle:
        text = COMMENTS.sub(' ', handle.read())
    module = None
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'module':
            module = words[1].split('(')[0]
            continue
        if words[0] == 'endmodule':
            module = None
            words = words[1:]
            if not words:
                continue
            statement = ' '.join(words)
        if words[0] in VERILOG_WORDS:
            continue
        match = INSTANCE.match(statement.strip())
        if match:
            yield f'{module}/{match.group(2)}', match.group(1)


def def_instances(path):
    """(instance, cell) pairs of the COMPONENTS section of a DEF file."""
    inside = False
    found_section = False
    pending = ''
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'COMPONENTS':
                inside = True
                found_section = True
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == 'COMPONENTS':
                inside = False
                continue
            if not inside:
                continue
            pending += ' ' + line.strip()
            if not pending.rstrip().endswith(';'):
                continue
            parts = pending.split()
            pending = ''
            if len(parts) >= 3 and parts[0] == '-':
                yield parts[1], parts[2]
    if not found_section:
        raise ValueError('no COMPONENTS section')


# -----------------------------------------------------------------------------
# Threshold voltage share
# -----------------------------------------------------------------------------

# Taps, fillers and decaps are no logic and stay out of the count
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
VT_SUFFIX = re.compile(r'_ASAP7_75t_(SL|L|R)$')


def vt_share(pairs):
    counts = {'SL': 0, 'L': 0, 'R': 0}
    for _, cell in pairs:
        match = VT_SUFFIX.search(cell)
        if match and not PHYSICAL_ONLY.match(cell):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        return 'no standard cell'
    return f'SLVT {counts["SL"]} of {total} standard cells ({100.0 * counts["SL"] / total:.1f}%)'


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Fail on any instance of a removed cell.')
    parser.add_argument('--removed', required=True, help='removed list: a cell name first on each line')
    parser.add_argument('design', nargs='+', help='netlist (.v) or DEF (.def) files, plain or gzip')
    arguments = parser.parse_args()

    removed_path = Path(arguments.removed)
    if not removed_path.is_file():
        sys.exit(f'audit_cells: missing removed list {removed_path}')
    removed = {line.split()[0] for line in removed_path.read_text().splitlines() if line.strip()}
    if not removed:
        sys.exit(f'audit_cells: empty removed list {removed_path}')

    failed = False
    for design in arguments.design:
        path = Path(design)
        if not path.is_file() or path.stat().st_size == 0:
            print(f'audit_cells: FAIL {design}: missing or empty')
            failed = True
            continue
        is_def = '.def' in path.suffixes
        try:
            pairs = list(def_instances(path) if is_def else verilog_instances(path))
        except (ValueError, OSError, UnicodeDecodeError) as error:
            print(f'audit_cells: FAIL {design}: cannot be read ({error})')
            failed = True
            continue
        if not pairs:
            print(f'audit_cells: FAIL {design}: no instance found')
            failed = True
            continue

        # Offending instances
        offenders = [(instance, cell) for instance, cell in pairs if cell in removed]
        for instance, cell in offenders:
            print(f'audit_cells: {design}: {instance} is a removed cell {cell}')
        verdict = 'FAIL' if offenders else 'PASS'
        print(f'audit_cells: {verdict} {design}: {len(pairs)} instances, {len(offenders)} of removed cells, '
              f'{vt_share(pairs)}')
        failed |= bool(offenders)

    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
