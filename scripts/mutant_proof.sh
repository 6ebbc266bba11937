#!/usr/bin/env bash
# Sequential equivalence of the top level and a mutated copy, from reset, at every port.
# Exit 0 proved, 1 the ports differ, 3 no answer within the time, 2 the run failed.
set -euo pipefail

usage() {
  echo "usage: scripts/mutant_proof.sh [--design FILE] [--define NAME=VALUE]... [--boxes MACROS] [--seconds N] PATCH WORK" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/design.json
defines=()
boxes=""
seconds=1800
while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || usage; design=$2; shift 2 ;;
    --define)
      [ $# -ge 2 ] || usage
      [[ $2 =~ ^[A-Za-z_][A-Za-z0-9_]*=[^[:space:]]*$ ]] || { echo "mutant_proof: cannot read the define '$2'" >&2; exit 2; }
      defines+=("$2"); shift 2 ;;
    --boxes) [ $# -ge 2 ] || usage; boxes=$2; shift 2 ;;
    --seconds) [ $# -ge 2 ] || usage; seconds=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage

[ -f "$design" ] || { echo "mutant_proof: no design file $design" >&2; exit 2; }
design=$(realpath "$design")
patch_file=$(realpath "$1")
work=$(realpath -m "$2")
export TMPDIR=/tmp

for command in yosys yosys-abc patch python3; do
  command -v $command > /dev/null || { echo "mutant_proof: missing $command" >&2; exit 2; }
done

rm -rf "$work"
mkdir -p "$work/orig" "$work/mutant"

# SOURCES
# The RTL files and the memories, each with its models, as the design file lists them
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t memories < <(python3 -c 'import json, sys
for memory in json.load(open(sys.argv[1]))["macros"]:
    print(memory["name"], *memory["model"])' "$design")
if [ ${#rtl[@]} -eq 0 ] || [ ${#memories[@]} -eq 0 ]; then
  echo "mutant_proof: $design names no RTL files or no memories" >&2
  exit 2
fi
for box in ${boxes//,/ }; do
  printf '%s\n' "${memories[@]}" | grep -q "^$box " || {
    echo "mutant_proof: $box is not a memory of $design" >&2; exit 2; }
done
for file in "${rtl[@]}"; do
  mkdir -p "$work/orig/$(dirname "$file")" "$work/mutant/$(dirname "$file")"
  cp "$root/$file" "$work/orig/$file"
  cp "$root/$file" "$work/mutant/$file"
done

patch --quiet --batch --forward -p1 -d "$work/mutant" < "$patch_file" || {
  echo "mutant_proof: $patch_file does not apply" >&2; exit 2; }
if diff -rq "$work/orig" "$work/mutant" > /dev/null; then
  echo "mutant_proof: $patch_file changes nothing" >&2
  exit 2
fi

# The copy's modules take a prefix so that both designs elaborate side by side. The
# macros keep their names and stay shared, as models or as cut pins.
for file in "${rtl[@]}"; do
  sed -i -E 's/\b(rmsc[A-Za-z0-9_]*)\b/mut_\1/g' "$work/mutant/$file"
done

nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
macro_files=()
macro_libs=()
for memory in "${memories[@]}"; do
  read -r macro models <<< "$memory"
  if [[ ",$boxes," == *",$macro,"* ]]; then
    macro_libs+=("read_liberty -lib $nldm/$macro.lib")
  else
    for model in $models; do
      macro_files+=("$root/$model")
    done
  fi
done

# PAIR
{
  echo "read_liberty -lib $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  printf '%s\n' "${macro_libs[@]}"
  echo -n "read_slang --ignore-assertions --top mutant_miter"
  for define in "${defines[@]}"; do echo -n " -D $define"; done
  for file in "${rtl[@]}"; do echo -n " orig/$file mutant/$file"; done
  echo " ${macro_files[*]} $root/scripts/mutant_miter.sv"
  echo "hierarchy -top mutant_miter"
  echo "proc"
  echo "flatten"
  echo "memory"
  echo "opt_clean"
  echo "write_rtlil pair.il"
} > "$work/pair.ys"

cd "$work"
start=$(date +%s)
yosys -q -l pair.log pair.ys > /dev/null || { echo "mutant_proof: elaboration failed, see $work/pair.log" >&2; exit 2; }

# ONE CLOCK
MUTANT_WORK=$work MUTANT_BOXES=$boxes yosys -q -l transform.log -y "$root/scripts/mutant_proof.py" > /dev/null \
  || { cat transform.txt >&2; echo "mutant_proof: transform failed" >&2; exit 2; }

# AIGER
# Constant x bits of the RTL become 0 in both copies alike.
cat > aig.ys <<'EOF'
read_rtlil miter.il
hierarchy -top mutant_miter
opt_clean
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
write_aiger -zinit -map miter.aim miter.aig
EOF
yosys -q -l aig.log aig.ys > /dev/null || { echo "mutant_proof: AIGER export failed" >&2; exit 2; }
echo "mutant_proof: miter $(head -n 1 miter.aig) built in $(( $(date +%s) - start )) s"

# PROOF
# Register correspondence by induction takes the shared logic out of the pair, then the
# engine proves the rest or finds a run in which the ports part.
start=$(date +%s)
yosys-abc -c "read_aiger miter.aig; strash; dprove -v -T $seconds; write_cex -n cex.txt" > prove.log 2>&1 || true
echo "mutant_proof: proof engine ran $(( $(date +%s) - start )) s"
grep -E "Latch-corr|K-step|Networks are|asserted in frame|Reached|Resource|timeout" prove.log || true
if grep -q "Networks are equivalent" prove.log; then
  echo "mutant_proof: PROVED, no output differs from reset"
  exit 0
fi
if grep -q "NOT EQUIVALENT" prove.log; then
  echo "mutant_proof: NOT EQUIVALENT, the ports differ (trace in $work/cex.txt)"
  exit 1
fi
echo "mutant_proof: UNDECIDED"
exit 3
