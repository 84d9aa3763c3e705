# Writes a copy of an abstract with one pin moved along its edge, by two
# Metal3 tracks unless told otherwise, which the abstract comparison must refuse.
import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
offset = float(sys.argv[4]) if len(sys.argv) > 4 else 0.84

text = open(source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))
match = re.search(r"^\s*PIN %s\n.*?^\s*END %s\s*$" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
if not match:
    sys.exit("abstract_moved_pin: no pin %s in %s" % (pin, source))


def move(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
    # along the edge: in y on the west and east edges, in x on the others
    if x0 <= 0 or x1 >= width:
        y0, y1 = y0 + offset, y1 + offset
    else:
        x0, x1 = x0 + offset, x1 + offset
    return "%s%s %s %s %s ;" % (rect.group(1), round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))


moved = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", move, match.group(0))
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print("abstract_moved_pin: %s moved %.3f um along its edge" % (pin, offset))
