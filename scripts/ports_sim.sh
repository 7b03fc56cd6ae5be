#!/usr/bin/env bash
# ==========================================================================
# ports_sim.sh
# Port cases on an RTL folder at S = 2 and S = 1
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

check=ports_rtl
rtl_dir="${1:-}"
threads=4
start=$SECONDS

fail() {
  echo "FAIL  $check: $*"
  exit 1
}

[ -n "$rtl_dir" ] || fail "usage: ports_sim.sh RTL_DIR"
[ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir is missing"
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

all_cases="source_a source_b source_n source_both mutual_sources disabled_waiter
           ready_reset ready_exit apb_exit_read apb_exit_write apb_exit_shift_first
           apb_exit_reset_first apb_reset_after_shift rsp_hold"
cases="${PORTS_CASES:-$all_cases}"
stage_counts="${PORTS_STAGES:-2 1}"
for stages in $stage_counts; do
  case "$stages" in
    1|2|3) ;;
    *) fail "PORTS_STAGES must hold 1, 2 or 3, not $stages" ;;
  esac
done
for name in $cases; do
  echo $all_cases | tr ' ' '\n' | grep -qx "$name" || fail "unknown case $name"
done

origin="${rtl_dir#"$PWD"/}"
origin="${origin#/}"
work="${PORTS_WORK:-build/ports/${origin//\//_}}"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# Every .sv file of the folder is built, and each file that design.json
# lists must be among them
mapfile -t listed < <(python3 -c '
import json, os, sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))
' "$rtl_dir") || fail "design.json is unreadable"
[ "${#listed[@]}" -gt 0 ] || fail "design.json lists no RTL"
mapfile -t design < <(find "$rtl_dir" -maxdepth 1 -name '*.sv' | sort)

models=(models/mau_bank_trace_pkg.sv tests/models/asap7_sequential.sv
        models/fakeram7_128x64.sv models/fakeregfile_128x64.sv)
bench=tests/ports/ports_tb.sv
for file in "${listed[@]}" "${models[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

# --------------------------------------------------------------------------
# Builds and runs
# --------------------------------------------------------------------------

total=0
failed=0
for stages in $stage_counts; do
  folder="$work/s$stages"
  rm -rf "$folder"
  mkdir -p "$folder"
  built=$SECONDS
  timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ports_tb -GSTAGES="$stages" --Mdir "$folder/obj" -j "$threads" \
    "${models[@]}" "${design[@]}" "$bench" > "$folder/build.log" 2>&1 \
    || fail "Verilator build at S = $stages failed or timed out, see $folder/build.log"
  echo "$check: built S = $stages in $((SECONDS - built)) s"

  # A case passes only with exit status 0 and its pass line. The bench's
  # first failed check is given as the reason, and a run that ended
  # otherwise says so, so that it cannot pass for a failed check.
  for name in $cases; do
    total=$((total + 1))
    log="$folder/$name.log"
    began=$SECONDS
    timeout 900 "$folder/obj/Vports_tb" +case="$name" > "$log" 2>&1
    status=$?
    verdict=$(grep -m1 '^CASE ' "$log" || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "CASE PASS" ]; then
      echo "PASS  ports_${name}_s$stages ($((SECONDS - began)) s)"
      continue
    fi
    failed=$((failed + 1))
    if [ "$status" -ne 0 ]; then
      echo "FAIL  ports_${name}_s$stages: run ended with exit status $status, see $log"
    elif [[ "$verdict" == "CASE FAIL: "* ]]; then
      echo "FAIL  ports_${name}_s$stages: ${verdict#CASE FAIL: }"
    else
      echo "FAIL  ports_${name}_s$stages: no verdict, see $log"
    fi
  done
done

[ "$total" -gt 0 ] || fail "no case run"
if [ "$failed" -gt 0 ]; then
  fail "$failed of $total cases fail on $rtl_dir ($((SECONDS - start)) s)"
fi
echo "PASS  $check: $total of $total cases pass on $rtl_dir ($((SECONDS - start)) s)"
