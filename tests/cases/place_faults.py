# Writes broken copies of a placed DEF and of the functional SDC, each of which the
# placement check must refuse: a port that does not exist, an output without its
# delay, a macro moved into the keep-out and an SRAM's array supply pin left open.
import re
import sys

placed_def, sdc, settings, out = sys.argv[1:5]
layout = open(placed_def).read()
constraints = open(sdc).read()

# a port that does not exist
with open(out + "/unknown_port.sdc", "w") as file:
    file.write(constraints + "set_input_delay 7.3 -clock clk_link [get_ports link_valid]\n")

# report outputs without their delay
lines = [line for line in constraints.splitlines(True) if not re.match(r"set_output_delay .*rpt_data", line)]
if len(lines) == len(constraints.splitlines(True)):
    sys.exit("place_faults: no output delay on rpt_data in " + sdc)
with open(out + "/unconstrained_output.sdc", "w") as file:
    file.write("".join(lines))

# the first 256x32 macro moved about 10 um inside the keep-out's south-west corner, on a micron
fraction = float(re.search(r"set settings\(keepout_fraction\)\s+(\S+)", open(settings).read()).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", layout, re.M)
left, bottom, right, top = (int(value) for value in die.groups())
side = round((right - left) * fraction)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
x = ((right - side) // units + 10) * units
y = ((top - side) // units + 10) * units
macro = re.compile(r"(- \S+ RM_IHPSG13_1P_256x32_c2_bm_bist \+ (?:FIXED|FIRM|PLACED) \( )-?\d+ -?\d+( \) \S+ ;)")
moved, count = macro.subn(r"\g<1>%d %d\g<2>" % (x, y), layout, count=1)
if count != 1:
    sys.exit("place_faults: no 256x32 macro in " + placed_def)
with open(out + "/macro_keepout.def", "w") as file:
    file.write(moved)

# every SRAM's VDDARRAY! on VDD by name, but the first one's left open
srams = re.findall(r"^\s*- (\S+) RM_IHPSG13_\S+ ", layout, re.M)
if len(srams) < 2 or layout.count("( * VDDARRAY! )") != 1:
    sys.exit("place_faults: no SRAM array supply to open in " + placed_def)
named = " ".join("( %s VDDARRAY! )" % name for name in srams[1:])
with open(out + "/open_supply.def", "w") as file:
    file.write(layout.replace("( * VDDARRAY! )", named))
print("place_faults: %s left open, %s moved to %.3f %.3f um" % (srams[0], macro.search(layout).group(0).split()[1], x / units, y / units))
