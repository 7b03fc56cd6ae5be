#!/usr/bin/env bash
# ==========================================================================
# bank_gate_sim.sh
# Gated operand bank against an ungated reference
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
work="${BANK_GATE_WORK:-build/checks/bank_gate}"
start=$SECONDS

fail() {
  echo "FAIL  bank_gate: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

sources=(tests/bank/bank_gate_tb.sv tests/models/asap7_sequential.sv tests/xprop/fakeram7_128x64.sv
         "$rtl_dir/mau_clock_gate.sv" "$rtl_dir/mau_operand_bank.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# The late change's bank has a read grant port, which the bench drives
defines=()
if grep -q "read_grant" "$rtl_dir/mau_operand_bank.sv"; then
  defines=(-DBANK_READ_GRANT)
fi

iverilog -g2012 "${defines[@]}" -o "$work/sim" -s bank_gate_tb "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "Icarus compile failed, see $work/compile.log"

# Three seeds of 20,000 cycles each
for seed in 1 2 3; do
  log="$work/seed_$seed.log"
  timeout 600 vvp -n "$work/sim" +seed=$seed > "$log" 2>&1 || fail "seed $seed: simulation failed, see $log"
  grep -q "^BANK GATE PASS" "$log" || fail "seed $seed: $(grep -m1 'BANK GATE' "$log" || echo 'no verdict'), see $log"
  echo "pass  seed $seed: $(grep -m1 'BANK GATE PASS' "$log" | cut -d: -f2)"
done
echo "PASS  bank_gate: read register equals the ungated reference ($((SECONDS - start)) s)"
