# ==========================================================================
# gds_unique.py : one copy of each shape in the cells of a merged stream
# ==========================================================================

# The flow's stream reads the kit's cell layouts and then each hardened
# block's own stream into one layout, and a cell that both define (the
# kit's cells and the via cells that the block also uses) takes the shapes
# of both under its one name. This step keeps one copy of each shape and
# instance in every cell below the top, writes the layout again, and
# fails if any cell name is then defined more than once.
#
# Usage: python gds_unique.py IN.gds OUT.gds TOP

import struct
import sys

try:
    import klayout.db as db
except ImportError as error:
    print("FAIL gds-unique: no klayout module in %s (%s)" % (sys.executable, error))
    sys.exit(1)

if len(sys.argv) != 4:
    print("FAIL gds-unique: usage: gds_unique.py IN.gds OUT.gds TOP")
    sys.exit(1)
source, target, top_name = sys.argv[1:]


def fail(reason):
    print("FAIL gds-unique: %s" % reason)
    sys.exit(1)


def structure_names(path):
    """The name of every structure defined in a GDS stream, in order."""
    names = []
    with open(path, "rb") as handle:
        data = handle.read()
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


layout = db.Layout(True)
try:
    layout.read(source)
except RuntimeError as error:
    fail("%s does not read: %s" % (source, error))
top = layout.cell(top_name)
if top is None:
    fail("%s has no cell %s" % (source, top_name))

removed_shapes = 0
removed_instances = 0
cells_mended = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    mended = False
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        seen = set()
        repeated = []
        for shape in shapes.each():
            key = (shape.type(), str(shape), shape.prop_id)
            if key in seen:
                repeated.append(shape)
            else:
                seen.add(key)
        for shape in repeated:
            shapes.erase(shape)
        removed_shapes += len(repeated)
        mended = mended or bool(repeated)
    seen = set()
    repeated = []
    for instance in cell.each_inst():
        key = (instance.cell_index, str(instance.cell_inst), instance.prop_id)
        if key in seen:
            repeated.append(instance)
        else:
            seen.add(key)
    for instance in repeated:
        instance.delete()
    removed_instances += len(repeated)
    mended = mended or bool(repeated)
    cells_mended += mended

layout.write(target)
names = structure_names(target)
if len(names) != len(set(names)):
    twice = sorted({name for name in names if names.count(name) > 1})
    fail("%s defines %d cell names more than once: %s" % (target, len(twice), ", ".join(twice[:8])))
print("gds-unique: %s: %d repeated shapes and %d repeated instances removed from %d cells; "
      "%d cell definitions, each name once" % (target, removed_shapes, removed_instances, cells_mended, len(names)))
