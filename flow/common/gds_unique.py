# ==========================================================================
# gds_unique.py : one copy of each shape in the cells of a merged stream
# ==========================================================================

# The flow's stream reads the kit's cell layouts and then each hardened
# block's own stream into one layout, and a cell that both define (the
# kit's cells and the via cells that the block also uses) takes the shapes
# of both under its one name. This step keeps one copy of each shape and
# instance in every cell below the top and writes the layout again. The
# hand-off read-back counts the cell definitions of the result.
#
# Usage: python gds_unique.py IN.gds OUT.gds TOP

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

# The output's name may end in anything, so the format is named
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target, options)
print("gds-unique: %s: %d repeated shapes and %d repeated instances removed from %d cells" %
      (target, removed_shapes, removed_instances, cells_mended))
