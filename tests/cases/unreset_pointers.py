# Writes a copy of a netlist in which the link FIFO's pointers and their
# synchronizers are never reset, so they keep their power-up value; the
# four-state reset simulation must refuse it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# names inside the link FIFO module of a synthesized netlist, or under u_lfifo in a flat one
pointer = re.compile(r"^\\?(u_lfifo[./])?(write_bin|write_gray|read_bin|read_gray|u_read_sync|u_write_sync|u_run_sync)\b")
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)

count = 0


def untie(match):
    global count
    if not pointer.search(match.group(2)) or ".RESET_B(" not in match.group(3):
        return match.group(0)
    count += 1
    return re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", match.group(0), count=1)


fifo = re.search(r"^module link_fifo\b.*?^endmodule", text, re.M | re.S)
if fifo:
    text = text[:fifo.start()] + instance_pattern.sub(untie, fifo.group(0)) + text[fifo.end():]
else:
    flat = re.compile(r"^\\?u_lfifo[./]")
    text = instance_pattern.sub(lambda match: untie(match) if flat.search(match.group(2)) else match.group(0), text)
if count == 0:
    sys.exit("unreset_pointers: no link FIFO pointer flop in %s" % source)
open(target, "w").write(text)
print("unreset_pointers: %d pointer and synchronizer flops no longer reset" % count)
