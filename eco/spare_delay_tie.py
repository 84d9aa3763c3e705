# Writes a copy of a DEF in which one input pin of a spare gate moves from its
# net to the net of its group's first low tie cell. For a spare gate that
# carries a scan chain as a delay, the chain trace must then stop: a gate
# passes the chain on only with every data input on the one net.
import re
import sys

source, target, instance, pin = sys.argv[1:5]
text = open(source).read()
connection = f"( {instance} {pin} )"
if text.count(connection) != 1:
    sys.exit(f"spare_delay_tie: {connection} found {text.count(connection)} times, expected once")
group = re.match(r"(spare_r\d+c\d+)_", instance)
if not group:
    sys.exit(f"spare_delay_tie: {instance} is no spare cell")
tie = f"- {group.group(1)}_tielo_0_y ( {group.group(1)}_tielo_0 L_LO )"
if text.count(tie) != 1:
    sys.exit(f"spare_delay_tie: the tie net of {group.group(1)} not found")
text = text.replace(connection, "", 1).replace(tie, f"{tie} {connection}", 1)
open(target, "w").write(text)
print(f"spare_delay_tie: {instance}/{pin} moved onto {group.group(1)}_tielo_0_y in {target}")
