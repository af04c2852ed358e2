#!/usr/bin/env bash
# Clock tree check of bpu at every corner and mode

set -u
cd "$(dirname "$0")/.."

work=${CHECK_WORK:-build/clockcheck}
database=${CHECK_DB:-build/bpu/6_final.odb}
parasitics=${PARASITICS:-spef}
spef=${CHECK_SPEF:-build/bpu/6_final.spef}
corners=${CORNERS:-SS TT FF}
modes=${MODES:-func shift}
jobs=${JOBS:-1}

# Check the inputs
status=0
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL FLOW_HOME is not set"
  exit 1
fi
# Constraints of a mode
# A speed grade gives its own functional SDC in CHECK_FUNC_SDC.
mode_sdc() {
  if [ -n "${CHECK_SDC:-}" ]; then
    echo "$CHECK_SDC"
  elif [ "$1" = func ]; then
    echo "${CHECK_FUNC_SDC:-constraints/func.sdc}"
  else
    echo "constraints/$1.sdc"
  fi
}

inputs="$database scripts/clock_check.tcl"
for mode in $modes; do
  inputs="$inputs $(mode_sdc $mode)"
done
if [ "$parasitics" = spef ]; then
  inputs="$inputs $spef"
fi
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file $file"
    status=1
  fi
done
if [ "$jobs" != 1 ] && [ "$jobs" != 2 ]; then
  echo "FAIL JOBS must be 1 or 2"
  status=1
fi
if [ $status -ne 0 ]; then
  exit 1
fi
mkdir -p "$work"

# Run one corner and mode
# Two runs at a time share the four threads.
threads=$((4 / jobs))
run() {
  local corner=$1 mode=$2
  local log=$work/${mode}_${corner}.log
  local sdc=$(mode_sdc $mode)
  echo "clock_check: $corner $mode started with $sdc"
  local start=$SECONDS
  env CORNER="$corner" MODE="$mode" CHECK_SDC="$sdc" CHECK_DB="$database" PARASITICS="$parasitics" \
    CHECK_SPEF="$spef" CHECK_WORK="$work" \
    openroad -no_init -no_splash -exit -threads $threads scripts/clock_check.tcl > "$log" 2>&1
  echo $? > "$log.rc"
  echo "clock_check: $corner $mode ended in $((SECONDS - start)) s"
}

# Run every corner and mode
runs=()
for mode in $modes; do
  for corner in $corners; do
    runs+=("$corner $mode")
    rm -f "$work/${mode}_${corner}.log" "$work/${mode}_${corner}.log.rc"
  done
done
for ((index = 0; index < ${#runs[@]}; index += jobs)); do
  for entry in "${runs[@]:index:jobs}"; do
    run $entry &
  done
  wait
done

# Collect the figures and verdicts
# A run that stops early leaves no done line or no summary, which counts
# as a failure even when openroad exits with 0.
echo
format="%-6s %-5s %-5s %6s %8s %10s %7s %9s %9s  %s\n"
printf "$format" corner mode clock sinks "no rise" insertion skew "max slew" "pin slew" run
logs=()
for entry in "${runs[@]}"; do
  read -r corner mode <<< "$entry"
  log=$work/${mode}_${corner}.log
  logs+=("$log")
  code=$(cat "$log.rc" 2>/dev/null || echo none)
  fails=$(grep -c '^FAIL' "$log" 2>/dev/null)
  result=pass
  if [ "$code" != 0 ] || [ "${fails:-0}" -ne 0 ] || ! grep -q "^clock_check: $corner $mode done" "$log"; then
    result=FAIL
    status=1
  fi
  for clock in clk hclk; do
    line=$(grep "^clock_check: summary $corner $mode $clock " "$log" 2>/dev/null)
    if [ -z "$line" ]; then
      printf "$format" "$corner" "$mode" "$clock" - - - - - - "FAIL, no figures"
      status=1
      continue
    fi
    set -- $line
    printf "$format" "$corner" "$mode" "$clock" "$7" "${15}" "$9" "${11}" "${13}" "${17}" "$result"
  done
  if [ "$code" != 0 ] && [ "${fails:-0}" -eq 0 ]; then
    echo "FAIL $corner $mode openroad ended with status $code, see $log"
  fi
done
echo
grep -h '^FAIL' "${logs[@]}" 2>/dev/null

if [ $status -ne 0 ]; then
  echo "clock_check: FAIL, logs in $work"
  exit 1
fi
echo "clock_check: every corner and mode passed"
