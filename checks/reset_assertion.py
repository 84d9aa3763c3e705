# registers of a synthesized netlist (functional mode) whose data input or
# clock-gate enable depends on a flop that a reset clears at any time, where
# that reset does not clear them too; a reset counts as asserted at clock edges
# only when every source of its tree is a flop without a set or clear, and its
# flops may then feed registers of that clock alone
#
# python3 checks/reset_assertion.py NETLIST WORK_DIR
import itertools
import json
import os
import re
import subprocess
import sys

TOP = "nprach_bank"
HELD = {"scan_mode": 0, "scan_en": 0}
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# An exempted register must be a flop whose data input comes from one flop
# alone, or the check fails.
EXEMPT = [
    (r"(^|\.)u_\w+_sync\.first(\[\d+\])?$",
     "first stage of a two-flop synchronizer: it samples the other side at any time by design, "
     "and only its second stage is read"),
    (r"(^|\.)u_\w+_rst\.synchronous\.third$",
     "sampling stage of a reset synchronizer: it takes the captured reset input, and only the "
     "stage after it drives the reset tree"),
]


class CheckError(Exception):
    pass


# liberty

def parse_liberty(path, cells):
    stack = []
    cell = pin = group = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            opened = re.match(r"^(\w+)\s*\((.*)\)\s*\{", text)
            if "{" in text and not opened:
                raise CheckError("%s: unread line %r" % (path, text))
            if opened:
                kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "ff": [], "latch": [], "table": False, "gate": False})
                elif cell is not None and len(stack) == 3:
                    if kind in ("pin", "bus"):
                        pin = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        group = {}
                        cell[kind].append(group)
                    elif kind == "statetable":
                        cell["table"] = True
                if text.endswith("}"):
                    stack.pop()
                continue
            if text.startswith("}"):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
                elif len(stack) == 2:
                    pin = group = None
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if not attribute or cell is None:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["gate"] = True
            elif pin is not None and len(stack) == 3:
                pin[key] = value
            elif group is not None and len(stack) == 3:
                group[key] = value


def compile_function(expression):
    # a liberty expression as its variables and an evaluator over 0 and 1
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: 1 - inner(values)
        elif token == "(":
            node = alternatives()
            if take() != ")":
                raise CheckError("liberty function %r: unbalanced" % expression)
        elif token in ("0", "1"):
            node = lambda values, constant=int(token): constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = lambda values, inner=node: 1 - inner(values)
        return node

    def terms():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = lambda values, left=node, right=primary(): left(values) & right(values)
        return node

    def exclusive():
        node = terms()
        while peek() == "^":
            take()
            node = lambda values, left=node, right=terms(): left(values) ^ right(values)
        return node

    def alternatives():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = lambda values, left=node, right=exclusive(): left(values) | right(values)
        return node

    evaluator = alternatives()
    if position[0] != len(items):
        raise CheckError("liberty function %r: unread tokens" % expression)
    return sorted(set(token for token in items if re.match(r"[A-Za-z_]", token))), evaluator


def evaluate(function, known):
    # 0 or 1 where the known inputs decide the output, else None
    variables, evaluator = function
    free = [name for name in variables if known.get(name) is None]
    result = None
    for values in itertools.product((0, 1), repeat=len(free)):
        value = evaluator(dict(known, **dict(zip(free, values))))
        if result is None:
            result = value
        elif result != value:
            return None
    return result


