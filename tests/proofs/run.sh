#!/bin/sh
# =============================================================================
# run.sh : Proofs that the top's surviving mutants change no output
# =============================================================================
# Usage: tests/proofs/run.sh [output folder], from the repository root.
# Each proof has a task that must pass and a bad input that must fail.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/proofs}
SRC=$OUT/src

rm -rf "$OUT"
mkdir -p "$SRC"
cp "$ROOT"/rtl/*.sv "$ROOT"/tests/models/sg13g2_slgcp_1.v "$ROOT"/tests/proofs/*.sv "$ROOT"/tests/proofs/*.v \
   "$ROOT"/tests/proofs/*.sby "$SRC"/

# Mutated modules and the PN table, from the sources
for mutant in sync_never_reset shadow_no_inserted_zero result_north_first input_clash_blind tracker_checked \
              tracker_stubs; do
  python3 "$ROOT/tests/proofs/make_mutants.py" "$mutant" "$SRC" || exit 1
done
python3 "$ROOT/tests/proofs/pn_table.py" "$SRC/pn_table.svh" || exit 1

status=0
cd "$SRC" || exit 1
for proof in config advance order lockstep result input tracker datapath; do
  if timeout 3600 sby -f "$proof.sby" > "$OUT/$proof.log" 2>&1; then
    echo "PASS  $proof"
  else
    echo "FAIL  $proof (see $OUT/$proof.log)"
    status=1
  fi
  grep -h "DONE" "$OUT/$proof.log" | sed 's/^/      /'
done

if [ $status -eq 0 ]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL"
fi
exit $status
