#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with two scan links of one chain swapped, and optionally one link left open."""
import argparse
import re
import sys


def verilog_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def chain_order(chains_file, chain):
    order = []
    with open(chains_file) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) == 4 and fields[0] == str(chain):
                order.append(fields[3])
    return order


# Start, end and net of the SCD connection inside a flop's instance statement
def scd_span(text, instance_name, netlist_file):
    name = verilog_name(instance_name)
    pattern = r"^\s*sg13g2_sdf\w+\s+" + re.escape(name.rstrip()) + r"\s+\((.*?)\);"
    instance = re.search(pattern, text, re.MULTILINE | re.DOTALL)
    if not instance:
        sys.exit(f"instance {name} not found in {netlist_file}")
    scd = re.search(r"\.SCD\(\s*(\\\S+\s|[^\s()]+)\s*\)", instance.group(1))
    if not scd:
        sys.exit(f"instance {name} has no SCD connection")
    start = instance.start(1) + scd.start(1)
    return start, start + len(scd.group(1)), scd.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100, help="position from scan-in, counted from 1")
    parser.add_argument("--second", type=int, default=110)
    parser.add_argument("--open-chain", type=int, help="chain whose link into --open-position is left open")
    parser.add_argument("--open-position", type=int, default=50)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order = chain_order(args.chains, args.chain)
    if not 1 <= args.first < args.second <= len(order):
        sys.exit(f"positions {args.first} and {args.second} do not fit chain {args.chain} of {len(order)} flops")
    with open(args.netlist) as netlist:
        text = netlist.read()

    first = scd_span(text, order[args.first - 1], args.netlist)
    second = scd_span(text, order[args.second - 1], args.netlist)
    edits = [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
    report = [f"chain {args.chain}: SCD of positions {args.first} and {args.second} swapped, "
              f"{len(order) - (args.second - args.first)} of {len(order)} flops left between scan_in and scan_out"]

    if args.open_chain is not None:
        if args.open_chain == args.chain:
            sys.exit("the open link must be on another chain")
        open_order = chain_order(args.chains, args.open_chain)
        if not 1 <= args.open_position <= len(open_order):
            sys.exit(f"position {args.open_position} does not fit chain {args.open_chain} of {len(open_order)} flops")
        start, end, _ = scd_span(text, open_order[args.open_position - 1], args.netlist)
        edits.append((start, end, ""))
        report.append(f"chain {args.open_chain}: SCD of position {args.open_position} left open")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print("\n".join(report))


if __name__ == "__main__":
    main()
