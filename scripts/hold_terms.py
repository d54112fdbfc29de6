#!/usr/bin/env python3
"""Endpoints for the hold term comparison, and the comparison table."""

import argparse
import collections
import csv
import sys

TERMS = ["launch_latency", "data_path", "capture_latency", "uncertainty", "crpr", "hold_time", "slack"]


def select(args):
    """The endpoints that the most hold buffers of global routing serve."""
    served = collections.Counter()
    slack = {}
    with open(args.census) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "serves":
                served[fields[3]] += 1
            elif fields[0] == "slack" and fields[2] != "untimed":
                slack[fields[1]] = float(fields[2])
    if not served:
        sys.exit(f"{args.census} lists no served endpoints")
    ranked = sorted(served.items(), key=lambda item: (-item[1], item[0]))
    chosen = ranked[: args.count]
    # Endpoints that met the margin in the census' own timing
    met = [item for item in ranked if slack.get(item[0], -1.0) >= args.margin and item not in chosen]
    chosen += met[: args.met]
    with open(args.output, "w") as handle:
        handle.write("# endpoints that the most hold buffers of global routing serve\n")
        for name, count in chosen:
            handle.write(f"{name}\n")
    print(f"{len(chosen)} endpoints ({len(met[: args.met])} over the margin before repair),"
          f" {chosen[-1][1]} to {chosen[0][1]} buffers each")


def read_terms(path):
    rows = {}
    under = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "view":
                continue
            if fields[0] == "under":
                under[(fields[1], fields[2])] = int(fields[3])
                continue
            if fields[0] == "short":
                continue
            if len(fields) != 13:
                sys.exit(f"{path}: cannot read line {line.strip()}")
            view, corner, endpoint = fields[:3]
            values = dict(zip(TERMS, map(float, fields[6:])))
            values["startpoint"] = fields[3]
            values["clocks"] = f"{fields[4]} to {fields[5]}"
            rows[(view, corner, endpoint)] = values
    return rows, under


def compare(args):
    rows, under = read_terms(args.terms)
    views = sorted({(view, corner) for view, corner, _ in rows})
    reference = (args.reference, args.corner)
    if reference not in views:
        sys.exit(f"no {args.reference} view at the {args.corner} corner")
    endpoints = sorted({endpoint for view, corner, endpoint in rows if (view, corner) == reference})
    out = []
    out.append("Endpoints under the margin, by view and corner\n")
    out.append("")
    for key in views:
        if key not in under:
            sys.exit(f"no count of endpoints under the margin for {key}")
        out.append(f"- {key[0]} {key[1]}: {under[key]}")
    out.append("")
    for other in views:
        if other == reference or other[1] != args.corner:
            continue
        out.append(f"Terms at the {args.corner} corner, {other[0]} minus {reference[0]} (ns)\n")
        header = ["endpoint", f"{reference[0]} slack", f"{other[0]} slack"] + [f"d {term}" for term in TERMS]
        table = []
        for endpoint in endpoints:
            if (other[0], other[1], endpoint) not in rows:
                sys.exit(f"{endpoint} missing in the {other[0]} view")
            first = rows[(reference[0], reference[1], endpoint)]
            second = rows[(other[0], other[1], endpoint)]
            if first["startpoint"] != second["startpoint"]:
                note = " (other start)"
            else:
                note = ""
            table.append([endpoint + note, f"{first['slack']:+.4f}", f"{second['slack']:+.4f}"]
                         + [f"{second[term] - first[term]:+.4f}" for term in TERMS])
        widths = [max(len(str(row[i])) for row in table + [header]) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out.append(rule)
        out.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
        out.append(rule)
        for row in table:
            out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        out.append(rule)
        out.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select")
    chooser.add_argument("--census", required=True)
    chooser.add_argument("--count", type=int, default=20)
    chooser.add_argument("--met", type=int, default=10)
    chooser.add_argument("--margin", type=float, default=0.05)
    chooser.add_argument("--output", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("--terms", required=True)
    comparer.add_argument("--reference", default="repair")
    comparer.add_argument("--corner", default="fast")
    comparer.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "select":
        select(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
