# KLayout comparison of two layouts, cell by cell: each cell's own shapes, layer by layer, and its
# instances. Every cell that differs is printed, and the run fails unless each is named in allowed.
# klayout -zz -rd before=A.gds -rd after=B.gds -rd allowed="CELL ..." -r scripts/gds_compare.py
import sys

import pya


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(cell.shapes(index))
        texts = sorted((shape.text.string, shape.text.x, shape.text.y)
                       for shape in cell.shapes(index).each() if shape.is_text())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def instances(layout, cell):
    return sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb)
                  for inst in cell.each_inst())


def instance_change(before, after):
    """Instances placed and taken away, counted by the cell that each places"""
    counts = {}
    for item in set(after) - set(before):
        counts.setdefault(item[0], [0, 0])[0] += 1
    for item in set(before) - set(after):
        counts.setdefault(item[0], [0, 0])[1] += 1
    return "instances (" + ", ".join(f"{name} +{added} -{removed}"
                                     for name, (added, removed) in sorted(counts.items())) + ")"


layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
allowed_cells = set(allowed.split())

names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
differing = []
for name in sorted(names[0] | names[1]):
    if name not in names[0] or name not in names[1]:
        differing.append((name, "is in one layout only"))
        continue
    cells = [layout.cell(name) for layout in layouts]
    reasons = []
    placed = [instances(layout, cell) for layout, cell in zip(layouts, cells)]
    if placed[0] != placed[1]:
        reasons.append(instance_change(*placed))
    shapes = [own_shapes(layout, cell) for layout, cell in zip(layouts, cells)]
    for layer in sorted(set(shapes[0]) | set(shapes[1])):
        region_before, texts_before = shapes[0].get(layer, (pya.Region(), []))
        region_after, texts_after = shapes[1].get(layer, (pya.Region(), []))
        if not (region_before ^ region_after).is_empty() or texts_before != texts_after:
            reasons.append("layer %d/%d" % layer)
    if reasons:
        differing.append((name, "differs in " + ", ".join(reasons)))

print(f"cells compared: {len(names[0] | names[1])}, differing: {len(differing)}")
failed = False
for name, reason in differing:
    failed |= name not in allowed_cells
    print(f"{'allowed' if name in allowed_cells else 'FAIL'}: cell {name} {reason}")
if failed:
    sys.exit(1)
print("the layouts differ only inside " + (", ".join(sorted(allowed_cells)) or "no cell"))
