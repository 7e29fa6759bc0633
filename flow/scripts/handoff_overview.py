# Overview picture of the top from its DEF, for klayout -zz -r with
# -rd def_file=, lefs=, label= and out=, and optionally px_per_um=
import re

import klayout.db as db
import klayout.lay as lay

# Cell sizes
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", lef.read(), re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))

# Placed instances and pins
with open(def_file) as source:
    text = source.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
instances = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components, re.M)
pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
pin_places = []
for entry in re.split(r"\n\s*- ", pins)[1:]:
    place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
    if place and "+ SPECIAL" not in entry and "USE SIGNAL" in entry:
        pin_places.append((float(place.group(1)) / scale, float(place.group(2)) / scale))

# Regions
# In the compact top the band is the strip above the north banks, and the
# spine the column between the west and the east banks below it. In the
# strip top, whose banks stand in one column on the east edge, the spine is
# everything west of the banks and there is no band.
banks = [(name, float(x) / scale, float(y) / scale) for name, master, x, y, orient in instances if master == "meter_bank"]
bank_width, bank_height = sizes["meter_bank"]
strip = len({x for name, x, y in banks}) == 1
if strip:
    band_bottom = die[3] + 1.0
    spine_left, spine_right = die[0], banks[0][1]
else:
    band_bottom = max(y for name, x, y in banks) + bank_height
    spine_left = min(x for name, x, y in banks) + bank_width
    spine_right = max(x for name, x, y in banks)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("overview")
layers = {}
for index, name in enumerate(["die", "other", "spine", "band", "bank", "memory", "pin", "text"]):
    layers[name] = layout.layer(index + 1, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(layers["die"]).insert(box(*die))
for name, master, x, y, orient in instances:
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes[master]
    x0, y0 = float(x) / scale, float(y) / scale
    shape = box(x0, y0, x0 + width, y0 + height)
    if master == "meter_bank":
        kind = "bank"
    elif master.startswith("fakeram"):
        kind = "memory"
    elif y0 + height / 2 >= band_bottom:
        kind = "band"
    elif spine_left <= x0 + width / 2 <= spine_right:
        kind = "spine"
    else:
        kind = "other"
    top.shapes(layers[kind]).insert(shape)
for x, y in pin_places:
    if y >= die[3] - 1.0:
        top.shapes(layers["pin"]).insert(box(x - 0.3, die[3], x + 0.3, die[3] + 3.0))
    elif x <= die[0] + 1.0:
        top.shapes(layers["pin"]).insert(box(die[0] - 3.0, y - 0.3, die[0], y + 0.3))

# Labels
# Text is drawn as polygons so that it scales with the picture.
generator = db.TextGenerator.default_generator()


def write(words, x, y, height, rotate=False):
    region = generator.text(words, layout.dbu, height / generator.dheight())
    bounds = region.bbox()
    if rotate:
        region.transform(db.Trans(1, False, 0, 0))
        bounds = region.bbox()
    region.move(int(x / layout.dbu) - bounds.center().x, int(y / layout.dbu) - bounds.center().y)
    top.shapes(layers["text"]).insert(region)


for name, x, y in banks:
    write(name, x + bank_width / 2, y + bank_height / 2, 7.0)
memory_width, memory_height = sizes["fakeram_256x128"]
for name, master, x, y, orient in instances:
    if master.startswith("fakeram"):
        lane = re.search(r"(\d+)", name).group(1)
        write("profile %s" % lane, float(x) / scale + memory_width / 2, float(y) / scale + memory_height / 2, 5.0, rotate=True)
if strip:
    write("core_clk", die[0] - 12.0, (die[1] + die[3]) / 2, 4.0)
    write("policer strip, %s, routed" % label, (die[0] + die[2]) / 2, die[3] + 12.0, 6.0)
    legend = [("bank", "meter bank"), ("memory", "profile memory"), ("spine", "spine logic")]
    rows = [(kind, words, die[0] + 4.0, die[1] - 12.0 - 10.0 * index) for index, (kind, words) in enumerate(legend)]
else:
    write("band", 20.0, (band_bottom + die[3]) / 2, 6.0)
    memory_rows = sorted({float(y) / scale for name, master, x, y, orient in instances if master.startswith("fakeram")})
    write("spine", (spine_left + spine_right) / 2, (memory_rows[0] + memory_height + memory_rows[-1]) / 2, 6.0)
    write("core_clk", (die[0] + die[2]) / 2, die[3] + 8.0, 4.0)
    write("policer, %s, routed" % label, (die[0] + die[2]) / 2, die[3] + 20.0, 8.0)
    legend = [("bank", "meter bank"), ("memory", "profile memory"), ("spine", "spine logic"), ("band", "band logic")]
    step = (die[2] - die[0]) / len(legend)
    rows = [(kind, words, die[0] + index * step + 4.0, die[1] - 12.0) for index, (kind, words) in enumerate(legend)]

for kind, words, x, y in rows:
    top.shapes(layers[kind]).insert(box(x, y - 4.0, x + 8.0, y + 4.0))
    region = generator.text(words, layout.dbu, 5.5 / generator.dheight())
    region.move(int((x + 11.0) / layout.dbu) - region.bbox().left, int(y / layout.dbu) - region.bbox().center().y)
    top.shapes(layers["text"]).insert(region)

# Drawing
colors = {
    "die": (0xf4f4f4, 0x202020),
    "other": (0xb0b0b0, 0xb0b0b0),
    "spine": (0x2e8b57, 0x2e8b57),
    "band": (0x8e44ad, 0x8e44ad),
    "bank": (0xaec6e8, 0x3b5b8c),
    "memory": (0xf5b041, 0xa0522d),
    "pin": (0x202020, 0x202020),
    "text": (0x000000, 0x000000),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, name in enumerate(["die", "other", "spine", "band", "bank", "memory", "pin", "text"]):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (number + 1)
    node.fill_color, node.frame_color = colors[name]
    node.dither_pattern = 0
    node.width = 2 if name in ("die", "bank", "memory") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
bounds = top.dbbox().enlarged(4.0, 4.0)
# The picture is 800 pixels on its longer side, or px_per_um pixels a
# micron where that is given (the README's picture of both tops).
if "px_per_um" in globals():
    width = int(bounds.width() * float(px_per_um))
    height = int(bounds.height() * float(px_per_um))
elif bounds.width() >= bounds.height():
    width = 800
    height = int(width * bounds.height() / bounds.width())
else:
    height = 800
    width = int(height * bounds.width() / bounds.height())
view.save_image_with_options(out, width, height, 0, 0, 0, bounds, False)
print("wrote %s, %d x %d" % (out, width, height))
