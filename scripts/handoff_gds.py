# ==============================================================================
# handoff_gds.py : read back one level's hand-off GDS
# ==============================================================================

import os
import re
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

level = os.environ["CHECK_LEVEL"]
views = os.environ["CHECK_DIR"]
macros = os.environ["CHECK_MACROS"].split()
gds = os.path.join(views, level, f"{level}.gds")
netlist = os.path.join(views, level, f"{level}.v")


def verdict(ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {level} gds: {detail}")
    sys.exit(0)


# ------------------------------------------------------------------------------
# Macro instances that the netlist expects
# ------------------------------------------------------------------------------

if not os.path.isfile(netlist):
    verdict(False, f"{netlist} not found, so the macro count is unknown")
expected = {macro: 0 for macro in macros}
instance = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
with open(netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match and match.group(1) in expected:
            expected[match.group(1)] += 1
if 0 in expected.values():
    verdict(False, f"the netlist places none of {[m for m, n in expected.items() if n == 0]}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if not os.path.isfile(gds):
    verdict(False, f"{gds} not found")
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict(False, f"{gds} does not read ({error})")

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [level]:
    verdict(False, f"top cells {top_cells}, expected exactly {level}")
top = layout.cell(level)

placed = {macro: 0 for macro in macros}
for child in top.each_inst():
    name = child.cell.name
    if name in placed:
        placed[name] += child.cell_inst.size()
if placed != expected:
    verdict(False, f"macro instances {placed}, the netlist has {expected}")

# The kit's fakeram models have no layout, so their cells are empty. Every
# other cell must hold shapes.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
empty_macros = [name for name in empty if name.startswith("fakeram")]
empty_other = [name for name in empty if not name.startswith("fakeram")]
if empty_other:
    verdict(False, f"{len(empty_other)} empty cells, {empty_other[:4]}")
for macro in macros:
    if macro.startswith("mdf_") and layout.cell(macro).is_empty():
        verdict(False, f"partition cell {macro} is empty")

box = top.dbbox()
counts = ", ".join(f"{count} {name}" for name, count in sorted(placed.items()))
verdict(True, f"top cell {level} {box.width():.3f} x {box.height():.3f} um, {counts} as the netlist, "
        f"{len(empty_macros)} empty fakeram cells")
