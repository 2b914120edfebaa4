#!/usr/bin/env python3
"""Rewrites a flat netlist and its SDF from OpenSTA into a form that Icarus annotates.

Icarus splits an SDF path at every '.', escaped or not, so an instance such as u_hist_a0.u_sram.u_macro is never
found. Both files therefore get plain names: '.' becomes '__', and '[', ']', '$' and any other character '_'.
Icarus parses no COND of the form 'B1 == 1'b0', inserts INTERCONNECT entries at a few hundred a second (longer
than the simulation on this netlist), and performs no timing checks. These entries are left out of the copy and
counted, and every min:typ:max triple is reduced to the chosen value.

Icarus matches no SDF entry to the SRAM model's vector path (posedge A_CLK *> A_DOUT), with or without a bit select,
and a bit select ends the annotation with a syntax error. The SRAM cells are therefore left out as well, and their
slowest (max) or fastest (min) clock-to-output is written to --sram-delay for the model's own path.
"""
import argparse
import re
import sys

VERILOG_ESCAPED = re.compile(r'\\(\S+)(?=\s)')
VERILOG_PLAIN = re.compile(r'(?<![\\\w$])[A-Za-z_][\w$]*')
SDF_NAME = re.compile(r'(?:[A-Za-z0-9_]|\\.)+')
TRIPLE = re.compile(r'(-?\d*\.?\d*):(-?\d*\.?\d*):(-?\d*\.?\d*)')


def plain(name):
    text = name.replace('.', '__')
    text = re.sub(r'[^A-Za-z0-9_]', '_', text)
    if not re.match(r'[A-Za-z_]', text):
        text = 'n_' + text
    return text


def depth_change(line):
    line = re.sub(r'\\.', '', line)
    return line.count('(') - line.count(')')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--pick', choices=['min', 'max'], required=True)
    parser.add_argument('--netlist-out', required=True)
    parser.add_argument('--sdf-out', required=True)
    parser.add_argument('--sram-delay', required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(args.sdf) as handle:
        lines = handle.readlines()

    # Every new name must be new to the netlist, and no two escaped names may meet in one
    escaped = set(VERILOG_ESCAPED.findall(netlist))
    existing = set(VERILOG_PLAIN.findall(VERILOG_ESCAPED.sub(' ', netlist)))
    taken = {}
    for name in escaped:
        new = plain(name)
        if new in existing or new in taken:
            print(f'icarus_sdf: {name} and {taken.get(new, new)} both become {new}')
            return 1
        taken[new] = name
    netlist = VERILOG_ESCAPED.sub(lambda match: plain(match.group(1)), netlist)

    # Entries left out
    kept = []
    wires = []
    dropped = {'COND': 0, 'TIMINGCHECK': 0}
    depth = 0
    skip_to = None
    sram_cells = 0
    sram_rise = []
    sram_fall = []
    cell = None
    in_sram = False
    for line in lines:
        # SRAM cells, whole
        if line.startswith(' (CELL') and line.strip() == '(CELL':
            cell = [line]
            depth += 1
            continue
        if cell is not None and len(cell) == 1:
            cell.append(line)
            if '"RM_' in line:
                sram_cells += 1
                in_sram = True
                skip_to = depth - 1
                depth += depth_change(line)
                cell = None
                continue
            kept.append(cell[0])
            cell = None
            depth += depth_change(line)
            kept.append(line)
            continue
        if in_sram and '(IOPATH' in line:
            triples = re.findall(r'\(([-\d.]+):([-\d.]+):([-\d.]+)\)', line)
            if len(triples) == 2:
                sram_rise.extend(float(value) for value in triples[0])
                sram_fall.extend(float(value) for value in triples[1])
        word = line.split(None, 1)[0] if line.strip() else ''
        before = depth
        depth += depth_change(line)
        if skip_to is not None:
            if depth <= skip_to:
                skip_to = None
                in_sram = False
            continue
        if word == '(INTERCONNECT':
            values = [float(value) for triple in re.findall(r'\(([^()]*)\)', line) for value in triple.split(':') if value]
            fields = line.split()
            wires.append((max(values) if values else 0.0, fields[1], fields[2]))
            continue
        if word in ('(COND', '(TIMINGCHECK'):
            dropped[word[1:]] += 1
            if depth > before:
                skip_to = before
            continue
        kept.append(line)

    # The top cell keeps only an empty DELAY, which Icarus rejects
    text = re.sub(r' \(CELL\n  \(CELLTYPE "[^"]*"\)\n  \(INSTANCE\)\n  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n \)\n', '',
                  ''.join(kept))

    def choose(match):
        values = [value for value in match.groups() if value]
        if not values:
            return match.group(0)
        value = min(values, key=float) if args.pick == 'min' else max(values, key=float)
        return f'{value}:{value}:{value}'

    text = TRIPLE.sub(choose, text)

    unknown = set()

    def sdf_name(match):
        word = match.group(0)
        if '\\' not in word:
            return word
        name = re.sub(r'\\(.)', r'\1', word)
        if name not in escaped:
            unknown.add(name)
        return plain(name)

    text = SDF_NAME.sub(sdf_name, text)
    if unknown:
        print(f'icarus_sdf: {len(unknown)} escaped SDF names are not in the netlist, for example {sorted(unknown)[:3]}')
        return 1
    if depth != 0:
        print(f'icarus_sdf: unbalanced parentheses in {args.sdf}')
        return 1

    if not sram_cells or not sram_rise or not sram_fall:
        print(f'icarus_sdf: no SRAM clock-to-output in {args.sdf}')
        return 1
    pick = min if args.pick == 'min' else max
    with open(args.sram_delay, 'w') as handle:
        handle.write(f'{pick(sram_rise):.4f} {pick(sram_fall):.4f}\n')

    with open(args.netlist_out, 'w') as handle:
        handle.write(netlist)
    with open(args.sdf_out, 'w') as handle:
        handle.write(text)

    iopaths = text.count('(IOPATH ')
    print(f'icarus_sdf: {len(escaped)} escaped names made plain, {iopaths} IOPATH entries kept ({args.pick} values)')
    print(f'icarus_sdf: left out {dropped["COND"]} COND entries and {dropped["TIMINGCHECK"]} TIMINGCHECK blocks')
    print(f'icarus_sdf: left out {sram_cells} SRAM cells, clock to A_DOUT {min(sram_rise):.4f} to {max(sram_rise):.4f} ns '
          f'rising and {min(sram_fall):.4f} to {max(sram_fall):.4f} ns falling, {pick(sram_rise):.4f} and '
          f'{pick(sram_fall):.4f} ns used')
    wires.sort()
    if wires:
        longest = wires[-1]
        print(f'icarus_sdf: left out {len(wires)} INTERCONNECT entries, {sum(wire[0] < 0.010 for wire in wires)} below '
              f'10 ps, {sum(wire[0] >= 0.050 for wire in wires)} of 50 ps or more, the longest {longest[0]:.4f} ns '
              f'from {longest[1]} to {longest[2]}')
    else:
        print('icarus_sdf: left out 0 INTERCONNECT entries')
    return 0


if __name__ == '__main__':
    sys.exit(main())
