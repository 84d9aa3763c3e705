# Writes a copy of a synthesized netlist in which the registers behind one
# reset synchronizer (u_link_rst unless named) take its asynchronously cleared
# second stage in place of its last stage, as a synchronizer without the
# synchronous assertion would give them; the reset assertion check must
# refuse it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_link_rst"
text = open(source).read()

last = re.escape("\\%s.synchronous.fourth " % instance)
second = "\\%s.second " % instance
count = 0


def rewire(match):
    global count
    if match.group(1) == "Q":
        return match.group(0)
    count += 1
    return ".%s(%s)" % (match.group(1), second)


text = re.sub(r"\.(\w+)\(\s*" + last + r"\)", rewire, text)
if count == 0:
    sys.exit("reset_bypass: nothing takes the last stage of %s in %s" % (instance, source))
open(target, "w").write(text)
print("reset_bypass: %d pins moved from the last stage of %s to its second stage" % (count, instance))
