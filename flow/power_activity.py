#!/usr/bin/env python3
"""Toggle counts and time high of every bit below one scope of a SAIF file.

    power_activity.py SAIF SCOPE OUT.tsv

SCOPE is the instance path of the design in the file, with dots
(power_activity_tb.bench.dut). OUT.tsv gets the run's duration in seconds on
its first line, then one line per bit: its name below the scope (dots between
levels, as the synthesized netlist joins them), its transition count and its
time high in seconds. A file that ends early, an unread line, a missing scope
or a scope without nets stops the script with an error.
"""
import re
import sys

NET = re.compile(r"\(((?:\\.|[^\s()\\])+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\)$")
FIELD = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    sys.exit("power_activity: " + message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    if len(sys.argv) != 4:
        fail("usage: power_activity.py SAIF SCOPE OUT.tsv")
    path, scope, out = sys.argv[1:]
    scope = scope.split(".")
    timescale = duration = None
    stack = []
    bits = {}
    depth = 0
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(TIMESCALE"):
                found = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)$", text)
                if not found or found.group(2) not in UNITS:
                    fail(f"{path}:{number}: unread timescale")
                timescale = int(found.group(1)) * UNITS[found.group(2)]
            elif text.startswith("(DURATION"):
                found = re.match(r"\(DURATION\s+(\d+)\)$", text)
                if not found:
                    fail(f"{path}:{number}: unread duration")
                duration = int(found.group(1))
            elif text.startswith("(INSTANCE"):
                found = re.match(r"\(INSTANCE\s+(?:\S+\s+)?((?:\\.|[^\s()\\])+)$", text)
                if not found:
                    fail(f"{path}:{number}: unread instance")
                stack.append(unescape(found.group(1)))
                depth += 1
            elif text in ("(NET", "(PORT"):
                stack.append(None)
                depth += 1
            elif text == ")":
                depth -= 1
                if stack:
                    stack.pop()
            elif text.startswith("(SAIFILE") or text.startswith("(SAIFVERSION") or text.startswith("(DIRECTION") \
                    or text.startswith("(PROGRAM_NAME") or text.startswith("(VERSION") or text.startswith("(DATE") \
                    or text.startswith("(VENDOR") or text.startswith("(DIVIDER"):
                if text.startswith("(SAIFILE"):
                    depth += 1
            else:
                found = NET.match(text)
                if not found:
                    fail(f"{path}:{number}: unread line")
                instances = [level for level in stack if level is not None]
                if instances[:len(scope)] != scope:
                    continue
                fields = dict((key, int(value)) for key, value in FIELD.findall(found.group(2)))
                if "TC" not in fields or "T1" not in fields:
                    fail(f"{path}:{number}: no TC or T1")
                name = ".".join(instances[len(scope):] + [unescape(found.group(1))])
                bits[name] = (fields["TC"], fields["T1"])
    if depth != 0:
        fail(f"{path}: ends inside a block, the run did not close the file")
    if timescale is None or not duration:
        fail(f"{path}: no timescale or duration")
    if not bits:
        fail(f"{path}: no nets below {'.'.join(scope)}")
    seconds = duration * timescale
    with open(out, "w") as table:
        table.write(f"duration\t{seconds:.9e}\n")
        for name in sorted(bits):
            toggles, high = bits[name]
            table.write(f"{name}\t{toggles}\t{high * timescale:.9e}\n")
    print(f"power_activity: {len(bits)} bits below {'.'.join(scope)}, {seconds * 1e3:.3f} ms")


if __name__ == "__main__":
    main()
