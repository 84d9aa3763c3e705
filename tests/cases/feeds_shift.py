# Writes a copy of the feed model with every point moved 25 um east, between the
# TopMetal1 stripes, which the feed check must refuse.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r'(\[\s*"TopMetal1"\s*,\s*)(-?[\d.]+)')
text, count = pattern.subn(lambda match: "%s%.3f" % (match.group(1), float(match.group(2)) + 25.0), text)
if count == 0:
    sys.exit("feeds_shift: no feed point in " + source)
open(target, "w").write(text)
print("feeds_shift: %d points moved" % count)
