#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 6 ]; then
  echo "usage: tools/netlist_activity.sh FILELIST TOP NETLIST_TOP START OUT FROM_PS [PLUSARG...]" >&2
  exit 2
fi
file_list=$1
top=$2
netlist_top=$3
start=$4
out=$5
from_ps=$6
shift 6

# SIM_THREADS caps the simulator's threads a run, build included (4 unless set)
threads=${SIM_THREADS:-4}

# START rtl runs the RTL and dumps a value trace of the whole design to OUT,
# with its unpacked arrays where TRACE_ARRAYS is 1
if [ "$start" = rtl ]; then
  arrays=()
  if [ "${TRACE_ARRAYS:-0}" = 1 ]; then
    arrays=(+vcd_arrays)
  fi
  exec poppy sim --threads "$threads" --build-threads "$threads" -f "$file_list" --top "$top" --seed 1 \
    -vcd "$out" "${arrays[@]}" "$@"
fi

# Otherwise the netlist runs in two states from a drawn start, as in
# tools/netlist_sim.sh, and OUT gets SAIF of the nets under the bench's dut,
# counted from FROM_PS to the end of the run.
case $start in
  ones) state=1 ;;
  random:[0-9]*) state=$start ;;
  *) echo "tools/netlist_activity.sh: start must be rtl, ones or random:SEED, not $start" >&2; exit 2 ;;
esac
case $from_ps in
  ''|*[!0-9]*) echo "tools/netlist_activity.sh: FROM_PS must be a whole number of ps, not $from_ps" >&2; exit 2 ;;
esac

exec poppy sim --threads "$threads" --build-threads "$threads" -nospecify -f "$file_list" --top "$top" --seed 1 \
  --two-state="$state" --two-state-module "$netlist_top" \
  --activity "$out" --activity-scope "$top.dut" --activity-from "$from_ps" "$@"
