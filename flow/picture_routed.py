# Picture of the routed layout: met3 to met5, the SRAM outlines and the core_clk trunk on top
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: picture_routed.py LAYOUT.gds LAYOUT.def PICTURE.png")
gds_path, def_path, picture_path = sys.argv[1:]

trunk_net = re.compile(r"clock_(trunk|test)_\S*_clk$")
route_starts = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
trunk_width = 4.0
picture_width = 1000


def fail(message):
    print(f"picture_routed: {message}", file=sys.stderr)
    sys.exit(1)


def number(words, index):
    word, line = words[index]
    try:
        return int(word)
    except ValueError:
        fail(f"{def_path}:{line}: expected a number, found '{word}'")


def expect(words, index, token):
    word, line = words[index]
    if word != token:
        fail(f"{def_path}:{line}: expected '{token}', found '{word}'")


# routing of one net statement
def parse_routing(words):
    wires, patches, vias = [], [], 0
    layer = last = None
    width = 0
    index = 2
    while index < len(words):
        word, line = words[index]
        if word == ";":
            return wires, patches, vias
        if word == "+":
            layer = None
            index += 1
            if words[index][0] in route_starts:
                word, line = "NEW", words[index][1]
        if word == "NEW":
            layer, last, width = words[index + 1][0], None, 0
            index += 2
            while words[index][0] != "(":
                if words[index][0] == "TAPER":
                    index += 1
                elif words[index][0] in ("TAPERRULE", "STYLE"):
                    index += 2
                else:
                    width = number(words, index)
                    index += 1
            continue
        if layer is None:
            index += 1
            continue

        # points, patches and vias of one route
        if word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            index += virtual
            expect(words, index, "(")
            x = last[0] if words[index + 1][0] == "*" and last else None
            y = last[1] if words[index + 2][0] == "*" and last else None
            x = number(words, index + 1) if x is None else x
            y = number(words, index + 2) if y is None else y
            index += 3
            if words[index][0] != ")":
                number(words, index)
                index += 1
            expect(words, index, ")")
            index += 1
            if last and not virtual and (x, y) != last:
                wires.append((layer, last, (x, y), width))
            last = (x, y)
        elif last is None:
            fail(f"{def_path}:{line}: '{word}' before the first point of a route")
        elif word == "MASK":
            index += 2
        elif word == "RECT":
            expect(words, index + 1, "(")
            corners = [number(words, index + offset) for offset in range(2, 6)]
            expect(words, index + 6, ")")
            patches.append((last, corners))
            index += 7
        else:
            vias += 1
            index += 1
            if words[index][0] in orientations:
                index += 1
    fail(f"{def_path}:{words[-1][1]}: net {words[1][0]} ends without ';'")


# trunk nets from the DEF
units = None
statements = []
statement = None
section = None
with open(def_path) as definition:
    for line_number, line in enumerate(definition, 1):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[0] in ("NETS", "END"):
            if statement:
                fail(f"{def_path}:{line_number}: net {statement[1][0]} ends without ';'")
            section = words[0] == "NETS" or None
            continue
        if not section:
            continue
        if words[0] == "-":
            if statement:
                fail(f"{def_path}:{line_number}: net {statement[1][0]} ends without ';'")
            statement = [] if trunk_net.match(words[1]) else None
        if statement is not None:
            statement += [(word, line_number) for word in words]
            if words[-1] == ";":
                statements.append(statement)
                statement = None
if not units:
    fail(f"{def_path}: no UNITS DISTANCE MICRONS line")
if not statements:
    fail(f"{def_path}: no net named clock_trunk_*_clk or clock_test_*_clk")
routes = []
for statement in statements:
    try:
        routes.append(parse_routing(statement))
    except IndexError:
        fail(f"{def_path}:{statement[-1][1]}: net {statement[1][0]} ends in the middle of a route")
rule_count = sum(any(word == "NONDEFAULTRULE" for word, _ in statement) for statement in statements)
layer_wires = collections.Counter(wire[0] for wires, _, _ in routes for wire in wires)
if not layer_wires:
    fail(f"{def_path}: none of the {len(statements)} trunk nets has routed wires")

# routing layers and macros from the GDS
layer_infos = {"met3": db.LayerInfo(70, 20), "met4": db.LayerInfo(71, 20), "met5": db.LayerInfo(72, 20),
               "boundary": db.LayerInfo(235, 4)}
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
for index, info in enumerate(layer_infos.values()):
    layer_map.map(info, index)
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
layout.read(gds_path, options)
top = layout.top_cell()
die = top.dbbox()
layers = {name: layout.layer(info) for name, info in layer_infos.items()}
macros = [instance.bbox() for instance in top.each_inst() if "sram" in instance.cell.name]

# top-level wires and macro outlines
top.clear_insts()
layout.clear_layer(layers["boundary"])
for box in macros:
    top.shapes(layers["boundary"]).insert(box)

# power straps by width
for name, strap_width in (("met4", 1.6), ("met5", 3.2)):
    wires = db.Region(top.shapes(layers[name]))
    wires.merged_semantics = False
    layers[name + " straps"] = layout.layer(db.LayerInfo(1000 + len(layers), 0))
    top.shapes(layers[name + " straps"]).insert(wires.with_bbox_min(round(strap_width / layout.dbu), False))

# trunk wires
layers["trunk"] = layout.layer(db.LayerInfo(1000 + len(layers), 0))
scale = 1.0 / (units * layout.dbu)
for wires, patches, vias in routes:
    for layer, start, end, width in wires:
        drawn = round(max(trunk_width / layout.dbu, width * scale))
        path = db.Path([db.Point(*start) * scale, db.Point(*end) * scale], drawn, drawn // 2, drawn // 2)
        top.shapes(layers["trunk"]).insert(path)
    for (x, y), (left, bottom, right, top_edge) in patches:
        top.shapes(layers["trunk"]).insert(db.Box(x + left, y + bottom, x + right, y + top_edge) * scale)

# colours and drawing order
view = lay.LayoutView()
view.set_config("background-color", "#0b0e14")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [("met3", 0x2c3d5e, 0), ("met4", 0x1d6b48, 0), ("met5", 0x6e3a8c, 0), ("met4 straps", 0x52e08f, 0),
          ("met5 straps", 0xe47cff, 0), ("boundary", 0xe8e8e8, 1), ("trunk", 0xffd21f, 0)]
for name, colour, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name])}@1"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2 if name == "boundary" else 0
    view.insert_layer(view.end_layers(), properties)

# picture
height = round(picture_width * die.height() / die.width())
view.save_image_with_options(picture_path, picture_width, height, 0, 1, 0, die, False)
wire_counts = ", ".join(f"{layer} {count}" for layer, count in sorted(layer_wires.items()))
shown = ("met3", "met4", "met5", "met4 straps", "met5 straps")
shape_counts = ", ".join(f"{name} {top.shapes(layers[name]).size()}" for name in shown)
print(f"trunk nets: {len(statements)} ({rule_count} with a non-default rule), drawn {trunk_width:g} um wide")
print(f"trunk wire segments: {sum(layer_wires.values())} ({wire_counts}), "
      f"patches: {sum(len(patches) for _, patches, _ in routes)}, vias: {sum(vias for _, _, vias in routes)}")
print(f"routing shapes: {shape_counts}; SRAM outlines: {len(macros)}")
print(f"picture: {picture_path}, {picture_width} x {height} pixels, {die.width() / picture_width:.2f} um a pixel")
