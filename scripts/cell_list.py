#!/usr/bin/env python3
# =============================================================================
# cell_list.py  Approved cell list derived from the kit's Liberty
# =============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

GROUP_START = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if str(path).endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path, 'r')


def read_library(path):
    """Cells of one Liberty file: name, pins, sequential groups."""
    library = None
    cells = {}
    stack = []
    cell = None
    pin = None
    with open_text(path) as lines:
        for line in lines:
            opened = line.count('{')
            closed = line.count('}')
            match = GROUP_START.match(line)
            if match:
                kind = match.group(1)
                argument = match.group(2).strip().strip('"')
                depth = len(stack)
                if kind == 'library':
                    library = argument
                elif kind == 'cell' and depth == 1:
                    cell = {'name': argument, 'library': library, 'pins': {},
                            'sequential': [], 'clock_gate': False}
                    cells[argument] = cell
                elif kind == 'pin' and depth == 2 and cell is not None:
                    pin = {'direction': '', 'function': '', 'related': set()}
                    cell['pins'][argument] = pin
                elif kind in ('ff', 'latch', 'statetable') and depth == 2 and cell is not None:
                    cell['sequential'].append({'kind': kind})
                stack.append(kind)
                opened -= 1
            else:
                match = ATTRIBUTE.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    depth = len(stack)
                    if depth == 2 and key == 'clock_gating_integrated_cell':
                        cell['clock_gate'] = True
                    elif depth == 3 and stack[2] == 'pin' and key in ('direction', 'function'):
                        pin[key] = value
                    elif depth == 4 and stack[2] == 'pin' and stack[3] == 'timing' and key == 'related_pin':
                        pin['related'].add(value)
                    elif depth == 3 and stack[2] in ('ff', 'latch') and cell['sequential']:
                        cell['sequential'][-1][key] = value
            stack.extend([None] * opened)
            for _ in range(closed):
                if stack:
                    left = stack.pop()
                    if left == 'cell' and len(stack) == 1:
                        cell = None
    return library, cells


