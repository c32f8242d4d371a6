# ----------------------------------------------------------------
# gds_add_shape.py : copy of a layout with one box added
# ----------------------------------------------------------------
# klayout -zz -rd input=A -rd output=B -rd layer=L/D -rd box="x0 y0 x1 y1" -r gds_add_shape.py

import pya

names = globals()
layout = pya.Layout()
layout.read(names["input"])
layer, datatype = (int(value) for value in names["layer"].split("/"))
x0, y0, x1, y1 = (int(value) for value in names["box"].split())
layout.top_cell().shapes(layout.layer(layer, datatype)).insert(pya.Box(x0, y0, x1, y1))
layout.write(names["output"])
