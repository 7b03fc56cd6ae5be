#!/usr/bin/env bash
# ==========================================================================
# testmode_sim.sh
# Test-mode bench on an RTL folder or a netlist
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
kind="${1:-}"
source_path="${2:-}"
check="testmode_$kind"
threads=4
start=$SECONDS

fail() {
  echo "FAIL  $check: $*"
  exit 1
}

case "$kind" in
  rtl)   seeds="${TESTMODE_SEEDS:-1 2 3}" ;;
  gates) seeds="${TESTMODE_SEEDS:-1}" ;;
  *)     check=testmode
         fail "usage: testmode_sim.sh rtl DIR, or testmode_sim.sh gates [NETLIST]" ;;
esac

for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# One work folder for each RTL folder, netlist or database
database="${TESTMODE_DB:-build/metal/mau/layout/mau/6_final.odb}"
origin="${source_path:-$database}"
origin="${origin#"$PWD"/}"
origin="${origin#/}"
work="${TESTMODE_WORK:-build/testmode/$kind/${origin//\//_}}"

models=(models/mau_bank_trace_pkg.sv tests/models/asap7_sequential.sv
        models/fakeram7_128x64.sv models/fakeregfile_128x64.sv)
bench=tests/testmode/testmode_tb.sv
for file in "${models[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

# --------------------------------------------------------------------------
# Design files
# --------------------------------------------------------------------------

if [ "$kind" = rtl ]; then
  [ -n "$source_path" ] || fail "no RTL folder given"
  [ -d "$source_path" ] || fail "RTL folder $source_path is missing"
  [ -f "$source_path/mau.sv" ] || fail "$source_path/mau.sv is missing"
  mapfile -t design < <(find "$source_path" -maxdepth 1 -name '*.sv' | sort)
  subject="$source_path"
else
  netlist="$source_path"
  if [ -z "$netlist" ]; then
    command -v openroad >/dev/null || fail "openroad is not installed"
    [ -f "$database" ] || fail "$database is missing"
    mkdir -p "$work"
    netlist="$work/mau_$(basename "$database" .odb).v"
    echo "$check: writing $netlist from $database"
    openroad -exit -no_init -threads "$threads" > "$work/write_verilog.log" 2>&1 <<EOF || fail "write_verilog failed, see $work/write_verilog.log"
read_db $database
write_verilog $netlist
EOF
  fi
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  mkdir -p "$work"

  # Cell models as the scan shift simulation makes them
  liberty=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT SLVT RVT; do
      liberty+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
    done
  done
  for file in "${liberty[@]}"; do
    [ -f "$file" ] || fail "Liberty file $file is missing"
  done
  python3 scripts/liberty_models.py --netlist "$netlist" --known "${models[@]:1}" \
    --output "$work/cells.v" "${liberty[@]}" > "$work/cells.log" 2>&1 \
    || fail "cell models could not be written, see $work/cells.log"
  design=("$work/cells.v" "$netlist")
  subject="$netlist"
fi

# --------------------------------------------------------------------------
# Build and runs
# --------------------------------------------------------------------------

mkdir -p "$work"
rm -rf "$work/obj"
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module testmode_tb --Mdir "$work/obj" -j "$threads" \
  "${models[@]}" "${design[@]}" "$bench" > "$work/build.log" 2>&1 \
  || fail "Verilator build failed or timed out, see $work/build.log"
echo "$check: built in $((SECONDS - start)) s"

failed=0
first=""
count=0
for seed in $seeds; do
  count=$((count + 1))
  log="$work/seed_$seed.log"
  timeout 600 "$work/obj/Vtestmode_tb" +seed="$seed" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "pass  seed $seed: $(grep -m1 '^TESTMODE .* judged' "$log" | cut -d' ' -f2-)"
  else
    grep -E '^(CHANGED|EXPOSED)' "$log" | sed 's/^/  /'
    grep -m5 '^ERROR' "$log" | sed 's/^/  /'
    verdict=$(grep -m1 '^BENCH' "$log" || echo "no verdict, exit $status")
    echo "fail  seed $seed: $verdict, see $log"
    [ -n "$first" ] || first="seed $seed: $verdict"
    failed=$((failed + 1))
  fi
done

[ "$count" -gt 0 ] || fail "no seed given"
if [ "$failed" -gt 0 ]; then
  fail "$failed of $count seeds fail on $subject, first $first ($((SECONDS - start)) s)"
fi
echo "PASS  $check: $count of $count seeds keep every bank and expose no word on $subject ($((SECONDS - start)) s)"