def describe(cells):
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
        if cell["gate"]:
            kinds[name] = {"kind": "gate",
                           "clock": [p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"],
                           "enable": [p for p, a in pins.items() if a.get("clock_gate_enable_pin") == "true"
                                      or a.get("clock_gate_test_pin") == "true"]}
        elif cell["ff"] or cell["latch"]:
            storage = (cell["ff"] or cell["latch"])[0]
            clock = storage.get("clocked_on") or storage.get("enable")
            data = storage.get("next_state") or storage.get("data_in")
            if not clock or not data:
                raise CheckError("liberty cell %s: storage without clock or data" % name)
            kinds[name] = {"kind": "flop", "clock": compile_function(clock)[0], "data": compile_function(data)[0],
                           "async": [(compile_function(storage[key]), value)
                                     for key, value in (("clear", 0), ("preset", 1)) if storage.get(key)],
                           "outputs": outputs,
                           "inverted": [p for p in outputs if pins[p].get("function", "").replace(" ", "")
                                        in ("IQN", "!IQ", "IQ'")]}
        elif any(attributes.get("clock") == "true" for attributes in pins.values()):
            kinds[name] = {"kind": "macro", "clock": [p for p, a in pins.items() if a.get("clock") == "true"]}
        elif cell["table"] or any("function" not in pins[pin] for pin in outputs):
            kinds[name] = {"kind": "unknown"}
        else:
            kinds[name] = {"kind": "logic", "functions": {pin: compile_function(pins[pin]["function"])
                                                          for pin in outputs}}
    return kinds


# netlist

def read_netlist(netlist, work, libs):
    path = os.path.join(work, "netlist.json")
    script = ["read_liberty -lib %s" % lib for lib in libs]
    script += ["read_verilog %s" % netlist, "hierarchy -top %s" % TOP, "flatten", "write_json %s" % path]
    log = os.path.join(work, "yosys.log")
    if os.path.exists(path):
        os.remove(path)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(path):
        raise CheckError("the netlist did not read, see %s" % log)
    with open(path) as handle:
        return json.load(handle)["modules"][TOP]


def register_name(cell):
    return re.sub(r"\$_\w+_$", "", cell)


class Design:
    def __init__(self, module, kinds):
        self.kinds = kinds
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.constants = {}
        self.sensitive_cache = {}
        held = []
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name if len(port["bits"]) == 1 else "%s[%d]" % (name, index))
                    if name in HELD:
                        self.constants[bit] = HELD[name]
                        held.append(bit)
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                continue
            kind = kinds.get(cell["type"], {"kind": "unknown"})["kind"]
            if kind == "unknown":
                raise CheckError("cell %s of type %s has no function that the check can read" % (name, cell["type"]))
            self.cells[name] = cell
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        if bit in self.driver:
                            raise CheckError("net bit %s has two drivers" % bit)
                        self.driver[bit] = ("cell", name, pin)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
        self.propagate(held)

    def kind(self, name):
        return self.kinds[self.cells[name]["type"]]

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError("cell %s: pin %s is not one bit" % (name, pin))
        return bits[0]

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return None if isinstance(bit, str) else self.constants.get(bit)

    def inputs(self, name, function):
        return {v: self.value(self.pin_bit(name, v)) for v in function[0]}

    # constants of functional mode, from tie cells and the held ports
    def propagate(self, pending):
        logic = [name for name in self.cells if self.kind(name)["kind"] == "logic"]
        for name in logic:
            pending.extend(self.settle(name))
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                if self.kind(name)["kind"] == "logic":
                    pending.extend(self.settle(name))

    def settle(self, name):
        changed = []
        for pin, function in self.kind(name)["functions"].items():
            bit = self.pin_bit(name, pin)
            if bit not in self.constants:
                result = evaluate(function, self.inputs(name, function))
                if result is not None:
                    self.constants[bit] = result
                    changed.append(bit)
        return changed

    def sensitive(self, name, pin):
        # outputs of a logic cell that this input can change with the constants in place
        key = (name, pin)
        if key not in self.sensitive_cache:
            found = []
            for output, (variables, evaluator) in self.kind(name)["functions"].items():
                if pin not in variables:
                    continue
                known = {v: value for v, value in self.inputs(name, (variables, None)).items() if v != pin}
                free = [v for v in variables if v != pin and known[v] is None]
                for values in itertools.product((0, 1), repeat=len(free)):
                    assignment = dict(known, **dict(zip(free, values)))
                    if evaluator(dict(assignment, **{pin: 0})) != evaluator(dict(assignment, **{pin: 1})):
                        found.append(self.pin_bit(name, output))
                        break
            self.sensitive_cache[key] = found
        return self.sensitive_cache[key]

    def sources(self, bit, through_gates=False):
        # ports and storage outputs that reach a net through logic
        found = set()
        seen = set()
        pending = [bit]
        while pending:
            bit = pending.pop()
            if bit in seen or self.value(bit) is not None:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                raise CheckError("net bit %s has no driver" % bit)
            if driver[0] == "port":
                found.add(("port", driver[1]))
                continue
            name = driver[1]
            kind = self.kind(name)
            if kind["kind"] == "logic":
                for pin, direction in self.cells[name]["port_directions"].items():
                    if direction == "input" and bit in self.sensitive(name, pin):
                        pending.append(self.pin_bit(name, pin))
            elif kind["kind"] == "gate" and through_gates:
                pending.extend(self.pin_bit(name, pin) for pin in kind["clock"])
            else:
                found.add(("cell", name))
        return found


