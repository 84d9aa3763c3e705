"""Nets whose routing differs between two DEF files of one design, against a
list of nets that a script says it touched.

    python3 flow/route_diff.py BEFORE.def AFTER.def [ECO_LOG]

A net's routing is the text of its + ROUTED part in the NETS section; a net
that is in one file only counts as differing. With ECO_LOG (the ECO stage's
log, whose line 'eco: touched nets: ...' lists the nets it touched), the nets
are split into touched and not touched. The script stops with an error if a
file has no NETS section or the log no such line.
"""
import hashlib
import re
import sys


def routing(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                lines = [line]
            else:
                lines.append(line)
            if name and line.rstrip().endswith(";"):
                text = "".join(lines)
                routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                nets[name] = hashlib.sha256(routed.encode()).hexdigest()
                name = None
    if not nets:
        sys.exit(f"route_diff: {path}: no net in a NETS section")
    return nets


def touched_nets(log):
    for line in open(log):
        if line.startswith("eco: touched nets: "):
            listed = line.split(": ", 2)[2]
            return {item.strip("{}").replace("\\", "") for item in re.findall(r"\{[^}]*\}|\S+", listed)}
    sys.exit(f"route_diff: {log}: no line 'eco: touched nets:'")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    before = routing(sys.argv[1])
    after = routing(sys.argv[2])
    changed = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
    print(f"route_diff: {len(before)} and {len(after)} nets, {len(changed)} with different routing")
    if len(sys.argv) == 4:
        touched = touched_nets(sys.argv[3])
        others = [net for net in changed if net not in touched]
        unchanged = sorted(net for net in touched if net not in set(changed))
        print(f"route_diff: {len(touched)} touched by the ECO, {len(changed) - len(others)} of them changed")
        print(f"route_diff: changed and not touched ({len(others)}): {' '.join(others) or 'none'}")
        print(f"route_diff: touched and not changed ({len(unchanged)}): {' '.join(unchanged) or 'none'}")


if __name__ == "__main__":
    main()
