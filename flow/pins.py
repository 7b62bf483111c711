# Stream pins on the west and east edges, test and clock pins at the south gap
import os
import re

from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_3_macros.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def bit_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def ports(pattern):
    names = [term.getName() for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    return sorted(names, key=bit_order)


# Pins sit on the preferred tracks of their layer (M4 on the sides, M5 at
# the bottom), spread evenly over the span given.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_DEPTH = 0.24


def spread(names, edge, low, high):
    layer = "M5" if edge == "bottom" else "M4"
    offset, pitch = TRACKS[layer]
    step = (high - low) / len(names)
    for index, name in enumerate(names):
        along = offset + pitch * round((low + (index + 0.5) * step - offset) / pitch)
        if edge == "bottom":
            location, size = (along, die.yMin() / dbu), (0.024, PIN_DEPTH)
        else:
            edge_x = die.xMin() if edge == "left" else die.xMax()
            location, size = (edge_x / dbu, along), (PIN_DEPTH, 0.024)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
            f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status"
        )


core = block.getCoreArea()
core_y0, core_y1 = core.yMin() / dbu, core.yMax() / dbu

# Input stream along the west edge, from south to north in field order
west = ports(r"rd_credit_valid|rd_credit_run\[\d+\]") + ports(r"rd_valid|rd_ready") \
    + ports(r"rd_run\[\d+\]|rd_eor") + ports(r"rd_data\[\d+\]")
spread(west, "left", core_y0, core_y1)

# Output stream along the east edge, in the same order
east = ports(r"wr_valid|wr_ready|wr_eom") + ports(r"wr_data\[\d+\]")
spread(east, "right", core_y0, core_y1)

# The south gap is the widest space between key banks of the south row.
south_banks = sorted(
    (inst.getBBox() for inst in block.getInsts()
     if inst.getMaster().getName() == "fakeram7_64x256" and inst.getBBox().yMax() < (core.yMin() + core.yMax()) / 2),
    key=lambda box: box.xMin())
gap_low, gap_high = max(
    ((left.xMax(), right.xMin()) for left, right in zip(south_banks, south_banks[1:])),
    key=lambda gap: gap[1] - gap[0])

# clk sits in the middle of the gap, where the trunk starts
south = ports(r"scan_in\[([0-9]|1[0-5])\]") + ports(r"scan_out\[([0-9]|1[0-5])\]") \
    + ports(r"ring_si|ring_shift|ring_update|ring_so") + ["rst_ring_n", "clk_ring", "clk_shift0", "clk_shift1", "clk",
                                                          "clk_shift2", "clk_shift3", "rst_n", "test_mode", "scan_en"] \
    + ports(r"scan_in\[(1[6-9]|2\d|3[01])\]") + ports(r"scan_out\[(1[6-9]|2\d|3[01])\]")
spread(south, "bottom", gap_low / dbu + 2.0, gap_high / dbu - 2.0)

placed = set(west + east + south)
missing = [term.getName() for term in block.getBTerms() if term.getName() not in placed]
if missing:
    raise SystemExit(f"pins: ports without a side: {' '.join(missing)}")

design.writeDb(f"{build}/2_4_pins.odb")
