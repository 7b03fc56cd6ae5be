#!/usr/bin/env bash
# ==========================================================================
# macro_window_sim.sh
# Bench runs with macro read data valid one cycle
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
design="${MACRO_WINDOW_DESIGN:-design.json}"
bench_dir="${MACRO_WINDOW_TB:-tb}"
bench="$bench_dir/mau_tb.sv"
work="${MACRO_WINDOW_WORK:-build/checks/macro_window}"
window_ps="${MACRO_WINDOW_PS:-1875}"
start=$SECONDS

fail() {
  echo "FAIL  macro_window: $*"
  exit 1
}

for tool in verilator python3 make; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Sources and runs
# --------------------------------------------------------------------------

[ -f "$design" ] || fail "$design is missing"
mapfile -t rtl < <(python3 -c '
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(path)))
' "$design" "$rtl_dir")
[ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL"
mapfile -t runs < <(python3 -c '
import json, sys
for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(arg)
' "$design")
[ "${#runs[@]}" -gt 0 ] || fail "$design lists no bench run"

# The runs of a design file are written for its own bench, so a bench
# folder other than the one the design file names is refused.
mapfile -t named < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[1]))["bench"]["files"]:
    print(path)
' "$design")
if [ "${#named[@]}" -ne 1 ] || [ "$(realpath -m "${named[0]}")" != "$(realpath -m "$bench")" ]; then
  fail "$design names the bench ${named[*]:-(none)}, not $bench"
fi

if [ -n "${MACRO_WINDOW_RUNS:-}" ]; then
  read -r -a runs <<< "$MACRO_WINDOW_RUNS"
fi

models=(models/mau_bank_trace_pkg.sv tests/models/asap7_sequential.sv
        tests/window/fakeram7_128x64.sv tests/window/fakeregfile_128x64.sv)
for file in "${rtl[@]}" "${models[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DMAU_WINDOW_PS=$window_ps --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --cc --main --exe --build -j 4 --prefix Vbench --top-module mau_tb -o bench \
  -I"$bench_dir" -I"$rtl_dir" "${models[@]}" "${rtl[@]}" "$bench" > "$work/build.log" 2>&1 \
  || fail "Verilator build failed, see $work/build.log"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  log="$work/$name.log"
  timeout 600 "$work/obj/bench" +verilator+seed+1 "$run" +period_ns=1.25 > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -Eq "FAIL|ERROR|Error" "$log"; then
    echo "pass  $name"
  else
    echo "fail  $name (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -gt 0 ]; then
  fail "$failed of ${#runs[@]} runs of $design failed with read data valid for one cycle ($((SECONDS - start)) s)"
fi
echo "PASS  macro_window: ${#runs[@]} of ${#runs[@]} runs of $design pass with read data valid for one cycle ($((SECONDS - start)) s)"
