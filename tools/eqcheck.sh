#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/eqcheck.sh NETLIST HINTS WORK RTL..." >&2
  exit 2
fi

netlist=$1
hints=$2
work=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
hints=$(realpath "$hints")
rm -rf "$work"
mkdir -p "$work/in"

nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
# The level's memories (EQ_MEMORIES, names from its design file)
if [ -z "${EQ_MEMORIES:-}" ]; then
  echo "$(basename "$0"): EQ_MEMORIES is not set: make passes the memories of the level's design file" >&2
  exit 2
fi
for memory in $EQ_MEMORIES; do
  libs+=("$nldm/$memory.lib")
done

# REFERENCE
# The scan outputs are added by the layout, so they leave both sides.
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
# The level's defines (RTL_DEFINES, NAME=VALUE words) reach the reference too.
define_flags=()
for define in ${RTL_DEFINES:-}; do
  define_flags+=(-D "$define")
done
gatesyn ref --top rmsc "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

if grep -Eq '^(x|undriven|full_case|parallel_case|z) ' "$work/in/findings.txt"; then
  echo "eqcheck.sh: the reference holds open values:" >&2
  grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/in/findings.txt" >&2
fi

# CANDIDATE
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"\bmodule\s+rmsc\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit("eqcheck.sh: no module rmsc in " + sys.argv[1])
ports = [port.strip() for port in match.group(1).split(",")]
header = "module rmsc(" + ", ".join(port for port in ports if port != "scan_out") + ");"
text = text[:match.start()] + header + text[match.end():]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("eqcheck.sh: no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'rmsc'"
  echo "verilog_design2_top: 'rmsc'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'aclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL', 'TAPCELL_ASAP7_75t_R']"
  echo "hints: ['$hints']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
