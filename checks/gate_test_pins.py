# every clock gate's test pin on the scan enable port, in the flattened RTL
# (design.json's files unless others are given); with scan_en held at 0, a
# value forced onto such a pin is the value that it already has
import json
import os
import subprocess
import sys

GATE_CELL = "sg13g2_slgcp_1"
TEST_PIN = "SCE"
PORT = "scan_en"
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def main():
    work = sys.argv[1]
    with open("design.json") as handle:
        design = json.load(handle)
    files = sys.argv[2:] or design["files"]
    top = design["top"]
    os.makedirs(work, exist_ok=True)

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libs = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libs += [os.path.join(kit, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib") for name in SRAMS]
    netlist = os.path.join(work, "rtl.json")
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [f"read_slang --top {top} -Irtl {' '.join(files)}",
               f"hierarchy -top {top}", "proc", "flatten", "opt_clean", f"write_json {netlist}"]
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(f"FAIL  the RTL did not read, see {log}")
        return 1

    with open(netlist) as handle:
        module = json.load(handle)["modules"][top]
    if PORT not in module["ports"]:
        print(f"FAIL  {top} has no port {PORT}")
        return 1
    port_bits = module["ports"][PORT]["bits"]

    gates = {name: cell for name, cell in module["cells"].items() if cell["type"] == GATE_CELL}
    failed = 0
    for name in sorted(gates):
        pin = gates[name]["connections"].get(TEST_PIN)
        if pin != port_bits:
            failed += 1
            print(f"FAIL  {name}: {TEST_PIN} on {pin}, not on {PORT} {port_bits}")
    if not gates:
        print(f"FAIL  no {GATE_CELL} in {top}")
        return 1
    print(f"gate-test-pins: {len(gates) - failed} of {len(gates)} gates with {TEST_PIN} on {PORT}: "
          f"{'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
