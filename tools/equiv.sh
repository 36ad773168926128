#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail
if [ $# -lt 9 ]; then
  echo "usage: tools/equiv.sh TOP FILE_LIST NETLIST HINTS_DIR WORK_DIR CLOCKS HELD_PORTS SCAN_OUTPUTS MACRO_LIB..." >&2
  exit 2
fi

top=$1
file_list=$2
netlist=$3
hints=$4
work=$5
clocks=$6
held=$7
scan_outputs=$8
shift 8
macro_libs=("$@")
threads=${THREADS:-4}

# Work in the real folder, with the inputs one folder below, as eqcheck asks
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Collect the slow corner's Liberty
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$name")
  done
done
libs+=("${macro_libs[@]}")

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference of $top"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
remove_args=()
for port in $scan_outputs; do
  remove_args+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $(grep -v '^#' "$file_list")

# Copy the netlist with the scan outputs turned into plain wires
echo "equiv: copying $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" $scan_outputs <<'PYTHON'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port, text, flags=re.M)
    if count != 1:
        sys.exit("equiv: no output %s in %s" % (port, source))
open(target, "w").write(text)
PYTHON
cp -r "$hints" "$work/in/hints"

# Write the job. Registers are free (mode settled), because the layout
# rebuilds every flop as a scan flop under its own name.
quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " $clocks)
constants=$(printf "%s: 0, " $held)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: settled
coarse_cells: true
golden_x: free
clock_gates: as_enables
clock: [${quoted_clocks%, }]
constants: {${constants%, }}
hints: ['in/hints']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove; only exit 0 is a pass
echo "equiv: proving $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml
