#!/usr/bin/env python3
"""Local IR drop: for each rail, the worst and mean drop in a region against the rest of the band, and the largest
excess of a 25 um bin's worst drop over the mean of the 200 um around it, from make ir-check's voltage files."""
import argparse
import sys

import numpy

from ir_map import read_drops


def read(path, supply, ground):
    drops = read_drops(path, supply, ground, "Metal1")
    return tuple(numpy.array(column) for column in list(zip(*drops))[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build/ir")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--region", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("Y0", "Y1"))
    args = parser.parse_args()
    x0, y0, x1, y1 = args.region
    for net in ("VDD", "VSS"):
        xs, ys, drops = read(f"{args.folder}/{net}.voltage.csv", args.supply, net == "VSS")
        region = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
        rest = ~region & (ys >= args.band[0]) & (ys <= args.band[1])
        if not region.any() or not rest.any():
            sys.exit("ir_local: the region or the rest of the band holds no node")
        size, reach = 25.0, 4
        columns, rows = int(xs.max() / size) + 1, int(ys.max() / size) + 1
        worst = numpy.full((columns, rows), numpy.nan)
        for column, row, drop in zip((xs / size).astype(int), (ys / size).astype(int), drops):
            if not drop <= worst[column, row]:
                worst[column, row] = drop
        excess, place = 0.0, None
        for column in range(columns):
            for row in range(rows):
                if numpy.isnan(worst[column, row]):
                    continue
                around = numpy.nanmean(worst[max(0, column - reach):column + reach + 1, max(0, row - reach):row + reach + 1])
                if worst[column, row] - around > excess:
                    excess, place = worst[column, row] - around, (column * size, row * size, worst[column, row], around)
        print(f"{net}: region worst {drops[region].max():.2f} mV, mean {drops[region].mean():.2f} mV; rest of the band "
              f"worst {drops[rest].max():.2f} mV, mean {drops[rest].mean():.2f} mV; largest local excess {excess:.2f} mV "
              f"at ({place[0]:.0f}, {place[1]:.0f}) um, {place[2]:.2f} against {place[3]:.2f} mV around it")


if __name__ == "__main__":
    main()
