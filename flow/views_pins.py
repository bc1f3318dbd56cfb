import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# The block's pin shapes (datatype 16) are copied onto drawn metal (datatype 20) of li1 to met4.
# The router can end a wire inside a pin, and a chip wire that lands on the rest of the pin
# would otherwise meet no metal.
for number in (67, 68, 69, 70, 71):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(target)
