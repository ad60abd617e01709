#!/bin/bash
# ============================================================================
# eqcheck.sh
# eqcheck of a netlist against the RTL
# ============================================================================

# usage: tools/eqcheck.sh NETLIST FOLDER HINTS LIBRARY... -- SOURCE...
# The run ends with eqcheck's own exit code, and only 0 is a pass.

set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$3")
mkdir -p "$2"
folder=$(realpath "$2")
shift 3

libraries=()
while [ "$1" != "--" ]; do
  libraries+=("$(realpath "$1")")
  shift
done
shift
sources=("$@")

# eqcheck refuses links and inputs in its working folder
inputs=$folder/in
rm -rf "$inputs" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$inputs"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# scan_out is rewired by the chains, so it leaves both designs
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done
gatesyn ref --top "${EQCHECK_TOP:-typhoon_cst}" "${library_words[@]}" \
  --remove-port scan_out \
  --findings "$inputs/ref.found" \
  -o "$inputs/ref.v" "${sources[@]}" > "$folder/ref.log" 2>&1

if grep -q -E '^stop' "$inputs/ref.found"; then
  echo "eqcheck.sh: the reference was refused, see $inputs/ref.found" >&2
  exit 4
fi

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------

perl -0pe '
  s/(module\s+\S+\s*\([^;]*?)\s*,\s*scan_out\b/$1/s;
  s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/;
' "$netlist" > "$inputs/net.v"

cp -r "$hints" "$inputs/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# An x in the reference (a read past an array's end, say) may take any value.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$inputs/ref.found"; then
  golden_x=dont_care
fi

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '${EQCHECK_TOP:-typhoon_cst}'
verilog_design2_top: '${EQCHECK_TOP:-typhoon_cst}'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ca_clk_a', 'ca_clk_b', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQCHECK_WALL_S:-1500}
threads: ${EQCHECK_THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$folder"
eqcheck --config job.yaml
