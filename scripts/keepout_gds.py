# Keep-out of the final yeppoon_chip GDS, on every layer of the flattened top cell
import sys
import xml.etree.ElementTree as ElementTree

import pya

given = globals()


def fail(message):
    print(f"FAIL keep-out on the GDS could not be checked: {message}")
    print("KEEPOUT GDS FAIL")
    sys.exit(1)


for name in ["gds", "geometry", "top"]:
    if name not in given:
        fail(f"no -rd {name}")

try:
    boxes = {}
    with open(given["geometry"]) as handle:
        for line in handle:
            fields = line.split()
            boxes[fields[0]] = [float(value) for value in fields[1:]]
    keepout_um, die_um = boxes["keepout"], boxes["die"]
except (OSError, KeyError, ValueError, IndexError) as error:
    fail(f"{given['geometry']} does not give the keep-out and die: {error}")

names = {}
if "layer_properties" in given:
    try:
        entries = ElementTree.parse(given["layer_properties"]).iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no layer names from {given['layer_properties']}: {error}")
    for entry in entries:
        source = entry.findtext("source", "").split("@")[0].strip()
        if source:
            names[source] = entry.findtext("name", "")

layout = pya.Layout()
try:
    layout.read(given["gds"])
except RuntimeError as error:
    fail(str(error))
top = layout.cell(given["top"])
if top is None or len(layout.top_cells()) != 1:
    fail(f"the layout has no single top cell {given['top']}")


def to_dbu(values):
    return pya.Box(*(int(round(value / layout.dbu)) for value in values))


def to_um(box):
    return " ".join(f"{value * layout.dbu:.2f}" for value in (box.left, box.bottom, box.right, box.top))


keepout = to_dbu(keepout_um)
die = to_dbu(die_um)
if top.bbox() != die:
    fail(f"the top cell spans {to_um(top.bbox())} um, not the die {to_um(die)} um")

# Marker layers that are never made into a mask. The die outline (prBoundary
# and the seal ring's EdgeSeal.boundary) covers the whole die, and the fill
# script draws the no-fill marks for Activ, GatPoly and metal over exactly
# the keep-out to keep every fill out of it. Each is accepted only as that
# one shape.
outline_layers = {(189, 0), (189, 4), (39, 4)}
nofill_layers = {(1, 23), (5, 23), (160, 0)}

keepout_region = pya.Region(keepout)
offenders = []
accepted = []
layers_inside = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    shapes = top.begin_shapes_rec_touching(index, keepout)
    while not shapes.at_end():
        shape = shapes.shape()
        transform = shapes.trans()
        if shape.is_text():
            point = transform * shape.text.trans.disp
            inside = keepout.left < point.x < keepout.right and keepout.bottom < point.y < keepout.top
            box = pya.Box(point, point)
        elif shape.polygon is not None:
            polygon = shape.polygon.transformed(transform)
            inside = not (pya.Region(polygon) & keepout_region).is_empty()
            box = polygon.bbox()
        else:
            fail(f"a shape of an unexpected kind on {info.layer}/{info.datatype}: {shape}")
        if inside:
            label = f"{info.layer}/{info.datatype}"
            layers_inside[label] = layers_inside.get(label, 0) + 1
            if (key in outline_layers and box == die) or (key in nofill_layers and box == keepout):
                accepted.append(label)
            else:
                offenders.append(f"{label} {names.get(label, '')} {shapes.cell().name} {to_um(box)}")
        shapes.next()

summary = ", ".join(f"{label} {names.get(label, '')} {count}" for label, count in sorted(layers_inside.items()))
print(f"note: layers inside the keep-out {to_um(keepout)} um: {summary or 'none'}")
print(f"note: accepted marker shapes: {', '.join(sorted(accepted)) or 'none'}")
if offenders:
    print(f"FAIL keep-out on the GDS: {len(offenders)} shapes inside")
    for line in offenders[:5]:
        print(f"  {line}")
    if len(offenders) > 5:
        print(f"  and {len(offenders) - 5} more")
    print("KEEPOUT GDS FAIL")
    sys.exit(1)
print("PASS keep-out on the GDS: no shape inside")
print("KEEPOUT GDS PASS")
