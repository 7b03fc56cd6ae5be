#!/usr/bin/env bash
# ==========================================================================
# reset_xprop.sh
# Four-state reset simulation of the RTL in Icarus
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

work="${XPROP_WORK:-build/checks/xprop}"
rtl_dir="${1:-rtl}"
start=$SECONDS

fail() {
  echo "FAIL  reset_xprop: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The file list comes from design.json, read from the given folder.
mapfile -t rtl < <(python3 -c '
import json, os, sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))
' "$rtl_dir") || fail "design.json is unreadable"
[ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no RTL"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

models=(tests/models/asap7_sequential.sv tests/xprop/fakeram7_128x64.sv models/fakeregfile_128x64.sv)

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

iverilog -g2012 -s reset_xprop_tb -o "$work/reset_xprop.vvp" \
  "${models[@]}" "${rtl[@]}" tests/xprop/reset_xprop_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "Icarus compile failed, see $work/compile.log"; }
echo "reset_xprop: compiled $rtl_dir with $(grep -c 'sorry' "$work/compile.log") Icarus sensitivity notes"

timeout 600 vvp -n "$work/reset_xprop.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^RESET XPROP PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"

echo "PASS  reset_xprop: no unknown output after the resets ($((SECONDS - start)) s)"
