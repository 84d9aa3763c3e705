#!/usr/bin/env bash
set -u
folder=$1
netlist=$2
stages=$3
tech_setup=$4
wall=$5
threads=$6
shift 6
top=nprach_bank
root=$(pwd -P)
template=$root/tools/equivalence.job
for name in netlist stages tech_setup; do
    case "${!name}" in /*) ;; *) printf -v "$name" '%s' "$root/${!name}" ;; esac
done

# eqcheck refuses paths through links and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below
mkdir -p "$folder"
cd "$folder" && folder=$(pwd -P) || exit 1
rm -rf in report.json eqcheck.log eqcheck.work.* job.yaml
mkdir in

libraries=$(tclsh <<TCL
source $tech_setup
puts \$tech(libs,slow)
TCL
)
[ -n "$libraries" ] || { echo "equivalence: FAIL, no libraries in $tech_setup"; exit 1; }
library_options=""
liberty=""
for library in $libraries; do
    library_options="$library_options --lib $library"
    liberty="$liberty${liberty:+, }'$library'"
done

# reference of the rtl without the scan outputs, which the rtl ties low
sources=()
for source in "$@"; do sources+=("$root/$source"); done
(cd "$root" && gatesyn ref --top $top $library_options --remove-port scan_out \
    -o "$folder/in/reference.v" --findings "$folder/in/findings.txt" "${sources[@]}") > reference.log 2>&1 || {
    cat reference.log
    echo "equivalence: FAIL, no reference"
    exit 1
}

# an x of the rtl may take any value in the netlist where the findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then golden_x=dont_care; fi

# a copy of the netlist without the scan outputs, whose drivers stay as wires
python3 - "$netlist" in/netlist.v <<'PYTHON' || { echo "equivalence: FAIL, no netlist copy"; exit 1; }
import re
import sys
text = open(sys.argv[1]).read()
text, header = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
text, declared = re.subn(r"^\s*output\s+\[7:0\]\s+scan_out\s*;\n", "", text, count=1, flags=re.M)
text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\n", "", text, flags=re.M)
if header != 1 or declared != 1 or re.search(r"\bscan_out\b", text):
    sys.exit("equivalence: scan_out is not the netlist's last port")
open(sys.argv[2], "w").write(text)
PYTHON

# the synthesis stages guide the search; nothing in them is believed
cp -r "$stages" in/stages || { echo "equivalence: FAIL, no synthesis stages"; exit 1; }

sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$template" > job.yaml

# only 0 is a proof; 2 is no answer, which a real difference can also end in
start=$(date +%s)
eqcheck --config job.yaml
status=$?
seconds=$(( $(date +%s) - start ))
case $status in
    0) verdict="PASS, equivalent" ;;
    1) verdict="FAIL, not equivalent" ;;
    2) verdict="FAIL, no answer within $wall s" ;;
    3) verdict="FAIL, the netlist is refused" ;;
    4) verdict="FAIL, the job, a library or the reference is refused" ;;
    *) verdict="FAIL, eqcheck could not run (exit $status)" ;;
esac
echo "equivalence: $verdict after $seconds s (golden_x $golden_x, report $folder/report.json)"
[ $status -eq 0 ]
