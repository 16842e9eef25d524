# KLayout picture of a window of a final GDS with the DRC markers of one rule and the cells under
# them: klayout -zz -rd gds=GDS -rd def_file=DEF -rd markers=violations.txt -rd rule=RULE
# -rd box="x0 y0 x1 y1" (um) -rd out=PNG -rd width=PIXELS -r flow/picture_drc_window.py
import re
import sys

import pya

x0, y0, x1, y1 = (float(value) for value in box.split())
window = pya.DBox(x0, y0, x1, y1)
width = int(width)

# markers of the rule inside the window
found = []
with open(markers) as report:
    for line in report:
        fields = line.split()
        if len(fields) != 5 or fields[0] != rule:
            continue
        marker = pya.DBox(*(float(value) for value in fields[1:]))
        if window.contains(marker.center()):
            found.append(marker)
if not found:
    print(f"FAIL: no {rule} marker inside {window}")
    sys.exit(1)

# placed instances from the DEF, named where a marker falls on them
with open(def_file) as file:
    text = file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)

view = pya.LayoutView()
index = view.load_layout(gds)
layout = view.cellview(index).layout()
top = layout.top_cell()
names = []
for name, master, x, y, orient in placed:
    cell = layout.cell(master)
    if cell is None:
        continue
    origin = pya.DPoint(int(x) / units, int(y) / units)
    size = cell.dbbox()
    outline = pya.DBox(origin.x, origin.y, origin.x + size.width(), origin.y + size.height())
    for marker in found:
        if outline.contains(marker.center()):
            names.append((outline, name.replace("\\", ""), master))
            print(f"{rule} marker at ({marker.center().x:.3f}, {marker.center().y:.3f}) um inside {name} ({master}, {orient})")
            break

# markers and names on layers of their own
marker_layer = layout.layer(pya.LayerInfo(1000, 0, f"{rule} markers"))
label_layer = layout.layer(pya.LayerInfo(1001, 0, "instances"))
for marker in found:
    top.shapes(marker_layer).insert(marker.enlarged(0.012, 0.012))
for outline, name, master in names:
    top.shapes(label_layer).insert(outline)
    top.shapes(label_layer).insert(pya.DText(f"{name} ({master})", outline.left + 0.01, outline.bottom + 0.01))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "0.035")
view.set_config("text-color", "#000000")

# the kit's M1, M2, M3, V1 and V2 (layer, datatype), then markers and names, with colour and fill
drawn = [((19, 0), 0x4060ff, 5), ((20, 0), 0x20a040, 9), ((30, 0), 0xc080ff, 13), ((21, 0), 0x000000, 0),
         ((25, 0), 0x803000, 0), ((1000, 0), 0xff0000, 1), ((1001, 0), 0x000000, 1)]
view.clear_layers()
for (number, datatype), colour, pattern in drawn:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@{index + 1}"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = pattern
    props.width = 3 if number >= 1000 else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(window)
height = int(width * window.height() / window.width())
view.save_image(out, width, height)
print(f"window picture: {len(found)} {rule} markers, {len(names)} cells named, {out}")
