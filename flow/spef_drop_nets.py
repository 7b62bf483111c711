"""Copy a SPEF without the parasitics of the named nets.

Usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

NETS.txt names one net a line, as the database names it. The timing ECO
changes some nets before its repair reads the extracted parasitics, and the
RC network of such a net no longer matches its pins. Without a *D_NET the
net gets a placement estimate instead. A coupling capacitor from a kept net
to a dropped one is kept as a capacitor to ground on the kept net's node.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    spef_in, nets_file, spef_out = sys.argv[1:4]
    wanted = {plain(line.strip()) for line in open(nets_file) if line.strip()}
    ids = set()
    found = set()
    dropped = 0
    grounded = 0
    section = None
    skipping = False
    with open(spef_in) as source, open(spef_out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                net_id = line.split()[1]
                skipping = net_id in ids
                if skipping:
                    dropped += 1
                    continue
            elif section == "map" and line.startswith("*"):
                key, _, name = line.rstrip("\n").partition(" ")
                if plain(name) in wanted:
                    ids.add(key)
                    found.add(plain(name))
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if section == "net" and ids:
                fields = line.split()
                # index, node, node, value: a coupling capacitor
                if len(fields) == 4 and fields[2].split(":")[0] in ids:
                    line = f"{fields[0]} {fields[1]} {fields[3]}\n"
                    grounded += 1
            out.write(line)
    missing = wanted - found
    if missing:
        raise SystemExit(f"spef_drop_nets: {len(missing)} nets not in {spef_in}, first {sorted(missing)[0]}")
    print(f"spef_drop_nets: {dropped} nets dropped, {grounded} coupling capacitors to them grounded")


if __name__ == "__main__":
    main()
