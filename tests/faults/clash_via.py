#!/usr/bin/env python3
"""Write a DEF whose only via has the name of the first via of DEF_IN and its
first size or spacing 2 database units larger, as another level would define it."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", open(source).read(), re.M | re.S)
entry = " ".join(section.group(1).split(";")[0].split())
name, definition = entry[2:].split(" ", 1)
widened = re.sub(r" (-?\d+)\b", lambda m: f" {int(m.group(1)) + 2}", definition, count=1)
with open(target, "w") as out:
    out.write("VERSION 5.8 ;\nDESIGN clash ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    out.write(f"VIAS 1 ;\n    - {name} {widened} ;\nEND VIAS\nEND DESIGN\n")
print(f"{name}: {definition} -> {widened}")
