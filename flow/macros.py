# Key and value banks placed from the data flow
import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu

# Each row of key banks is built from pairs whose pin edges face a shared
# channel. The channel holds the write buffers, read registers and the
# SRAM hold buffers.
CHANNEL = 19.0
PAIR_GAP = 24.0
VALUE_GAP = 2.0
EAST_SPACE_MIN = 30.0
ROW_HEIGHT = 0.27


def bank_index(inst):
    return int(re.findall(r"\\?\[(\d+)\\?\]", inst.getName())[-1])


def banks(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=bank_index)


key_banks = banks("fakeram7_64x256")
value_banks = banks("fakeram7_128x64")
if not key_banks or not value_banks:
    raise SystemExit("macros: key or value banks not found")
key_width = key_banks[0].getMaster().getWidth() / dbu
key_height = key_banks[0].getMaster().getHeight() / dbu
value_width = value_banks[0].getMaster().getWidth() / dbu
value_height = value_banks[0].getMaster().getHeight() / dbu

# Runs 0 to RUNS/2-1 (the first half of the banks) form the north row.
north_count = len(key_banks) // 2
rows = {"north": key_banks[:north_count], "south": key_banks[north_count:]}
pair_width = 2 * key_width + CHANNEL
row_pairs = (len(rows["south"]) + 1) // 2

# The south row opens at the core centre for the clock, reset, scan and
# ring pins. The north row follows the same columns.
first_half = (row_pairs + 1) // 2
row_length = row_pairs * pair_width + PAIR_GAP + VALUE_GAP + value_width
row_x0 = (core_x0 + core_x1) / 2 - first_half * pair_width - PAIR_GAP / 2
row_x0 = min(row_x0, core_x1 - EAST_SPACE_MIN - row_length)
row_x0 = max(row_x0, core_x0)

# North banks keep the read pins at the bottom (R0, MY), south banks are
# flipped (MX, R180) so that both rows bring their read data to the band.
orient = {
    ("north", "west"): "MY", ("north", "east"): "R0",
    ("south", "west"): "R180", ("south", "east"): "MX",
}
# place_macro puts the M4 pins on the 48 nm track grid and rounds up, which can
# push a macro flush with the core top past it, so we round down first.
TRACK = 0.048


def below_top(y):
    return math.floor(y / TRACK) * TRACK


row_y = {"north": below_top(core_y1 - key_height), "south": core_y0}


def place(inst, x, y, orientation):
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}"
    )


gap_x = None
for row, members in rows.items():
    x = row_x0
    for position, inst in enumerate(members):
        pair, side = divmod(position, 2)
        if side == 0 and pair == first_half:
            gap_x = (x, x + PAIR_GAP)
            x += PAIR_GAP
        place(inst, x, row_y[row], orient[(row, "west" if side == 0 else "east")])
        x += key_width + (CHANNEL if side == 0 else 0.0)
    value_x = x + VALUE_GAP

# Value banks stand two high at the east end of each row, pins facing east.
# Abutting banks left the router no room beside the lower bank's top pin
# (an M4 spacing marker at rdata[0]), so stacked banks stand apart by both
# keep-outs, which is more than one row plus a keep-out.
halo_um = float(os.environ["MACRO_ROW_HALO"])
stack_gap = max(2 * halo_um, ROW_HEIGHT + halo_um)
north_values = (len(value_banks) + 1) // 2
for index, inst in enumerate(value_banks):
    if index < north_values:
        y = below_top(core_y1 - (index + 1) * value_height - index * stack_gap)
        place(inst, value_x, y, "MY")
    else:
        level = index - north_values
        y = TRACK * math.ceil((core_y0 + level * (value_height + stack_gap)) / TRACK)
        place(inst, value_x, y, "R180")

for inst in key_banks + value_banks:
    inst.setPlacementStatus("FIRM")

# Keep-out around every macro, the same width as the row cut at the taps.
# The value column stands close enough to its key row that the two
# keep-outs cover the slot between them and no short row is left there.
halo = int(float(os.environ["MACRO_ROW_HALO"]) * dbu)
for inst in key_banks + value_banks:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

# Ring fence
# The ring-domain registers belong to scan group 0, the west-south quadrant,
# and the placer pulled them east towards the configuration's users. They
# are set out in a block at the west end of the band, clear of the south
# row's read bus along the band's edge, in shift order at about half
# density, and held fixed through global placement, so that the rest is
# placed around them. A block right above the row overflowed global routing
# there, and the global placer did not converge with the block as a region.
RING_CELLS = re.compile(
    r"^u_ring\.(config_|u_config_gate|u_ring_reset_sync|ring_reset_n_sync|request_q|sample_q|sampled_q"
    r"|core_reset_ring|u_core_reset_sync)"
)
RING_FENCE_WIDTH = 36.0
RING_BUS_CLEARANCE = 12.0
SITE_WIDTH = 0.054


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


ring_cells = sorted((inst for inst in block.getInsts() if RING_CELLS.match(inst.getName().replace("\\", ""))),
                    key=lambda inst: natural(inst.getName()))
if not ring_cells:
    raise SystemExit("macros: no ring-domain cells found for the fence")
ring_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in ring_cells) / dbu / dbu
south_top = max(inst.getBBox().yMax() for inst in rows["south"]) / dbu + halo_um
fence_x0 = core_x0 + SITE_WIDTH * math.ceil((row_x0 - core_x0) / SITE_WIDTH)
fence_x1 = fence_x0 + RING_FENCE_WIDTH
fence_y0 = core_y0 + ROW_HEIGHT * math.ceil((south_top + RING_BUS_CLEARANCE - core_y0) / ROW_HEIGHT)
row_count = math.ceil(2 * ring_area / RING_FENCE_WIDTH / ROW_HEIGHT)
per_row = math.ceil(len(ring_cells) / row_count)
row_orient = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}
for index, inst in enumerate(ring_cells):
    row, slot = divmod(index, per_row)
    step = RING_FENCE_WIDTH / per_row
    along = slot if row % 2 == 0 else per_row - 1 - slot
    x = fence_x0 + SITE_WIDTH * math.floor((along * step) / SITE_WIDTH)
    y = fence_y0 + row * ROW_HEIGHT
    inst.setOrient(row_orient[int(round(y * dbu))])
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")
fence_y1 = fence_y0 + row_count * ROW_HEIGHT

with open(f"{os.environ['REPORTS_DIR']}/macros.txt", "w") as report:
    report.write(f"south row gap {gap_x[0]:.3f} to {gap_x[1]:.3f} um\n")
    report.write(f"ring fence {fence_x0:.3f} {fence_y0:.3f} {fence_x1:.3f} {fence_y1:.3f} um,"
                 f" {len(ring_cells)} cells of {ring_area:.1f} um2\n")
    for inst in key_banks + value_banks:
        box = inst.getBBox()
        report.write(
            f"{inst.getName():48s} {inst.getOrient():5s} {box.xMin() / dbu:9.3f} {box.yMin() / dbu:9.3f}"
            f" {box.xMax() / dbu:9.3f} {box.yMax() / dbu:9.3f}\n"
        )

design.writeDb(f"{build}/2_3_macros.odb")
