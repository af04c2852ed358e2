#!/bin/bash
# Reset X check of bpu on the RTL and a netlist
# Usage: scripts/xcheck.sh [--fault] [NETLIST]
set -uo pipefail

cd "$(dirname "$0")/.."
fault=0
netlist=build/bpu/6_final.v
for arg in "$@"; do
  case $arg in
    --fault) fault=1 ;;
    -*) echo "xcheck: unknown option $arg"; exit 2 ;;
    *) netlist=$arg ;;
  esac
done

work=${XCHECK_WORK:-build/simcheck/xcheck}
[ $fault -eq 1 ] && work=${work}_fault
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)
results=()

finish() {
  local verdict=PASS
  for result in "${results[@]}"; do
    echo "xcheck: $result"
    [[ $result == *PASS ]] || verdict=FAIL
  done
  [ ${#results[@]} -eq 2 ] || verdict=FAIL
  echo "XCHECK $verdict in $(( $(date +%s) - start )) s"
  [ $verdict = PASS ] && exit 0
  exit 1
}

# Compile and run one view, keeping the logs
simulate() {
  local view=$1
  shift
  echo "xcheck: $view compile"
  if ! iverilog -g2012 -o "$work/$view.vvp" -s xcheck_tb tb/xcheck_tb.sv "$@" > "$work/$view.compile.log" 2>&1; then
    grep -v "sorry: ifnone\|sorry: constant selects" "$work/$view.compile.log" | tail -20
    results+=("$view compile FAIL")
    return
  fi
  echo "xcheck: $view run"
  timeout 1800 vvp -n "$work/$view.vvp" > "$work/$view.log" 2>&1
  local code=$?
  grep "^xcheck:" "$work/$view.log" | sed "s/^xcheck: /xcheck: $view /"
  if [ $code -eq 0 ] && grep -q "^XCHECK PASS" "$work/$view.log" && ! grep -q "^XCHECK FAIL" "$work/$view.log"; then
    results+=("$view PASS")
  else
    echo "xcheck: $view simulator exit code $code, log in $work/$view.log"
    results+=("$view FAIL")
  fi
}

# Elaborate the RTL for Icarus
# Icarus 13 rejects the loop-indexed selects of packed arrays in four of the
# RTL files, so Yosys elaborates the RTL without synthesis and writes plain
# Verilog. The clock gate cell and the macros stay black boxes here and get
# their models at compile time.
rtl_files=$(python3 scripts/design_json.py ${DESIGN_JSON:-design.json} files)
macros="tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v"
cat > "$work/black_boxes.v" <<'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [127:0] wd_in, output [127:0] rd_out); endmodule
(* blackbox *) module fakeregfile_64x64 (input rclk, input wclk, input ren_in, input [5:0] raddr_in,
  output [63:0] rdata_out, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,
  input [63:0] wmask_in); endmodule
EOF
echo "xcheck: elaborating the RTL"
if ! yosys -q -l "$work/elaborate.log" -p "read_verilog -sv $work/black_boxes.v; \
    read_slang --ignore-assertions --keep-hierarchy --top bpu $rtl_files; \
    hierarchy -check -top bpu; simplemap t:\$bwmux; write_verilog -noattr $work/bpu_rtl.v" > /dev/null 2>&1; then
  tail -20 "$work/elaborate.log"
  results+=("rtl elaboration FAIL")
else
  simulate rtl "$work/bpu_rtl.v" tb/models/icg_asap7.v $macros
fi

# Prepare the netlist and its cell models
echo "xcheck: netlist $netlist"
if ! scripts/prepare_gate_sim.sh "$netlist" "$work/gate"; then
  results+=("netlist FAIL")
  finish
fi
gate_netlist=$work/gate/netlist.v

# Open the D pin of the flop behind fetch_valid
if [ $fault -eq 1 ]; then
  if ! python3 scripts/netlist_fault.py open-d fetch_valid "$gate_netlist" "$work/gate/netlist_fault.v"; then
    results+=("netlist fault FAIL")
    finish
  fi
  gate_netlist=$work/gate/netlist_fault.v
fi

simulate netlist "$gate_netlist" "$work/gate/asap7_cells.v" $macros
finish
