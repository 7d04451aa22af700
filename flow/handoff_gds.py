import os
import sys

import pya

layout = pya.Layout()
layout.read(os.environ["GDS"])
top_name = os.environ["TOP"]

errors = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    errors.append("top cells are %s, not %s alone" % (tops, top_name))

# instances of each child directly in its parent, arrays counted by element
for entry in os.environ["PLACED"].split():
    parent_name, child_name, wanted = entry.split(":")
    parent = layout.cell(parent_name)
    if parent is None:
        errors.append("no cell %s" % parent_name)
        continue
    found = sum(instance.size() for instance in parent.each_inst() if instance.cell.name == child_name)
    if found != int(wanted):
        errors.append("%s holds %d of %s, not %s" % (parent_name, found, child_name, wanted))
    else:
        print("handoff_gds: %s holds %d of %s" % (parent_name, found, child_name))

for error in errors:
    print("handoff_gds: error: %s" % error)
if errors:
    sys.exit(1)
