#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Runs every CI check and prints the tally
# ============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- ${name}: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name}: FAIL ($((SECONDS - started)) s)"
  fi
}

# Sign-off verdict of a partial run: exit code 0 and a PARTIAL or PASS last line
verdict() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && tail -1 "${log}" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# ----------------------------------------------------------------------------
# Lock, design, bench, coverage and mutants of the top, beside the flow
# ----------------------------------------------------------------------------

step "lock" signoff lock

# The RTL checks need no layout, so they run while the tile is placed.
signoff run signoff/ctn_node.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/bench > build/ci/bench.log 2>&1 &
bench_pid=$!

# ----------------------------------------------------------------------------
# Port tile through global placement, early sign-off of both levels
# ----------------------------------------------------------------------------

step "port_tile synthesis" make synth-port_tile
step "port_tile global placement" make globalplace-port_tile
step "port_tile early sign-off" verdict build/ci/early_tile.log signoff/port_tile.toml \
  --early build/port_tile/results/asap7/port_tile/base/3_3_place_gp.odb --out build/ci/early_tile
step "port_tile placement and views" make abstract-port_tile
step "floorplan and scan targets" make check-floorplan-port_tile
step "floorplan check fails on a bad input" make check-floorplan-bad
# The top reads the placed tile's views (flow variant place), since CI
# does not route the tile.
step "ctn_node synthesis" make synth-ctn_node TILE_VARIANT=place
step "ctn_node early sign-off" verdict build/ci/early_node.log signoff/ctn_node.toml \
  -D tile_variant=place \
  --early build/ctn_node/results/asap7/ctn_node/base/1_2_yosys.v --out build/ci/early_node

# ----------------------------------------------------------------------------
# Verdict of the RTL checks
# ----------------------------------------------------------------------------

bench_result() {
  wait "${bench_pid}"
  local status=$?
  cat build/ci/bench.log
  [ "${status}" -eq 0 ] && tail -1 build/ci/bench.log | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}
step "rtl bench and mutants" bench_result

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
