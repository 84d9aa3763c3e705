# Writes a copy of the synthesized netlist whose top level holds the channelizer
# four times, which puts the cell count over the ceiling that the size check holds.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^(\s*)channelizer\s+(\\\S+\s|\w+)\s*\(.*?\);\n", text, re.M | re.S)
if match is None:
    sys.exit("oversize_netlist: no channelizer instance in " + source)
name = match.group(2).strip()
copies = "".join(match.group(0).replace(name, "%s_copy%d" % (name, copy), 1) for copy in (1, 2, 3))
text = text[:match.end()] + copies + text[match.end():]
open(target, "w").write(text)
print("oversize_netlist: %s three more times" % name)
