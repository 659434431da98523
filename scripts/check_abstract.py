#!/usr/bin/env python3
"""Abstract check of the lane: its LEF against its routed DEF and the pin band (doc/checks.rst)."""
import argparse
import math
import subprocess
import sys
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
            "NETS", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "COMPONENTMASKSHIFT", "SLOTS"}
READ = {"VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}


class Unreadable(Exception):
    pass


def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def moved_box(box, orient, dx, dy):
    x1, y1 = transform(orient, box[0], box[1])
    x2, y2 = transform(orient, box[2], box[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def um(value, dbu):
    return value / dbu


def box_text(box, dbu):
    return "(" + " ".join(f"{um(v, dbu):.3f}" for v in box) + ")"


def region_text(region, dbu):
    if region.is_empty():
        return "nothing"
    box = region.bbox()
    return box_text((box.left, box.bottom, box.right, box.top), dbu)


# settings of the lane and the kit, as the flow sources them
def read_settings(tech_dir, settings_file):
    script = f"""
source {tech_dir}/tech.tcl
source {settings_file}
foreach key {{pin_edge supply_pin_layer pin_band pin_band_layers pin_band_rail_gap}} {{
  if {{[info exists settings($key)]}} {{
    puts "$key\\t$settings($key)"
  }}
}}
puts "site\\t$tech(site)"
puts "tech_lef\\t$tech(tech_lef)"
puts "cell_lefs\\t$tech(cell_lefs)"
"""
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise Unreadable(f"tclsh could not source {settings_file}: {run.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)
    for key in ("pin_edge", "supply_pin_layer", "pin_band", "pin_band_layers", "pin_band_rail_gap"):
        if key not in values:
            raise Unreadable(f"{settings_file} sets no settings({key})")
    return values


def lef_statements(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            yield number, words


# technology LEF: routing layer widths and fixed vias, in database units
def read_tech_lef(path, dbu):
    layers = {}
    vias = {}
    layer = via = skipped = None
    via_layer = None
    for number, words in lef_statements(path):
        key = words[0]
        if skipped is not None:
            if key == "END" and words[1:2] == [skipped]:
                skipped = None
        elif layer is not None:
            if key == "END" and words[1:] == [layer["name"]]:
                layer = None
            elif key == "TYPE" and len(words) == 2:
                layer["type"] = words[1]
            elif key == "WIDTH" and len(words) == 2 and "width" not in layer:
                layer["width"] = round(float(words[1]) * dbu)
        elif via is not None:
            if key == "END" and words[1:] == [via["name"]]:
                via = None
            elif key == "LAYER":
                via_layer = words[1]
                via["layers"].append(via_layer)
            elif key == "RECT":
                via["shapes"].append((via_layer, tuple(round(float(v) * dbu) for v in words[1:5])))
        elif key == "LAYER" and len(words) == 2:
            layer = layers.setdefault(words[1], {"name": words[1]})
        elif key == "VIA" and len(words) >= 2:
            via = vias.setdefault(words[1], {"name": words[1], "layers": [], "shapes": []})
        elif key in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
            skipped = words[1]
        elif key == "PROPERTYDEFINITIONS":
            skipped = key
    routing = {name: item for name, item in layers.items() if item.get("type") == "ROUTING"}
    if not routing or not vias:
        raise Unreadable(f"{path}: no routing layers or vias found")
    return routing, vias


def read_site_height(cell_lefs, site, dbu):
    for path in cell_lefs:
        inside = False
        for number, words in lef_statements(path):
            if words[:2] == ["SITE", site]:
                inside = True
            elif inside and words[0] == "SIZE":
                return round(float(words[3]) * dbu)
            elif inside and words[0] == "END":
                break
    raise Unreadable(f"no SITE {site} with a SIZE in {' '.join(cell_lefs)}")


# the block's abstract
def read_block_lef(path, dbu):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    geometry = None
    layer = None
    for number, words in lef_statements(path):
        key = words[0]
        if geometry is not None:
            if key == "END":
                geometry = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and len(words) == 5 and layer:
                geometry.append((layer, tuple(round(float(v) * dbu) for v in words[1:5])))
            else:
                raise Unreadable(f"{path} line {number}: {' '.join(words)} not understood in a PORT or OBS")
        elif pin is not None:
            if key == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
            elif key == "PORT":
                geometry = pin["shapes"]
                layer = None
            elif key != "SHAPE":
                raise Unreadable(f"{path} line {number}: {' '.join(words)} not understood in PIN {pin['name']}")
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"name": words[1], "shapes": []})
        elif key == "OBS":
            geometry = macro["obstructions"]
            layer = None
        elif key == "SIZE":
            macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO",
                         "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            raise Unreadable(f"{path} line {number}: {' '.join(words)} not understood")
    if macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO SIZE")
    return macro


# DEF statements of one section, as lists of words
def def_sections(path):
    section = None
    words = []
    with open(path) as channel:
        for line in channel:
            parts = line.split()
            if not parts:
                continue
            if section is None:
                if parts[0] in ("DIEAREA", "UNITS"):
                    yield parts[0], parts
                elif len(parts) == 3 and parts[2] == ";" and parts[0] in SECTIONS:
                    section = parts[0]
                continue
            if parts[:2] == ["END", section]:
                section = None
                continue
            if section not in READ:
                continue
            words.extend(parts)
            if parts[-1] == ";":
                yield section, words
                words = []


class Wiring:
    """Turns DEF routing into boxes, each passed to a sink with its layer and net."""

    def __init__(self, routing, vias):
        self.routing = routing
        self.vias = vias

    def via_shapes(self, name, orient, x, y):
        if name not in self.vias:
            raise Unreadable(f"via {name} is defined neither in the DEF nor in the technology LEF")
        return [(layer, moved_box(box, orient, x, y)) for layer, box in self.vias[name]["shapes"]]

    def other_layer(self, via, layer):
        metals = [name for name in self.vias[via]["layers"] if name in self.routing]
        if layer in metals and len(metals) == 2:
            return metals[1] if metals[0] == layer else metals[0]
        return layer

    def path(self, words, at, net, special, widths, sink):
        """Reads one routing statement from words[at] on; returns the index after it."""
        point = None
        layer = None
        width = 0
        start = True
        while at < len(words):
            word = words[at]
            if word == ";":
                return at
            if word == "+":
                if special and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                    continue
                return at
            if start or word == "NEW":
                if word == "NEW":
                    at += 1
                layer = words[at]
                at += 1
                if layer not in self.routing:
                    raise Unreadable(f"net {net}: routing on {layer}, which is no routing layer")
                if special:
                    width = int(words[at])
                    at += 1
                else:
                    width = widths.get(layer, self.routing[layer].get("width", 0))
                    while words[at] in ("TAPER", "TAPERRULE", "STYLE"):
                        if words[at] == "TAPER":
                            width = self.routing[layer]["width"]
                            at += 1
                        else:
                            at += 2
                point = None
                start = False
                continue
            if word == "(":
                end = words.index(")", at)
                fields = words[at + 1:end]
                x = point[0] if fields[0] == "*" else int(fields[0])
                y = point[1] if fields[1] == "*" else int(fields[1])
                extension = int(fields[2]) if len(fields) > 2 else (0 if special else width // 2)
                if point is not None:
                    sink(layer, net, segment(point, (x, y, extension), width))
                point = (x, y, extension)
                at = end + 1
            elif word == "MASK":
                at += 2
            elif word == "RECT":
                end = words.index(")", at)
                dx1, dy1, dx2, dy2 = (int(v) for v in words[at + 2:end])
                sink(layer, net, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                at = end + 1
            elif word == "VIRTUAL":
                end = words.index(")", at)
                point = (int(words[at + 2]), int(words[at + 3]), 0)
                at = end + 1
            elif word in self.vias:
                orient = "N"
                at += 1
                if words[at] in ORIENTS:
                    orient = words[at]
                    at += 1
                for via_layer, box in self.via_shapes(word, orient, point[0], point[1]):
                    sink(via_layer, net, box)
                layer = self.other_layer(word, layer)
            else:
                raise Unreadable(f"net {net}: {word} not understood in its routing")
        raise Unreadable(f"net {net}: routing without an end")


def segment(a, b, width):
    half = width // 2
    if a[1] == b[1]:
        left, right = (a, b) if a[0] <= b[0] else (b, a)
        return (left[0] - left[2], a[1] - half, right[0] + right[2], a[1] + half)
    if a[0] == b[0]:
        low, high = (a, b) if a[1] <= b[1] else (b, a)
        return (a[0] - half, low[1] - low[2], a[0] + half, high[1] + high[2])
    raise Unreadable(f"a diagonal wire from {a[:2]} to {b[:2]}")


def def_via(words):
    """A via of the DEF's VIAS section, as fixed shapes or as a via rule's cut array."""
    name = words[1]
    shapes = []
    fields = {}
    at = 2
    while at < len(words) and words[at] != ";":
        if words[at] == "+":
            key = words[at + 1]
            if key == "RECT":
                shapes.append((words[at + 2], (int(words[at + 4]), int(words[at + 5]), int(words[at + 8]), int(words[at + 9]))))
                at += 11
                continue
            fields[key] = []
            at += 2
            while at < len(words) and words[at] not in ("+", ";"):
                fields[key].append(words[at])
                at += 1
            continue
        raise Unreadable(f"via {name}: {words[at]} not understood")
    if "VIARULE" in fields:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
        rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, ex, ey, ox, oy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                      (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append((layer, (origin_x + ox - width // 2 - ex, origin_y + oy - height // 2 - ey,
                                   origin_x + ox + width // 2 + ex, origin_y + oy + height // 2 + ey)))
        layers = [bottom, cut, top]
    else:
        layers = []
        for layer, box in shapes:
            if layer not in layers:
                layers.append(layer)
    return name, {"name": name, "layers": layers, "shapes": shapes}


def pin_statement(words):
    """A pin of the DEF's PINS section: net, direction, use and placed shapes."""
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    shapes = []
    at = 2
    while words[at] != ";":
        if words[at] != "+":
            raise Unreadable(f"pin {pin['name']}: {words[at]} not understood")
        key = words[at + 1]
        at += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[at]
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            shapes = []
            ports.append(shapes)
        elif key == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x1, y1, x2, y2 = int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])
            if not ports:
                ports.append(shapes)
            shapes.append((layer, (x1, y1, x2, y2)))
            at += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 4]
            for layer, box in shapes:
                pin["shapes"].append((layer, moved_box(box, orient, x, y)))
            at += 5
        else:
            raise Unreadable(f"pin {pin['name']}: + {key} not understood")
    return pin


def connection_end(words, at):
    while at < len(words) and words[at] == "(":
        at = words.index(")", at) + 1
    return at


def def_header(path):
    """Database units and die area from the head of a DEF."""
    dbu = die = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            if dbu and die:
                return dbu, die
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise Unreadable(f"{path}: no UNITS or DIEAREA before the components")


def read_def(path, routing, tech_vias, sink):
    design = {"dbu": None, "die": None, "pins": {}, "blockages": [], "nets": 0, "special": 0}
    vias = dict(tech_vias)
    rules = {}
    wiring = None
    for section, words in def_sections(path):
        if section == "UNITS":
            design["dbu"] = int(words[3])
        elif section == "DIEAREA":
            design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif section == "VIAS":
            name, via = def_via(words)
            vias[name] = via
        elif section == "NONDEFAULTRULES":
            widths = {}
            for at, word in enumerate(words):
                if word == "LAYER" and words[at + 2] == "WIDTH":
                    widths[words[at + 1]] = int(words[at + 3])
            rules[words[1]] = widths
        elif section == "PINS":
            pin = pin_statement(words)
            design["pins"][pin["name"]] = pin
        elif section == "BLOCKAGES":
            if words[1] == "LAYER":
                at = words.index("RECT")
                design["blockages"].append((words[2], (int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7]))))
        elif section in ("NETS", "SPECIALNETS"):
            if wiring is None:
                wiring = Wiring(routing, vias)
            special = section == "SPECIALNETS"
            net = words[1]
            widths = {}
            at = connection_end(words, 2)
            while words[at] != ";":
                if words[at] != "+":
                    raise Unreadable(f"net {net}: {words[at]} not understood")
                key = words[at + 1]
                if key in ROUTING:
                    at = wiring.path(words, at + 2, net, special, widths, sink)
                elif key == "NONDEFAULTRULE":
                    widths = rules.get(words[at + 2], {})
                    at += 3
                elif key in ("RECT", "POLYGON", "VIA") and special:
                    raise Unreadable(f"special net {net}: + {key} is not read by this check")
                else:
                    at += 2
                    while words[at] not in ("+", ";"):
                        at += 1
            design["special" if special else "nets"] += 1
    if design["dbu"] is None or design["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/valu_lane/valu_lane.lef")
    parser.add_argument("--def", dest="def_file", default="build/valu_lane/6_final.def")
    parser.add_argument("--tech", default="build/tech")
    parser.add_argument("--settings", default="flow/settings/valu_lane.tcl")
    arguments = parser.parse_args()
    results = []

    def result(ok, item, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} abstract {item}: {text}")

    try:
        import klayout.db as kdb
    except ImportError as error:
        result(False, "set-up", f"the KLayout Python module is missing ({error})")
        print("0 passed, 1 failed")
        return 1

    try:
        for path in (arguments.lef, arguments.def_file, arguments.settings):
            if not Path(path).is_file():
                raise Unreadable(f"{path} does not exist")
        settings = read_settings(arguments.tech, arguments.settings)
        if settings["pin_edge"] != "north":
            raise Unreadable(f"the check knows a pin band on the north edge only, and the pins are on the {settings['pin_edge']} edge")
        dbu, die = def_header(arguments.def_file)
        routing, tech_vias = read_tech_lef(settings["tech_lef"], dbu)
        row = read_site_height(settings["cell_lefs"].split(), settings["site"], dbu)
        block = read_block_lef(arguments.lef, dbu)

        # The band follows the floorplan: whole rows under the pin edge, less
        # the gap kept for the last rail's via stack at its bottom.
        depth = math.ceil(float(settings["pin_band"]) * dbu / row - 1e-9) * row
        band = (die[0], die[3] - depth + round(float(settings["pin_band_rail_gap"]) * dbu), die[2], die[3])
        band_layers = settings["pin_band_layers"].split()
        supply_layer = settings["supply_pin_layer"]
        wires = {layer: kdb.Region() for layer in routing}
        supply = {}
        intruders = []

        def sink(layer, net, box):
            if layer not in wires:
                return
            wires[layer].insert(kdb.Box(*box))
            if layer == supply_layer and net in ("VDD", "VSS"):
                supply.setdefault(net, kdb.Region()).insert(kdb.Box(*box))
            if layer in band_layers and overlaps(box, band):
                intruders.append((net, layer, box))

        design = read_def(arguments.def_file, routing, tech_vias, sink)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        reason = str(error) if isinstance(error, Unreadable) else f"{type(error).__name__} {error}"
        result(False, "set-up", f"cannot run: {reason}")
        print("0 passed, 1 failed")
        return 1

    print(f"band: {um(band[1], dbu):.3f} to {um(band[3], dbu):.3f} um on {', '.join(band_layers)}, "
          f"{um(depth, dbu):.3f} um of rows less a rail gap of {settings['pin_band_rail_gap']} um")

    # outline
    die_size = (design["die"][2] - design["die"][0], design["die"][3] - design["die"][1])
    result(block["size"] == die_size and design["die"][:2] == (0, 0), "outline",
           f"LEF {um(block['size'][0], dbu):.3f} x {um(block['size'][1], dbu):.3f} um, "
           f"DEF die {box_text(design['die'], dbu)}")

    # signal pins: name, direction, layer and shape
    lef_signals = {name for name, pin in block["pins"].items() if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    for name in sorted(lef_signals ^ def_signals):
        faults.append(f"{name} only in the {'LEF' if name in lef_signals else 'DEF'}")
    compared = 0
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin = block["pins"][name], design["pins"][name]
        compared += 1
        if lef_pin.get("direction") != def_pin["direction"]:
            faults.append(f"{name} is {lef_pin.get('direction')} in the LEF and {def_pin['direction']} in the DEF")
        layers = {layer for layer, box in lef_pin["shapes"]} | {layer for layer, box in def_pin["shapes"]}
        for layer in sorted(layers):
            lef_region = kdb.Region([kdb.Box(*box) for shape_layer, box in lef_pin["shapes"] if shape_layer == layer])
            def_region = kdb.Region([kdb.Box(*box) for shape_layer, box in def_pin["shapes"] if shape_layer == layer])
            if not (lef_region ^ def_region).is_empty():
                faults.append(f"{name} on {layer}: LEF {region_text(lef_region, dbu)}, DEF {region_text(def_region, dbu)}")
    ok = compared > 0 and not faults
    text = f"{compared} signal pins compared, {len(faults)} differences"
    if faults:
        text += ": " + "; ".join(faults[:5])
    result(ok, "pins", text)

    # supply pins against the straps
    for net in ("VDD", "VSS"):
        pin = block["pins"].get(net)
        if pin is None or net not in supply:
            result(False, f"supply {net}", f"{'no LEF pin' if pin is None else 'no special wiring on ' + supply_layer + ' in the DEF'}")
            continue
        other = sorted({layer for layer, box in pin["shapes"] if layer != supply_layer})
        lef_region = kdb.Region([kdb.Box(*box) for layer, box in pin["shapes"] if layer == supply_layer]).merged()
        straps = supply[net].merged()
        difference = lef_region ^ straps
        text = (f"LEF pin {lef_region.area() / dbu ** 2:.3f} um2, "
                f"straps {straps.area() / dbu ** 2:.3f} um2 on {supply_layer}, differing {difference.area() / dbu ** 2:.4f} um2")
        if other:
            text += f", pin shapes on {', '.join(other)}"
        if not difference.is_empty():
            text += f", within {region_text(difference, dbu)}"
        result(difference.is_empty() and not other and pin.get("use") in ("POWER", "GROUND"), f"supply {net}", text)

    # obstructions of the abstract in the band
    entering = [(layer, box) for layer, box in block["obstructions"] if layer in band_layers and overlaps(box, band)]
    text = f"{len(entering)} obstructions on {', '.join(band_layers)} enter the band"
    if entering:
        layers = sorted({layer for layer, box in entering})
        text += f" (on {', '.join(layers)}; first {entering[0][0]} {box_text(entering[0][1], dbu)})"
    result(not entering, "band obstructions", text)

    # the lane's own wires in the band
    counted = sum(region.count() for region in wires.values())
    text = f"{len(intruders)} wire shapes on {', '.join(band_layers)} enter the band, of {counted} read from {design['nets']} nets and {design['special']} special nets"
    if intruders:
        nets = sorted({net for net, layer, box in intruders})
        layers = sorted({layer for net, layer, box in intruders})
        net, layer, box = intruders[0]
        text += f" ({len(nets)} nets on {', '.join(layers)}; first {net} {layer} {box_text(box, dbu)})"
    result(counted > 0 and not intruders, "band wires", text)

    # the floorplan's band blockages
    placed = {layer: box for layer, box in design["blockages"] if layer in band_layers}
    missing = [layer for layer in band_layers if placed.get(layer) != band]
    result(not missing, "band blockages",
           f"the DEF closes {', '.join(sorted(placed)) or 'no layer'}; "
           + (f"{', '.join(missing)} lack a blockage equal to the band" if missing else "each equal to the band"))

    # Every wire of the lane outside the band lies under an obstruction or a pin
    # of the abstract, or the top's router could short to it.
    covers = {layer: kdb.Region() for layer in routing}
    for layer, box in block["obstructions"]:
        if layer in covers:
            covers[layer].insert(kdb.Box(*box))
    for pin in block["pins"].values():
        for layer, box in pin["shapes"]:
            if layer in covers:
                covers[layer].insert(kdb.Box(*box))
    for layer in sorted(routing, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        if wires[layer].is_empty():
            continue
        bare = wires[layer] - covers[layer]
        text = f"{wires[layer].count()} wire shapes, {bare.area() / dbu ** 2:.4f} um2 outside the abstract's obstructions and pins"
        if not bare.is_empty():
            text += f", within {region_text(bare, dbu)}"
        result(bare.is_empty(), f"cover {layer}", text)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
