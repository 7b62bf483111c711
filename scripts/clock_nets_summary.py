"""Summary of scripts/clock_nets.tcl output (a diagnostic, not a check).

clock_nets_summary.py PREFIX [PREFIX ...] prints, for each prefix, the
range of flop clock arrivals and the leaf delays by leaf extent. With
--compare A B C, it prints the clock nets whose wire delay (latest load
arrival less the driver's output arrival) differs most between A and B,
with C's figure beside them (for instance placement estimate, extracted
layout and global-route estimate of the same tree).
"""
import argparse
import statistics
import sys
from collections import defaultdict


def read_table(path, fields):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != len(fields):
                sys.exit(f"{path}:{number}: {len(words)} fields, expected {len(fields)}")
            rows[words[0]] = dict(zip(fields, words))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


NET_FIELDS = ["net", "driver", "cell", "loads", "flops", "extent", "driver_out", "latest"]
LEAF_FIELDS = ["net", "driver", "cell", "flops", "extent", "driver_in", "earliest", "latest", "parent", "parent_cell"]


def leaves_summary(prefix):
    leaves = read_table(f"{prefix}.leaves.txt", LEAF_FIELDS)
    earliest = min(float(row["earliest"]) for row in leaves.values())
    latest = max(float(row["latest"]) for row in leaves.values())
    print(f"{prefix}: {len(leaves)} leaf nets, flop clock arrival {earliest:.1f} to {latest:.1f} ps, "
          f"spread {latest - earliest:.1f} ps")
    bins = defaultdict(list)
    for row in leaves.values():
        if row["cell"].startswith("ICG"):
            bins[int(float(row["extent"]) // 8) * 8].append(float(row["latest"]) - float(row["driver_in"]))
    for low in sorted(bins):
        delays = bins[low]
        print(f"  gate leaves {low:3d} to {low + 8:3d} um: {len(delays):5d}, leaf delay mean "
              f"{statistics.mean(delays):5.1f} ps, largest {max(delays):5.1f} ps")


def wire(row):
    return float(row["latest"]) - float(row["driver_out"])


def compare(first, second, third, count):
    a = read_table(f"{first}.nets.txt", NET_FIELDS)
    b = read_table(f"{second}.nets.txt", NET_FIELDS)
    c = read_table(f"{third}.nets.txt", NET_FIELDS)
    common = [net for net in a if net in b]
    diffs = sorted(((wire(b[net]) - wire(a[net]), net) for net in common), reverse=True)
    print(f"wire delay of {len(common)} clock nets, {second} less {first}: median "
          f"{statistics.median(d for d, _ in diffs):.1f} ps")
    print(f"{'difference':>10} {'net':<48} {'cell':<22} {'loads':>5} {'extent':>7} "
          f"{'A':>6} {'B':>6} {'C':>6}")
    for diff, net in diffs[:count]:
        third_wire = f"{wire(c[net]):6.1f}" if net in c else "     -"
        print(f"{diff:10.1f} {net:<48} {b[net]['cell']:<22} {b[net]['loads']:>5} {float(b[net]['extent']):7.1f} "
              f"{wire(a[net]):6.1f} {wire(b[net]):6.1f} {third_wire}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefixes", nargs="*")
    parser.add_argument("--compare", nargs=3, metavar=("A", "B", "C"))
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()
    if not args.prefixes and not args.compare:
        parser.error("give prefixes or --compare")
    for prefix in args.prefixes:
        leaves_summary(prefix)
    if args.compare:
        compare(*args.compare, args.count)


main()
