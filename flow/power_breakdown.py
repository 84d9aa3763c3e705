#!/usr/bin/env python3
"""Workload power of a signed-off build, broken down by unit and by class.

Reads what the sign-off run left in its folder: power/instances.tsv (each
instance's internal, switching and leakage power on the workload) and
activity/activity.tcl (each pin's transition density and duty from the
workload's gate-level run), and the connectivity that flow/power_netlist.tcl
writes from the same layout. Writes a reStructuredText record with

* power by unit and by class (flip-flops, clock tree, clock gates,
  combinational, SRAMs; leakage apart),
* clock-gating efficiency: flip-flops behind a gate, each gate's enable duty,
  the clock pins' mean activity against the free clock,
* each SRAM's enable, read and write rates,
* the register groups (RTL name without bit index) that the free clock
  drives, with their power and how often their outputs change: the rows that
  call for a clock gate.

    power_breakdown.py SIGNOFF_DIR CONNECTIVITY.tsv OUT.rst [TITLE]

Every number in the record is computed here from those three inputs. A
missing file, an unread line of the activity file or an instance of the power
table absent from the connectivity stops the script with an error.
"""
import collections
import re
import sys

UNITS = [
    ("link and FIFO", ("u_link", "u_lfifo")),
    ("settings", ("u_cfg",)),
    ("channelizer", ("u_chan",)),
    ("carrier shifter", ("u_shift",)),
    ("hop extractor", ("u_hop",)),
    ("timing engine", ("u_eng",)),
    ("report", ("u_rpt",)),
]
CLASSES = ["flip-flops", "clock tree", "clock gates", "combinational", "SRAMs"]
CLOCK_PORTS = ("clk_core", "clk_link")


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    code = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            found = pattern.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            elif line.startswith("foreach ") or code:
                code = True  # the annotation loop that follows the values
            else:
                fail(f"{path}:{number}: unread line")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_connectivity(path):
    cells, pins, loads, driver = {}, {}, collections.defaultdict(list), {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            cells[name] = fields[1]
            pins[name] = {}
            for pair in fields[2:]:
                pin, net = pair.split("=", 1)
                pins[name][pin] = net
    return cells, pins


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def register_group(instance):
    name = instance.split("/", 1)[-1]
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return instance.split("/", 1)[0] + "/" + name


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__.split("\n\n")[3].strip())
    folder, connectivity, out = sys.argv[1:4]
    title = sys.argv[4] if len(sys.argv) == 5 else "Workload power by unit and class"
    power = read_power(folder + "/power/instances.tsv")
    activity = read_activity(folder + "/activity/activity.tcl")
    cells, pins = read_connectivity(connectivity)
    missing = [name for name in power if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table not in the connectivity, such as {missing[0]}")

    clock_period = {}
    for port in CLOCK_PORTS:
        if port not in activity:
            fail(f"no activity on the port {port}")
        clock_period[port] = activity[port][0]

    # nets: drivers and loads
    net_loads = collections.defaultdict(list)
    net_driver = {}
    for name, cell in cells.items():
        for pin, net in pins[name].items():
            if pin in ("X", "Y", "Q", "GCLK") or pin.startswith("A_DOUT") or pin in ("L_HI", "L_LO"):
                net_driver[net] = (name, pin)
            else:
                net_loads[net].append((name, pin))

    # clock network: from the clock ports through buffers, inverters and gates
    clock_cells, gated_by = set(), {}
    frontier = [(port, None, port) for port in CLOCK_PORTS]
    clock_nets = {}
    while frontier:
        net, gate, root = frontier.pop()
        clock_nets[net] = (gate, root)
        for name, pin in net_loads[net]:
            cell = cells[name]
            if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv")):
                clock_cells.add(name)
                for output in ("X", "Y"):
                    if output in pins[name]:
                        frontier.append((pins[name][output], gate, root))
            elif cell == "sg13g2_slgcp_1" and pin == "CLK":
                clock_cells.add(name)
                frontier.append((pins[name]["GCLK"], name, root))

    # spare cells (spare_*) are a unit of their own; their flip-flops have no
    # clock, so the gating figures leave them out
    spares = {name for name in cells if name.startswith("spare_")}
    all_flops = {name for name, cell in cells.items() if cell.startswith(("sg13g2_sdf", "sg13g2_df"))}
    flops = sorted(all_flops - spares)
    macros = sorted(name for name, cell in cells.items() if cell.startswith("RM_"))
    flop_set, macro_set = set(flops), set(macros)

    def unit_of(name):
        if name in spares:
            return "spare cells"
        head = name.split("/", 1)[0] if "/" in name else ""
        for unit, prefixes in UNITS:
            if head in prefixes:
                return unit
        return None

    # cells at the top take the unit that most of their loads have
    unit = {name: unit_of(name) for name in cells}
    for _ in range(30):
        changed = False
        for name in cells:
            if unit[name] is not None:
                continue
            votes = collections.Counter()
            for pin, net in pins[name].items():
                if net_driver.get(net, (None,))[0] == name:
                    for load, _pin in net_loads[net]:
                        if unit[load] is not None:
                            votes[unit[load]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    def class_of(name):
        cell = cells[name]
        if name in all_flops:
            return "flip-flops"
        if cell == "sg13g2_slgcp_1":
            return "clock gates"
        if name in clock_cells:
            return "clock tree"
        if name in macro_set:
            return "SRAMs"
        return "combinational"

    table = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    total = 0.0
    for name, (cell, internal, switching, leak, whole) in power.items():
        where = unit[name] or "top"
        table[(where, class_of(name))] += internal + switching
        leakage[where] += leak
        total += whole

    lines = [f".. generated by flow/power_breakdown.py from the sign-off folder {folder}", "", title,
             "=" * len(title), "", f"Total {total * 1e3:.3f} mW (internal and switching by class, leakage apart).", ""]
    units = [u for u, _ in UNITS] + [extra for extra in ("spare cells", "top")
                                     if any(k[0] == extra for k in list(table) + [(w, "") for w in leakage])]
    header = ["unit"] + CLASSES + ["leakage", "total"]
    rows = []
    for where in units:
        values = [table[(where, c)] * 1e3 for c in CLASSES] + [leakage[where] * 1e3]
        rows.append([where] + [f"{v:.3f}" for v in values] + [f"{sum(values):.3f}"])
    sums = [sum(table[(w, c)] for w in units) * 1e3 for c in CLASSES] + [sum(leakage.values()) * 1e3]
    rows.append(["total"] + [f"{v:.3f}" for v in sums] + [f"{sum(sums):.3f}"])
    lines += rst_table(header, rows) + [""]

    # clock gating
    gate_flops = collections.Counter()
    free = collections.Counter()
    flop_clock = {}
    for name in flops:
        net = pins[name].get("CLK")
        if net not in clock_nets:
            fail(f"flip-flop {name}: clock pin on {net}, outside the clock network")
        gate, root = clock_nets[net]
        flop_clock[name] = (gate, root)
        if gate:
            gate_flops[gate] += 1
        else:
            free[root] += 1
    gated = sum(gate_flops.values())
    lines += ["Clock gating", "------------", "",
              f"{len(flops)} flip-flops: {gated} behind one of {len(gate_flops)} clock gates "
              f"({100.0 * gated / len(flops):.1f}%), {sum(free.values())} on the free clocks "
              + ", ".join(f"{root} {count}" for root, count in sorted(free.items())) + ".", ""]
    mean = sum(activity[pin_key(n, "CLK")][0] / clock_period[flop_clock[n][1]] for n in flops) / len(flops)
    lines += [f"Mean clock-pin activity of the flip-flops against their free clock: {100 * mean:.1f}%.", ""]
    rows = []
    for gate in sorted(gate_flops, key=lambda g: (-gate_flops[g], g)):
        root = clock_nets[pins[gate]["CLK"]][1]
        duty = activity[pin_key(gate, "GCLK")][0] / clock_period[root]
        enable = activity[pin_key(gate, "GATE")][1]
        flop_power = sum(power[n][4] for n in flops if flop_clock[n][0] == gate) * 1e3
        rows.append([gate.replace("\\", ""), str(gate_flops[gate]), f"{100 * enable:.2f}", f"{100 * duty:.2f}",
                     f"{flop_power:.3f}"])
    lines += rst_table(["gate", "flip-flops", "enable high %", "clock passed %", "their power mW"], rows) + [""]

    # SRAMs
    rows = []
    for name in sorted(macros):
        period = clock_period["clk_core"]
        men, ren, wen = (activity.get(pin_key(name, p), (0, 0))[1] for p in ("A_MEN", "A_REN", "A_WEN"))
        rows.append([name, cells[name], f"{100 * men:.2f}", f"{100 * ren:.2f}", f"{100 * wen:.2f}",
                     f"{power[name][4] * 1e3:.3f}"])
    lines += ["SRAMs", "-----", "", "Share of the workload's time that each pin is high.", ""]
    lines += rst_table(["instance", "cell", "enable %", "read %", "write %", "power mW"], rows) + [""]

    # register groups on the free clock
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in flops:
        if flop_clock[name][0]:
            continue
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += power[name][4]
        root = flop_clock[name][1]
        group[2] += activity.get(pin_key(name, "Q"), (0, 0))[0] / clock_period[root] * 2
    rows = []
    for group, (count, watts, toggles) in sorted(groups.items(), key=lambda kv: (-kv[1][1], kv[0])):
        rows.append([group, str(count), f"{watts * 1e3:.3f}", f"{100 * toggles / count:.2f}"])
    lines += ["Registers on the free clocks", "----------------------------", "",
              "Grouped by RTL name; output changes per clock cycle, mean over the group's bits.", ""]
    lines += rst_table(["register", "bits", "power mW", "output changes per cycle %"], rows) + [""]

    with open(out, "w") as record:
        record.write("\n".join(lines))


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    fmt = lambda r: "  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip()
    return [rule, fmt(header), rule] + [fmt(r) for r in rows] + [rule]


if __name__ == "__main__":
    main()
