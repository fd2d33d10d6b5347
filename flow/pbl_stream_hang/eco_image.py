# Draws the cells that the ECO added over the final layout. KLayout reads the
# GDS; the added cells' outlines come from the DEF and the cells' LEF sizes
# and are drawn on a layer of their own. The view frames the added cells of
# one unit with a margin of 20 um.
import re
import klayout.db as db
import klayout.lay as lay

gds_file = gds_file          # noqa: F821, given with -rd
def_file = def_file          # noqa: F821
lef_files = lef_files.split()  # noqa: F821
cells_file = cells_file      # noqa: F821
unit = unit                  # noqa: F821
image_file = image_file      # noqa: F821

# CELL SIZES
sizes = {}
for lef in lef_files:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# ADDED CELLS
added = set()
for line in open(cells_file):
    fields = line.split()
    if fields and fields[0] == "added":
        added.add(fields[1])

# PLACEMENT FROM THE DEF
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = {}
for found in re.finditer(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+(?!PLACED|FIXED)\w+\s+\S+)*\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    name = found.group(1).replace("\\", "")
    if name not in added:
        continue
    width, height = sizes[found.group(2)]
    x, y = int(found.group(3)) / dbu, int(found.group(4)) / dbu
    if found.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name] = db.DBox(x, y, x + width, y + height)
missing = added - set(boxes)
if missing:
    raise RuntimeError(f"{len(missing)} added cells are not placed in {def_file}, such as {sorted(missing)[0]}")

# MARKER LAYER
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
for box in boxes.values():
    top.shapes(marker).insert(box)

frame = db.DBox()
for name, box in boxes.items():
    if name.startswith(unit) or name.startswith("eco_" + unit.replace("/", "_")):
        frame += box
if frame.empty():
    raise RuntimeError(f"no added cell in unit {unit}")
frame = frame.enlarged(20.0, 20.0)

# PICTURE
# Cell outlines and Metal2 stay grey; the added cells are red.
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    source = properties.source_layer, properties.source_datatype
    if source == (1000, 0):
        properties.fill_color = 0xff2020
        properties.frame_color = 0x600000
        properties.dither_pattern = 0
        properties.visible = True
    else:
        properties.fill_color = 0x404040
        properties.frame_color = 0x606060
        properties.dither_pattern = 1
        properties.visible = source in ((189, 0), (189, 4), (10, 0))
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_box(frame)
view.save_image(image_file, 1600, int(1600 * frame.height() / frame.width()))
print(f"eco image: {len(boxes)} added cells drawn, view {frame}")
