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

# all: the release 1.2 sequence, then the exits of test mode with the
# resets high, scan_en outside test mode and a shift of the clk chains
# alone with an APB read waiting (section 7.5, release 1.4).
# basic: the release 1.2 sequence alone, whose exit follows the rules of
# releases 1.2 and 1.3.
cases="${TESTMODE_CASES:-all}"
case "$cases" in
  all|basic) ;;
  *) fail "TESTMODE_CASES must be all or basic, not $cases" ;;
esac
pattern_arg=()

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

  # Scan pattern of the exit cases, from the chains of the netlist: the
  # flops behind each operand bank's ce_in and we_in are set, its row flops
  # get a readable row and its write data flops a known word, and the flops
  # behind req_ready, rsp_valid, irq, pready and pslverr are set. Every
  # other flop takes the bit of a pattern of ones. Each flop holds the
  # value that it drives: the kit has only QN flops, and the flop mapping
  # inverts their output, which the named nets confirm where they exist.
  if [ "$cases" = all ]; then
    python3 - "$netlist" "$work/scan_pattern.txt" > "$work/scan_pattern.log" 2>&1 <<'PATTERN' \
      || { cat "$work/scan_pattern.log"; fail "no scan pattern for $netlist, see $work/scan_pattern.log"; }
import re
import sys

sys.path.insert(0, 'scripts')
import scan_chains as sc

netlist_path, output = sys.argv[1:3]
netlist = sc.Netlist(netlist_path)

# Position of each flop and the inversions from scan_in to its scan input
place = {}
for index in range(9):
    tail, _ = sc.chain_tail(netlist, index)
    net = netlist.find(f'scan_in[{index}]')
    inversions = 0
    position = 0
    while True:
        reached = sc.fanout(netlist, net)
        if tail in reached:
            break
        following = [(name, reached[load]) for load in reached for name, pin in netlist.loads.get(load, [])
                     if pin == 'SI' and sc.SCAN_FLOP.match(netlist.master(name))]
        if len(following) != 1:
            raise SystemExit(f'chain {index} is broken after position {position}')
        name, path = following[0]
        place[name] = (index, position, inversions ^ path)
        inversions ^= path ^ 1
        position += 1
        net = netlist.pin(name, 'QN')
    # The exit cases shift 1,000 cycles (SHIFT_CYCLES of the bench)
    if position > 1000:
        raise SystemExit(f'chain {index} holds {position} flops, more than the bench shifts')

# The exit logic of release 1.4 must be left out of the chains (section 7.5)
exit_flops = [name for name in place
              if re.search(r'u_reset_sync/(mode_stage[12]|exit_count|exit_hold|shifted|rst_registered)\b', name)]
if exit_flops:
    raise SystemExit(f'{len(exit_flops)} flops of the exit logic are on the chains, first {exit_flops[0]}')

def row_of(bank):
    return 8 + 3 * bank

def word_of(bank):
    return 0x5CA7_C0DE_0000_00A5 | (bank << 24) | (row_of(bank) << 8)

wanted = {}
groups = {}
pattern = re.compile(r'^(g_bank\[(\d+)\]\.u_bank/(macro_enable|macro_write|macro_row\[(\d+)\]|macro_data\[(\d+)\])'
                     r'|u_core_port/(req_ready)|u_load_store/(rsp_valid)|u_regfile/(irq)\[\d+\]'
                     r'|u_apb_bridge/(pready|pslverr))\$')
for name in place:
    match = pattern.match(name)
    if not match:
        continue
    base = match.group(1)
    if match.group(2) is not None:
        bank = int(match.group(2))
        if match.group(4) is not None:
            group, value = 'row bits', (row_of(bank) >> int(match.group(4))) & 1
        elif match.group(5) is not None:
            group, value = 'write data bits', (word_of(bank) >> int(match.group(5))) & 1
        else:
            group, value = match.group(3).replace('macro_', '') + ' flops', 1
    else:
        group, value = 'port flops', 1
    wanted[name] = (base, value)
    groups[group] = groups.get(group, 0) + 1

lines = []
confirmed = 0
for name, (base, value) in sorted(wanted.items()):
    # The value the flop drives is its stored bit, unless the named net
    # shows otherwise
    stored = value
    if netlist.find(base) in netlist.drivers:
        _net, driver, inversions = sc.source(netlist, netlist.find(base))
        if driver == (name, 'QN'):
            stored = value ^ inversions ^ 1
            confirmed += 1
            if stored != value:
                print(f'{name}: drives {base} without the inversion of the flop mapping')
    chain, position, inversions = place[name]
    lines.append(f'0 {chain} {position} {stored ^ inversions}')
for bank in range(16):
    lines.append(f'1 {bank} {row_of(bank)} {word_of(bank):016x}')

for group in ('enable flops', 'write flops', 'row bits', 'write data bits', 'port flops'):
    print(f'{group}: {groups.get(group, 0)}')
print(f'polarity confirmed by a named net: {confirmed} of {len(wanted)}')
print('exit logic flops on the chains: 0')
if groups.get('enable flops', 0) != 16 or groups.get('write flops', 0) != 16:
    raise SystemExit('the enable and write enable flops of the 16 operand banks are not all on the chains')
with open(output, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
PATTERN
    echo "$check: scan pattern $(paste -sd, "$work/scan_pattern.log" | sed 's/,/, /g')"
    pattern_arg=("+scan_pattern=$work/scan_pattern.txt")
  fi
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
  timeout 600 "$work/obj/Vtestmode_tb" +seed="$seed" +cases="$cases" "${pattern_arg[@]}" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "pass  seed $seed: $(grep -m1 '^TESTMODE .* judged' "$log" | cut -d' ' -f2-)"
  else
    grep -E '^(CHANGED|EXPOSED|CASE|PATTERN WORDS)' "$log" | sed 's/^/  /'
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
