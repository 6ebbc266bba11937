#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/netlist_sim.sh FILELIST TOP NETLIST_TOP START [PLUSARG...]" >&2
  exit 2
fi
file_list=$1
top=$2
netlist_top=$3
start=$4
shift 4

# The netlist and its memories run in two states, so that every flop and memory word
# starts from the drawn value. Timing blocks are off, as in the scan check.
case $start in
  ones) state=1 ;;
  random:[0-9]*) state=$start ;;
  *) echo "tools/netlist_sim.sh: start must be ones or random:SEED, not $start" >&2; exit 2 ;;
esac

exec poppy sim --threads 4 -nospecify -f "$file_list" --top "$top" --seed 1 \
  --two-state="$state" --two-state-module "$netlist_top" "$@"
