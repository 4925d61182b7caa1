#!/usr/bin/env bash
# Scan shift simulation of a hemipode_vdc database or netlist
set -euo pipefail

caller=$PWD
root=$(cd "$(dirname "$0")/../.." && pwd)

demo=0
four_state=0
input=
while [ $# -gt 0 ]; do
  case "$1" in
    --demo-fail) demo=1; shift ;;
    --four-state) four_state=1; shift ;;
    -*) echo "usage: $0 [--demo-fail] [--four-state] DATABASE.odb|NETLIST.v" >&2; exit 2 ;;
    *) [ -z "$input" ] || { echo "usage: $0 [--demo-fail] [--four-state] DATABASE.odb|NETLIST.v" >&2; exit 2; }
       input=$(cd "$caller" && realpath -m "$1"); shift ;;
  esac
done
if [ -z "$input" ]; then
  echo "usage: $0 [--demo-fail] [--four-state] DATABASE.odb|NETLIST.v" >&2
  exit 2
fi
cd "$root"

fail() {
  echo "SCAN FAIL: $*" >&2
  exit 1
}

[ -f "$input" ] || fail "$input not found"
tools=(yosys python3)
if [ "$four_state" -eq 1 ]; then
  tools+=(iverilog vvp)
else
  tools+=(verilator)
fi
[[ $input == *.odb ]] && tools+=(openroad)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
platform=${FLOW_HOME:?FLOW_HOME must name OpenROAD-flow-scripts}/platforms/asap7
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty files in $platform/lib/NLDM"

name=$(basename "${input%.*}")
[ "$demo" -eq 1 ] && name=$name-demo
[ "$four_state" -eq 1 ] && name=$name-four-state
out=${SCAN_SHIFT_BUILD:-build/scan_shift}/$name
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Netlist
case "$input" in
  *.odb)
    netlist=$out/netlist.v
    cat > "$out/write_netlist.tcl" <<EOF
read_db {$input}
write_verilog {$netlist}
EOF
    if ! openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/openroad.log" 2>&1 \
         || grep -q '^\[ERROR' "$out/openroad.log" || [ ! -s "$netlist" ]; then
      tail -20 "$out/openroad.log" >&2
      fail "openroad could not write the netlist of $input"
    fi
    ;;
  *)
    netlist=$input
    ;;
esac

# Cell models from the Liberty functions of every threshold in the netlist. The clock gate has
# no output function there, so read_liberty skips it and the project's own model stands in.
declare -A threshold=([L]=LVT [SL]=SLVT [R]=RVT [SRAM]=SRAM)
reads=
for suffix in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  vt=${threshold[$suffix]:-}
  [ -n "$vt" ] || fail "unknown threshold suffix _$suffix in $netlist"
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ ${#libs[@]} -eq 1 ] && [ -f "${libs[0]}" ] || fail "expected one $group $vt TT Liberty file, found: ${libs[*]}"
    reads+="read_liberty -ignore_miss_func ${libs[0]}; "
  done
done
if ! TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
  tail -20 "$out/yosys.log" >&2
  fail "yosys could not write the cell models"
fi
project_models=(sim/models/fakeram_256x128.sv sim/models/fakeram_256x64.sv sim/models/ICGx1_ASAP7_75t_L.sv)

# Demonstration copy with one chain cut
if [ "$demo" -eq 1 ]; then
  set +e
  python3 tests/scan_shift/chains.py --netlist "$netlist" --cells "$out/cells.v" --models "${project_models[@]}" \
    --out "$out" --break-chain 3 --copy "$out/broken.v"
  status=$?
  set -e
  [ "$status" -eq 0 ] || fail "could not write the demonstration copy"
  netlist=$out/broken.v
fi

# Chains in the netlist
set +e
python3 tests/scan_shift/chains.py --netlist "$netlist" --cells "$out/cells.v" --models "${project_models[@]}" --out "$out"
trace_status=$?
set -e
[ "$trace_status" -le 1 ] || fail "netlist trace did not run"

sources=(tests/scan_shift/scan_shift_tb.sv "${project_models[@]}" "$out/cells.v" "$out/stand_in_cells.v" "$netlist")
runs=()
if [ "$four_state" -eq 1 ]; then
  if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "${sources[@]}" > "$out/build.log" 2>&1; then
    head -40 "$out/build.log" >&2
    fail "iverilog could not build the simulation"
  fi
  runs+=("vvp -n $out/scan_shift.vvp")
else
  # Verilator is two-state. Every flop starts from a random value, and two runs with the same
  # pattern but different starting states must both pass, so a bit that depends on the starting
  # state cannot pass unseen. Note that this needs the flop state in a variable of its own
  # (IQN in the models written from Liberty): an output declared as reg starts at zero.
  if ! verilator --binary --timing -j 4 --build-jobs 4 -O3 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
         --top-module scan_shift_tb -Mdir "$out/verilator" "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -m 40 '%Error' "$out/build.log" >&2 || tail -40 "$out/build.log" >&2
    fail "verilator could not build the simulation"
  fi
  for seed in 1 2; do
    runs+=("$out/verilator/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$seed")
  done
fi

# A pass needs a clean exit, a last verdict of SCAN PASS and no failure line in every run, and an
# intact trace
passed=1
chain3_failed=1
other_failed=0
run=0
for command in "${runs[@]}"; do
  run=$((run + 1))
  log=$out/scan_shift_$run.log
  set +e
  # shellcheck disable=SC2046
  timeout 1800 $command $(cat "$out/plusargs") > "$log" 2>&1
  status=$?
  set -e
  echo "run $run: $command"
  cat "$log"
  verdict=$(grep '^SCAN \(PASS\|FAIL\)$' "$log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ "$verdict" != "SCAN PASS" ] || grep -q 'SCAN FAIL' "$log"; then
    passed=0
  fi
  [ "$verdict" = "SCAN FAIL" ] && grep -q '^SCAN FAIL: chain 3 ' "$log" || chain3_failed=0
  grep -q '^SCAN FAIL: chain [0124567] ' "$log" && other_failed=1
done
[ "$trace_status" -eq 0 ] || passed=0
if [ "$four_state" -eq 0 ]; then
  starts=$(grep -h '^start state: ' "$out"/scan_shift_[12].log | sort -u | wc -l)
  if [ "$starts" -ne 2 ]; then
    echo "SCAN FAIL: both runs show the same scan_out before the pattern arrives, so no random starting state was seen"
    passed=0
  fi
fi
echo "scan shift: $((SECONDS - start)) s, logs in $out"

if [ "$demo" -eq 1 ]; then
  # The cut chain alone must fail in every run, not the others and not the tools
  if [ "$passed" -eq 0 ] && [ "$chain3_failed" -eq 1 ] && [ "$other_failed" -eq 0 ] && [ "$trace_status" -eq 1 ]; then
    echo "scan shift: demonstration failed as expected"
    exit 0
  fi
  fail "the demonstration did not fail on chain 3 alone (trace status $trace_status)"
fi

if [ "$passed" -eq 0 ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
