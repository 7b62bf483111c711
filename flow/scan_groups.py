# Scan groups by quadrant, and every register moved to its group's clock mux
import os
import re
import statistics
from collections import Counter

from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/5_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

GROUPS = 4
GROUP_NAMES = ["west-south", "west-north", "east-south", "east-north"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


def input_port(net):
    """Input port behind a net, through the port buffers."""
    for _ in range(8):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


def source_inst(net):
    """First cell behind a net that is not a buffer or an inverter."""
    for _ in range(32):
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return inst
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def is_scan(inst):
    return inst.getMaster().getName().startswith("SDF")


# Clock muxes
# Each mux is an AO22 with the functional clock on A1 and its shift pin on B1.
group_clock = {}
ring_clock = None
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("AO22"):
        continue
    test_pin = input_port(inst.findITerm("B1").getNet())
    if test_pin is None or not re.fullmatch(r"clk_shift\d", test_pin):
        continue
    functional_pin = input_port(inst.findITerm("A1").getNet())
    if functional_pin == "clk":
        group_clock[int(test_pin[-1])] = inst.findITerm("Y").getNet()
    elif functional_pin == "clk_ring":
        ring_clock = inst.findITerm("Y").getNet()
if sorted(group_clock) != list(range(GROUPS)) or ring_clock is None:
    raise SystemExit(f"scan groups: clock muxes not found (groups {sorted(group_clock)}, ring {ring_clock is not None})")
core_clock = group_clock[0]

# Registers, gates and macros on the core and ring clocks
core_loads = [iterm for iterm in core_clock.getITerms() if iterm.isInputSignal()]
gates = [iterm.getInst() for iterm in core_loads if iterm.getInst().getMaster().getName().startswith("ICG")]
macros = [iterm.getInst() for iterm in core_loads if iterm.getInst().getMaster().isBlock()]
ungated = [iterm.getInst() for iterm in core_loads if is_flop(iterm.getInst())]
others = [iterm.getInst().getName() for iterm in core_loads
          if iterm.getInst() not in gates + macros + ungated]
if others:
    raise SystemExit(f"scan groups: unexpected loads on {core_clock.getName()}: {others[:4]}")

ring_flops = []
for iterm in ring_clock.getITerms():
    inst = iterm.getInst()
    if not iterm.isInputSignal():
        continue
    if is_flop(inst):
        ring_flops.append(inst)
    elif inst.getMaster().getName().startswith("ICG"):
        ring_flops += [load.getInst() for load in inst.findITerm("GCLK").getNet().getITerms()
                       if load.isInputSignal() and is_flop(load.getInst())]


# Units
# A unit is one gate with its flops, or one ungated flop, and it always goes
# to one group whole. Only scan flops are counted.
class Unit:
    def __init__(self, gate, flops):
        self.gate = gate
        self.flops = flops
        self.scan = [flop for flop in flops if is_scan(flop)]
        self.points = [centre(flop) for flop in flops]
        self.fixed = None
        self.group = None
        self.centre = tuple(statistics.median(point[axis] for point in self.points) for axis in (0, 1))


units = []
unit_of = {}
for gate in gates:
    flops = [load.getInst() for load in gate.findITerm("GCLK").getNet().getITerms()
             if load.isInputSignal() and is_flop(load.getInst())]
    units.append(Unit(gate, flops))
for flop in ungated:
    units.append(Unit(None, [flop]))
for unit in units:
    for flop in unit.flops:
        unit_of[flop.getId()] = unit

ring_scan = sum(1 for flop in ring_flops if is_scan(flop))
total = sum(len(unit.scan) for unit in units) + ring_scan

# Synchronizers and their sources share group 0 with the ring. The ring-side
# synchronizers sample core flops on the group 0 shift clock, and the core's
# own synchronizers sample the ring or a port.
held = set()
for flop in ring_flops:
    if is_scan(flop):
        continue
    source = source_inst(flop.findITerm("D").getNet())
    if source is not None and source.getId() in unit_of:
        held.add(unit_of[source.getId()])
sync_sources = len(held)
held |= {unit for unit in units if not unit.scan}

# SRAM inputs that come from a flop through buffers
sram_input_units = {}
logic_driven = Counter()
for macro in macros:
    for iterm in macro.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None or iterm.getNet() == core_clock:
            continue
        source = source_inst(iterm.getNet())
        if source is not None and source.getId() in unit_of:
            sram_input_units.setdefault(unit_of[source.getId()], set()).add(macro.getId())
        else:
            logic_driven[source.getMaster().getName() if source else "none"] += 1


def split(members, axis, target, low_fixed, high_fixed):
    """Cut along one axis so that the low side holds target scan flops; a unit goes by its median."""
    free = sorted((unit for unit in members if unit.fixed is None), key=lambda unit: unit.centre[axis])
    count = sum(len(unit.scan) for unit in members if unit.fixed in low_fixed)
    best = (abs(count - target), 0)
    for index, unit in enumerate(free):
        count += len(unit.scan)
        best = min(best, (abs(count - target), index + 1))
    cut_index = best[1]
    if cut_index == 0:
        cut = free[0].centre[axis] - 0.001 if free else 0.0
    elif cut_index == len(free):
        cut = free[-1].centre[axis] + 0.001
    else:
        cut = (free[cut_index - 1].centre[axis] + free[cut_index].centre[axis]) / 2
    low = [unit for unit in members if unit.fixed in low_fixed] + free[:cut_index]
    high = [unit for unit in members if unit.fixed in high_fixed] + free[cut_index:]
    return cut, low, high


def quadrant(point, cuts):
    x_cut, y_cut_west, y_cut_east = cuts
    if point[0] < x_cut:
        return 0 if point[1] < y_cut_west else 1
    return 2 if point[1] < y_cut_east else 3


def place_groups():
    quarter = total / GROUPS
    x_cut, west, east = split(units, 0, 2 * quarter - ring_scan, (0, 1), (2, 3))
    y_cut_west, south_west, north_west = split(west, 1, quarter - ring_scan, (0,), (1,))
    y_cut_east, south_east, north_east = split(east, 1, quarter, (2,), (3,))
    for group, members in enumerate((south_west, north_west, south_east, north_east)):
        for unit in members:
            unit.group = group
    return x_cut, y_cut_west, y_cut_east


for unit in held:
    unit.fixed = 0

# Quadrant split
# Every macro takes the group of its quadrant, and the units that drive its
# inputs follow it. That shifts the cuts a little, so we repeat until the
# macros stay in their quadrants. A macro whose centre lies within that shift
# of a cut can send its units across and back at every pass, so when an
# assignment comes round again we keep the one that gave the current cuts.
macro_group = {}
assignments = []
alternating = False
for _ in range(4):
    cuts = place_groups()
    placed = {macro.getId(): quadrant(centre(macro), cuts) for macro in macros}
    if placed == macro_group:
        break
    if placed in assignments:
        alternating = True
        break
    assignments.append(placed)
    macro_group = placed
    conflicts = []
    for unit in units:
        unit.fixed = 0 if unit in held else None
    for unit, driven in sram_input_units.items():
        wanted = {macro_group[macro_id] for macro_id in driven}
        if len(wanted) > 1 or (unit in held and wanted != {0}):
            conflicts.append(unit.flops[0].getName())
        unit.fixed = min(wanted)
    if conflicts:
        raise SystemExit(f"scan groups: flops bound to two groups: {conflicts[:4]}")
else:
    raise SystemExit("scan groups: macro groups did not settle")

# SRAM-input flops whose own majority would have put them elsewhere
moved_units = [unit for unit in sram_input_units
               if Counter(quadrant(point, cuts) for point in unit.points).most_common(1)[0][0] != unit.fixed]
moved_flops = sum(len(unit.scan) for unit in moved_units)


# Balance
# The cuts leave up to half a gate's flops of imbalance. We hand the units
# nearest to a short group's region across, whole, until the counts agree.
def region(group):
    x_cut, y_cut_west, y_cut_east = cuts
    core = block.getCoreArea()
    x0, y0, x1, y1 = core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu
    y_cut = y_cut_west if group < 2 else y_cut_east
    xs = (x0, x_cut) if group < 2 else (x_cut, x1)
    ys = (y0, y_cut) if group % 2 == 0 else (y_cut, y1)
    return xs, ys


def distance(point, group):
    (x0, x1), (y0, y1) = region(group)
    return max(x0 - point[0], 0, point[0] - x1) + max(y0 - point[1], 0, point[1] - y1)


def group_counts():
    counts = [0] * GROUPS
    counts[0] += ring_scan
    for unit in units:
        counts[unit.group] += len(unit.scan)
    return counts


targets = [total // GROUPS + (1 if group < total % GROUPS else 0) for group in range(GROUPS)]
handed = 0
while True:
    counts = group_counts()
    surplus = [counts[group] - targets[group] for group in range(GROUPS)]
    pairs = sorted(((giver, taker) for giver in range(GROUPS) for taker in range(GROUPS)
                    if surplus[giver] > 0 and surplus[taker] < 0),
                   key=lambda pair: -min(surplus[pair[0]], -surplus[pair[1]]))
    if not pairs:
        break

    progress = False
    for giver, taker in pairs:
        room = min(surplus[giver], -surplus[taker])
        candidates = sorted((unit for unit in units if unit.group == giver and unit.fixed is None and unit.scan),
                            key=lambda unit: distance(unit.centre, taker))
        for unit in candidates:
            if len(unit.scan) <= room:
                unit.group = taker
                room -= len(unit.scan)
                handed += len(unit.scan)
                progress = True
            if room == 0:
                break
        if progress:
            break
    if progress:
        continue

    # No unit fits the gap, so a larger one crosses and the taker pays the
    # excess back in ungated flops. A unit crosses at most once.
    giver, taker = pairs[0]
    payable = sum(1 for unit in units if unit.group == taker and unit.fixed is None and unit.gate is None and unit.scan)
    candidates = sorted((unit for unit in units if unit.group == giver and unit.fixed is None and unit.scan
                         and len(unit.scan) <= payable - surplus[taker]),
                        key=lambda unit: (len(unit.scan), distance(unit.centre, taker)))
    if not candidates:
        break
    candidates[0].group = taker
    candidates[0].fixed = taker
    handed += len(candidates[0].scan)

# Every SRAM input flop must share its macro's clock, and every synchronizer
# source the ring's.
strays = [unit.flops[0].getName() for unit, driven in sram_input_units.items()
          if any(macro_group[macro_id] != unit.group for macro_id in driven)]
strays += [unit.flops[0].getName() for unit in held if unit.group != 0]
if strays:
    raise SystemExit(f"scan groups: flops outside their required group: {strays[:4]}")

# Reconnect clocks
# A gate takes its group's mux on CLK and its flops stay on the gate.
rewired = Counter()
for unit in units:
    target = group_clock[unit.group]
    pin = unit.gate.findITerm("CLK") if unit.gate else unit.flops[0].findITerm("CLK")
    if pin.getNet() != target:
        pin.disconnect()
        pin.connect(target)
        rewired[unit.group] += 1
for macro in macros:
    group = macro_group[macro.getId()]
    pin = next(iterm for iterm in macro.getITerms() if iterm.getNet() == core_clock)
    if group != 0:
        pin.disconnect()
        pin.connect(group_clock[group])
        rewired[group] += 1

# Report
counts = group_counts()
x_cut, y_cut_west, y_cut_east = cuts
lines = [
    f"scan groups        x cut {x_cut:.2f} um, y cut {y_cut_west:.2f} um west and {y_cut_east:.2f} um east",
]
for group in range(GROUPS):
    extra = f" (ring domain {ring_scan})" if group == 0 else ""
    gate_count = sum(1 for unit in units if unit.group == group and unit.gate)
    macro_count = sum(1 for value in macro_group.values() if value == group)
    lines.append(f"group {group} {GROUP_NAMES[group]:<11} {counts[group]:6d} scan flops{extra}, "
                 f"{gate_count} clock gates, {macro_count} macros")
lines += [
    f"group spread       {max(counts) - min(counts)} flops",
    f"SRAM-input flops   {sum(len(unit.scan) for unit in sram_input_units)} in "
    f"{len(sram_input_units)} units, {moved_flops} moved to their macro's group ({len(moved_units)} units)",
    f"SRAM inputs behind logic  {sum(logic_driven.values())} pins "
    + " ".join(f"{name} {count}" for name, count in sorted(logic_driven.items())),
    f"macro groups       " + ("alternated between passes, kept the assignment that gave these cuts: "
                                 + ", ".join(f"{macro.getName()} group {macro_group[macro.getId()]}" for macro in macros
                                             if macro_group[macro.getId()] != quadrant(centre(macro), cuts))
                                 if alternating else "settled, every macro in its group's quadrant"),
    f"synchronizers      {sync_sources} source units of the ring-side synchronizers held in group 0",
    f"balance            {handed} scan flops handed to a neighbouring group",
    f"clock pins moved   " + " ".join(f"group {group} {rewired[group]}" for group in range(GROUPS)),
]
print("\n".join(lines))
with open(f"{os.environ['REPORTS_DIR']}/scan.txt", "w") as report:
    report.write("\n".join(lines) + "\n")

design.writeDb(f"{build}/6_1_groups.odb")
