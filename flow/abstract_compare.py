"""usage: abstract_compare.py REFERENCE.lef ABSTRACT.lef"""
import re
import sys

import numpy

UNITS = 1000


def to_units(text):
    return int(round(float(text) * UNITS))


def parse(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError("%s: %d macros, expected one" % (path, len(macros)))
    name, body = macros[0]
    abstract = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError("%s: no SIZE" % path)
    abstract["size"] = (to_units(size.group(1)), to_units(size.group(2)))
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin:
        abstract["origin"] = (to_units(origin.group(1)), to_units(origin.group(2)))

    # antenna figures follow the logic behind each pin, so they are not kept
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        abstract["pins"][pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes(pin_body, "%s pin %s" % (path, pin))),
        }

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        for layer, rect in shapes(obstruction.group(1), "%s obstructions" % path):
            abstract["obstructions"].setdefault(layer, []).append(rect)
    return abstract


def shapes(text, where):
    """(layer, rectangle) of every RECT in a PORT or OBS section; polygons and vias refuse."""
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        # a statement can follow PORT or END on its line
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) != 4 or layer is None:
                raise ValueError("%s: unreadable RECT %s" % (where, " ".join(words)))
            x0, y0, x1, y1 = (to_units(value) for value in values)
            found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] in ("POLYGON", "VIA"):
            raise ValueError("%s: %s shapes are not compared" % (where, words[0]))
    return found


def covered(rects, xs, ys):
    grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in rects:
        grid[numpy.searchsorted(xs, x0):numpy.searchsorted(xs, x1), numpy.searchsorted(ys, y0):numpy.searchsorted(ys, y1)] = True
    return grid


def compare_area(reference, abstract):
    """None if both rectangle lists cover the same area, else a box where they differ."""
    xs = numpy.unique([rect[index] for rect in reference + abstract for index in (0, 2)])
    ys = numpy.unique([rect[index] for rect in reference + abstract for index in (1, 3)])
    if len(xs) < 2 or len(ys) < 2:
        return None if sorted(reference) == sorted(abstract) else (0, 0, 0, 0)
    difference = covered(reference, xs, ys) != covered(abstract, xs, ys)
    if not difference.any():
        return None
    columns, rows = numpy.nonzero(difference)
    return (xs[columns.min()], ys[rows.min()], xs[columns.max() + 1], ys[rows.max() + 1])


def edge_position(shapes_of_pin, size):
    """The pin's place along its edge: x on the south and north edges, y on the others."""
    layer, (x0, y0, x1, y1) = shapes_of_pin[0]
    width, height = size
    if y0 <= 0 or y1 >= height:
        return ("south" if y0 <= 0 else "north", (x0 + x1) / 2)
    return ("west" if x0 <= 0 else "east", (y0 + y1) / 2)


def bus_orders(abstract):
    buses = {}
    for pin, data in abstract["pins"].items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match and data["shapes"]:
            edge, place = edge_position(data["shapes"], abstract["size"])
            buses.setdefault(match.group(1), []).append((edge, place, int(match.group(2))))
    return {bus: [(edge, index) for edge, place, index in sorted(bits, key=lambda bit: (bit[0], bit[1]))]
            for bus, bits in buses.items()}


def um(value):
    return "%.3f" % (value / UNITS)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference_path, abstract_path = sys.argv[1], sys.argv[2]
    try:
        reference = parse(reference_path)
        abstract = parse(abstract_path)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        print("abstract-compare: FAIL, the abstracts could not be read")
        return 1

    failures = []
    if reference["name"] != abstract["name"]:
        failures.append("macro %s, reference %s" % (abstract["name"], reference["name"]))
    for key in ("size", "origin"):
        if reference[key] != abstract[key]:
            failures.append("%s %s by %s, reference %s by %s" % (
                key, um(abstract[key][0]), um(abstract[key][1]), um(reference[key][0]), um(reference[key][1])))

    for pin in sorted(set(reference["pins"]) - set(abstract["pins"])):
        failures.append("pin %s missing" % pin)
    for pin in sorted(set(abstract["pins"]) - set(reference["pins"])):
        failures.append("pin %s not in the reference" % pin)
    for pin in sorted(set(reference["pins"]) & set(abstract["pins"])):
        old, new = reference["pins"][pin], abstract["pins"][pin]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                failures.append("pin %s %s %s, reference %s" % (pin, key, new[key], old[key]))
        if old["shapes"] != new["shapes"]:
            moved = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            gone = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            describe = lambda shape: "%s %s" % (shape[0], " ".join(um(value) for value in shape[1]))
            failures.append("pin %s shapes differ: %s in place of %s" % (
                pin, "; ".join(describe(shape) for shape in moved[:2]) or "none",
                "; ".join(describe(shape) for shape in gone[:2]) or "none"))
    compared_pins = len(set(reference["pins"]) & set(abstract["pins"]))

    layers = sorted(set(reference["obstructions"]) | set(abstract["obstructions"]))
    for layer in layers:
        box = compare_area(reference["obstructions"].get(layer, []), abstract["obstructions"].get(layer, []))
        if box is not None:
            failures.append("obstruction on %s differs within %s" % (layer, " ".join(um(value) for value in box)))

    old_buses, new_buses = bus_orders(reference), bus_orders(abstract)
    for bus in sorted(set(old_buses) & set(new_buses)):
        if old_buses[bus] != new_buses[bus]:
            failures.append("bus %s order %s, reference %s" % (
                bus, " ".join(str(index) for edge, index in new_buses[bus][:8]),
                " ".join(str(index) for edge, index in old_buses[bus][:8])))

    for failure in failures:
        print("FAIL %s" % failure)
    print("abstract-compare: %s against %s: size %s by %s um, %d pins, %d buses, obstructions on %d layers" % (
        abstract_path, reference_path, um(abstract["size"][0]), um(abstract["size"][1]), compared_pins,
        len(set(old_buses) & set(new_buses)), len(layers)))
    print("abstract-compare: %s" % ("PASS" if not failures else "FAIL, %d differences" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
