"""usage: layout_compare.py REFERENCE_DIR BUILT_DIR [FILE ...]
       layout_compare.py --metal-only SETUP.tcl REFERENCE_DIR BUILT_DIR

The first form holds DEF files to the reference byte for byte and GDS files
record for record, the dates aside. The second holds the built final.gds of a
metal-only change to the reference's: every layer outside the interconnect
stack (the technology LEF's layers from its first routing layer up, with their
other purposes in the kit's layer table) must be equal shape for shape in
every structure, and the interconnect layers that changed are listed with
their counts."""
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys
from collections import Counter

FILES = ("final.def", "final.gds")
SHOWN = 3

RECORDS = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS", 0x21: "PATHTYPE",
    0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE", 0x2B: "PROPATTR",
    0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX", 0x32: "STRCLASS",
}
ELEMENTS = ("BOUNDARY", "PATH", "SREF", "AREF", "TEXT", "NODE", "BOX")
DATED = (0x01, 0x05)


def records(data):
    """(index, offset, type, length) of every record up to ENDLIB; an unreadable record raises."""
    header = struct.Struct(">HB").unpack_from
    size = len(data)
    offset = 0
    index = 0
    while True:
        if offset + 4 > size:
            raise ValueError("record %d at byte %d: the file ends before ENDLIB" % (index, offset))
        length, kind = header(data, offset)
        if length < 4 or length % 2 or offset + length > size:
            raise ValueError("record %d at byte %d: length %d of %d left" % (index, offset, length, size - offset))
        if kind not in RECORDS:
            raise ValueError("record %d at byte %d: unknown type 0x%02x" % (index, offset, kind))
        yield index, offset, kind, length
        if kind == 0x04:
            return
        offset += length
        index += 1


def read_gds(path):
    """The file with the dates of BGNLIB and BGNSTR set to zero, its record count and structure count."""
    data = bytearray(open(path, "rb").read())
    count = 0
    structures = 0
    end = 0
    try:
        for index, offset, kind, length in records(data):
            if kind in DATED:
                # modification and access time, six 2-byte fields each
                if length != 28:
                    raise ValueError("record %d at byte %d: %s of %d bytes" % (index, offset, RECORDS[kind], length))
                data[offset + 4:offset + 28] = bytes(24)
                structures += kind == 0x05
            count = index + 1
            end = offset + length
        if any(data[end:]):
            raise ValueError("%d bytes after ENDLIB are not padding" % (len(data) - end))
    except ValueError as error:
        raise ValueError("%s: %s" % (path, error))
    return data, count, structures


def text_of(data, offset, length):
    return bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode("ascii", "replace")


def gds_differences(reference, built):
    """Up to SHOWN differing records of the built file with their structure and element, and the total."""
    shown = []
    total = 0
    structure = element = layer = ""
    for index, offset, kind, length in records(built):
        if kind == 0x06:
            structure = text_of(built, offset, length)
        elif RECORDS[kind] in ELEMENTS:
            element, layer = RECORDS[kind], ""
        elif kind == 0x0D:
            layer = str(int.from_bytes(built[offset + 4:offset + 6], "big", signed=True))
        elif kind in (0x0E, 0x16, 0x2E) and layer:
            layer += "/%d" % int.from_bytes(built[offset + 4:offset + 6], "big", signed=True)
        if reference[offset:offset + length] == built[offset:offset + length]:
            continue
        total += 1
        if len(shown) < SHOWN:
            where = RECORDS[kind]
            if element and kind not in (0x05, 0x06, 0x07):
                where += " of a %s" % element + (" on layer %s" % layer if layer else "")
            shown.append("record %d at byte %d differs: %s in %s" % (index, offset, where, structure or "the library"))

        # past a record of another length the rest is shifted and says nothing more
        if reference[offset:offset + 2] != built[offset:offset + 2]:
            shown.append("record %d at byte %d has another length, the records after it are not compared" % (index, offset))
            break
    return shown, total


