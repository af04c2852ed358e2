#!/bin/bash
# Scan shift simulation of the bpu netlist
# Usage: scripts/scan_sim.sh [--fault cut|bypass] [NETLIST [DATABASE]]
set -uo pipefail

cd "$(dirname "$0")/.."
fault=""
files=()
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=${2:-}; shift ;;
    -*) echo "scan_sim: unknown option $1"; exit 2 ;;
    *) files+=("$1") ;;
  esac
  shift
done
netlist=${files[0]:-build/bpu/6_final.v}
database=${files[1]:-build/bpu/6_final.odb}
case $fault in
  ""|cut|bypass) ;;
  *) echo "scan_sim: --fault takes cut or bypass"; exit 2 ;;
esac

work=${SCAN_WORK:-build/simcheck/scan_sim}${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

verdict() {
  echo "SCAN_SIM $1 in $(( $(date +%s) - start )) s"
  [ "$1" = PASS ] && exit 0
  exit 1
}

# Trace the chains in the database
echo "scan_sim: tracing the chains of $database"
if [ ! -s "$database" ]; then
  echo "scan_sim: no database $database"
  verdict FAIL
fi
if ! SCAN_DB=$database SCAN_OUT=$work openroad -no_init -no_splash -exit -threads 1 \
    scripts/scan_chains.tcl > "$work/trace.log" 2>&1; then
  grep "scan_chains:" "$work/trace.log" || tail -20 "$work/trace.log"
  verdict FAIL
fi
grep "scan_chains:" "$work/trace.log"

plusargs=()
while read -r chain length inversions clock; do
  plusargs+=("+length$chain=$length" "+invert$chain=$inversions")
done < "$work/chains.txt"
if [ ${#plusargs[@]} -ne 16 ]; then
  echo "scan_sim: the trace gave $(( ${#plusargs[@]} / 2 )) chains, not 8"
  verdict FAIL
fi

# Prepare the netlist and its cell models
if ! scripts/prepare_gate_sim.sh "$netlist" "$work/gate"; then
  verdict FAIL
fi
sim_netlist=$work/gate/netlist.v

# Break chain 3 in the middle of a copy
# cut leaves one SI pin undriven; bypass joins it to the SI net of the flop
# before, which shortens the chain by one flop.
if [ -n "$fault" ]; then
  middle=$(( $(wc -l < "$work/chain3.txt") / 2 ))
  flop=$(sed -n "${middle}p" "$work/chain3.txt")
  previous=$(sed -n "$(( middle - 1 ))p" "$work/chain3.txt")
  if [ $fault = cut ]; then
    python3 scripts/netlist_fault.py open-si "$flop" "$sim_netlist" "$work/gate/netlist_fault.v"
  else
    python3 scripts/netlist_fault.py bypass "$flop" --previous "$previous" "$sim_netlist" "$work/gate/netlist_fault.v"
  fi || verdict FAIL
  sim_netlist=$work/gate/netlist_fault.v
fi

# Compile and run the shift
# The clock tree and the kit flops have no delay, so the shift relies on
# Icarus updating every flop of an edge before any flop output moves. A race
# there would shorten a chain and show as a mismatch, never as a pass.
echo "scan_sim: compile"
if ! iverilog -g2012 -o "$work/scan.vvp" -s scan_tb tb/scan_tb.sv "$sim_netlist" \
    "$work/gate/asap7_cells.v" \
    tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  verdict FAIL
fi

echo "scan_sim: run"
timeout 1800 vvp -n "$work/scan.vvp" "${plusargs[@]}" 2>&1 | tee "$work/scan.log" | grep --line-buffered "^scan:\|^SCAN"
code=${PIPESTATUS[0]}
if [ $code -eq 0 ] && grep -q "^SCAN PASS" "$work/scan.log"; then
  verdict PASS
fi
echo "scan_sim: simulator exit code $code, log in $work/scan.log"
verdict FAIL
