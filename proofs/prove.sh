#!/usr/bin/env bash
set -euo pipefail

out=$1 patch_file=$2 top=$3 parameters=$4 miter=$5
shift 5
name=$(basename "$out")
mkdir -p "$out"
rm -f "$out"/*.aig "$out"/*.log

# MUTANT COPY
# A mutant proof patches copies of the original files. A release proof
# compares with the files in PROOF_NEW_FILES, and its bad case patches copies
# of those. The patch may touch several files, each named by its +++ line.
read -ra changed <<< "${PROOF_NEW_FILES:-$*}"
[ -n "$patch_file" ] || [ -n "${PROOF_NEW_FILES:-}" ] || { echo "PROOF FAIL $name: no patch and no new files"; exit 1; }
copy="$out/src"
rm -rf "$copy"
mutant=("${changed[@]}")
if [ -n "$patch_file" ]; then
  targets=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file")
  [ -n "$targets" ] || { echo "PROOF FAIL $name: $patch_file names no file"; exit 1; }
  for target in $targets; do
    [ -f "$target" ] || { echo "PROOF FAIL $name: $patch_file names $target, which the project lacks"; exit 1; }
    mkdir -p "$copy/$(dirname "$target")"
    cp "$target" "$copy/$target"
  done
  patch -s -p0 -d "$(cd "$copy" && pwd -P)" < "$patch_file" \
    || { echo "PROOF FAIL $name: $patch_file no longer applies"; exit 1; }
  mutant=()
  for file in "${changed[@]}"; do
    if [ -f "$copy/$file" ]; then mutant+=("$copy/$file"); else mutant+=("$file"); fi
  done
fi

# MITER
PROOF_TOP=$top PROOF_NEW_TOP=${PROOF_NEW_TOP:-$top} PROOF_ORIGINAL="$*" PROOF_MUTANT="${mutant[*]}" PROOF_PARAMS="$parameters" PROOF_MITER="$miter" \
  PROOF_AIG="$out/miter.aig" yosys -ql "$out/miter.log" -c proofs/miter.tcl 2> "$out/miter.err" \
  || { echo "PROOF FAIL $name: the miter did not build, see $out/miter.log"; exit 1; }

# SEQUENTIAL EQUIVALENCE
# dprove ends in one of equivalent, NOT EQUIVALENT or UNDECIDED, and only the
# first passes. Its last engine, PDR, stops after PROOF_PDR_SECONDS. It writes
# its leftovers into the working folder.
(cd "$out" && yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; dprove -T ${PROOF_PDR_SECONDS:-60}" > dprove.log 2>&1) \
  || { echo "PROOF FAIL $name: ABC stopped, see $out/dprove.log"; exit 1; }
verdict=$(grep -ioE '^Networks are (equivalent|not equivalent|undecided)' "$out/dprove.log" | tail -1 || true)
if [ "$verdict" = "Networks are equivalent" ] && [ -n "${PROOF_WATCH:-}" ]; then
  echo "PROOF PASS $name: $PROOF_WATCH never rises in $top ($SECONDS s)"
elif [ "$verdict" = "Networks are equivalent" ]; then
  echo "PROOF PASS $name: no output of $top changes ($SECONDS s)"
else
  echo "PROOF FAIL $name: ${verdict:-no verdict}, see $out/dprove.log ($SECONDS s)"
  exit 1
fi
