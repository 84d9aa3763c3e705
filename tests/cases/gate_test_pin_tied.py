# Writes a copy of an RTL file in which one clock gate's test enable is tied
# low instead of taking scan_en, which the gate test-pin check must refuse.
import re
import sys

source, target, instance = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# the named instance's port list, up to its closing parenthesis
match = re.search(r"\b" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"gate_test_pin_tied: no instance {instance} in {source}")
ports, count = re.subn(r"\.test_enable\s*\(\s*scan_en\s*\)", ".test_enable (1'b0)", match.group(1))
if count != 1:
    sys.exit(f"gate_test_pin_tied: {instance} has no test enable on scan_en")

open(target, "w").write(text[:match.start(1)] + ports + text[match.end(1):])
print(f"gate_test_pin_tied: {instance} of {source} with its test enable tied low, in {target}")
