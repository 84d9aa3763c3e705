# Writes a copy of a layout's netlist with one scan chain cut halfway: the scan
# input of its middle flop is tied low, which the scan shift simulation must refuse.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
text = open(source).read()

# cell instances with their pin connections
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
loads = {}
outputs = {}
for match in instance_pattern.finditer(text):
    cell, name = match.group(1), match.group(2)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    for pin, net in pins.items():
        if pin in ("SCD", "A"):
            loads.setdefault(net, []).append((cell, name, pin, match))
    outputs[name] = pins.get("Q") or pins.get("X")

# the chain's flops from its input port, through buffers
def next_flop(net):
    pending = [net]
    found = []
    while pending:
        net = pending.pop()
        for cell, name, pin, match in loads.get(net, []):
            if pin == "SCD":
                found.append(match)
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                pending.append(outputs[name])
    return found[0] if len(found) == 1 else None

flops = []
net = "scan_in[%d]" % chain
while len(flops) < 100000:
    match = next_flop(net)
    if match is None:
        break
    flops.append(match)
    net = outputs[match.group(2)]
if len(flops) < 3:
    sys.exit("scan_break: chain %d has %d flops in %s" % (chain, len(flops), source))

middle = flops[len(flops) // 2]
body = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SCD(1'b0)", middle.group(0), count=1)
text = text[:middle.start()] + body + text[middle.end():]
open(target, "w").write(text)
print("scan_break: chain %d of %d flops cut at %s" % (chain, len(flops), middle.group(2)))
