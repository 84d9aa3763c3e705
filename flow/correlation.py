"""python3 flow/correlation.py ROUTED.def EXTRACTED.spef LAYER_RC.tcl FLOW_DIR

Writes FLOW_DIR/correlation.rst with two tables: the per-layer R and C per unit
length used before routing against values fitted to the extracted routed block,
and each stage's setup margin against its WNS loss to extracted routed timing.
"""
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCALE = {"slow": 1.12, "fast": 0.88}
LIMIT = 0.05
# nets shorter than this, in um, are left out of the fit
SHORTEST = 5.0


def clean(name):
    return name.replace("\\", "")


def wire_lengths(def_path):
    """{net: (length per layer in um, via count)} from the routed NETS section."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for block in section.split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                    index += 3
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                elif tokens[index] in ("RECT", "VIRTUAL", "+", "MASK", "SHAPE"):
                    break
                elif tokens[index] != ")" and points and not re.fullmatch(r"[\d.]+", tokens[index]):
                    vias += 1
                index += 1
            if layer in lengths:
                for a, b in zip(points, points[1:]):
                    lengths[layer] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units
        nets[clean(head.group(1))] = ([lengths[layer] for layer in LAYERS], vias)
    return nets


def extracted(spef_path):
    """{net: (resistance in ohm, capacitance in fF)}: the sum of a net's resistors and its total capacitance."""
    text = open(spef_path).read()
    c_unit = re.search(r"\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", text)
    r_unit = re.search(r"\*R_UNIT\s+([\d.eE+-]+)\s+(\w+)", text)
    c_scale = float(c_unit.group(1)) * {"PF": 1e3, "FF": 1.0}[c_unit.group(2).upper()]
    r_scale = float(r_unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3}[r_unit.group(2).upper()]
    names = {}
    if "*NAME_MAP" in text:
        block = text[text.index("*NAME_MAP"):]
        block = block[:re.search(r"\n\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)", block).start()]
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", block, re.M):
            names[key] = clean(name)
    nets = {}
    for block in text.split("*D_NET")[1:]:
        head = block.split(None, 2)
        name = names.get(head[0], clean(head[0]))
        capacitance = float(head[1]) * c_scale
        resistance = 0.0
        if "*RES" in block:
            body = block[block.index("*RES") + 4:block.index("*END")]
            for line in body.strip().splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3]) * r_scale
        nets[name] = (resistance, capacitance)
    return nets


