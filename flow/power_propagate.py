#!/usr/bin/env python3
"""Activity of every combinational output from the registers' recorded activity.

    power_propagate.py LIBERTY NETLIST.tsv PERIOD_NS OUT.tsv

NETLIST.tsv holds 'seed NET DENSITY DUTY' lines (transitions per ns, time high)
for the nets whose activity was recorded, and 'cell INST MASTER PIN NET
INPUT=NET...' lines for each output of a combinational cell. Each signal is
taken as a two-cycle Markov source at the core clock: its state in one cycle
and the next, with independent inputs. A cell's output changes between two
cycles when its function differs on the two input states, so that inputs
changing together can cancel, as in a zero-delay simulation and unlike the
transition density model, which counts each input's change apart.

OUT.tsv gets 'INST PIN DENSITY DUTY' for every cell output. A cell whose
function is not in the Liberty file, a loop of cells or an input net with no
driver and no seed stops the script with an error.
"""
import collections
import itertools
import re
import sys

import numpy

TOKENS = {"!": " not ", "*": " and ", "+": " or ", "^": " != "}


def fail(message):
    sys.exit("power_propagate: " + message)


def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                functions[(cell, pin)] = found.group(1)
    return functions


def truth_table(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = "".join(TOKENS.get(char, char) for char in expression).strip()
    compiled = compile(code, expression, "eval")
    table = {}
    for values in itertools.product((0, 1), repeat=len(names)):
        table[values] = int(bool(eval(compiled, {}, dict(zip(names, values)))))
    return names, table


def main():
    if len(sys.argv) != 5:
        fail("usage: power_propagate.py LIBERTY NETLIST.tsv PERIOD_NS OUT.tsv")
    liberty, netlist, period, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    functions = read_functions(liberty)

    # state pairs of each net: probability of 00, 01, 10, 11 over two cycles
    states = {}
    cells = []
    driver = {}
    with open(netlist) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "seed" and len(fields) == 4:
                toggle = min(1.0, float(fields[2]) * period)
                duty = min(1.0, max(0.0, float(fields[3])))
                states[fields[1]] = pair_states(toggle, duty)
            elif fields[0] == "cell" and len(fields) >= 5:
                inputs = dict(pair.split("=", 1) for pair in fields[5:])
                cells.append((fields[1], fields[2], fields[3], fields[4], inputs))
                driver[fields[4]] = len(cells) - 1
            else:
                fail(f"{netlist}:{number}: unread line")

    # levels: a cell comes after the cells that drive its inputs
    waiting = [0] * len(cells)
    readers = collections.defaultdict(list)
    for index, (name, master, pin, net, inputs) in enumerate(cells):
        for source_net in set(inputs.values()):
            if source_net in states:
                continue
            source = driver.get(source_net)
            if source is None:
                fail(f"net {source_net} at {name} has no driver and no seed")
            waiting[index] += 1
            readers[source].append(index)
    level = [0] * len(cells)
    ready = collections.deque(index for index in range(len(cells)) if waiting[index] == 0)
    placed = 0
    while ready:
        index = ready.popleft()
        placed += 1
        for reader in readers[index]:
            level[reader] = max(level[reader], level[index] + 1)
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if placed != len(cells):
        stuck = next(index for index in range(len(cells)) if waiting[index] > 0)
        fail(f"{len(cells) - placed} cells in a loop or behind one, such as {cells[stuck][0]}")

    # each level in groups of one function
    tables = {}
    groups = collections.defaultdict(list)
    for index, (name, master, pin, net, inputs) in enumerate(cells):
        if (master, pin) not in functions:
            fail(f"{name}: no function for {master} {pin}")
        groups[(level[index], master, pin)].append(index)
    results = []
    for key in sorted(groups):
        depth, master, pin = key
        if (master, pin) not in tables:
            names, table = truth_table(functions[(master, pin)])
            combos = numpy.array(list(itertools.product(range(4), repeat=len(names))), dtype=int)
            combos = combos.reshape(len(combos), len(names))
            before = [tuple(int(s >> 1) for s in combo) for combo in combos]
            after = [tuple(int(s & 1) for s in combo) for combo in combos]
            masks = numpy.zeros((len(combos), 4))
            for row, (first, second) in enumerate(zip(before, after)):
                masks[row, 2 * table[first] + table[second]] = 1.0
            tables[(master, pin)] = (names, combos, masks)
        names, combos, masks = tables[(master, pin)]
        members = groups[key]
        probability = numpy.ones((len(members), len(combos)))
        for column, input_name in enumerate(names):
            matrix = numpy.array([states[cells[index][4][input_name]] if input_name in cells[index][4]
                                  else fail(f"{cells[index][0]}: input {input_name} not connected")
                                  for index in members])
            probability *= matrix[:, combos[:, column]]
        output = probability @ masks
        for row, index in enumerate(members):
            pair = output[row] / max(output[row].sum(), 1e-30)
            states[cells[index][3]] = pair
            results.append((cells[index][0], cells[index][2], (pair[1] + pair[2]) / period, pair[2] + pair[3]))

    with open(out, "w") as table:
        for name, pin, density, duty in results:
            table.write(f"{name}\t{pin}\t{density:.6e}\t{duty:.6f}\n")
    print(f"power_propagate: {len(results)} outputs on {1 + max(level, default=-1)} levels")


def pair_states(toggle, duty):
    change = toggle / 2.0
    high = max(0.0, duty - change)
    low = max(0.0, 1.0 - duty - change)
    pair = numpy.array([low, change, change, high])
    return pair / pair.sum()


if __name__ == "__main__":
    main()