# -----------------------------------------------------------------------------
# Boolean functions of Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Parser:
    """Liberty syntax: ! and ' invert, * & and juxtaposition AND, ^ XOR, + | OR."""

    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError('trailing words in function')
        return tree

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            tree = ('or', tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == '^':
            self.take()
            tree = ('xor', tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
                tree = ('and', tree, self.parse_unary())
            elif token is not None and token not in (')', '+', '|', '^'):
                tree = ('and', tree, self.parse_unary())
            else:
                return tree

    def parse_unary(self):
        token = self.take()
        if token == '!':
            tree = ('not', self.parse_unary())
        elif token == '(':
            tree = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parenthesis')
        elif token in ('0', '1'):
            tree = ('const', int(token))
        elif token is None:
            raise ValueError('function ends early')
        else:
            tree = ('var', token)
        while self.peek() == "'":
            self.take()
            tree = ('not', tree)
        return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] != 'const':
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def truth_table(tree, names):
    table = []
    for row in range(1 << len(names)):
        values = {name: (row >> index) & 1 for index, name in enumerate(names)}
        table.append(evaluate(tree, values))
    return table


# -----------------------------------------------------------------------------
# Two-level form of a unate function
# -----------------------------------------------------------------------------

def unate_direction(table, count):
    """+1 if the function never falls as inputs rise, -1 if it never rises, else 0."""
    rising = falling = False
    for row in range(1 << count):
        for index in range(count):
            if row & (1 << index):
                continue
            low = table[row]
            high = table[row | (1 << index)]
            rising |= high > low
            falling |= high < low
    if rising and falling:
        return 0
    return -1 if falling else 1


def minimal_sets(masks):
    ordered = sorted(set(masks), key=lambda mask: bin(mask).count('1'))
    kept = []
    for mask in ordered:
        if not any((other & mask) == other for other in kept):
            kept.append(mask)
    return kept


def wide_term_count(table, count):
    """Three-input terms of the cheaper two-level form (AND-OR or OR-AND).

    The function is made positive first (an inverting cell is read through its
    complement). Sum terms are its minimal true sets, product clauses the
    minimal sets of inputs whose zeros force a false output. The form with fewer
    literals is the cell's own structure; on a tie the smaller count stands.
    Returns None for a function that is not unate in every input."""
    direction = unate_direction(table, count)
    if direction == 0:
        return None
    positive = table if direction > 0 else [1 - value for value in table]
    full = (1 << count) - 1
    products = minimal_sets([row for row in range(1 << count) if positive[row]])
    clauses = minimal_sets([full & ~row for row in range(1 << count) if not positive[row]])
    forms = []
    for terms in (products, clauses):
        literals = sum(bin(term).count('1') for term in terms)
        wide = sum(1 for term in terms if bin(term).count('1') >= 3)
        forms.append((literals, wide))
    cheapest = min(literals for literals, _ in forms)
    return min(wide for literals, wide in forms if literals == cheapest)


# -----------------------------------------------------------------------------
# Cell rules
# -----------------------------------------------------------------------------

# The kit writes the drive after an 'x': xp33 is 0.33, x1p5 is 1.5
DRIVE = re.compile(r'x(\d*p?\d+)[A-Za-z]*_ASAP7_75t_\w+$')
VT_OF_LIBRARY = re.compile(r'_(LVT|RVT|SLVT|SRAM)_')


def drive_of(name):
    match = DRIVE.search(name)
    if not match:
        return None
    text = match.group(1)
    if text.startswith('p'):
        text = '0' + text
    return float(text.replace('p', '.'))


def output_functions(cell):
    return {pin: data['function'] for pin, data in cell['pins'].items()
            if data['direction'] == 'output' and data['function']}


def is_sequential(cell):
    return bool(cell['sequential']) or cell['clock_gate']


def wide_terms(cell):
    """Largest count of three-input terms over the cell's outputs, None if not unate."""
    if is_sequential(cell):
        return None
    worst = None
    for function in output_functions(cell).values():
        tree = Parser(function).parse()
        names = sorted(variables(tree))
        if not names or len(names) > 12:
            continue
        count = wide_term_count(truth_table(tree, names), len(names))
        if count is not None:
            worst = count if worst is None else max(worst, count)
    return worst


def flop_signature(cell):
    """Clock, next state and outputs of a plain flip-flop; None for other cells."""
    if cell['clock_gate'] or len(cell['sequential']) != 1:
        return None
    group = cell['sequential'][0]
    if group['kind'] != 'ff':
        return None
    return group


def same_function(first, second, names, fixed):
    tree_first = Parser(first).parse()
    tree_second = Parser(second).parse()
    for row in range(1 << len(names)):
        values = {name: (row >> index) & 1 for index, name in enumerate(names)}
        values.update(fixed)
        if evaluate(tree_first, values) != evaluate(tree_second, values):
            return False
    return True


def scan_twins(flop, candidates):
    """Scan cells whose next state with their enable low is the flop's own."""
    twins = []
    group = flop_signature(flop)
    if group is None:
        return twins
    flop_inputs = {pin for pin, data in flop['pins'].items() if data['direction'] == 'input'}
    flop_outputs = output_functions(flop)
    for scan in candidates:
        other = flop_signature(scan)
        if other is None or scan is flop:
            continue
        if other.get('clocked_on') != group.get('clocked_on'):
            continue
        if any(other.get(key) for key in ('clear', 'preset')) != any(group.get(key) for key in ('clear', 'preset')):
            continue
        if output_functions(scan) != flop_outputs:
            continue
        scan_inputs = {pin for pin, data in scan['pins'].items() if data['direction'] == 'input'}
        extra = sorted(scan_inputs - flop_inputs)
        if not flop_inputs <= scan_inputs or len(extra) != 2:
            continue
        data_names = sorted((flop_inputs - {group.get('clocked_on', '').strip('!')}) | set(extra))
        for enable in extra:
            if same_function(other['next_state'], group['next_state'], data_names, {enable: 0}):
                twins.append(scan['name'])
                break
    return twins


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def write_if_changed(path, text):
    """Leaves a file with the same text untouched, so that its date stays."""
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description='Derive the approved cell list from Liberty.')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('liberty', nargs='+', help='Liberty files of the kit (one corner)')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        if not Path(path).is_file():
            sys.exit(f'cell_list: missing Liberty file {path}')
        library, found = read_library(path)
        if not found:
            sys.exit(f'cell_list: no cell in {path}')
        vt_match = VT_OF_LIBRARY.search(library or '')
        for name, cell in found.items():
            cell['vt'] = vt_match.group(1) if vt_match else 'unknown'
            cells[name] = cell

    removed = {}
    no_twin = {}
    scan_cells = {}

    # Yield rules
    for name, cell in sorted(cells.items()):
        reasons = []
        drive = drive_of(name)
        if drive is not None and drive < 0.5:
            reasons.append(f'below half drive (drive {drive:g})')
        terms = wide_terms(cell)
        if terms is not None and terms >= 2:
            reasons.append(f'{terms} three-input terms in its AND-OR or OR-AND form')
        if cell['vt'] == 'SLVT' and is_sequential(cell):
            kind = 'clock gate' if cell['clock_gate'] else cell['sequential'][0]['kind']
            reasons.append(f'SLVT sequential cell ({kind})')
        if reasons:
            removed[name] = '; '.join(reasons)

    # Flip-flops and their scan twins
    by_vt = {}
    for cell in cells.values():
        by_vt.setdefault(cell['vt'], []).append(cell)
    for name, cell in sorted(cells.items()):
        if name in removed or flop_signature(cell) is None:
            continue
        twins = [twin for twin in scan_twins(cell, by_vt[cell['vt']]) if twin not in removed]
        if not twins:
            no_twin[name] = cell
        for twin in twins:
            scan_cells[twin] = name
    for name in scan_cells:
        no_twin.pop(name, None)

    # A block's Liberty model leaves out a timing arc from one output to
    # another (a full adder's CON to SN), and with it the latest path through
    # such a cell, so synthesis does not use these cells.
    output_arcs = {}
    for name, cell in sorted(cells.items()):
        if name in removed:
            continue
        outputs = {pin for pin, data in cell['pins'].items() if data['direction'] == 'output'}
        for pin in sorted(outputs):
            for related in sorted(cell['pins'][pin]['related'] & outputs):
                output_arcs[name] = f'{pin} timed from output {related}'

    # Outputs
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    barred = sorted(set(removed) | set(no_twin))
    barred_in_synthesis = sorted(set(barred) | set(scan_cells) | set(output_arcs))
    approved = sorted(set(cells) - set(barred))
    write_if_changed(out / 'removed.txt', ''.join(f'{name}\t{removed[name]}\n' for name in sorted(removed)))
    write_if_changed(out / 'dont_use.txt', ''.join(f'{name}\n' for name in barred))
    write_if_changed(out / 'synth_dont_use.txt', ''.join(f'{name}\n' for name in barred_in_synthesis))
    write_if_changed(out / 'approved.txt', ''.join(f'{name}\n' for name in approved))

    # Summary
    print(f'cell_list: {len(cells)} cells read from {len(arguments.liberty)} Liberty files')
    groups = {}
    for name, reason in removed.items():
        for part in reason.split('; '):
            rule = 'below half drive' if part.startswith('below half drive') else part
            groups.setdefault(rule, []).append(name)
    for rule, names in sorted(groups.items()):
        print(f'removed, {rule}: {len(names)}')
        print('  ' + ' '.join(sorted(names)))
    print(f'barred, flip-flop without a scan twin of the same function: {len(no_twin)}')
    print('  ' + ' '.join(sorted(no_twin)))
    print(f'barred in synthesis only, scan flip-flops put in by the scan swap: {len(scan_cells)}')
    print('  ' + ' '.join(sorted(scan_cells)))
    print(f'barred in synthesis only, an arc from one output to another: {len(output_arcs)}')
    print('  ' + ' '.join(sorted(output_arcs)))
    nameless = sorted(name for name in cells if drive_of(name) is None)
    if nameless:
        print(f'no drive field in the name, kept: {" ".join(nameless)}')
    print(f'approved {len(approved)}, removed {len(removed)}, barred {len(barred)}; lists in {out}')
    if not removed or not approved or not scan_cells or not output_arcs:
        sys.exit('cell_list: a list is empty, the Liberty was not read as expected')


if __name__ == '__main__':
    main()
