"""Copy the top cell's pin shapes from the label datatype to the pin datatype."""

import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
PIN_FROM = 16
PIN_TO = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {source}")

copied = 0
for name, number in METALS.items():
    source_layer = layout.find_layer(number, PIN_FROM)
    if source_layer is None:
        continue
    target_layer = layout.layer(number, PIN_TO)
    for shape in top.shapes(source_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target_layer).insert(shape)
            copied += 1

if copied == 0:
    sys.exit("no pin shapes found on the label datatype")
layout.write(target)
print(f"pin shapes copied to datatype {PIN_TO}: {copied}")
