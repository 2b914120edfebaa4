#!/usr/bin/env python3
"""DC current density of the supply grid from psm's segment currents, against the kit LEF's limits."""
import argparse
import collections
import math
import re
import sys

BUCKET = 20.0
# a segment end may sit this far outside the shape that holds it, in um
SLACK = 0.002
# psm joins a via array to the nearest node of each layer, which may lie this far from the array, in um
VIA_REACH = 2.5


def kit_limits(lef_path):
    """Every layer in order, and the DCCURRENTDENSITY AVERAGE of each with the layer's type."""
    order = []
    limits = {}
    layer = kind = None
    with open(lef_path) as lef:
        for line in lef:
            if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
                layer, kind = match[1], None
                order.append(layer)
            elif match := re.match(r"\s*TYPE\s+(\w+)\s*;", line):
                kind = match[1]
            elif match := re.match(r"\s*END\s+(\S+)\s*$", line):
                layer = None
            elif layer and (match := re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", line)):
                limits[layer] = (kind, float(match[1]))
    if not limits:
        sys.exit(f"{lef_path} gives no DC current density")
    return order, limits


class Index:
    """Boxes in buckets of BUCKET um, looked up by point."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[i, j].append((box, item))

    def nearest(self, x, y, reach):
        """The box nearest to a point, if any lies within reach."""
        best = None
        for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for box, item in self.buckets.get((i, j), ()):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, box, item)
        return best

    def holding(self, x, y):
        for box, item in self.buckets.get((int(x // BUCKET), int(y // BUCKET)), ()):
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                yield box, item


def read_grid(path):
    wires = collections.defaultdict(Index)
    vias = collections.defaultdict(Index)
    enclosures = collections.defaultdict(Index)
    pins = collections.defaultdict(Index)
    macros = []
    lef = None
    count = 0
    with open(path) as grid:
        for number, line in enumerate(grid, 1):
            fields = line.split()
            try:
                if fields[0] == "lef":
                    lef = fields[1]
                    continue
                if fields[0] == "die":
                    continue
                if fields[0] == "macro":
                    macros.append((fields[1], tuple(map(float, fields[2:6]))))
                elif fields[0] == "wire":
                    wires[fields[1], fields[2]].add(tuple(map(float, fields[3:7])), None)
                elif fields[0] == "pin":
                    for layer in fields[2].split(","):
                        pins[fields[1], layer].add(tuple(map(float, fields[3:7])), None)
                elif fields[0] == "via":
                    bottom, top = fields[3].split(",")
                    box = tuple(map(float, fields[5:9]))
                    vias[fields[1], bottom, top].add(box, (fields[2], int(fields[4]), box))
                    enclosures[fields[1], bottom].add(box, None)
                    enclosures[fields[1], top].add(box, None)
                else:
                    raise ValueError
                count += 1
            except (ValueError, IndexError):
                sys.exit(f"{path} line {number}: '{line.strip()}' is no grid shape")
    if not count or lef is None:
        sys.exit(f"{path} names no technology LEF or holds no grid shape")
    return lef, (wires, vias, enclosures, pins, macros)


def holding_both(index, x0, y0, x1, y1):
    return [box for box, _ in index.holding(x0, y0) if box[0] - SLACK <= x1 <= box[2] + SLACK and box[1] - SLACK <= y1 <= box[3] + SLACK]


def width_across(box, x0, y0, x1, y1):
    """The shape's extent across the segment's direction."""
    if y0 == y1:
        return box[3] - box[1]
    if x0 == x1:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def inside_macro(macros, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box in macros)


def check_net(net, em_path, grid, order):
    wires, vias, enclosures, pins, macros = grid
    worst = {}
    via_current = collections.defaultdict(float)
    via_cuts = {}
    own = {"cell": [0, 0.0], "SRAM": [0, 0.0]}
    lost = collections.Counter()
    with open(em_path) as em:
        header = em.readline().strip()
        if header != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current":
            sys.exit(f"{em_path}: header '{header}' is not psm's")
        rows = 0
        for number, line in enumerate(em, 2):
            fields = line.strip().split(",")
            try:
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
                amps = abs(float(fields[6]))
                if len(fields) != 7 or not math.isfinite(amps):
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"{em_path} line {number}: '{line.strip()}' is no segment")
            rows += 1
            if layer0 == layer1:
                # a grid wire, else the metal of a via array where psm joins a strap to it
                boxes = holding_both(wires[net, layer0], x0, y0, x1, y1) or holding_both(enclosures[net, layer0], x0, y0, x1, y1)
                widths = [width_across(box, x0, y0, x1, y1) for box in boxes]
                if not widths:
                    # between two cell pins, or a cell pin and a followpin
                    ends = [any(True for _ in index.holding(x, y)) for x, y in ((x0, y0), (x1, y1))
                            for index in (pins[net, layer0], wires[net, layer0])]
                    if (ends[0] or ends[1]) and (ends[2] or ends[3]) and (ends[0] or ends[2]):
                        owner = "cell"
                    elif inside_macro(macros, x0, y0) and inside_macro(macros, x1, y1):
                        owner = "SRAM"
                    else:
                        lost[layer0] += 1
                        continue
                    own[owner][0] += 1
                    own[owner][1] = max(own[owner][1], amps)
                    continue
                density = amps * 1e3 / max(widths)
                if density > worst.get(layer0, (-1,))[0]:
                    worst[layer0] = (density, f"{x0:.2f}, {y0:.2f} to {x1:.2f}, {y1:.2f}, {amps * 1e3:.3f} mA over {max(widths):.2f} um")
            else:
                if layer0 not in order or layer1 not in order:
                    sys.exit(f"{em_path} line {number}: a layer that the LEF does not define")
                bottom, top = sorted((layer0, layer1), key=order.index)
                near = [found for found in (vias[net, bottom, top].nearest(x, y, VIA_REACH) for x, y in ((x0, y0), (x1, y1))) if found]
                if not near:
                    lost[f"{bottom}-{top}"] += 1
                    continue
                # the segments of one array add up
                cut_layer, cuts, box = min(near, key=lambda found: found[0])[2]
                via_current[cut_layer, box] += amps
                via_cuts[cut_layer, box] = cuts
    if not rows:
        sys.exit(f"{em_path} holds no segment")
    for (cut_layer, box), amps in via_current.items():
        density = amps * 1e3 / via_cuts[cut_layer, box]
        if density > worst.get(cut_layer, (-1,))[0]:
            worst[cut_layer] = (density, f"array at {box[0]:.2f}, {box[1]:.2f}, {amps * 1e3:.3f} mA over {via_cuts[cut_layer, box]} cuts")
    return rows, worst, own, lost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--em", nargs=2, action="append", metavar=("NET", "CSV"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef, grid = read_grid(args.grid)
    order, limits = kit_limits(lef)
    failures = 0
    lines = [f"{'net':<5} {'layer':<10} {'worst':>9} {'limit':>6} {'unit':<7} {'ratio':>6}  place"]
    for net, em_path in args.em:
        rows, worst, own, lost = check_net(net, em_path, grid, order)
        for layer in [layer for layer in worst if layer not in limits]:
            print(f"FAIL {net}/density/{layer}: the kit gives no limit")
            failures += 1
        for layer in order:
            if layer not in worst or layer not in limits:
                continue
            kind, limit = limits[layer]
            density, place = worst[layer]
            unit = "mA/cut" if kind == "CUT" else "mA/um"
            ratio = density / limit
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {net}/density/{layer}: {density:.3f} {unit} worst, limit {limit:g}, {place}")
            lines.append(f"{net:<5} {layer:<10} {density:9.3f} {limit:6g} {unit:<7} {ratio:6.2f}  {place}")
        if lost:
            print(f"FAIL {net}/density/shapes: {sum(lost.values())} of {rows} segments lie on no grid shape "
                  f"({', '.join(f'{layer} {count}' for layer, count in sorted(lost.items()))})")
            failures += 1
        for owner, (count, amps) in own.items():
            print(f"note {net}: {count} segments on the {owner} supply pins are not judged, {amps * 1e3:.3f} mA at most")
            lines.append(f"{net:<5} {owner + ' pins':<10} {amps * 1e3:9.3f} mA at most in {count} segments, not judged")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if failures:
        print(f"ir_density: {failures} failed")
        sys.exit(1)
    print("ir_density: every layer within the kit's limits")


if __name__ == "__main__":
    main()
