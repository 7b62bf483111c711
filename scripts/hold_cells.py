"""Hold cells by the endpoint they serve, and chain links across leaf clocks (run with openroad -python)."""

import argparse
import collections
import re
import sys

import odb

# repair_timing names every hold buffer it inserts hold<N>
HOLD_NAME = re.compile(r"hold\d+")
HOLD_MASTER = re.compile(r"(HB\d|BUF)")
SCAN_FLOP = re.compile(r"SDF")
SEQUENTIAL = re.compile(r"(SDF|DFF|ICG|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
CLASSES = ("scan input", "functional data", "SRAM input", "output port", "other", "mixed")

problems = []


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL  {path} holds no block")
    return database, chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def is_hold(inst):
    return HOLD_NAME.fullmatch(inst.getName()) is not None


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def output_nets(inst):
    return [iterm.getNet() for iterm in outputs(inst) if iterm.getNet() is not None]


def driver(net):
    """The output pin that drives a net, or the input port, or None."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def endpoint_class(iterm):
    """Class of an input pin that ends a timing path, or None for a pin of combinational logic."""
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "SRAM input"
    name = master.getName()
    if SCAN_FLOP.match(name):
        return {"SI": "scan input", "D": "functional data"}.get(pin, "other")
    if SEQUENTIAL.match(name):
        return "functional data" if pin == "D" else "other"
    return None


def classify(chain_nets, chain_cells):
    """Classes of the nearest endpoints and of all endpoints reached through combinational logic."""
    nearest = None
    nearest_cells = []
    reached = set()
    seen = set()
    level = list(chain_nets)
    while level:
        found = set()
        following = []
        for net in level:
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                found.add("output port")
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or iterm.getInst().getName() in chain_cells:
                    continue
                kind = endpoint_class(iterm)
                if kind:
                    found.add(kind)
                    if nearest is None:
                        nearest_cells.append(plain(iterm.getInst().getName()))
                else:
                    following.extend(output_nets(iterm.getInst()))
        if found and nearest is None:
            nearest = found
        reached |= found
        level = following
    return nearest, reached, nearest_cells


def hold_chains(block):
    """Hold cells grouped into chains, each from the cell whose input no hold cell drives."""
    cells = {}
    for inst in block.getInsts():
        if not is_hold(inst):
            continue
        master = inst.getMaster()
        if not HOLD_MASTER.match(master.getName()) or len(inputs(inst)) != 1 or len(outputs(inst)) != 1:
            problems.append(f"{inst.getName()} is named as a hold cell but its master {master.getName()} is no buffer")
            continue
        cells[inst.getName()] = inst
    chains = []
    placed = set()
    for name, inst in cells.items():
        net = inputs(inst)[0].getNet()
        source = driver(net) if net else None
        if isinstance(source, odb.dbITerm) and source.getInst().getName() in cells:
            continue
        members = [inst]
        names = {name}
        index = 0
        while index < len(members):
            for out in output_nets(members[index]):
                for iterm in out.getITerms():
                    load = iterm.getInst().getName()
                    if iterm.isInputSignal() and load in cells and load not in names:
                        members.append(cells[load])
                        names.add(load)
            index += 1
        placed |= names
        chains.append(members)
    for name in sorted(set(cells) - placed):
        problems.append(f"{name} sits in a loop of hold cells with no chain head")
    return cells, chains


def clock_gate_above(net, cache):
    """The clock gate between a leaf clock net and its group mux, or None."""
    start = net.getId()
    seen = []
    gate = None
    while net is not None:
        if net.getId() in cache:
            gate = cache[net.getId()]
            break
        seen.append(net.getId())
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            break
        inst = source.getInst()
        name = master_name(inst)
        if CLOCK_GATE.match(name):
            gate = plain(inst.getName())
            break
        if not CLOCK_BUFFER.match(name) or len(inputs(inst)) != 1:
            break
        net = inputs(inst)[0].getNet()
    for net_id in seen:
        cache[net_id] = gate
    cache.setdefault(start, gate)
    return gate


def chain_links(block):
    """Scan flop to scan flop links, traced from each SI pin back through buffers and inverters."""
    gate_cache = {}
    links = collections.Counter()
    link_holds = collections.Counter()
    hold_links = collections.Counter()
    for inst in block.getInsts():
        if not SCAN_FLOP.match(master_name(inst)):
            continue
        scan_input = inst.findITerm("SI")
        clock_pin = inst.findITerm("CLK")
        if scan_input is None or scan_input.getNet() is None or clock_pin is None or clock_pin.getNet() is None:
            problems.append(f"{plain(inst.getName())} has no SI or CLK net")
            continue
        net = scan_input.getNet()
        holds = 0
        previous = None
        for _ in range(64):
            source = driver(net)
            if source is None:
                problems.append(f"{plain(inst.getName())}/SI has no driver")
                break
            if isinstance(source, odb.dbBTerm):
                break
            source_inst = source.getInst()
            name = master_name(source_inst)
            if SCAN_FLOP.match(name) and source.getMTerm().getName() in ("Q", "QN"):
                previous = source_inst
                break
            if re.match(r"(BUF|INV|HB\d)", name) and len(inputs(source_inst)) == 1:
                holds += is_hold(source_inst)
                net = inputs(source_inst)[0].getNet()
                continue
            problems.append(f"{plain(inst.getName())}/SI is driven through {plain(source_inst.getName())} ({name}), not a buffer")
            break
        if previous is None:
            continue
        previous_clock = previous.findITerm("CLK").getNet()
        if previous_clock.getId() == clock_pin.getNet().getId():
            kind = "same leaf net"
        elif clock_gate_above(previous_clock, gate_cache) == clock_gate_above(clock_pin.getNet(), gate_cache):
            kind = "other leaf net, no gate crossed"
        else:
            kind = "other leaf net, across a gate"
        links[kind] += 1
        link_holds[kind] += holds
        hold_links[kind] += holds > 0
    return links, link_holds, hold_links


def instance_count(block):
    counted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.isEndCap() or master.getType().startswith(PHYSICAL_TYPES):
            continue
        counted += 1
    return counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()
    database, block = load(args.database)

    cells, chains = hold_chains(block)
    instances = instance_count(block)
    print(f"hold cells in {args.database}")
    if not cells:
        problems.append("no hold cell (an instance hold<N> on a buffer master) in the database")

    # Chains by the class of their nearest endpoints
    chain_count = collections.Counter()
    cell_count = collections.Counter()
    further = collections.Counter()
    masters = collections.Counter()
    mixes = collections.Counter()
    functional_units = collections.Counter()
    for members in chains:
        names = {member.getName() for member in members}
        nets = [net for member in members for net in output_nets(member)]
        nearest, reached, nearest_cells = classify(nets, names)
        head = members[0].getName()
        if nearest is None:
            problems.append(f"chain at {head} reaches no endpoint")
            continue
        # A chain whose nearest endpoints are of several classes at the same
        # depth serves them all, so it counts as mixed, with the classes kept.
        if len(nearest) > 1:
            kind = "mixed"
            mixes[" + ".join(sorted(nearest))] += len(members)
        else:
            kind = next(iter(nearest))
        if kind == "functional data":
            # the unit, and in the merge array the run queue, of the first endpoint
            parts = sorted(nearest_cells)[0].split(".")
            unit = ".".join(parts[:2]) if parts[0] == "u_merge_array" and len(parts) > 2 else parts[0]
            functional_units[re.sub(r"\[\d+\]", "[*]", unit)] += len(members)
        chain_count[kind] += 1
        cell_count[kind] += len(members)
        further[kind] += len(reached) > 1
        masters.update(master_name(member) for member in members)

    # Table
    print("clock mode: the database records no mode for a cell, so the cells are counted by endpoint class only")
    print(f"{'endpoint class':<16} {'chains':>7} {'cells':>7} {'share':>7}  {'also reach another class':>24}")
    for kind in CLASSES:
        print(f"{kind:<16} {chain_count[kind]:>7,} {cell_count[kind]:>7,} {100 * cell_count[kind] / instances:>6.2f}%  "
              f"{further[kind]:>24,}")
    for unit, count in functional_units.most_common(8):
        print(f"  functional data in {unit}: {count:,} cells")
    for mix, count in mixes.most_common():
        print(f"  mixed: {mix}, {count:,} cells")
    total = sum(cell_count.values())
    outside = total - cell_count["SRAM input"]
    print(f"{'all':<16} {sum(chain_count.values()):>7,} {total:>7,} {100 * total / instances:>6.2f}%")
    print(f"instances {instances:,} (taps and fill left out); hold cells {total:,} ({100 * total / instances:.2f}%), "
          f"outside the SRAM inputs {outside:,} ({100 * outside / instances:.2f}%)")
    print("masters: " + ", ".join(f"{name} {count:,}" for name, count in masters.most_common()))

    # Chain links
    links, link_holds, hold_links = chain_links(block)
    print(f"{'scan chain link':<32} {'links':>7} {'with hold cells':>16} {'hold cells':>11}")
    for kind in ("same leaf net", "other leaf net, no gate crossed", "other leaf net, across a gate"):
        print(f"{kind:<32} {links[kind]:>7,} {hold_links[kind]:>16,} {link_holds[kind]:>11,}")
    across = links["other leaf net, no gate crossed"] + links["other leaf net, across a gate"]
    print(f"links {sum(links.values()):,}, on different leaf clock nets {across:,}, "
          f"of which across a clock gate {links['other leaf net, across a gate']:,}")
    if not links:
        problems.append("no scan chain link found")

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL  hold cells, {len(problems)} problems")
        sys.exit(1)
    print("PASS  hold cells")


if __name__ == "__main__":
    main()
