#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 4 ]; then
  echo "usage: tools/equiv_netlists.sh GOLDEN_NETLIST CANDIDATE_NETLIST WORK [CANDIDATE_TOP]" >&2
  exit 2
fi

golden=$1
candidate=$2
work=$3
candidate_top=${4:-rmsc}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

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

# JOB
# Both sides are gate netlists of the same layout, so the job names no mode
# and the registers are paired one to one. The scan enable stays free, so
# the chains are compared as well. The macros are compared at their pins.
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: 'rmsc'"
  echo "verilog_design2_top: '$candidate_top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "clock: ['clk', 'aclk']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
