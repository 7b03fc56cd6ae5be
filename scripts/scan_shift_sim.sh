#!/usr/bin/env bash
# ==========================================================================
# scan_shift_sim.sh
# Scan shift simulation of the placed or routed netlist
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
work="${SCAN_WORK:-build/checks/scan}"
database="${SCAN_DB:-build/flow/mau/3_place.odb}"
netlist="${1:-}"
chain_list="${2:-${SCAN_CHAINS:-build/flow/mau/3_place.scan}}"
threads=4
start=$SECONDS

fail() {
  echo "FAIL  scan_shift_sim: $*"
  exit 1
}

for tool in openroad python3 verilator; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "$database is missing"
  netlist="$work/mau_$(basename "$database" .odb).v"
  echo "scan_shift_sim: writing $netlist from $database"
  openroad -exit -no_init -threads "$threads" > "$work/write_verilog.log" 2>&1 <<EOF || fail "write_verilog failed, see $work/write_verilog.log"
read_db $database
write_verilog $netlist
EOF
fi
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -f "$chain_list" ] || fail "chain list $chain_list is missing"

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

python3 scripts/scan_chains.py "$netlist" --list "$chain_list" --output "$work/chains.txt" \
  || fail "chains of $netlist are broken or differ from $chain_list"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT SLVT RVT; do
    liberty+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
  done
done
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "Liberty file $file is missing"
done

models=(tests/models/asap7_sequential.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv)
python3 scripts/liberty_models.py --netlist "$netlist" --known "${models[@]}" \
  --output "$work/cells.v" "${liberty[@]}" || fail "cell models could not be written"

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

rm -rf "$work/obj"
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_shift_tb --Mdir "$work/obj" -j "$threads" \
  models/mau_bank_trace_pkg.sv "${models[@]}" "$work/cells.v" "$netlist" tests/scan/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || fail "Verilator build failed or timed out, see $work/build.log"
echo "scan_shift_sim: built in $((SECONDS - start)) s"

timeout 600 "$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^SCAN SHIFT PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"

echo "PASS  scan_shift_sim: every chain of $netlist shifts intact ($((SECONDS - start)) s)"
