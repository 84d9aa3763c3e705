# Writes a copy of the hand-off views whose abstract the views check must refuse:
# "covered" puts an obstruction over one signal pin on its own layer, "open"
# drops one obstruction rectangle of a pin layer, leaving an area open that
# belongs to no pin. The other views are linked, not copied.
import os
import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
pin = sys.argv[4] if len(sys.argv) > 4 else "rpt_valid"
top = "nprach_bank"

os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    if name.endswith(".sha256") or name in ("contents.txt", top + ".lef"):
        continue
    link = os.path.join(target, name)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(source, name)), link)

lines = open(os.path.join(source, top + ".lef")).read().split("\n")
start = lines.index("  OBS")
end = lines.index("  END", start)

if kind == "covered":
    section = "\n".join(lines[:start])
    match = re.search(r"PIN %s\n.*?LAYER (\S+) ;\s*RECT\s+([-\d. ]+) ;" % re.escape(pin), section, re.S)
    if not match:
        sys.exit("abstract_faults: no pin %s in the abstract" % pin)
    layer, rect = match.group(1), match.group(2).split()
    where = lines.index("    LAYER %s ;" % layer, start, end)
    lines.insert(where + 1, "     RECT  %s ;" % " ".join(rect))
    print("abstract_faults: %s covered on %s at %s" % (pin, layer, " ".join(rect)))
elif kind == "open":
    layer = "Metal3"
    where = lines.index("    LAYER %s ;" % layer, start, end)
    removed = lines.pop(where + 1)
    if "RECT" not in removed:
        sys.exit("abstract_faults: no obstruction on %s" % layer)
    print("abstract_faults: obstruction %s dropped on %s" % (removed.replace("RECT", "").strip(" ;"), layer))
else:
    sys.exit("abstract_faults: kind covered or open, not " + kind)

open(os.path.join(target, top + ".lef"), "w").write("\n".join(lines))
