# Plain flops become scan flops of the same drive and threshold
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()
db = block.getDataBase()

# kit cells placed by the RTL (synchronizer flops) keep their plain cell
with open(f"{build}/1_synth.kept") as kept_file:
    kept = {line.strip().split("/", 1)[-1].replace("\\", "") for line in kept_file if line.strip()}

scan_enable = block.findBTerm("scan_en").getNet()
plain_flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")

# The chains are stitched after placement. Until then each SI reads the
# flop's own QN, so the flop holds in shift and no tie net fans out to
# twenty thousand pins.
swapped = 0
for inst in list(block.getInsts()):
    match = plain_flop.match(inst.getMaster().getName())
    name = inst.getName()
    if not match or name.replace("\\", "") in kept:
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        scan_flop.findITerm(pin).connect(nets[pin])
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped += 1

remaining = [inst.getName() for inst in block.getInsts() if plain_flop.match(inst.getMaster().getName())]
print(f"scan swap: {swapped} flops swapped, {len(remaining)} synchronizer flops kept")
with open(f"{os.environ['REPORTS_DIR']}/scan_swap.txt", "w") as report:
    report.write(f"swapped to SDFH  {swapped}\nplain flops kept {len(remaining)}\n")
    report.writelines(f"  {name}\n" for name in remaining)

design.writeDb(f"{build}/2_2_scan.odb")
