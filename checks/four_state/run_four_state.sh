#!/usr/bin/env bash
# ============================================================================
# run_four_state.sh
# Four-state RTL simulation of the node after reset
# ============================================================================
set -euo pipefail

name="${1:?usage: run_four_state.sh NAME [PATCH]}"
patch_file="${2:-}"
dir="build/sims/four_state/${name}"
started=$SECONDS

mkdir -p "$dir"
rm -rf "$dir/rtl" "$dir/sim.log" "$dir/verdict.txt"

fail() {
  echo "FOUR-STATE CHECK FAIL ($name): $*" | tee "$dir/verdict.txt"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"
models=(models/fakeregfile_64x64.v models/fakeram7_64x28.v models/icg_model.v)
for file in "${rtl[@]}" "${models[@]}" $patch_file; do
  [ -f "$file" ] || fail "missing $file"
done

# A case patch is applied to a copy of the RTL, never to rtl/ itself.
if [ -n "$patch_file" ]; then
  mkdir -p "$dir/rtl"
  cp "${rtl[@]}" "$dir/rtl/"
  patch -p1 -d "$dir" --no-backup-if-mismatch < "$patch_file" || fail "$patch_file does not apply"
  rtl=("${rtl[@]/#rtl\//$dir/rtl/}")
fi

node=""
tile=""
for file in "${rtl[@]}"; do
  case "$(basename "$file")" in
    ctn_node.v)  node="$file" ;;
    port_tile.v) tile="$file" ;;
  esac
done
[ -n "$node" ] && [ -n "$tile" ] || fail "ctn_node.v or port_tile.v not in design.json"

python3 checks/four_state/make_bench.py --node "$node" --tile "$tile" \
  --out "$dir/four_state_ports.svh" --list "$dir/checked_outputs.txt" || fail "bench not written"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

timeout 420 iverilog -g2012 -o "$dir/four_state.vvp" -I"$dir" -s four_state_tb \
  checks/four_state/four_state_tb.sv "${rtl[@]}" "${models[@]}" > "$dir/build.log" 2>&1 \
  || { tail -5 "$dir/build.log"; fail "iverilog did not build the bench, see $dir/build.log"; }

timeout 150 vvp -n "$dir/four_state.vvp" > "$dir/sim.log" 2>&1 || true
grep -E '^(FAIL|FOUR-STATE|note)' "$dir/sim.log" | head -60 || true

grep -q '^FOUR-STATE PASS' "$dir/sim.log" || fail "unknown outputs or no verdict, see $dir/sim.log"
echo "FOUR-STATE CHECK PASS ($name): $((SECONDS - started)) s" | tee "$dir/verdict.txt"
