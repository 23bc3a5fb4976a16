# Abstract pins against the layout: exit 1 on a miss, 2 if the check cannot run
import sys

import klayout.db as db


def stop(message):
    print(f"FAIL gds pins: check could not run: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 4:
        stop("usage: handoff_pins.py LEF GDS LAYER_MAP")
    lef_path, gds_path, map_path = sys.argv[1:]

    # pin and label layers of each LEF layer, from the kit's map of LEF layers to GDS
    pin_layers = {}
    label_layers = {}
    with open(map_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 4:
                continue
            name, purposes, layer, datatype = fields
            if name == "NAME":
                for purpose in purposes.split(","):
                    if purpose.endswith("/LABEL"):
                        label_layers.setdefault(purpose[: -len("/LABEL")], (int(layer), int(datatype)))
            elif set(purposes.split(",")) == {"LEFPIN", "PIN"}:
                pin_layers.setdefault(name, (int(layer), int(datatype)))
    layers = set(pin_layers) & set(label_layers)

    # pin shapes of the abstract, supply pins included
    macro = None
    shapes = []
    with open(lef_path) as file:
        pin = layer = None
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    stop(f"{lef_path} holds more than one macro")
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                if layer not in layers:
                    stop(f"{lef_path} line {number}: layer {layer} has no pin and label layer in the map")
                shapes.append((pin, layer, tuple(float(value) for value in words[1:5])))
            elif words[0] in ("POLYGON", "VIA") and pin is not None:
                stop(f"{lef_path} line {number}: {words[0]} in a pin is not understood")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
    if macro is None or not shapes:
        stop(f"no macro with pins in {lef_path}")

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(macro)
    if top is None:
        stop(f"no cell {macro} in {gds_path}")

    # pin shapes and labels of the top cell itself, by layer
    found_boxes = {}
    found_labels = {}
    for name in layers:
        found_boxes[name] = set()
        found_labels[name] = []
        index = layout.find_layer(*pin_layers[name])
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_text():
                    found_boxes[name].add(shape.bbox())
        index = layout.find_layer(*label_layers[name])
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    found_labels[name].append((shape.text_string, shape.text.x, shape.text.y))

    misses = []
    pins = set()
    for pin, layer, rect in shapes:
        pins.add(pin)
        box = db.Box(*(round(value / layout.dbu) for value in rect))
        problems = []
        if box not in found_boxes[layer]:
            problems.append("no pin shape")
        if not any(text == pin and box.contains(db.Point(x, y)) for text, x, y in found_labels[layer]):
            problems.append("no label")
        if problems:
            place = " ".join(f"{value:g}" for value in rect)
            misses.append(f"{pin} on {layer} at {place}: {' and '.join(problems)}")

    # labels on pin layers that name no pin of the abstract
    for layer, labels in sorted(found_labels.items()):
        for text, x, y in labels:
            if text not in pins:
                misses.append(f"label {text} on {layer} at {x * layout.dbu:g} {y * layout.dbu:g} names no pin")

    detail = f"{len(pins)} pins of {macro} with {len(shapes)} shapes in {lef_path}, against {gds_path}"
    if misses:
        print(f"FAIL gds pins: {detail}; {len(misses)} misses, first {'; '.join(misses[:3])}")
        sys.exit(1)
    print(f"PASS gds pins: {detail}, each with its pin shape and label on the same layer and place")


# Anything unforeseen is a check that could not run.
try:
    main()
except Exception as error:
    stop(error)
