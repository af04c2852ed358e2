#!/bin/bash
# Continuous integration steps of bpu
# Runs every step even after a failure, then prints the tally.

cd "$(dirname "$0")/.."
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name started"
  if "$@"; then
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s"
    failed=$((failed + 1))
  fi
}

# Sign-off of 1.0's sources and bench
# The RTL of 1.0 is locked, so its coverage and mutants stay as recorded,
# while the shared testbench can still change.
step "sign-off lock, design and bench of 1.0" \
  signoff run signoff/bpu.toml --only lock,design,bench --out build/signoff-ci

# Sign-off of the patched sources of ECO 1.1, with coverage and mutants
step "patched sources of ECO 1.1" make eco1-src
step "sign-off lock, design, bench, coverage and mutants of ECO 1.1" \
  signoff run signoff/bpu_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco1

# Configuration of the threshold swap 1.2
# Its block comes from 1.1's routed block, so CI reads the configuration
# and runs no check of it.
step "sign-off configuration of 1.2" signoff validate signoff/bpu_eco2.toml

# Configuration and constraints of the 950 MHz grade
step "sign-off configuration of the 950 MHz grade" signoff validate signoff/bpu_g950.toml
step "grade SDC generated from constraints/func.sdc" make g950-sdc-check

# Sources, vectors and bench of the compact derivative
step "sign-off configuration of the derivative" signoff validate signoff/bpu_if12.toml
step "derivative's case files generated at IN_FLIGHT 12" make if12-cases-check
step "patched sources of the derivative" make if12-src
step "sign-off lock, design, bench, coverage and mutants of the derivative" \
  signoff run signoff/bpu_if12.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-if12

# Reference model tests
if [ -f tests/test_model.py ]; then
  step "model tests" python3 -m pytest -q tests/test_model.py
fi

# Flow through placement with its own checks, 1.0, the grade and the derivative side by side
# Most of placement runs on one thread, so the three runs share the cores.
mkdir -p build
make report > build/ci-place-bpu.log 2>&1 & place_bpu=$!
make g950-place > build/ci-place-g950.log 2>&1 & place_g950=$!
make if12-place > build/ci-place-if12.log 2>&1 & place_if12=$!
finish() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}
step "flow through placement" finish $place_bpu build/ci-place-bpu.log
step "grade flow through placement" finish $place_g950 build/ci-place-g950.log
step "derivative flow through placement" finish $place_if12 build/ci-place-if12.log

# Sign-off's early checks on the placed blocks
step "sign-off early" \
  signoff run signoff/bpu.toml --early build/bpu/3_place.odb --out build/signoff-early
step "sign-off early of the grade" \
  signoff run signoff/bpu_g950.toml --early build/g950/3_place.odb --out build/signoff-early-g950
step "sign-off early of the derivative" \
  signoff run signoff/bpu_if12.toml --early build/if12/3_place.odb --out build/signoff-early-if12

# Floorplan and scan targets
step "floorplan check" make check
step "floorplan check of the grade" make GRADE=g950 check
step "floorplan check of the derivative" make GRADE=if12 check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
