#!/usr/bin/env bash
# Four-state X check of hemipode_vdc in Icarus
set -euo pipefail

caller=$PWD
root=$(cd "$(dirname "$0")/../.." && pwd)

mode=rtl
netlist=
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) mode=netlist; netlist=$(cd "$caller" && realpath -m "${2:?--netlist needs a file}"); shift 2 ;;
    --demo-fail) mode=demo; shift ;;
    --keep-going) plusargs+=(+keep_going); shift ;;
    *) echo "usage: $0 [--netlist FILE | --demo-fail] [--keep-going]" >&2; exit 2 ;;
  esac
done
cd "$root"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL: $tool not found" >&2
    exit 1
  fi
done

out=${XCHECK_BUILD:-build/xcheck}/$mode
rm -rf "$out"
mkdir -p "$out"

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(tests/xcheck/models/fakeram_256x128.sv tests/xcheck/models/fakeram_256x64.sv
        tests/xcheck/models/ICGx1_ASAP7_75t_L.sv)

case "$mode" in
  rtl)
    design=("${rtl_files[@]}")
    ;;

  demo)
    # CTRL.ENABLE loses its reset, so the ports' ready is unknown once initialisation ends
    mkdir -p "$out/rtl"
    cp "${rtl_files[@]}" "$out/rtl/"
    sed -i "/^    if (rst) begin\$/{n;s/^      enable <= 1'b1;\$/      \/\/ reset removed/}" "$out/rtl/vdc_ctrl.sv"
    if diff -q rtl/vdc_ctrl.sv "$out/rtl/vdc_ctrl.sv" > /dev/null; then
      echo "XCHECK FAIL: the demonstration edit did not apply to vdc_ctrl.sv" >&2
      exit 1
    fi
    diff rtl/vdc_ctrl.sv "$out/rtl/vdc_ctrl.sv" || true
    design=()
    for file in "${rtl_files[@]}"; do
      design+=("$out/rtl/$(basename "$file")")
    done
    ;;

  netlist)
    if [ ! -f "$netlist" ]; then
      echo "XCHECK FAIL: netlist $netlist not found" >&2
      exit 1
    fi
    cells=${FLOW_HOME:?FLOW_HOME must name OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell
    kit_models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v")
    for file in "${kit_models[@]}"; do
      if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: cell model $file not found" >&2
        exit 1
      fi
    done

    # The kit models only the RVT cells. Run-time copies renamed to every other threshold in
    # the netlist stand in for them, without the shared UDPs and without the clock gate,
    # whose four-state model is our own.
    design=("$netlist" "${kit_models[@]}")
    for suffix in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
      [ "$suffix" = R ] && continue
      copy=$out/cells_$suffix.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "${kit_models[@]}" \
        | awk -v gate="ICGx1_ASAP7_75t_$suffix" '
            /^primitive / { skip = 1 }
            $1 == "module" && index($2, gate) == 1 { skip = 1 }
            !skip { print }
            /^endprimitive/ || /^endmodule/ { skip = 0 }' > "$copy"
      design+=("$copy")
    done
    ;;
esac

if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv "${models[@]}" \
       "${design[@]}" > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | head -40 >&2
  echo "XCHECK FAIL: iverilog could not build the check" >&2
  exit 1
fi

set +e
timeout 120 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/xcheck.log" 2>&1
status=$?
set -e
cat "$out/xcheck.log"

# A pass needs a clean exit, a last verdict of XCHECK PASS and no failure line
verdict=$(grep '^XCHECK \(PASS\|FAIL\)' "$out/xcheck.log" | tail -n 1 || true)
passed=0
if [ "$status" -eq 0 ] && [[ $verdict == "XCHECK PASS"* ]] && ! grep -q 'XCHECK FAIL' "$out/xcheck.log"; then
  passed=1
fi

if [ "$mode" = demo ]; then
  # The broken copy must fail on an unknown output, not on a crash or a time-out
  if [ "$passed" -eq 0 ] && grep -q '^XCHECK FAIL: [a-z0-9_]* is .* at .* ns' "$out/xcheck.log"; then
    echo "xcheck: demonstration failed as expected"
    exit 0
  fi
  echo "XCHECK FAIL: the demonstration did not fail on an unknown output (vvp status $status)" >&2
  exit 1
fi

if [ "$passed" -eq 0 ]; then
  echo "xcheck: failed (vvp status $status), log in $out/xcheck.log" >&2
  exit 1
fi
