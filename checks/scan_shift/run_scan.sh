#!/usr/bin/env bash
# ============================================================================
# run_scan.sh
# Gate-level scan shift check of one block
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: run_scan.sh --name NAME --top MODULE --clocks LIST --design FILE" >&2
  echo "                   [--hold LIST] [--tile FILE] [--edit TCL] [--cells FILE] [--out DIR]" >&2
  exit 2
}

name=""
top=""
clocks=""
hold=""
design=""
tile=""
edit=""
cells="build/sims/lib/cells.v"
out="build/sims/scan"
threads="${SIMS_THREADS:-4}"

while [ $# -gt 0 ]; do
  case "$1" in
    --name)   name="$2";   shift 2 ;;
    --top)    top="$2";    shift 2 ;;
    --clocks) clocks="$2"; shift 2 ;;
    --hold)   hold="$2";   shift 2 ;;
    --design) design="$2"; shift 2 ;;
    --tile)   tile="$2";   shift 2 ;;
    --edit)   edit="$2";   shift 2 ;;
    --cells)  cells="$2";  shift 2 ;;
    --out)    out="$2";    shift 2 ;;
    *)        usage ;;
  esac
done
[ -n "$name" ] && [ -n "$top" ] && [ -n "$clocks" ] && [ -n "$design" ] || usage

dir="${out}/${name}"
mkdir -p "$dir"
rm -f "$dir/sim.log" "$dir/chains.rpt" "$dir/verdict.txt"
started=$SECONDS

fail() {
  echo "SCAN CHECK FAIL ($name): $*" | tee "$dir/verdict.txt"
  exit 1
}

for file in "$design" "$tile" "$edit" "$cells"; do
  [ -z "$file" ] || [ -f "$file" ] || fail "missing $file"
done
for tool in openroad python3 verilator; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# A stored block is written out by OpenROAD, a netlist is taken as it is.
netlist() {
  local source="$1" target="$2" change="$3"
  case "$source" in
    *.v)
      [ -z "$change" ] || fail "an edit needs a database, not $source"
      cp "$source" "$target" ;;
    *.odb)
      NETLIST_DB="$source" NETLIST_OUT="$target" NETLIST_EDIT="$change" \
        timeout 300 openroad -no_init -no_splash -threads 1 -exit checks/scan_shift/write_netlist.tcl \
        > "${target%.v}.log" 2>&1 || { tail -5 "${target%.v}.log"; fail "netlist of $source not written"; }
      [ -s "$target" ] || fail "empty netlist from $source" ;;
    *)
      fail "unknown design file $source" ;;
  esac
}

netlists=()
if [ -n "$tile" ]; then
  netlist "$tile" "$dir/port_tile.v" ""
  netlists+=("$dir/port_tile.v")
fi
netlist "$design" "$dir/$top.v" "$edit"
netlists+=("$dir/$top.v")
grep -h 'FLW-093' "$dir/$top.log" 2> /dev/null || true

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

models=(checks/scan_shift/icg_cells.v models/fakeregfile_64x64.v models/fakeram7_64x28.v)

python3 checks/scan_shift/trace_chains.py --netlist "${netlists[@]}" \
  --cells "$cells" "${models[@]}" --top "$top" --clocks "$clocks" --hold "$hold" \
  --params "$dir/scan_chains.svh" --dut "$dir/scan_dut.svh" \
  --stubs "$dir/physical_cells.v" --report "$dir/chains.rpt" \
  || fail "chains not traced"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The tile is a hierarchical block in the node, so it is compiled once for
# its 16 instances. The block is opaque to the node model, so the links
# between neighbouring tiles show as combinational loops (UNOPTFLAT), which
# Verilator settles by iterating. The C++ is built at -O1 because the shift
# itself takes seconds.
sources=(checks/scan_shift/scan_tb.sv "$cells" "${models[@]}" "$dir/physical_cells.v" "${netlists[@]}")
options=(--binary --timing -j "$threads" -fno-dfg -Wno-fatal -Wno-lint -Wno-style
         -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
         --top-module scan_tb -I"$dir" -Mdir "$dir/obj" -o Vscan_tb)
if [ -n "$tile" ]; then
  printf '`verilator_config\nhier_block -module "port_tile"\n' > "$dir/hierarchy.vlt"
  options+=(--hierarchical "$dir/hierarchy.vlt")
fi

# an unchanged netlist and bench are not compiled again
key=$( { echo "${options[@]}"; cat "${sources[@]}" "$dir/scan_chains.svh" "$dir/scan_dut.svh"; } | sha1sum | cut -d' ' -f1)
if [ -x "$dir/obj/Vscan_tb" ] && [ "$(cat "$dir/obj/key" 2> /dev/null)" = "$key" ]; then
  echo "scan $name: model unchanged, not compiled"
else
  rm -rf "$dir/obj"
  timeout 480 verilator "${options[@]}" "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { grep -m5 '%Error' "$dir/build.log" || tail -5 "$dir/build.log"; fail "model not built, see $dir/build.log"; }
  echo "$key" > "$dir/obj/key"
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

timeout 120 "$dir/obj/Vscan_tb" > "$dir/sim.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$dir/sim.log" || true

failed=()
if ! grep -q '^STRUCTURE PASS$' "$dir/chains.rpt"; then
  grep '^FAULT' "$dir/chains.rpt" | head -20
  failed+=("chain structure")
fi
grep -q '^SCAN PASS' "$dir/sim.log" || failed+=("shift simulation")
[ ${#failed[@]} -eq 0 ] || fail "$(IFS=,; echo "${failed[*]}" | sed 's/,/ and /'), see $dir"

echo "SCAN CHECK PASS ($name): $(grep -c '^chain .*: PASS' "$dir/sim.log") chains shift, $((SECONDS - started)) s" \
  | tee "$dir/verdict.txt"
