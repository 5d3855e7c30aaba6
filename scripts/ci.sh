#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
jobs=${CI_JOBS:-4}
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

# FUNCTION
# The three levels share one testbench, so their runs go side by side, four cores each. The 1.2 GHz
# grade runs the same testbench at its own periods, and the two-lane derivative at two lanes.
function_runs() {
  for level in "$@"; do
    ( step "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 4 \
        --out "$out/signoff-$level" >"$out/function-$level.result" ) &
  done
  wait
  for level in "$@"; do
    cat "$out/function-$level.result"
    if grep -q '^PASS' "$out/function-$level.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}
function_runs mru mru_slice mru_writeback
function_runs mru_1200 mru_slice_1200 mru_writeback_1200
function_runs mru_l2 mru_slice_l2

# FLOW THROUGH PLACEMENT, EQUIVALENCE
step flow-mru_slice make --no-print-directory ci-flow place-mru_slice
step synth make --no-print-directory synth-mru_writeback synth-mru synth-mru_slice_1200 synth-mru_writeback_1200 \
  synth-mru_1200 synth-mru_l2

# THE GRADE'S SLICE WITH ITS SPARES
# Placed with its spare modules, whose flops must be on the chains, and held to the spare cells' area
# and coverage.
step flow-mru_slice_1200 make --no-print-directory place-mru_slice_1200 check-scan-mru_slice check-spares-mru_slice \
  CHECK_GRADE=_1200

# THE TWO-LANE SLICE
# Placed at two lanes with its spares, and held to the floorplan, scan and spare targets.
step flow-mru_slice_l2 make --no-print-directory place-mru_slice_l2 check-mru_slice_l2 check-scan-mru_slice \
  check-spares-mru_slice CHECK_GRADE=_l2

# CONSTRAINTS AND TAPS
step early-mru_slice signoff run signoff/mru_slice.toml --early build/mru_slice/place/mru_slice.def -j "$jobs" --out "$out/early-mru_slice"
step early-mru_writeback signoff run signoff/mru_writeback.toml --early build/mru_writeback/synth/mru_writeback.v -j "$jobs" --out "$out/early-mru_writeback"
step early-mru signoff run signoff/mru.toml --early build/mru/synth/mru.v -j "$jobs" --out "$out/early-mru"
for level in mru_slice mru_writeback mru; do
  step "early-${level}_1200" signoff run "signoff/${level}_1200.toml" --early "build/${level}_1200/synth/$level.v" \
    -j "$jobs" --out "$out/early-${level}_1200"
done
step early-mru_slice_l2 signoff run signoff/mru_slice_l2.toml --early build/mru_slice_l2/place/mru_slice_l2.def \
  -j "$jobs" --out "$out/early-mru_slice_l2"
step early-mru_l2 signoff run signoff/mru_l2.toml --early build/mru_l2/synth/mru.v -j "$jobs" --out "$out/early-mru_l2"

# OWN CHECKS
step check-reset make --no-print-directory check-reset-rtl check-reset-synth
step check-reset-1200 make --no-print-directory check-reset-synth CHECK_GRADE=_1200
step check-scan make --no-print-directory check-scan-mru_slice
step check-save-latency make --no-print-directory check-save-latency

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
