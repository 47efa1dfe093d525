# Instance boxes of a database, by unit

import re
import sys

import odb
from openroad import Design, Tech

UNITS = [
    ("lane0", r"^g_lane\\?\[0\\?\]"), ("lane1", r"^g_lane\\?\[1\\?\]"), ("lane2", r"^g_lane\\?\[2\\?\]"),
    ("lane3", r"^g_lane\\?\[3\\?\]"), ("lane4", r"^g_lane\\?\[4\\?\]"), ("recon", r"^u_recon"),
    ("cost", r"^u_cost"), ("intra", r"^u_intra"), ("refbuf", r"^u_refbuf"),
    ("origbuf", r"^u_origbuf"), ("ctrl", r"^u_ctrl"), ("in", r"^u_in"), ("out", r"^u_out"),
    ("ring", r"^u_ring"),
]

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

# Write the die, then one line an instance
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die\t{die.xMin() / scale}\t{die.yMin() / scale}\t{die.xMax() / scale}\t{die.yMax() / scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        else:
            kind = "other"
            for unit, pattern in UNITS:
                if re.search(pattern, inst.getName()):
                    kind = unit
                    break
        box = inst.getBBox()
        out.write(f"{kind}\t{box.xMin() / scale}\t{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}\n")
print(f"boxes: written to {sys.argv[2]}")
