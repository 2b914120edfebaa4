#!/usr/bin/env python3
# Routed length of the nets on given instance pins, read from a DEF: def_net_length.py DEF INSTANCE/PIN...
import re, sys
path = sys.argv[1]; pins = sys.argv[2:]
text = open(path).read()
nets = text[text.index('\nNETS '):]
for pin in pins:
    inst, term = pin.split('/')
    i = nets.find('( %s %s )' % (inst, term))
    start = nets.rfind('\n    - ', 0, i)
    end = nets.find(';', i)
    block = nets[start:end]
    name = block.split()[1]
    length = 0.0
    for line in block.splitlines():
        m = re.match(r'\s*(?:\+ ROUTED|NEW)\s+\S+\s+(.*)', line)
        if not m or 'RECT' in line: continue
        pts = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', m.group(1))
        px = py = None
        for x, y in pts:
            x = px if x == '*' else int(x); y = py if y == '*' else int(y)
            if px is not None:
                length += abs(x - px) + abs(y - py)
            px, py = x, y
    loads = block.split('+')[0].count('(') - 1
    print('%s net %s routed %.1f um, %d loads' % (pin, name, length / 1000.0, loads))
