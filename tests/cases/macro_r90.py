# Writes a copy of a placed DEF with the first 512x64 strip turned a quarter (DEF
# orientation E), which the floorplan check must refuse.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_512x64_c2_bm_bist\s+\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(N|FS|S|FN)( ;)")
text, count = pattern.subn(r"\1E\3", text, count=1)
if count != 1:
    sys.exit("macro_r90: no 512x64 strip found in " + source)
open(target, "w").write(text)
