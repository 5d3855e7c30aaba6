#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# RAM VIEWS
# Every sign-off configuration names them.
step ram-views make --no-print-directory ram-views

# STEPS SIDE BY SIDE
# group runs "name command..." lines side by side and prints each result in order once all have ended.
group() {
  local name
  local names=()
  while IFS= read -r line; do
    [ -n "$line" ] || continue
    name=${line%% *}
    names+=("$name")
    # shellcheck disable=SC2086
    ( step $line >"$out/$name.result" ) &
  done
  wait
  for name in "${names[@]}"; do
    cat "$out/$name.result"
    if grep -q '^PASS' "$out/$name.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

# FUNCTION
# The levels share one testbench, so all eight runs go side by side, two cores each. The 1.2 GHz
# grade runs the same testbench at its own periods, and the two-lane derivative at two lanes.
group < <(for level in mru mru_slice mru_writeback mru_1200 mru_slice_1200 mru_writeback_1200 mru_l2 mru_slice_l2; do
  echo "function-$level signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 2 --out $out/signoff-$level"
done)

# SYNTHESIS
# Every level's netlist first, so that the flows below share none of their targets.
step synth make --no-print-directory synth-mru_slice synth-mru_writeback synth-mru synth-mru_slice_1200 \
  synth-mru_writeback_1200 synth-mru_1200 synth-mru_slice_l2 synth-mru_l2

# FLOW THROUGH PLACEMENT, EQUIVALENCE
# The 1.1 GHz slice with its floorplan, scan and constraint checks and the placed netlist's equivalence;
# the grade's slice with its spare modules, whose flops must be on the chains, held to the spare cells'
# area and coverage; the two-lane slice with its spares, held to the floorplan, scan and spare targets.
group <<LIST
flow-mru_slice make --no-print-directory ci-flow place-mru_slice
flow-mru_slice_1200 make --no-print-directory place-mru_slice_1200 check-scan-mru_slice check-spares-mru_slice CHECK_GRADE=_1200
flow-mru_slice_l2 make --no-print-directory place-mru_slice_l2 check-mru_slice_l2 check-scan-mru_slice check-spares-mru_slice CHECK_GRADE=_l2
LIST

# CONSTRAINTS AND TAPS
group <<LIST
early-mru_slice signoff run signoff/mru_slice.toml --early build/mru_slice/place/mru_slice.def -j 2 --out $out/early-mru_slice
early-mru_writeback signoff run signoff/mru_writeback.toml --early build/mru_writeback/synth/mru_writeback.v -j 2 --out $out/early-mru_writeback
early-mru signoff run signoff/mru.toml --early build/mru/synth/mru.v -j 2 --out $out/early-mru
early-mru_slice_1200 signoff run signoff/mru_slice_1200.toml --early build/mru_slice_1200/synth/mru_slice.v -j 2 --out $out/early-mru_slice_1200
early-mru_writeback_1200 signoff run signoff/mru_writeback_1200.toml --early build/mru_writeback_1200/synth/mru_writeback.v -j 2 --out $out/early-mru_writeback_1200
early-mru_1200 signoff run signoff/mru_1200.toml --early build/mru_1200/synth/mru.v -j 2 --out $out/early-mru_1200
early-mru_slice_l2 signoff run signoff/mru_slice_l2.toml --early build/mru_slice_l2/place/mru_slice_l2.def -j 2 --out $out/early-mru_slice_l2
early-mru_l2 signoff run signoff/mru_l2.toml --early build/mru_l2/synth/mru.v -j 2 --out $out/early-mru_l2
LIST

# OWN CHECKS
step check-reset make --no-print-directory check-reset-rtl check-reset-synth
step check-reset-1200 make --no-print-directory check-reset-synth CHECK_GRADE=_1200
step check-scan make --no-print-directory check-scan-mru_slice
step check-save-latency make --no-print-directory check-save-latency

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
