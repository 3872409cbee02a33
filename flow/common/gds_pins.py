# ============================================================================
# gds_pins.py                     Pin shapes onto drawn metal in a GDS
# ============================================================================

# python gds_pins.py IN.gds OUT.gds
# The flow streams port shapes to the pin datatype alone. Where a pin shape
# is not covered by drawn metal of its layer, that part is added to the
# drawn datatype, so that the rule deck and the top's wires see the metal.

import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

added = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn_index = layout.layer(info.layer, DRAWN_DATATYPE)
    pins = db.Region(top.shapes(index))
    drawn = db.Region(top.begin_shapes_rec(drawn_index))
    missing = (pins - drawn).merged()
    top.shapes(drawn_index).insert(missing)
    added += missing.count()
    print(f"layer {info.layer}: {pins.count()} pin shapes, {missing.count()} added as drawn metal")

layout.write(target)
print(f"{target}: {added} pin shapes added to drawn metal")