def compare_def(name, reference_path, built_path):
    reference = open(reference_path, "rb").read()
    built = open(built_path, "rb").read()
    print("%s  reference %s  built %s  %d and %d bytes" % (
        name, hashlib.sha256(reference).hexdigest(), hashlib.sha256(built).hexdigest(), len(reference), len(built)))
    if reference == built:
        return ["PASS %s identical byte for byte" % name]
    first = min(len(reference), len(built))
    for chunk in range(0, first, 1 << 20):
        if reference[chunk:chunk + (1 << 20)] != built[chunk:chunk + (1 << 20)]:
            first = next((index for index in range(chunk, min(chunk + (1 << 20), first)) if reference[index] != built[index]), first)
            break
    line = reference.count(b"\n", 0, first) + 1
    start = reference.rfind(b"\n", 0, first) + 1
    quote = lambda data: data[start:data.find(b"\n", start)][:100].decode("ascii", "replace")
    return ["FAIL %s differs from line %d: %s in place of %s" % (name, line, quote(built), quote(reference))]


def compare_gds(name, reference_path, built_path):
    reference, reference_records, reference_structures = read_gds(reference_path)
    built, built_records, built_structures = read_gds(built_path)
    print("%s  reference %s  built %s  %d and %d records, dates masked in %d and %d structures" % (
        name, hashlib.sha256(reference).hexdigest(), hashlib.sha256(built).hexdigest(),
        reference_records, built_records, reference_structures, built_structures))
    results = []
    if reference == built:
        results.append("PASS %s identical record for record but for the dates" % name)
    else:
        shown, total = gds_differences(reference, built)
        results += ["FAIL %s %s" % (name, line) for line in shown]
        results.append("FAIL %s %d of %d records differ from the reference's %d" % (name, total, built_records, reference_records))

    # a second opinion on the geometry, where KLayout's own comparison is installed
    strmcmp = shutil.which("strmcmp")
    if strmcmp is None:
        results.append("note %s strmcmp is not installed, no second opinion" % name)
        return results
    run = subprocess.run([strmcmp, "-u", "-m", "4", reference_path, built_path], capture_output=True, text=True)
    output = [line.strip() for line in (run.stdout + run.stderr).splitlines() if line.startswith("ERROR")]
    output = output or [line.strip() for line in (run.stdout + run.stderr).splitlines() if line.strip()]
    if run.returncode == 0:
        results.append("PASS %s strmcmp finds no difference" % name)
    else:
        results.append("FAIL %s strmcmp exit %d: %s" % (name, run.returncode, " | ".join(output[:3]) or "no output"))
    return results