def estimates(layer_rc_path):
    """{corner: {layer: (ohm/um, fF/um)}} from the set_layer_rc lines of the technology set-up."""
    found = {}
    for line in open(layer_rc_path):
        match = re.match(r"set_layer_rc(?:\s+-corner\s+(\S+))?\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            corner, layer, resistance, capacitance = match.groups()
            found.setdefault(corner or "nominal", {})[layer] = (float(resistance) * 1e3, float(capacitance) * 1e3)
    return found


def fit(rows, values):
    # Errors grow with a net's length, so each net is weighted by its inverse.
    # Unweighted, and without the short nets, the Metal1 stubs took up the
    # scatter of the long nets, and their fit moved by 10% between layouts.
    rows = numpy.array(rows)
    values = numpy.array(values)
    weight = 1.0 / rows[:, :len(LAYERS)].sum(axis=1)
    solution, *_ = numpy.linalg.lstsq(rows * weight[:, None], values * weight, rcond=None)
    return solution


def last_slack(path, after=None, first=False):
    if not os.path.exists(path):
        return None
    text = open(path).read()
    if after is not None:
        if after not in text:
            return None
        text = text[text.index(after):]
    found = re.findall(r"^worst slack max (\S+)", text, re.M)
    if not found:
        return None
    return float(found[0] if first else found[-1])


def main():
    def_path, spef_path, layer_rc_path, flow_dir = sys.argv[1:5]
    lengths = wire_lengths(def_path)
    parasitics = extracted(spef_path)
    rows, resistances, capacitances = [], [], []
    for net, (per_layer, vias) in lengths.items():
        if net not in parasitics or sum(per_layer) < SHORTEST:
            continue
        resistance, capacitance = parasitics[net]
        rows.append(per_layer + [vias])
        resistances.append(resistance)
        capacitances.append(capacitance)
    r_fit = fit(rows, resistances)
    c_fit = fit(rows, capacitances)
    totals = numpy.array(rows).sum(axis=0)

    lines = [".. generated by flow/correlation.tcl and flow/correlation.py (make correlation)", ""]
    lines += ["Layer RC", "--------", "",
              "Fitted by least squares, weighted by the inverse of each net's length, over %d routed nets "
              "(%.0f um and longer) of the extracted block, with a term for each via; capacitance at each corner is scaled as the sign-off scales it." % (len(rows), SHORTEST), ""]
    rule = "========  =======  =========  ==========  ==========  ========  ==========  ==========  ========"
    lines += [rule, "%-8s  %-7s  %9s  %10s  %10s  %8s  %10s  %10s  %8s" % (
        "layer", "corner", "wire (mm)", "R (ohm/um)", "R fitted", "R off", "C (fF/um)", "C fitted", "C off"), rule]
    failures = 0
    table = estimates(layer_rc_path)
    for corner in sorted(table):
        scale = SCALE.get(corner, 1.0)
        for index, layer in enumerate(LAYERS):
            if layer not in table[corner]:
                continue
            r_est, c_est = table[corner][layer]
            r_fitted, c_fitted = r_fit[index], c_fit[index] * scale
            r_off = r_est / r_fitted - 1 if r_fitted > 0 else float("inf")
            c_off = c_est / c_fitted - 1 if c_fitted > 0 else float("inf")
            if abs(r_off) > LIMIT or abs(c_off) > LIMIT:
                failures += 1
            lines.append("%-8s  %-7s  %9.1f  %10.4f  %10.4f  %7.1f%%  %10.4f  %10.4f  %7.1f%%" % (
                layer, corner, totals[index] / 1e3, r_est, r_fitted, 100 * r_off, c_est, c_fitted, 100 * c_off))
    lines += [rule, "", "Fitted per via: %.2f ohm, %.3f fF." % (r_fit[-1], c_fit[-1]), ""]

    margins = {}
    setup = open(os.path.join(os.path.dirname(layer_rc_path), "setup.tcl")).read()
    for stage, value in re.findall(r"set tech\(setup_margin,(\w+)\) (\S+)", setup):
        margins[stage] = float(value)
    routed = last_slack(os.path.join(flow_dir, "12_eco.log"), after="eco: routed, extracted", first=True)
    stages = [
        ("place", "placement", last_slack(os.path.join(flow_dir, "7_place_repair.log"))),
        ("cts", "clock tree", last_slack(os.path.join(flow_dir, "8_cts.log"))),
        ("route", "global route", last_slack(os.path.join(flow_dir, "11_route.log"), first=True)),
    ]
    lines += ["Stage margins", "-------------", "",
              "WNS over both corners at the end of each stage, against the extracted routed block before the ECO (%s ns)." %
              ("%.3f" % routed if routed is not None else "not run"), ""]
    rule = "============  ===========  ==========  =============  ========"
    lines += [rule, "stage         margin (ns)  WNS (ns)    loss (ns)      covered", rule]
    for key, title, slack in stages:
        if slack is None or routed is None:
            lines.append("%-12s  %11.3f  %10s  %13s  %8s" % (title, margins.get(key, 0.0), "not run", "", "no"))
            failures += 1
            continue
        loss = slack - routed
        covered = margins.get(key, 0.0) >= loss
        failures += not covered
        lines.append("%-12s  %11.3f  %10.3f  %13.3f  %8s" % (title, margins.get(key, 0.0), slack, loss, "yes" if covered else "no"))
    lines += [rule, ""]

    report = "\n".join(lines)
    open(os.path.join(flow_dir, "correlation.rst"), "w").write(report)
    print(report)
    print("correlation: %s" % ("PASS" if not failures else "FAIL (%d)" % failures))
    sys.exit(1 if failures else 0)


main()
