# Writes a copy of a netlist in which the flop nearest to a control output
# (rpt_valid unless named) has its reset tied inactive, which the four-state
# reset simulation must refuse.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "rpt_valid"
text = open(source).read()

instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# the flop behind the port, searched backwards through the logic of the module that drives it
for module in re.finditer(r"^module .*?^endmodule", text, re.M | re.S):
    drivers = {}
    for match in instance_pattern.finditer(module.group(0)):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
        for pin, net in pins.items():
            if pin in output_pins:
                drivers[net] = (match, pins)
    if port not in drivers:
        continue
    pending = [port]
    seen = set()
    flop = None
    while pending and flop is None:
        net = pending.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        match, pins = drivers[net]
        if "RESET_B" in pins:
            flop = match
            break
        pending += sorted(net for pin, net in pins.items() if pin not in output_pins)
    if flop is None:
        sys.exit("unreset_flop: no flop drives %s in %s" % (port, source))
    body = re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", flop.group(0), count=1)
    start = module.start() + flop.start()
    end = module.start() + flop.end()
    text = text[:start] + body + text[end:]
    open(target, "w").write(text)
    print("unreset_flop: %s no longer reset, behind %s" % (flop.group(2), port))
    sys.exit(0)

sys.exit("unreset_flop: nothing drives %s in %s" % (port, source))
