# GDS of the subsystem with the banks' own layout, for klayout -zz -r with
# -rd top_gds=, bank_gds=, bank_lef=, out= and report=
import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(top_gds)

# The bank cell is taken from the bank's own GDS, in place of whatever copy
# the top's GDS carries, so that the hand-off holds exactly the bank that its
# views describe. Standard cells of the same name are the same in both files.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
layout.read(bank_gds, options)

top = layout.top_cells()
failures = []
if [cell.name for cell in top] != ["policer"]:
    failures.append("top cells are %s, not policer alone" % [cell.name for cell in top])
top = layout.cell("policer")

# Bank outline against its abstract
bank = layout.cell("meter_bank")
with open(bank_lef) as lef:
    size = re.search(r"MACRO\s+meter_bank\b.*?\bSIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.S)
bank_width, bank_height = float(size.group(1)), float(size.group(2))
box = bank.dbbox()
if abs(box.width() - bank_width) > 1e-3 or abs(box.height() - bank_height) > 1e-3:
    failures.append("meter_bank layout is %.3f x %.3f um, its LEF %.3f x %.3f" % (box.width(), box.height(), bank_width, bank_height))
placed = sum(1 for instance in top.each_inst() if instance.cell.name == "meter_bank")
if placed != 4:
    failures.append("%d meter_bank instances in policer, not 4" % placed)

# Cells without layout
# The platform gives the fakeram and fakeregfile memories no layout, so their
# cells stay empty. Any other empty cell is a fault of the merge.
empty = []
for cell in layout.each_cell():
    if cell.is_empty() or cell.bbox().empty():
        users = sorted({layout.cell(parent).name for parent in cell.each_parent_cell()})
        empty.append((cell.name, users))
        if not cell.name.startswith("fake"):
            failures.append("cell %s has no layout" % cell.name)

with open(report, "w") as text:
    for name, users in empty:
        text.write("%s has no layout, placed in %s\n" % (name, ", ".join(users)))
    text.write("meter_bank from the bank's GDS, %.3f x %.3f um, placed %d times\n" % (box.width(), box.height(), placed))
    for failure in failures:
        text.write("FAIL %s\n" % failure)

for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
# No time stamps, so that the same inputs give the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("wrote %s" % out)
