# Copy the top cell's pin shapes onto the drawn metal of their layer.
#
# The stream puts a block's port shapes on the pin datatype alone, which the
# DRC deck and a parent's wires do not see as metal.
# Run: klayout -zz -rd gds=FILE -rd datatypes=PIN:DRAWN -r scripts/gds_pin_metal.py

import pya

pin_datatype, drawn_datatype = (int(part) for part in datatypes.split(":"))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    shapes = top.shapes(index)
    for shape in shapes.each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(gds)
print(f"gds_pin_metal: {copied} pin shapes copied from datatype {pin_datatype} to {drawn_datatype}")
