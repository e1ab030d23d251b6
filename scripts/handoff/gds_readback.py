# ==========================================================================
# gds_readback.py : hand-off layouts of tile and top read in KLayout
# ==========================================================================

import argparse
import collections
import struct
import sys
import xml.etree.ElementTree as tree

try:
    import klayout.db as db
except ImportError as error:
    print("FAIL handoff-gds: no klayout module in %s (%s)" % (sys.executable, error))
    sys.exit(1)

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="tile layout")
parser.add_argument("--tile-cell", required=True)
parser.add_argument("--top", required=True, help="top layout")
parser.add_argument("--top-cell", required=True)
parser.add_argument("--count", type=int, required=True, help="tile instances in the top")
parser.add_argument("--layers", help="KLayout layer properties of the kit, for layer names")
arguments = parser.parse_args()


def fail(reason):
    print("FAIL handoff-gds: %s" % reason)
    sys.exit(1)


# --------------------------------------------------------------------------
# Layer names
# --------------------------------------------------------------------------

names = {}
if arguments.layers:
    for entry in tree.parse(arguments.layers).getroot().iter("properties"):
        label = entry.findtext("name") or ""
        fields = label.replace("/", " ").split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
            names[(int(fields[0]), int(fields[1]))] = " ".join(fields[2:])


def label(info):
    name = names.get((info.layer, info.datatype))
    return "%s %s" % (info, name) if name else str(info)


# --------------------------------------------------------------------------
# Both layouts
# --------------------------------------------------------------------------

def structure_names(path):
    """Each structure name that a GDS stream defines, in order; None for another format."""
    with open(path, "rb") as handle:
        data = handle.read()
    if len(data) < 4 or data[2:4] != b"\x00\x02":
        return None
    names = []
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            fail("%s: record of length %d at byte %d" % (path, length, position))
        if kind == 0x06:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        if kind == 0x04:
            break
        position += length
    return names


def read(path, cell_name):
    names = structure_names(path)
    if names is not None:
        repeated = sorted({name for name in names if names.count(name) > 1})
        print("GDS %s: %d cell definitions, %d unique names" % (path, len(names), len(set(names))))
        if repeated:
            fail("%s defines %d cell names more than once: %s" % (path, len(repeated), ", ".join(repeated[:8])))
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("%s does not read: %s" % (path, error))
    cell_names = [cell.name for cell in layout.each_cell()]
    print("GDS %s read: %d cells, %d unique names" % (path, len(cell_names), len(set(cell_names))))
    if len(cell_names) != len(set(cell_names)):
        fail("%s reads with %d cells under %d names" % (path, len(cell_names), len(set(cell_names))))
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [cell_name]:
        fail("%s has top cells %s, expected %s alone" % (path, [cell.name for cell in tops] or "none", cell_name))
    top = tops[0]
    used = sorted((layout.get_info(index) for index in layout.layer_indexes() if not top.bbox(index).empty()),
                  key=lambda info: (info.layer, info.datatype, info.name))
    print("GDS %s: top cell %s, bounding box %s um, dbu %g um, %d cells" %
          (path, top.name, top.dbbox(), layout.dbu, layout.cells()))
    print("GDS %s: %d layers %s" % (cell_name, len(used), ", ".join(label(info) for info in used)))
    return layout, top


tile_layout, tile_top = read(arguments.tile, arguments.tile_cell)
top_layout, top_top = read(arguments.top, arguments.top_cell)

inner = top_layout.cell(arguments.tile_cell)
if inner is None:
    fail("%s holds no cell %s" % (arguments.top, arguments.tile_cell))

# Placements anywhere below the top cell
placements = []
for index in [top_top.cell_index()] + list(top_top.called_cells()):
    for instance in top_layout.cell(index).each_inst():
        if instance.cell.name == arguments.tile_cell:
            placements.append(str(instance.dcplx_trans))
print("GDS %s: %d placements of %s: %s" % (arguments.top_cell, len(placements), arguments.tile_cell,
                                          "; ".join(placements)))
if len(placements) != arguments.count:
    fail("%s places %s %d times, %d expected" % (arguments.top, arguments.tile_cell, len(placements), arguments.count))


def instances(cell):
    return sorted("%s %s" % (instance.cell.name, instance.dcplx_trans) for instance in cell.each_inst())


# The tile inside the top must be the hand-off tile: every cell of the
# tile's layout in the top with the same geometry and instances, and no
# shape in it more often than in the tile's layout. (The kit's own layouts
# of some cells hold a shape twice; the top's stream may keep one.)
def shape_counts(shapes):
    return collections.Counter(str(shape) for shape in shapes.each())


differing = []
doubled = set()
for index in [tile_top.cell_index()] + list(tile_top.called_cells()):
    cell = tile_layout.cell(index)
    other = top_layout.cell(cell.name)
    if other is None:
        differing.append("%s missing" % cell.name)
        continue
    if instances(cell) != instances(other):
        differing.append("%s instances" % cell.name)
    for layer in tile_layout.layer_indexes():
        info = tile_layout.get_info(layer)
        mine = db.Region(cell.shapes(layer))
        found = top_layout.find_layer(info)
        theirs = db.Region(other.shapes(found)) if found is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            differing.append("%s on %s" % (cell.name, info))
        elif found is not None:
            allowed = shape_counts(cell.shapes(layer))
            if any(count > allowed[key] for key, count in shape_counts(other.shapes(found)).items()):
                doubled.add(cell.name)
if differing:
    fail("cell %s in %s differs from %s: %s" % (arguments.tile_cell, arguments.top, arguments.tile,
                                               ", ".join(differing[:6])))
if doubled:
    fail("%d cells of %s in %s hold a shape more often than in %s: %s" % (len(doubled), arguments.tile_cell, arguments.top,
                                                                          arguments.tile, ", ".join(sorted(doubled)[:6])))
print("GDS %s in %s: same geometry and placements as %s over %d cells, no shape more often" %
      (arguments.tile_cell, arguments.top_cell, arguments.tile, 1 + len(list(tile_top.called_cells()))))

print("PASS handoff-gds: %s holds %d placements of %s, with the tile's geometry" %
      (arguments.top_cell, len(placements), arguments.tile_cell))
