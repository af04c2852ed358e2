#!/bin/bash
# Sign-off run of a bpu block
# Runs the sign-off tool and every project check on the routed block, even
# after a failure, then prints the tally. The project checks run beside the
# sign-off tool, one after another, with their logs in build/signoff-checks.

cd "$(dirname "$0")/.."
config=${SIGNOFF_CONFIG:-signoff/bpu.toml}
name=$(basename "$config" .toml)
block=${SIGNOFF_BLOCK:-build/bpu}
design=${SIGNOFF_DESIGN:-design.json}
bench=${SIGNOFF_BENCH:-tb/bpu_tb.sv}
# A speed grade names its settings, functional SDC and period
grade=${SIGNOFF_GRADE:-}
func_sdc=${SIGNOFF_FUNC_SDC:-constraints/func.sdc}
period=${SIGNOFF_PERIOD_NS:-}
if [ "$name" = bpu ]; then
  logs=build/signoff-checks
  scratch=
else
  logs=build/signoff-checks-$name
  scratch=-$name
fi
rm -rf "$logs"
mkdir -p "$logs"

check() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff: $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name ($(( $(date +%s) - start )) s)" > "$logs/$name.result"
  else
    echo "FAIL  $name ($(( $(date +%s) - start )) s)" > "$logs/$name.result"
  fi
  tail -n 3 "$logs/$name.log" | sed "s/^/signoff: $name: /"
}

# Project checks on the final database and netlist
(
  check floorplan make check GRADE=$grade CHECK_DB=$block/6_final.odb
  check clocks env CHECK_DB=$block/6_final.odb CHECK_SPEF=$block/6_final.spef \
    CHECK_FUNC_SDC=$func_sdc CHECK_WORK=build/clockcheck$scratch scripts/clock_check.sh
  check xcheck env DESIGN_JSON=$design XCHECK_WORK=build/simcheck$scratch/xcheck \
    scripts/xcheck.sh $block/6_final.v
  check scan env SCAN_WORK=build/simcheck$scratch/scan_sim scripts/scan_sim.sh $block/6_final.v $block/6_final.odb
  check power env POWER_BENCH=$bench POWER_WORK=build/powercheck$scratch \
    POWER_SDC=$func_sdc POWER_PERIOD_NS=$period \
    scripts/power_ratios.sh $block/6_final.v $block/6_final.odb $block/6_final.spef
) &
checks=$!

# Sign-off tool, every check in both modes and at every corner
# SIGNOFF OPEN exits 0 with its misses listed in signoff/pending.
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
start=$(date +%s)
echo "signoff: signoff run started"
signoff run "$config" "${record[@]}" -j "${SIGNOFF_JOBS:-8}" --out build/signoff/$name > "$logs/signoff.log" 2>&1
verdict=$(grep -o "^SIGNOFF [A-Z]*" "$logs/signoff.log" | tail -n 1)
if [ "$verdict" = "SIGNOFF PASS" ]; then
  echo "pass  signoff run, $verdict ($(( $(date +%s) - start )) s)" > "$logs/signoff.result"
else
  echo "FAIL  signoff run, ${verdict:-no verdict} ($(( $(date +%s) - start )) s)" > "$logs/signoff.result"
fi
grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" "$logs/signoff.log" | sed "s/^/signoff: /"
wait $checks

# Power ratios listed as misses in signoff/pending
# A listed miss still fails the check. A listed ratio that is met fails too,
# so that a stale row is removed.
listed=$(awk -v key="power_ratios:$name:" 'index($1, key) == 1 { print substr($1, length(key) + 1) }' \
  signoff/pending 2>/dev/null | sort -u)
for item in $listed; do
  if grep -q "^power: [A-Z]* $item is .* over the" "$logs/power.log" 2>/dev/null; then
    echo "signoff: power: $item listed in signoff/pending as power_ratios:$name:$item"
  else
    echo "signoff: power: $item is listed in signoff/pending as power_ratios:$name:$item but is not over its limit"
    echo "FAIL  power, stale row power_ratios:$name:$item in signoff/pending" > "$logs/pending.result"
  fi
done

# Tally
passed=0
failed=0
for result in signoff floorplan clocks xcheck scan power pending; do
  if [ ! -f "$logs/$result.result" ]; then
    [ $result = pending ] && continue
    echo "signoff: FAIL  $result (no result)"
    failed=$((failed + 1))
    continue
  fi
  echo "signoff: $(cat "$logs/$result.result")"
  if grep -q "^pass" "$logs/$result.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
