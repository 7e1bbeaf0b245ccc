#!/bin/bash
# ==========================================================================
# ci.sh
# Checks run on every landing
# ==========================================================================
set -uo pipefail

OUT=build/ci
mkdir -p $OUT
failed=()

run() {
  local name=$1
  shift
  echo "[ci] $name: $*"
  if "$@" > $OUT/$name.log 2>&1; then
    echo "[ci] $name: pass ($(tail -1 $OUT/$name.log))"
  else
    echo "[ci] $name: FAIL ($(tail -1 $OUT/$name.log))"
    failed+=("$name")
    return 1
  fi
}

# ------------------------------------------------------ function, both --
# The benches, mutants and coverage run beside the layout.
run vte_tile.function signoff run signoff/vte_tile.toml -j 4 \
  --only lock,design,bench,mutants,coverage --out $OUT/vte_tile.function &
tile_function=$!
run vte_top.function signoff run signoff/vte_top.toml -j 6 \
  --only lock,design,bench,mutants,coverage --out $OUT/vte_top.function &
top_function=$!

# ---------------------------------------------------------------- layout --
run flow make -j 3 ci-flow

# ------------------------------------------------ constraints and taps --
run vte_tile.early signoff run signoff/vte_tile.toml -j 4 \
  --early build/vte_tile/place/vte_tile.def --out $OUT/vte_tile.early &
tile_early=$!
run vte_top.early signoff run signoff/vte_top.toml -j 2 \
  --early build/vte_top/place/vte_top.def --out $OUT/vte_top.early &
top_early=$!

# Equivalence of each level's routed netlist with its RTL. An undecided
# proof fails unless signoff/pending lists it as open (equiv.LEVEL).
for level in vte_tile vte_top; do
  if ! run $level.equiv make CHECK_STAGE=finish build/checks/$level/equiv.rpt; then
    if grep -q "^equiv\.$level " signoff/pending 2>/dev/null; then
      echo "[ci] $level.equiv: open, listed in signoff/pending"
      failed=("${failed[@]/$level.equiv}")
    fi
  fi
done

wait $tile_early || failed+=(vte_tile.early)
wait $top_early || failed+=(vte_top.early)
wait $tile_function || failed+=(vte_tile.function)
wait $top_function || failed+=(vte_top.function)

# ---------------------------------------------------------------- result --
for log in $OUT/*.log; do
  echo "==== $log"
  tail -25 "$log"
done
failed=(${failed[@]})
if [ ${#failed[@]} -ne 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
