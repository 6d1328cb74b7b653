import sys

import pya

# sky130 metal layers: pin shapes are on datatype 16, drawn metal on 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

# PIN SHAPES TO METAL
# The merge writes the block's own pins on the pin datatype alone. A wire of
# the level above that ends on such a pin finds no metal there, so each pin
# shape of the top cell is drawn as metal too. Pins inside the cells and SRAMs
# are left as they are.
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    print(f"{name}: {top.shapes(pin_layer).size()} pin shapes")

if copied == 0:
    print("no pin shapes in the top cell", file=sys.stderr)
    sys.exit(1)

layout.write(out_gds)
print(f"copied {copied} pin shapes of {top.name} to the drawing datatype")
