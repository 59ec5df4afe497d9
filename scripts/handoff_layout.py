import re
import sys

import klayout.db as db

lef_file, gds_file, pins_file, layer_file = sys.argv[1:5]
supplies = {"VDD", "VSS"}
failures = []


def fail(text):
    failures.append(text)
    print("FAIL layout:", text)


def key(box):
    return tuple(round(value, 3) for value in box)


# database pin shapes, written by the abstract session
database = {}
with open(pins_file) as table:
    next(table)
    for line in table:
        pin, _, layer, *box = line.split("\t")[:7]
        database.setdefault(pin, set()).add((layer, key(float(value) for value in box)))

# GDS layer numbers of the kit's metal, their pin shapes and their labels
text = open(layer_file).read()
pin_layers = {int(number): name for name, number in re.findall(r"'(M\d)\.PIN : (\d+)/251'", text)}
label_layers = {int(number): name for name, number in re.findall(r"'(M\d)\.LABEL : (\d+)/2'", text)}


def box_um(box, unit):
    return key((box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))


# GDS: pin shapes and labels in the top cell
gds = db.Layout()
gds.read(gds_file)
top = gds.top_cell()
gds_shapes = set()
gds_labels = {}
for index in gds.layer_indexes():
    info = gds.get_info(index)
    for shape in top.shapes(index).each():
        if info.datatype == 251 and info.layer in pin_layers and shape.is_box():
            gds_shapes.add((pin_layers[info.layer], box_um(shape.box, gds.dbu)))
        if info.datatype == 2 and info.layer in label_layers and shape.is_text():
            position = shape.text.trans.disp
            gds_labels.setdefault(shape.text.string, []).append(
                (label_layers[info.layer], position.x * gds.dbu, position.y * gds.dbu))

# LEF: the abstract's pins, each shape carrying its pin's name
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.produce_lef_pins = True
config.produce_obstructions = True
config.produce_pin_names = True
config.pin_property_name = "pin"
lef = db.Layout()
lef.read(lef_file, options)
cells = [cell for cell in lef.each_cell() if cell.name == "dem"]
if not cells:
    fail(f"{lef_file} holds no macro dem")
    sys.exit(1)
cell = cells[0]
lef_shapes = {}
obstructions = {}
for index in lef.layer_indexes():
    layer, _, purpose = lef.get_info(index).name.partition(".")
    for shape in cell.shapes(index).each():
        if purpose == "OBS":
            obstructions[layer] = obstructions.get(layer, 0) + 1
        elif purpose == "PIN" and shape.is_box():
            name = shape.property("pin")
            lef_shapes.setdefault(str(name), set()).add((layer, box_um(shape.box, lef.dbu)))

# signal pins: one shape each, at the same place on the same layer in all three
signals = sorted(pin for pin in database if pin not in supplies)
for pin in signals:
    shapes = database[pin]
    if lef_shapes.get(pin, set()) != shapes:
        fail(f"{pin}: database {sorted(shapes)}, LEF {sorted(lef_shapes.get(pin, set()))}")
    if not shapes <= gds_shapes:
        fail(f"{pin}: database {sorted(shapes)} has no equal pin shape in the GDS")
    labels = gds_labels.get(pin, [])
    inside = [label for label in labels for layer, box in shapes
              if label[0] == layer and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]]
    if not inside:
        fail(f"{pin}: GDS label {labels} is not on the database's shape {sorted(shapes)}")
extra = sorted(set(lef_shapes) - set(database))
if extra:
    fail(f"LEF pins not in the database: {extra[:5]}")

# supplies: the M9 straps
for pin in sorted(supplies):
    shapes = database.get(pin, set())
    if not shapes:
        fail(f"{pin}: no pin shape in the database")
        continue
    if lef_shapes.get(pin, set()) != shapes:
        fail(f"{pin}: {len(shapes)} database shapes, {len(lef_shapes.get(pin, set()))} LEF shapes, "
             f"{len(shapes ^ lef_shapes.get(pin, set()))} differ")
    if not shapes <= gds_shapes:
        fail(f"{pin}: {len(shapes - gds_shapes)} of {len(shapes)} database shapes missing from the GDS pin layer")
    if pin not in gds_labels:
        fail(f"{pin}: no GDS label")

if not obstructions:
    fail("the LEF has no obstructions")

layers = sorted({layer for pin in signals for layer, _ in database[pin]})
straps = {pin: sorted({layer for layer, _ in database.get(pin, set())}) for pin in sorted(supplies)}
summary = (f"{len(signals)} signal pins on {', '.join(layers)} and {sum(len(database.get(pin, ())) for pin in supplies)} "
           f"supply straps ({straps}) agree in the database, {lef_file} and {gds_file}; "
           f"LEF obstructions on {', '.join(f'{layer} ({count})' for layer, count in sorted(obstructions.items()))}")
if failures:
    print(f"FAIL layout: {len(failures)} disagreements")
    sys.exit(1)
print("PASS layout:", summary)
