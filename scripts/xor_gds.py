import re
import sys

import pya

# front-end layers of the kit: wells, implants, active, poly, contacts and their blocking and marker layers
FRONT_END = ["NWell", "PWell", "nBuLay", "ThickGateOx", "Activ", "GatPoly", "PolyRes", "nSD", "pSD", "SalBlock",
             "EXTBlock", "NLDB", "PLDB", "Cont", "BasPoly", "EmWind", "DigiBnd", "DigiSub", "Recog"]

# every purpose of each front-end layer, as the kit's layer properties give them
layers = {}
text = open(layer_properties).read()
for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    name = re.search(r"<name>([^<.]+)(?:\.[^<]*)?</name>", entry)
    source = re.search(r"<source>(\d+)/(\d+)", entry)
    if name and source and name[1] in FRONT_END:
        layers[(int(source[1]), int(source[2]))] = re.search(r"<name>([^<]*)</name>", entry)[1]
missing = [name for name in FRONT_END if name not in {value.split(".")[0] for value in layers.values()}]
if missing:
    print(f"FAIL front-end layers missing from {layer_properties}: {' '.join(missing)}")
    sys.exit(1)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        print(f"FAIL {path} has no cell {design}")
        sys.exit(1)
    return layout, top


first, first_top = load(first_gds)
second, second_top = load(second_gds)
if abs(first.dbu - second.dbu) > 1e-12:
    print(f"FAIL database units differ: {first.dbu} and {second.dbu}")
    sys.exit(1)
store = pya.DeepShapeStore()
store.threads = int(threads)

differences, compared = 0, 0
for (number, datatype), name in sorted(layers.items()):
    regions = []
    for layout, top in ((first, first_top), (second, second_top)):
        index = layout.find_layer(number, datatype)
        regions.append(pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index), store))
    if regions[0].is_empty() and regions[1].is_empty():
        continue
    compared += 1
    difference = regions[0] ^ regions[1]
    count = difference.count()
    if count:
        box = difference.bbox()
        print(f"FAIL {name} ({number}/{datatype}): {count} shapes differ, within {box.left * first.dbu:.2f} "
              f"{box.bottom * first.dbu:.2f} to {box.right * first.dbu:.2f} {box.top * first.dbu:.2f} um")
        differences += count
    else:
        print(f"xor {name} ({number}/{datatype}): equal, {regions[0].count()} shapes")

if compared == 0:
    print("FAIL no front-end shapes in either layout")
    sys.exit(1)
print(f"xor {compared} front-end layers, {differences} shapes differ")
sys.exit(1 if differences else 0)
