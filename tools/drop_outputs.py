#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""
import re
import sys


def drop_outputs(text, names):
    for name in names:
        header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
        if not header:
            sys.exit('drop_outputs: no module header')
        ports = [port.strip() for port in header.group(1).split(',')]
        if name not in ports:
            sys.exit('drop_outputs: the top has no port %s' % name)
        kept = ',\n    '.join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]

        declaration = re.compile(r'^(\s*)output\s*(\[[^\]]*\])?\s*' + re.escape(name) + r'\s*;', re.M)
        if not declaration.search(text):
            sys.exit('drop_outputs: %s is no output' % name)
        wire = re.compile(r'^\s*wire\s*(\[[^\]]*\])?\s*' + re.escape(name) + r'\s*;', re.M)
        if wire.search(text):
            text = declaration.sub('', text, count=1)
        else:
            text = declaration.sub(lambda m: '%swire %s %s;' % (m.group(1), m.group(2) or '', name), text, count=1)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: drop_outputs.py IN.v OUT.v PORT...')
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], 'w') as target:
        target.write(drop_outputs(text, sys.argv[3:]))


if __name__ == '__main__':
    main()