def main():
    if len(sys.argv) != 3:
        print("usage: reset_assertion.py NETLIST WORK_DIR")
        return 1
    try:
        return check(sys.argv[1], sys.argv[2])
    except CheckError as error:
        print("FAIL  %s" % error)
        print("reset-assertion: FAIL, the check did not run")
        return 1


def check(netlist, work):
    if not os.path.exists(netlist):
        raise CheckError("no netlist %s" % netlist)
    os.makedirs(work, exist_ok=True)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libs = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libs += [os.path.join(kit, "sg13g2_sram", "lib", "%s_typ_1p20V_25C.lib" % name) for name in SRAMS]
    cells = {}
    for lib in libs:
        if not os.path.exists(lib):
            raise CheckError("no liberty file %s" % lib)
        parse_liberty(lib, cells)
    design = Design(read_netlist(netlist, work, libs), describe(cells))

    # registers with their clocks and the pins that take data
    registers = {}
    for name in design.cells:
        kind = design.kind(name)
        if kind["kind"] == "flop":
            pins = {pin: "data" for pin in kind["data"]}
        elif kind["kind"] == "gate":
            pins = {pin: "enable" for pin in kind["enable"]}
        elif kind["kind"] == "macro":
            pins = {pin: "data" for pin, direction in design.cells[name]["port_directions"].items()
                    if direction == "input" and pin not in kind["clock"]}
        else:
            continue
        clock = frozenset(label for pin in kind["clock"]
                          for kind_, label in design.sources(design.pin_bit(name, pin), through_gates=True))
        registers[name] = {"pins": pins, "clock": clock}

    # each flop's reset, named by the sources of its set and clear pins
    resets = {}
    for name in registers:
        kind = design.kind(name)
        if kind["kind"] != "flop":
            continue
        sources = set()
        for (variables, evaluator), reset_value in kind["async"]:
            for pin in variables:
                sources |= design.sources(design.pin_bit(name, pin))
        if sources:
            resets[name] = frozenset(sources)

    # the clock at whose edges a reset asserts, or None for any time
    edges = {}
    for sources in set(resets.values()):
        clocks = set()
        for kind, source in sources:
            if kind == "port" or source in resets or design.kind(source)["kind"] != "flop":
                clocks = None
                break
            clocks |= registers[source]["clock"]
        edges[sources] = frozenset(clocks) if clocks and len(clocks) == 1 else None

    # flops held in reset in each steady state of the reset ports
    ports = sorted(set(source for sources in resets.values() for kind, source in sources if kind == "port"))
    if len(ports) > 12:
        raise CheckError("%d ports reach set or clear pins" % len(ports))

    def held_in(state):
        memo = {}

        def net(bit):
            if design.value(bit) is not None:
                return design.value(bit)
            if bit not in memo:
                memo[bit] = None
                driver = design.driver[bit]
                if driver[0] == "port":
                    memo[bit] = state.get(driver[1])
                else:
                    name, pin = driver[1], driver[2]
                    kind = design.kind(name)
                    if kind["kind"] == "logic":
                        function = kind["functions"][pin]
                        memo[bit] = evaluate(function, {v: net(design.pin_bit(name, v)) for v in function[0]})
                    elif kind["kind"] == "flop" and held(name) is not None:
                        memo[bit] = 1 - held(name) if pin in kind["inverted"] else held(name)
            return memo[bit]

        def held(name):
            for function, reset_value in design.kind(name)["async"]:
                if evaluate(function, {v: net(design.pin_bit(name, v)) for v in function[0]}) == 1:
                    return reset_value
            return None

        return lambda name: held(name) is not None

    states = [held_in(dict(zip(ports, values))) for values in itertools.product((0, 1), repeat=len(ports))]

    def covers(flop, register):
        # the register is held in reset in every steady state that holds the flop
        active = [state for state in states if state(flop)]
        return bool(active) and all(state(register) for state in active)

    print("reset-assertion: %d registers, %d flops with a set or clear, reset ports %s"
          % (len(registers), len(resets), ", ".join(ports) or "none"))
    trees = {}
    for name, sources in resets.items():
        trees.setdefault(sources, []).append(name)
    for sources, names in sorted(trees.items(), key=lambda item: -len(item[1])):
        when = "at %s edges" % "/".join(sorted(edges[sources])) if edges[sources] else "at any time"
        print("reset from %s: asserted %s, %d flops"
              % (" ".join(sorted(register_name(source) for kind, source in sources)), when, len(names)))

    # exemptions, each held to its form
    failed = 0
    exempt = {}
    for name in sorted(registers):
        for index, (pattern, reason) in enumerate(EXEMPT):
            if not re.search(pattern, register_name(name)):
                continue
            kind = design.kind(name)
            feeds = set()
            for pin in kind.get("data", []):
                feeds |= design.sources(design.pin_bit(name, pin))
            if kind["kind"] != "flop" or len(feeds) != 1 or next(iter(feeds))[0] != "cell":
                print("FAIL  exemption %d does not fit %s: its data input comes from %d sources"
                      % (index + 1, register_name(name), len(feeds)))
                failed += 1
            else:
                exempt[name] = index

    # every register that a flop with a reset feeds through logic
    offenders = {}
    used = set()
    for flop, sources in resets.items():
        clock = edges[sources]
        pending = [design.pin_bit(flop, pin) for pin in design.kind(flop)["outputs"]
                   if design.cells[flop]["connections"].get(pin)]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin in design.loads.get(bit, []):
                if design.kind(name)["kind"] == "logic":
                    pending.extend(design.sensitive(name, pin))
                    continue
                use = registers.get(name, {"pins": {}})["pins"].get(pin)
                if use is None:
                    continue
                if name in resets and (resets[name] == sources or covers(flop, name)):
                    continue
                if clock is not None and registers[name]["clock"] == clock:
                    continue
                if name in exempt:
                    used.add(name)
                    continue
                offenders.setdefault(name, (use, flop))

    for name in sorted(offenders):
        use, flop = offenders[name]
        clock = edges[resets[flop]]
        print("FAIL  %s (%s, %s): takes %s, which the reset from %s clears %s, and that reset does not clear it"
              % (register_name(name), "/".join(sorted(registers[name]["clock"])) or "no clock", use,
                 register_name(flop), " ".join(sorted(register_name(s) for k, s in resets[flop])),
                 "at %s edges" % "/".join(sorted(clock)) if clock else "at any time"))
    for index, (pattern, reason) in enumerate(EXEMPT):
        names = [register_name(name) for name in sorted(used) if exempt[name] == index]
        print("exemption %d, %d registers (%s): %s" % (index + 1, len(names), pattern, reason))
        for name in names:
            print("    %s" % name)
    units = {}
    for name in offenders:
        unit = name.split(".")[0] if "." in name else "top"
        units[unit] = units.get(unit, 0) + 1
    for unit in sorted(units):
        print("unit %s: %d registers" % (unit, units[unit]))
    print("reset-assertion: %d registers take a flop that a reset clears without clearing them%s: %s"
          % (len(offenders), ", %d exemptions do not fit" % failed if failed else "",
             "FAIL" if offenders or failed else "PASS"))
    return 1 if offenders or failed else 0


if __name__ == "__main__":
    sys.exit(main())
