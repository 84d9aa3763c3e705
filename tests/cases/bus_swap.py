# Writes a copy of a placed DEF with the pins of two bits of a bus swapped
# (rpt_data[3] and rpt_data[4] unless named), which the floorplan check must
# refuse as a bus out of order.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
first, second = sys.argv[3:5] if len(sys.argv) > 4 else ("rpt_data[3]", "rpt_data[4]")
text = open(source).read()


def placement(name):
    pattern = re.compile(r"- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"bus_swap: no pin {name} in {source}")
    return match.start(1), match.group(1)


(start_a, point_a), (start_b, point_b) = placement(first), placement(second)
for start, old, new in sorted([(start_a, point_a, point_b), (start_b, point_b, point_a)], reverse=True):
    text = text[:start] + new + text[start + len(old):]
open(target, "w").write(text)
