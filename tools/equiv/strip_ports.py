#!/usr/bin/env python3
# =============================================================================
# strip_ports.py  Netlist copy without the named output ports
# =============================================================================

import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[3] != '--ports':
        sys.exit('usage: strip_ports.py IN.v OUT.v --ports NAME..')
    source, target, names = sys.argv[1], sys.argv[2], set(sys.argv[4:])
    text = open(source).read()

    # Port list of the module header
    header = re.compile(r'(module\s+\S+\s*\()([^;]*?)(\)\s*;)', re.S)
    match = header.search(text)
    if not match:
        sys.exit(f'strip_ports: no module header in {source}')
    ports = [port.strip() for port in match.group(2).split(',')]
    kept = [port for port in ports if port.split('[')[0].strip() not in names]
    if len(kept) == len(ports):
        sys.exit(f'strip_ports: none of {sorted(names)} in the port list of {source}')
    text = text[:match.start(2)] + ', '.join(kept) + text[match.end(2):]

    # Declarations become inner wires
    for name in names:
        declaration = re.compile(r'\boutput\s+(wire\s+)?((?:\[[^\]]*\]\s*)?)(\\?' + re.escape(name) + r')\s*;')
        text, count = declaration.subn(r'wire \2\3;', text)
        if count != 1:
            sys.exit(f'strip_ports: {name} declared {count} times as output in {source}')

    open(target, 'w').write(text)


if __name__ == '__main__':
    main()
