"""Global-route guide length of the clock nets by layer (openroad -python; a diagnostic, not a check).

Usage: openroad -python -exit scripts/clock_net_layers.py DATABASE

Groups the clock nets (signal type CLOCK) by their driver's kind (the name
prefix of the tree's own cells: clkhtree, clktap, clkcluster, clkpad, ...;
"icg" for a gate copy) and by the kinds of their loads (flop, icg, buf,
ram), and prints for each group the number of nets and the guide length on
each layer beyond one gcell, in um. A guide box one gcell long is the
connection of a pin and is left out.
"""

import sys
from collections import defaultdict

from openroad import Design, Tech

GCELL_UM = 0.57


def load_kind(master):
    if "DFF" in master or "SDF" in master:
        return "flop"
    if master.startswith("ICG"):
        return "icg"
    if "fakeram" in master:
        return "ram"
    return "buf"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    length = defaultdict(lambda: defaultdict(float))
    count = defaultdict(int)
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            continue
        name = drivers[0].getInst().getName()
        if name.startswith("clk"):
            kind = name.split("_")[0]
        elif "u_cell" in name:
            kind = "icg"
        else:
            kind = "other"
        loads = sorted({load_kind(iterm.getInst().getMaster().getName())
                        for iterm in net.getITerms() if iterm.isInputSignal()})
        group = kind + ":" + "+".join(loads)
        count[group] += 1
        for guide in net.getGuides():
            box = guide.getBox()
            extent = max(box.dx(), box.dy()) / dbu
            if extent > GCELL_UM + 0.03:
                length[group][guide.getLayer().getName()] += extent - GCELL_UM
    if not count:
        sys.exit("no clock nets in " + sys.argv[1])
    if not any(length.values()):
        sys.exit("no global-route guides on the clock nets of " + sys.argv[1])
    print("%-28s %5s  guide length beyond one gcell by layer (um)" % ("driver:loads", "nets"))
    for group in sorted(count):
        print("%-28s %5d  " % (group, count[group])
              + " ".join("%s:%.0f" % (layer, value) for layer, value in sorted(length[group].items())))


main()
