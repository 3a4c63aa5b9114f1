#!/usr/bin/env python3
# ============================================================================
# handoff_layout.py : hand-off GDS against the LEF abstract
# ============================================================================

import argparse
import re
import sys

failures = 0


def verdict(ok, item, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL':<4}  {item:<30} {detail}")
    if not ok:
        failures += 1


def note(item, detail):
    print(f"info  {item:<30} {detail}")


def could_not_run(item, detail):
    print(f"FAIL  {item:<30} {detail}")
    print("handoff_layout: could not run")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--facts", required=True, help="database.txt of the views session")
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
arguments = parser.parse_args()

try:
    import klayout.db as kdb
except ImportError as error:
    could_not_run("inputs", f"no klayout module in this Python ({error})")

texts = {}
for name in ("gds", "lef", "facts", "tech"):
    path = getattr(arguments, name)
    try:
        with open(path, "rb") as handle:
            texts[name] = handle.read() if name == "gds" else handle.read().decode()
    except OSError as error:
        could_not_run("inputs", f"{path}: {error.strerror}")

# Database facts
design = None
die = None
macros = []
ports = {}
for line in texts["facts"].splitlines():
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "design":
        design = fields[1]
    elif fields[0] == "die":
        die = tuple(float(value) for value in fields[1:5])
    elif fields[0] == "macro":
        macros.append(fields[1])
    elif fields[0] == "port":
        ports[fields[1]] = (fields[2], fields[3])
if design is None or die is None or not ports:
    could_not_run("inputs", f"{arguments.facts} lacks the design, die or ports")

# Layer numbers from the kit's layer map, as 'M5 : 50/0' and 'M5.LABEL : 50/2'
layer_map = {}
for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", texts["tech"]):
    layer_map[name] = (int(layer), int(datatype))
metals = [f"M{index}" for index in range(1, 10)]
for metal in metals:
    for suffix in ("", ".LABEL", ".PIN"):
        if metal + suffix not in layer_map:
            could_not_run("inputs", f"the layer map of {arguments.tech} has no {metal + suffix}")

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

tokens = re.sub(r"#[^\n]*", "", texts["lef"]).replace(";", " ; ").split()
macro = {"pins": {}, "obs": {}}
position = 0


def take(count=1):
    global position
    if position + count > len(tokens):
        could_not_run("lef", f"{arguments.lef} ends inside a statement")
    words = tokens[position:position + count]
    position += count
    return words


def statement():
    words = []
    while True:
        word = take()[0]
        if word == ";":
            return words
        words.append(word)


def rectangles(target):
    layer = None
    while True:
        words = statement() if tokens[position] != "END" else None
        if words is None:
            take()
            return
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                could_not_run("lef", "a RECT before any LAYER")
            target.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))


while position < len(tokens):
    word = take()[0]
    if word == "MACRO":
        macro["name"] = take()[0]
        while True:
            word = tokens[position]
            if word == "PIN":
                take()
                pin_name = take()[0]
                pin = {"shapes": {}}
                while tokens[position] != "END":
                    if tokens[position] == "PORT":
                        take()
                        rectangles(pin["shapes"])
                    else:
                        words = statement()
                        pin[words[0]] = words[1] if len(words) > 1 else ""
                take(2)
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                take()
                rectangles(macro["obs"])
            elif word == "END":
                take(2)
                break
            else:
                words = statement()
                macro[words[0]] = words[1:]
    elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
        statement()
    elif word == "UNITS":
        while tokens[position] != "END":
            statement()
        take(2)
    elif word == "END":
        take()

if macro.get("name") != design:
    could_not_run("lef", f"{arguments.lef} holds no MACRO {design}")

size = tuple(float(value) for value in macro.get("SIZE", ["0", "BY", "0"])[0:3:2])
die_size = (die[2] - die[0], die[3] - die[1])
verdict(macro.get("CLASS") == ["BLOCK"] and all(abs(a - b) < 1e-3 for a, b in zip(size, die_size)),
        "lef.macro", f"CLASS {' '.join(macro.get('CLASS', ['none']))}, SIZE {size[0]} x {size[1]} um "
        f"against the die's {die_size[0]:.3f} x {die_size[1]:.3f}")

# Every port of the database is a pin with its direction and use
signal_ports = {name for name, (_, kind) in ports.items() if kind not in ("POWER", "GROUND")}
supply_ports = {name: kind for name, (_, kind) in ports.items() if kind in ("POWER", "GROUND")}
missing = sorted(set(ports) - set(macro["pins"]))
extra = sorted(set(macro["pins"]) - set(ports))
wrong = sorted(name for name in signal_ports & set(macro["pins"])
               if macro["pins"][name].get("DIRECTION") != ports[name][0])
detail = f"{len(macro['pins'])} pins for {len(ports)} ports"
for label, names in (("missing", missing), ("extra", extra), ("with another direction", wrong)):
    if names:
        detail += f", {len(names)} {label} ({', '.join(names[:3])})"
verdict(not missing and not extra and not wrong, "lef.pins", detail)

# Signal pins on the edge and layer that the floorplan gives their group
edges = (("ing_", "north"), ("clk_fs", "north"), ("div_sync", "north"), ("rst_n", "north"),
         ("egr_", "south"), ("scan_", "west"))
edge_layer = {"north": "M5", "south": "M5", "west": "M4", "east": "M5"}
misplaced = []
counts = {}
for name in sorted(signal_ports & set(macro["pins"])):
    expected = next((edge for prefix, edge in edges if name.startswith(prefix)), None)
    shapes = [(layer, box) for layer, boxes in macro["pins"][name]["shapes"].items() for box in boxes]
    sides = set()
    for layer, (x0, y0, x1, y1) in shapes:
        touching = {edge for edge, hit in (("west", x0 <= 0), ("east", x1 >= size[0]),
                                           ("south", y0 <= 0), ("north", y1 >= size[1])) if hit}
        if layer == edge_layer.get(expected):
            sides |= touching
    if expected is None or expected not in sides:
        misplaced.append(f"{name} on {sorted({layer for layer, _ in shapes})} touching {sorted(sides) or 'no edge'}")
    counts[expected] = counts.get(expected, 0) + 1
