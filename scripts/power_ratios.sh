#!/usr/bin/env bash
# Power ratios of bpu

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/power_ratios.sh [--estimate] [--fault] [NETLIST.v [DB.odb [PARASITICS.spef]]]"
  echo "  --estimate  estimate the parasitics in OpenROAD instead of reading a SPEF"
  echo "  --fault     reuse the full-load activity for the idle window, which must FAIL"
}

fail() {
  echo "power: $*"
  echo "power: FAIL"
  exit 1
}

# Read the options
estimate=0
fault=0
files=()
for arg in "$@"; do
  case $arg in
    --estimate) estimate=1 ;;
    --fault) fault=1 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) files+=("$arg") ;;
  esac
done
netlist=${files[0]:-build/bpu/6_final.v}
odb=${files[1]:-build/bpu/6_final.odb}
spef=${files[2]:-build/bpu/6_final.spef}
start_time=$(date +%s)

# Check the inputs
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
bench=${POWER_BENCH:-tb/bpu_tb.sv}
sdc=${POWER_SDC:-constraints/func.sdc}
macro_models="tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v"
macro_libs="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib"
for file in "$netlist" "$odb" $bench tb/power_window.sv $macro_models $macro_libs $sdc; do
  [ -f "$file" ] || fail "missing $file"
done
if [ $estimate = 1 ]; then
  spef=
  echo "power: ESTIMATE, parasitics come from OpenROAD, not from a SPEF"
else
  [ -f "$spef" ] || fail "missing $spef (give --estimate to estimate the parasitics instead)"
fi

# Lay out the work area
root=${POWER_WORK:-build/powercheck}
work=$root/$(basename "$netlist" .v)
mkdir -p "$root/lib" "$work"
echo "power: netlist $netlist, database $odb, work area $work"

# Corners
# The specification's targets are at SS (0.63 V, 100 C), so the ratios are
# judged at the first corner of POWER_CORNERS, SS by default. The others are
# reported beside it and not judged.
corners=(${POWER_CORNERS:-SS TT})
judged=${corners[0]}
[ "$judged" = SS ] || echo "power: ratios judged at $judged, not at the specification's SS"

# Unpack a corner's standard-cell Liberty, one file per group and threshold,
# into the array named by the second argument
unpack_corner() {
  local corner=$1
  local -n list=$2
  local group vt matches source_lib lib
  list=()
  for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in L R SL; do
      matches=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*)
      [ -f "${matches[0]}" ] || fail "no $corner Liberty for $group ${vt}VT"
      source_lib=${matches[0]}
      lib=$root/lib/$(basename "${source_lib%.gz}")
      if [ ! -s "$lib" ]; then
        case $source_lib in
          *.gz) zcat "$source_lib" > "$lib.part" ;;
          *) cp "$source_lib" "$lib.part" ;;
        esac
        mv "$lib.part" "$lib"
      fi
      list+=("$lib")
    done
  done
}

# The cell models of the simulation come from the typical Liberty, whose
# functions are those of every corner
unpack_corner TT libs
declare -A corner_libs
for corner in "${corners[@]}"; do
  unpack_corner "$corner" found
  corner_libs[$corner]="${found[*]}"
  simple=$(grep -l "cell *( *INVx1_ASAP7_75t_R *)" ${found[*]} | head -n 1)
  voltage=$(grep -m 1 -o "nom_voltage *: *[0-9.]*" "$simple" | grep -o "[0-9.]*$")
  temperature=$(grep -m 1 -o "nom_temperature *: *[-0-9.]*" "$simple" | grep -o "[-0-9.]*$")
  [ -n "$voltage" ] && [ -n "$temperature" ] || fail "no voltage or temperature in the $corner Liberty"
  echo "power: ${#found[@]} standard-cell libraries at $corner ($voltage V, $temperature C)"
done

# Build the cell models from the Liberty functions
read_libs=
for lib in "${libs[@]}"; do
  read_libs+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$read_libs write_verilog -noattr $work/cells_liberty.v" > "$work/cells.log" 2>&1 \
  || fail "yosys could not build the cell models, see $work/cells.log"
python3 scripts/power_cells.py "$netlist" "$work/cells_extra.v" "$work/cells_liberty.v" $macro_models \
  || fail "cell models incomplete"

