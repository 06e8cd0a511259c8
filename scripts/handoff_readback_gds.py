"""Reads the bridge's stream back in KLayout: klayout -b -r THIS -rd gds=G -rd lef=L -rd partition_lef=P."""
import os
import re
import sys

import pya

results = []


def result(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not found:
        raise ValueError(f"{path}: no SIZE of {macro}")
    return float(found.group(1)), float(found.group(2))


# stream numbers of the metal and via layers, from the kit's technology file
technology = open(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")).read()
numbers = dict(re.findall(r"'(M\d|V\d) : (\d+/\d+)'", technology))
routing = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
if not all(name in numbers for name in routing):
    print("FAIL layers: the kit's layer map lacks some of", " ".join(routing))
    sys.exit(2)

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
result("top cell", tops == ["lulua_d2d"], f"top cells {tops}, database unit {layout.dbu} um")
if tops != ["lulua_d2d"]:
    sys.exit(1)
top = layout.top_cell()

# outline against the abstract
width, height = lef_size(lef, "lulua_d2d")
box = top.dbbox()
result("outline", abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
       and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3,
       f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, abstract {width:.3f} x {height:.3f}")

# every routing layer holds shapes somewhere in the hierarchy
def holds(cell, name):
    layer_number, datatype = (int(value) for value in numbers[name].split("/"))
    index = layout.find_layer(layer_number, datatype)
    return index is not None and not cell.begin_shapes_rec(index).at_end()


missing = [name for name in routing if not holds(top, name)]
result("layers", not missing, f"{len(routing) - len(missing)} of M1 to M9 and V1 to V8 drawn"
       + (f", none on {' '.join(missing)}" if missing else ""))

# the partitions are merged in, with their own layout
partition = layout.cell("lulua_fec")
partition_width, partition_height = lef_size(partition_lef, "lulua_fec")
if partition is None:
    result("partition", False, "no cell lulua_fec")
else:
    placements = sum(1 for parent in partition.each_parent_inst() if parent.parent_cell_index() == top.cell_index())
    drawn = [name for name in routing[:6] if holds(partition, name)]
    outline = partition.dbbox()
    result("partition", placements == 4 and len(drawn) == 6
           and abs(outline.width() - partition_width) < 1e-3 and abs(outline.height() - partition_height) < 1e-3,
           f"{placements} placements of lulua_fec, drawn on {' '.join(drawn)}, "
           f"{outline.width():.3f} x {outline.height():.3f}, abstract {partition_width:.3f} x {partition_height:.3f}")

# macros without a layout in the kit stand as empty cells
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
result("empty cells", all(name.startswith("fake") for name in empty), f"{' '.join(empty) or 'none'}")

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
