#!/bin/bash
# Every landing: function checks at every level, the flow at full size with the ECO stage, early sign-off and the own checks of release 1.0.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED"
  fi
}

# MODEL
step model /usr/bin/python3 -m pytest -q tests/test_model.py

# FUNCTION AT EACH LEVEL
step lock signoff lock
step part-function signoff run signoff/acq_part.toml --only lock,design,bench,coverage,mutants --out build/ci/acq_part.function
step top-function signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants --out build/ci/acq_top.function
step eco-sources make eco-src
step eco-function signoff run signoff/acq_top_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/acq_top_eco.function
step part-checkers signoff run signoff/acq_part_checkers.toml --only mutants --out build/ci/acq_part.checkers

# FLOW AT FULL SIZE
step flow make final
step eco-stage make eco
step docs make docs
step views make check-views

# ROUTED LEVELS: ROUTER RULES, OPENS, ANTENNAS, SLACK AND CONSTRAINTS
step part-layout signoff run signoff/acq_part.toml --only routing,antenna,slack,constrained --out build/ci/acq_part.layout
step top-layout signoff run signoff/acq_top.toml --only routing,antenna,slack,constrained --out build/ci/acq_top.layout
step eco-layout signoff run signoff/acq_top_eco.toml --only routing,antenna,slack,constrained --out build/ci/acq_top_eco.layout

# CONSTRAINTS AND FLOORPLAN ON THE PLACED LEVELS
step part-early signoff run signoff/acq_part.toml --early build/acq_part/place.def --out build/ci/acq_part.early
step top-early signoff run signoff/acq_top.toml --early build/acq_top/place.def --out build/ci/acq_top.early
step eco-early signoff run signoff/acq_top_eco.toml --early build/acq_top_eco/eco_place.def --out build/ci/acq_top_eco.early
step floorplan make check-floorplan
step scan make check-scan
step scan-sim make scan-sim

# OWN CHECKS ON THE NETLISTS
step xcheck make xcheck
step bist-sim make bist-sim
step equivalence make equivalence

# OWN CHECKS ON THE ROUTED LEVELS
step clocks make check-clocks
step flat-timing make flat-timing
step ir-shift make ir-shift

echo "ci:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