# Trace only the netlist below the bench's dut instance
# Tracing is switched off for every bench line but the instance line, because
# switching it off for the whole file also drops the instances below it. The
# synthesized instance names begin with an underscore, which Verilator leaves
# out of a trace unless it is given --trace-underscore.
instance_line=$(grep -n '^\s*bpu dut\b' $bench | cut -d: -f1)
[ -n "$instance_line" ] || fail "no dut instance in $bench"
bench_lines=$(wc -l < $bench)
cat > "$work/power.vlt" <<EOF
\`verilator_config
tracing_off -file "tb/macros/*"
tracing_off -file "tb/power_window.sv"
tracing_off -file "$bench" -lines 1-$((instance_line - 1))
tracing_off -file "$bench" -lines $((instance_line + 1))-$bench_lines
EOF

# Compile the gate-level simulation
# Verilator 5.046 stops with an internal error in V3Localize when a traced
# model holds the bench's forked clock tasks. Turning off its gate optimizer
# avoids that, at some cost in simulation speed.
sources=("$work/power.vlt" -v "$work/cells_liberty.v" -v "$work/cells_extra.v")
for model in $macro_models; do
  sources+=(-v "$model")
done
sources+=("$netlist" "$bench" tb/power_window.sv)
flags=(--binary --timing --trace-vcd --trace-underscore -fno-gate -j 4 --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --prefix Vbpu_power)
stamp=$( (echo "${flags[*]}"; cat "$work/power.vlt" "$work/cells_liberty.v" "$work/cells_extra.v" $macro_models \
  "$netlist" $bench tb/power_window.sv) | sha256sum | cut -d' ' -f1)
binary=$work/obj/bpu_power
if [ -x "$binary" ] && [ "$(cat "$work/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "power: reusing the simulation in $work/obj"
else
  echo "power: compiling the gate-level simulation"
  rm -rf "$work/obj"
  step_time=$(date +%s)
  verilator "${flags[@]}" --Mdir "$work/obj" -o bpu_power "${sources[@]}" > "$work/compile.log" 2>&1 \
    || { tail -n 20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
  echo "$stamp" > "$work/obj/stamp"
  echo "power: compiled in $(( $(date +%s) - step_time )) s"
fi

# Find the windows with a first run
# A speed grade runs the bench at its own period (POWER_PERIOD_NS), so that
# the windows and the activity are those of its clock.
plusargs="+test=workload +seed=1"
if [ -n "${POWER_PERIOD_NS:-}" ]; then
  plusargs+=" +period_ns=$POWER_PERIOD_NS"
fi
echo "power: constraints $sdc"
echo "power: first run, $plusargs"
timeout 600 "$binary" $plusargs > "$work/run_windows.log" 2>&1 || fail "first run stopped, see $work/run_windows.log"
grep -q '^BENCH PASS' "$work/run_windows.log" || fail "bench did not pass on the netlist, see $work/run_windows.log"
grep -m 1 -o "seed [0-9]*, clk [0-9.]* ns" "$work/run_windows.log" | sed "s/^/power: bench at /" \
  || fail "no clock period in $work/run_windows.log"
declare -A edge
window_args=
for name in full_start_ns full_end_ns partial_start_ns partial_end_ns idle_start_ns idle_end_ns; do
  edge[$name]=$(awk -v name=$name '$1 == "FIGURE" && $2 == name { print $3 }' "$work/run_windows.log")
  [[ ${edge[$name]} =~ ^[0-9]+$ ]] || fail "no FIGURE $name in $work/run_windows.log"
  window_args+=" +$name=${edge[$name]}"
done
echo "power: full ${edge[full_start_ns]} to ${edge[full_end_ns]} ns," \
  "partial ${edge[partial_start_ns]} to ${edge[partial_end_ns]} ns," \
  "idle ${edge[idle_start_ns]} to ${edge[idle_end_ns]} ns"

# Dump the windows with a second, identical run
echo "power: second run, dumping the windows"
rm -f "$work/windows.vcd"
timeout 1200 "$binary" $plusargs +power_vcd="$work/windows.vcd" $window_args > "$work/run_dump.log" 2>&1 \
  || fail "second run stopped, see $work/run_dump.log"
grep -q '^BENCH PASS' "$work/run_dump.log" || fail "bench did not pass in the second run, see $work/run_dump.log"
cmp -s <(grep '^FIGURE' "$work/run_windows.log") <(grep '^FIGURE' "$work/run_dump.log") \
  || fail "the two runs disagree on their FIGURE lines"
[ -s "$work/windows.vcd" ] || fail "no dump written"
echo "power: dump of $(du -m "$work/windows.vcd" | cut -f1) MB"

# Split the dump into one file per window
python3 scripts/power_vcd.py "$work/windows.vcd" "$work" \
  full:${edge[full_start_ns]}:${edge[full_end_ns]} \
  partial:${edge[partial_start_ns]}:${edge[partial_end_ns]} \
  idle:${edge[idle_start_ns]}:${edge[idle_end_ns]} || fail "could not split the dump"
idle_vcd=$work/idle.vcd
if [ $fault = 1 ]; then
  idle_vcd=$work/full.vcd
  echo "power: FAULT, the idle window reads the full-load activity"
fi

# Report the power of each window at each corner
for corner in "${corners[@]}"; do
  log=$work/power_$(echo $corner | tr A-Z a-z).log
  echo "power: reporting power at $corner in OpenROAD"
  step_time=$(date +%s)
  POWER_LIBS="${corner_libs[$corner]} $macro_libs" POWER_ODB=$odb POWER_SPEF=$spef \
    POWER_SDC=$sdc POWER_SCOPE=bpu_tb/dut \
    POWER_WINDOWS="full:$work/full.vcd partial:$work/partial.vcd idle:$idle_vcd" \
    openroad -no_init -no_splash -exit -threads 4 scripts/power_ratios.tcl > "$log" 2>&1 \
    || { grep -v 'STA-1212' "$log" | tail -n 20; fail "OpenROAD stopped at $corner, see $log"; }
  grep -E '^power: (ESTIMATE|parasitics|FAIL)' "$log" | sed "s/^power: /power: $corner /" || true
  echo "power: reported at $corner in $(( $(date +%s) - step_time )) s"
done

# Check the ratios
# Each window must annotate at least 99% of the pins, so that a dump that
# misses the netlist cannot pass on propagated defaults. The ratios are
# judged at the first corner only.
verdict=PASS
for corner in "${corners[@]}"; do
  log=$work/power_$(echo $corner | tr A-Z a-z).log
  declare -A cells=()
  for name in full partial idle; do
    line=$(grep "^power: window $name " "$log" || true)
    [ -n "$line" ] || fail "no $name figures at $corner in $log"
    read -r cells_mw annotated expected <<< "$(awk '{ print $5, $15, $17 }' <<< "$line")"
    [[ $cells_mw =~ ^[0-9.]+$ && $annotated =~ ^[0-9]+$ && $expected =~ ^[0-9]+$ ]] \
      || fail "unparsed line: $line"
    cells[$name]=$cells_mw
    share=$(awk -v a=$annotated -v e=$expected 'BEGIN { printf "%.2f", 100 * a / e }')
    printf "power: %s %-8s %9.3f mW standard cells, %s of %s pins annotated (%s%%)\n" \
      $corner $name $cells_mw $annotated $expected $share
    if awk -v a=$annotated -v e=$expected 'BEGIN { exit !(a < 0.99 * e) }'; then
      echo "power: $corner $name activity is not annotated"
      verdict=FAIL
    fi
  done
  awk -v f=${cells[full]} 'BEGIN { exit !(f > 0) }' || fail "full-load power is zero at $corner"
  for check in "idle 15" "partial 45"; do
    read -r name limit <<< "$check"
    ratio=$(awk -v w=${cells[$name]} -v f=${cells[full]} 'BEGIN { printf "%.2f", 100 * w / f }')
    over=0
    awk -v w=${cells[$name]} -v f=${cells[full]} -v l=$limit 'BEGIN { exit !(w > l / 100 * f) }' && over=1
    if [ $corner != $judged ]; then
      echo "power: $corner $name is $ratio% of full load (not judged; the limit of $limit% applies at $judged)"
    elif [ $over = 1 ]; then
      echo "power: $corner $name is $ratio% of full load, over the $limit% limit"
      verdict=FAIL
    else
      echo "power: $corner $name is $ratio% of full load, within the $limit% limit"
    fi
  done
done
if [ $estimate = 1 ]; then
  echo "power: these figures rest on estimated parasitics"
fi
echo "power: done in $(( $(date +%s) - start_time )) s"
echo "power: $verdict"
[ $verdict = PASS ]