detail = ", ".join(f"{counts[edge]} {edge} on {edge_layer[edge]}" for edge in ("north", "south", "west") if edge in counts)
if misplaced:
    detail += f", {len(misplaced)} misplaced, first {misplaced[0]}"
verdict(not misplaced and sum(counts.values()) == len(signal_ports), "lef.sides", detail)

# Supply pins on M9, where the top's grid lands
problems = []
straps = {}
for name, kind in sorted(supply_ports.items()):
    pin = macro["pins"].get(name)
    if pin is None:
        problems.append(f"{name} missing")
        continue
    if pin.get("USE") != kind:
        problems.append(f"{name} USE {pin.get('USE')}")
    if set(pin["shapes"]) != {"M9"}:
        problems.append(f"{name} on {sorted(pin['shapes'])}")
    straps[name] = len(pin["shapes"].get("M9", []))
verdict(bool(supply_ports) and not problems, "lef.supply",
        ", ".join(f"{name} {count} straps on M9" for name, count in straps.items())
        + (f", {'; '.join(problems)}" if problems else ""))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    could_not_run("gds", f"{arguments.gds} does not read: {error}")
tops = layout.top_cells()
top = tops[0] if len(tops) == 1 else None
if top is None or top.name != design:
    could_not_run("gds.top", f"top cells {[cell.name for cell in tops]}, {design} alone expected")
dbu = layout.dbu
box = top.dbbox()
verdict(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
        and abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3,
        "gds.top", f"{design}, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
        f"{layout.cells()} cells")

# Every cell has layout, except the macros, for which the kit has none
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()) \
            and cell.child_cells() == 0:
        empty.append(cell.name)
unexpected = sorted(set(empty) - set(macros))
verdict(not unexpected, "gds.cells",
        f"{len(empty)} cells without layout" + (f", unexpected {', '.join(unexpected[:5])}" if unexpected else ""))
for name in sorted(set(empty) & set(macros)):
    note(f"gds.{name}", "empty cell: the kit has no layout for this macro, the top merges its own")


def layer_index(name):
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


def boxes_region(boxes):
    region = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return region.merged()


# Each LEF pin is covered by a pin shape, touches drawn metal and carries
# its label. ORFS writes the pins of the DEF to the pin datatype only, so the
# outer part of a signal pin is a pin shape without drawn metal.
unmatched = []
partial = 0
depth = 0.0
checked = 0
for name, pin in sorted(macro["pins"].items()):
    labelled = False
    for layer, boxes in pin["shapes"].items():
        if layer not in metals:
            unmatched.append(f"{name} on {layer}")
            continue
        regions = {}
        for suffix in ("", ".PIN"):
            index = layer_index(layer + suffix)
            regions[suffix] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
        index = layer_index(layer + ".LABEL")
        labels = [shape.text for shape in top.shapes(index).each() if shape.is_text()] if index is not None else []
        for rectangle in boxes:
            checked += 1
            region = boxes_region([rectangle])
            window = region.bbox().enlarged(1, 1)
            labelled = labelled or any(text.string == name and window.contains(text.trans.disp.to_p())
                                       for text in labels)
            if not (region - regions[".PIN"]).is_empty() or regions[""].interacting(region).is_empty():
                unmatched.append(f"{name} at {rectangle} on {layer}")
                continue
            bare = region - regions[""]
            if not bare.is_empty():
                partial += 1
                box = bare.bbox().to_dtype(dbu)
                x0, y0, x1, y1 = rectangle
                for touching, reach in ((y1 >= size[1], size[1] - box.bottom), (y0 <= 0, box.top),
                                        (x0 <= 0, box.right), (x1 >= size[0], size[0] - box.left)):
                    if touching:
                        depth = max(depth, reach)
    if not labelled:
        unmatched.append(f"{name} without label")
verdict(checked > 0 and not unmatched, "gds.pins",
        f"{checked} pin shapes under a pin shape and on drawn metal, {len(macro['pins'])} labels"
        + (f", {len(unmatched)} not, first {unmatched[0]}" if unmatched else ""))
if partial:
    note("gds.pin_metal", f"{partial} pin shapes have no drawn metal up to {depth:.3f} um in from the edge, "
         "only the pin shape")

# The obstructions and pins cover all metal of the block, cells and macros
# included
uncovered = []
summary = []
for metal in metals:
    index = layer_index(metal)
    if index is None:
        continue
    metal_region = kdb.Region(top.begin_shapes_rec(index))
    if metal_region.is_empty():
        continue
    cover = boxes_region(macro["obs"].get(metal, []))
    for pin in macro["pins"].values():
        cover += boxes_region(pin["shapes"].get(metal, []))
    outside = metal_region - cover
    area = outside.area() * dbu * dbu
    summary.append(f"{metal} {area:.3f}")
    if not outside.is_empty():
        uncovered.append(f"{metal} {area:.3f} um2 at {outside.bbox().to_dtype(dbu)}")
verdict(bool(summary) and not uncovered, "lef.obstruction",
        f"metal outside obstructions and pins (um2): {', '.join(summary)}"
        + (f"; uncovered {uncovered[0]}" if uncovered else ""))

if failures:
    print(f"handoff_layout: {failures} failed")
    sys.exit(1)
print("handoff_layout: all passed")
