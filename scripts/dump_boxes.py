# ============================================================================
# dump_boxes.py
# Instance boxes of a database, grouped for the layout picture
# ============================================================================
import json
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()

# ---- groups
# An instance joins the first group whose pattern matches its name or master.
groups = [
    ("tile", re.compile(r"^hayle_tile$")),
    ("sram", re.compile(r"^fakeram")),
    ("lane 0", re.compile(r"g_lane\\?\[0\\?\]")),
    ("lane 1", re.compile(r"g_lane\\?\[1\\?\]")),
    ("lane 2", re.compile(r"g_lane\\?\[2\\?\]")),
    ("lane 3", re.compile(r"g_lane\\?\[3\\?\]")),
    ("drain", re.compile(r"u_drain")),
    ("ingest", re.compile(r"u_ingest")),
    ("result", re.compile(r"u_result_unit")),
    ("taps", re.compile(r"g_tap")),
    ("control", re.compile(r"u_control|u_bist|u_sequencer|reset")),
    ("memories", re.compile(r"memory")),
    ("clock", re.compile(r"^(CLKBUF|BUFx.*clk|clkbuf)|clknet|cts")),
    ("fill", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]

boxes = []
for instance in block.getInsts():
    master = instance.getMaster().getName()
    name = instance.getName()
    group = "other"
    for label, pattern in groups:
        if pattern.search(master) or pattern.search(name):
            group = label
            break
    box = instance.getBBox()
    boxes.append([group, box.xMin(), box.yMin(), box.xMax(), box.yMax()])

die = block.getDieArea()
result = {
    "dbu": block.getDbUnitsPerMicron(),
    "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
    "boxes": boxes,
}
with open(os.environ["BOXES"], "w") as handle:
    json.dump(result, handle)
