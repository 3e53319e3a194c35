#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Builds both levels to GDS and runs every sign-off check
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

# A whole sign-off run passes only on SIGNOFF PASS. OPEN means that every
# miss is on the pending list, which is still a miss here.
whole() {
  local name="$1"
  local log="build/signoff_all/${name}.log"
  signoff run "signoff/${name}.toml" --out "build/signoff_all/${name}" 2>&1 | tee "${log}"
  tail -1 "${log}" | grep -q '^SIGNOFF PASS'
}

mkdir -p build/signoff_all

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

step "port_tile to GDS and views" make views-port_tile
step "ctn_node to GDS" make final-ctn_node

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

step "signoff port_tile" whole port_tile
step "signoff ctn_node" whole ctn_node

# ----------------------------------------------------------------------------
# Own checks of what sign-off does not measure
# ----------------------------------------------------------------------------

step "utilization, channels, SLVT share, gated flops" make check-area
step "scan shift, port_tile" make check-scan-port_tile
step "scan shift, ctn_node" make check-scan-ctn_node
step "four-state simulation" make check-four-state
step "power ratios" make check-power
step "clock tree report" make clock-report-ctn_node
step "flat timing" make flat-timing

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
