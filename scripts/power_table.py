#!/usr/bin/env python3
"""Sum a per-instance power table by unit and by kind of cell."""
import argparse
import collections
import csv
import re
import sys

KINDS = ("tree", "registers", "clock gates", "macros", "logic")


def kind_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if re.search(r"lgcp", cell):
        return "clock gates"
    if re.match(r"sg13g2_s?dfr", cell) or re.match(r"sg13g2_dllrq", cell):
        return "registers"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "tree"
    return "logic"


def unit_of(instance):
    head, dot, _ = instance.partition(".")
    return head if dot and head.startswith("u_") else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText list tables")
    args = parser.parse_args()

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    rows = 0
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "internal_w", "switching_w", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{args.table}: no column {', '.join(sorted(missing))}")
        for row in reader:
            total = float(row["total_w"]) * 1e3
            if total == 0.0:
                continue
            kind = kind_of(row["instance"], row["cell"])
            entry = by_kind[kind]
            entry[0] += 1
            entry[1] += float(row["internal_w"]) * 1e3
            entry[2] += float(row["switching_w"]) * 1e3
            entry[3] += total
            unit = "tree" if kind == "tree" else unit_of(row["instance"])
            by_unit[unit][kind] += total
            rows += 1
    if not rows:
        sys.exit(f"{args.table}: no instance with power")

    grand = sum(entry[3] for entry in by_kind.values())
    print(f"total {grand:.2f} mW over {rows} instances")
    print(f"{'kind':12s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'total':>8s}")
    for kind in KINDS:
        count, internal, switching, total = by_kind.get(kind, [0, 0.0, 0.0, 0.0])
        print(f"{kind:12s} {count:7d} {internal:9.2f} {switching:9.2f} {total:8.2f}")
    print()
    print(f"{'unit':10s} " + " ".join(f"{kind:>11s}" for kind in KINDS) + f" {'total':>8s}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        values = by_unit[unit]
        print(f"{unit:10s} " + " ".join(f"{values.get(kind, 0.0):11.2f}" for kind in KINDS)
              + f" {sum(values.values()):8.2f}")


if __name__ == "__main__":
    main()