def kit_layers(setup_path):
    """Names of the kit's layers by (layer, datatype), and the layer numbers of the interconnect stack."""
    setup = open(setup_path).read()
    match = re.search(r"^set tech\(tech_lef\) (.*)$", setup, re.M)
    if not match:
        raise ValueError("%s names no technology LEF" % setup_path)
    stack = []
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", open(match.group(1).strip("{}")).read(), re.M):
        if kind == "ROUTING" or stack and kind == "CUT":
            stack.append(name)
    if not stack:
        raise ValueError("%s has no routing layer" % match.group(1))

    table = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", open(table).read(), re.S):
        name = re.search(r"<name>([^<]*)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)</source>", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise ValueError("%s holds no layer" % table)
    interconnect = {layer for (layer, datatype), name in names.items() if name.split(".")[0] in stack}
    missing = [name for name in stack if not any(other.split(".")[0] == name for other in names.values())]
    if missing:
        raise ValueError("%s has no layer %s of the technology LEF" % (table, ", ".join(missing)))
    return names, interconnect, stack


def compare_metal_only(setup_path, reference_path, built_path):
    import klayout.db as db

    names, interconnect, stack = kit_layers(setup_path)
    layouts = []
    for path in (reference_path, built_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    reference, built = layouts
    print("final.gds  reference %s  built %s  %d and %d structures, interconnect %s to %s" % (
        reference_path, built_path, reference.cells(), built.cells(), stack[0], stack[-1]))

    def key(info):
        return (info.layer, info.datatype)

    def label(layer):
        return "%s %d/%d" % (names.get(layer, "unnamed"), layer[0], layer[1])

    # the layers of each structure, with those of the structures below it
    def layers_below(layout):
        return {cell.cell_index(): {key(layout.get_info(index)) for index in layout.layer_indexes()
                                    if not cell.bbox(index).empty()} for cell in layout.each_cell()}
    below = {"reference": layers_below(reference), "built": layers_below(built)}

    # differences by layer and side: shapes, placements of a structure that
    # reaches the layer, and structures of one layout alone
    shapes = Counter()
    placements = Counter()
    lone = Counter()
    where = {}
    other = []
    state = {}

    def shape(side):
        def count(item, property_id):
            shapes[(state["layer"], side)] += 1
            where.setdefault(state["layer"], set()).add(state["cell"])
        return count

    def placement(side):
        def count(instance, property_id):
            for layer in below[side][instance.cell_index]:
                placements[(layer, side)] += 1
                where.setdefault(layer, set()).add(state["cell"])
        return count

    def structure(side):
        def count(cell):
            for layer in below[side][cell.cell_index()]:
                lone[(layer, side)] += 1
                where.setdefault(layer, set()).add(cell.name)
            other.append("note final.gds structure %s only in the %s layout" % (cell.name, side))
        return count

    diff = db.LayoutDiff()
    diff.on_begin_cell(lambda a, b: state.update(cell=(a or b).name))
    diff.on_begin_layer(lambda info, a, b: state.update(layer=key(info)))
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, "on_%s_in_a_only" % kind)(shape("reference"))
        getattr(diff, "on_%s_in_b_only" % kind)(shape("built"))
    diff.on_instance_in_a_only(placement("reference"))
    diff.on_instance_in_b_only(placement("built"))
    diff.on_cell_in_a_only(structure("reference"))
    diff.on_cell_in_b_only(structure("built"))
    diff.on_dbu_differs(lambda a, b: other.append("FAIL final.gds database unit %g, reference %g" % (b, a)))
    diff.on_cell_name_differs(lambda a, b: other.append("FAIL final.gds top structure %s, reference %s" % (b.name, a.name)))
    diff.compare(reference, built, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers)

    # shapes that the built layout holds on each layer, counted in its structures
    held = Counter()
    for layout in layouts:
        for index in layout.layer_indexes():
            layer = key(layout.get_info(index))
            held[layer] += sum(cell.shapes(index).size() for cell in layout.each_cell()) if layout is built else 0

    results = []
    changed = []
    for layer in sorted(held):
        counts = [shapes[(layer, side)] + placements[(layer, side)] + lone[(layer, side)] for side in ("reference", "built")]
        detail = "%d shapes and %d placements only in the reference, %d and %d only in the built layout, in %s" % (
            shapes[(layer, "reference")], placements[(layer, "reference")], shapes[(layer, "built")],
            placements[(layer, "built")], ", ".join(sorted(where.get(layer, ()))[:SHOWN]))
        if layer[0] in interconnect:
            if any(counts):
                changed.append("%s (%d out, %d in)" % (label(layer), counts[0], counts[1]))
                results.append("changed %s: %s" % (label(layer), detail))
        elif any(counts):
            results.append("FAIL final.gds %s: %s" % (label(layer), detail))
        else:
            results.append("PASS final.gds %s: %d shapes, equal shape for shape" % (label(layer), held[layer]))
    results += other
    results.append("note final.gds %d layers of the kit's table hold no shape in either layout" % len(set(names) - set(held)))
    results.append("note final.gds interconnect layers changed: %s" % (", ".join(changed) or "none"))
    return results


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    if sys.argv[1] == "--metal-only":
        if len(sys.argv) != 5:
            sys.exit(__doc__)
        setup_path, reference_dir, built_dir = sys.argv[2:5]
        try:
            results = compare_metal_only(setup_path, os.path.join(reference_dir, "final.gds"),
                                         os.path.join(built_dir, "final.gds"))
        except (ImportError, OSError, ValueError, RuntimeError) as error:
            results = ["FAIL final.gds: %s" % error]
        for result in results:
            print(result)
        failures = sum(result.startswith("FAIL") for result in results)
        print("layout-compare: %s against %s: final.gds outside the interconnect stack" % (built_dir, reference_dir))
        print("layout-compare: %s" % ("PASS" if not failures else "FAIL"))
        return 1 if failures else 0

    reference_dir, built_dir = sys.argv[1], sys.argv[2]
    names = sys.argv[3:] or FILES
    results = []
    for name in names:
        reference_path = os.path.join(reference_dir, name)
        built_path = os.path.join(built_dir, name)
        compare = compare_gds if name.endswith(".gds") else compare_def
        try:
            results += compare(name, reference_path, built_path)
        except (OSError, ValueError) as error:
            print("%s  unreadable" % name)
            results.append("FAIL %s: %s" % (name, error))

    for result in results:
        print(result)
    failures = sum(result.startswith("FAIL") for result in results)
    print("layout-compare: %s against %s: %s" % (built_dir, reference_dir, ", ".join(names)))
    print("layout-compare: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
