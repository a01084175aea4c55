#!/bin/bash
# Every landing: function checks at every level, the flow at full size with the ECO stages, the 133 MHz grade, the gated and the spared levels, early sign-off and the own checks of release 1.0, the grade, the gated and the spared levels.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci/logs
rm -rf "$LOGS"
mkdir -p "$LOGS"

# CORES
# Function runs spend most of their time in mutants and layout runs in the
# router's own checks, and neither fills the machine, so they run beside the
# flow in lanes of pinned size. The flow keeps make's 4 threads, because the
# synthesis stamp holds the thread count and another would synthesize again.
MAKE_THREADS=4
FUNCTION_CORES=3
LAYOUT_CORES=3

# A step writes its output to a log of its own, and its exit status and
# duration beside it, so that steps can run side by side.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$*" > "$LOGS/$name.command"
  "$@" > "$LOGS/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$LOGS/$name.status.new"
  mv "$LOGS/$name.status.new" "$LOGS/$name.status"
}

# Wait until the named steps have ended, whether they passed or not
after() {
  local name
  for name in "$@"; do
    until [ -e "$LOGS/$name.status" ]; do
      sleep 5
    done
  done
}

# FIRST STEPS
# The patched sources are made once here, because the ECO levels, the grade,
# the gated and the spared levels read them from several lanes. Each copy is
# made by a make of its own, because a make hashes the copy that it starts
# from when it reads the Makefile, and a later make would find another hash
# and make the copy again while other lanes read it.
step model /usr/bin/python3 -m pytest -q tests/test_model.py
step lock signoff lock
step eco-sources bash -c "make bench-src && make eco-src && make lp-src && make sp-src && make mo-src"

# FUNCTION AT EACH LEVEL
# Lock, design, bench and coverage at all nine levels, and mutants at release
# 1.0's levels, the grade's top (release 1.1's function), the spared levels,
# the derivative top (release 1.4's ECO function) and with the partition's
# pin checkers. The gated levels read the RTL to which the spared levels add
# their revision cells, and the grade's partition release 1.0's partition
# RTL, so their mutants are left to make signoff. Each top level's run has a
# lane of its own, and the partitions' runs share one.
FUNCTION=lock,design,bench,coverage
MUTANTS=$FUNCTION,mutants
function_run() {
  local name=$1 config=$2 only=$3 out=$4
  step "$name" signoff run "signoff/$config.toml" --only "$only" -j $FUNCTION_CORES --out "build/ci/$out"
}

top_function() {
  function_run top-function acq_top $MUTANTS acq_top.function
}

grade_function() {
  function_run grade-top-function acq_top_133 $MUTANTS acq_top_133.function
}

sp_function() {
  function_run sp-top-function acq_top_sp $MUTANTS acq_top_sp.function
}

row_function() {
  function_run row-function acq_top_row $MUTANTS acq_top_row.function
}

part_function() {
  function_run part-function acq_part $MUTANTS acq_part.function
  step part-checkers signoff run signoff/acq_part_checkers.toml --only mutants -j $FUNCTION_CORES \
    --out build/ci/acq_part.checkers
  function_run sp-part-function acq_part_sp $MUTANTS acq_part_sp.function
}

grade_lp_function() {
  function_run grade-part-function acq_part_133 $FUNCTION acq_part_133.function
  function_run lp-top-function acq_top_lp $FUNCTION acq_top_lp.function
  function_run lp-part-function acq_part_lp $FUNCTION acq_part_lp.function
}

# FLOW AND OWN CHECKS
# Two makes that judge the same stamps at once can overwrite each other's,
# so every make of release 1.0 runs in one lane, every
# make of the grade in another, every make of the gated levels in a third
# and every make of the spared levels in a fourth.
# The views span all levels, so each lane's makes wait for the others' flows
# or for the views. The gated lane takes the patched sources as the first
# steps left them (-o), since its sources stage reads them, and so does the
# spared lane with the gated sources.
release_flow() {
  step flow make final THREADS=$MAKE_THREADS
  step docs make docs
  after grade-flow lp-flow row-flow
  step views make check-views THREADS=$MAKE_THREADS
  step floorplan make check-floorplan THREADS=$MAKE_THREADS
  step scan make check-scan THREADS=$MAKE_THREADS
  step scan-sim make scan-sim THREADS=$MAKE_THREADS
  step xcheck make xcheck THREADS=$MAKE_THREADS
  step bist-sim make bist-sim THREADS=$MAKE_THREADS
  step bist-skew make bist-skew THREADS=$MAKE_THREADS -o build/acq_top_eco/src/stamp -o build/acq_top_lp/src/stamp \
    -o build/acq_top_sp/src/stamp -o build/acq_top_mo/src/stamp
  step equivalence make equivalence THREADS=$MAKE_THREADS
  step clocks make check-clocks THREADS=$MAKE_THREADS
  step flat-timing make flat-timing THREADS=$MAKE_THREADS
  step ir-shift make ir-shift THREADS=$MAKE_THREADS
}

grade_flow() {
  local only=routing,antenna,slack,constrained
  step grade-flow make grade-gds THREADS=$MAKE_THREADS
  step grade-part-layout signoff run signoff/acq_part_133.toml --only $only -j $LAYOUT_CORES \
    --out build/ci/acq_part_133.layout
  step grade-top-layout signoff run signoff/acq_top_133.toml --only $only -j $LAYOUT_CORES \
    --out build/ci/acq_top_133.layout
  step grade-part-early signoff run signoff/acq_part_133.toml --early build/acq_part_133/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_part_133.early
  step grade-top-early signoff run signoff/acq_top_133.toml --early build/acq_top_133/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_top_133.early
  after views
  step grade-floorplan make grade-floorplan THREADS=$MAKE_THREADS
  step grade-scan make grade-scan grade-scan-sim THREADS=$MAKE_THREADS
}

lp_flow() {
  local only=routing,antenna,slack,constrained
  local sources=build/acq_top_eco/src/stamp
  step lp-flow make lp-gds THREADS=$MAKE_THREADS -o $sources
  step lp-part-layout signoff run signoff/acq_part_lp.toml --only $only -j $LAYOUT_CORES \
    --out build/ci/acq_part_lp.layout
  step lp-top-layout signoff run signoff/acq_top_lp.toml --only $only -j $LAYOUT_CORES \
    --out build/ci/acq_top_lp.layout
  step lp-part-early signoff run signoff/acq_part_lp.toml --early build/acq_part_lp/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_part_lp.early
  step lp-top-early signoff run signoff/acq_top_lp.toml --early build/acq_top_lp/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_top_lp.early
  after views
  step lp-floorplan make lp-floorplan THREADS=$MAKE_THREADS -o $sources
  step lp-scan make lp-scan lp-scan-sim THREADS=$MAKE_THREADS -o $sources
}

sp_flow() {
  local only=routing,antenna,slack,constrained
  local sources="-o build/acq_top_eco/src/stamp -o build/acq_top_lp/src/stamp"
  step sp-flow make sp-gds THREADS=$MAKE_THREADS $sources
  step sp-part-layout signoff run signoff/acq_part_sp.toml --only $only -j $LAYOUT_CORES \
    --out build/ci/acq_part_sp.layout
  step sp-top-layout signoff run signoff/acq_top_sp.toml --only $only -j $LAYOUT_CORES \
    --out build/ci/acq_top_sp.layout
  step sp-part-early signoff run signoff/acq_part_sp.toml --early build/acq_part_sp/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_part_sp.early
  step sp-top-early signoff run signoff/acq_top_sp.toml --early build/acq_top_sp/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_top_sp.early
  step row-flow make row-gds THREADS=$MAKE_THREADS $sources -o build/acq_top_sp/src/stamp -o build/acq_top_mo/src/stamp
  step row-layout signoff run signoff/acq_top_row.toml --only $only -j $LAYOUT_CORES --out build/ci/acq_top_row.layout
  step row-early signoff run signoff/acq_top_row.toml --early build/acq_top_row/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_top_row.early
  after views
  step sp-floorplan make sp-floorplan sp-spares THREADS=$MAKE_THREADS $sources
  step sp-scan make sp-scan sp-spare-scan-fault sp-scan-sim THREADS=$MAKE_THREADS $sources
  step row-floorplan make row-reuse row-check-floorplan row-spares THREADS=$MAKE_THREADS $sources \
    -o build/acq_top_sp/src/stamp -o build/acq_top_mo/src/stamp
  step row-scan make row-scan row-scan-sim THREADS=$MAKE_THREADS $sources -o build/acq_top_sp/src/stamp \
    -o build/acq_top_mo/src/stamp
}

# ROUTED AND PLACED LEVELS
# Router rules, opens, antennas, slack and constraints on each routed level,
# and the constraints and taps on each placed one.
release_layout() {
  local only=routing,antenna,slack,constrained
  after flow
  step part-layout signoff run signoff/acq_part.toml --only $only -j $LAYOUT_CORES --out build/ci/acq_part.layout
  step top-layout signoff run signoff/acq_top.toml --only $only -j $LAYOUT_CORES --out build/ci/acq_top.layout
  step part-early signoff run signoff/acq_part.toml --early build/acq_part/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_part.early
  step top-early signoff run signoff/acq_top.toml --early build/acq_top/place.def -j $LAYOUT_CORES \
    --out build/ci/acq_top.early
}

top_function &
grade_function &
sp_function &
row_function &
part_function &
grade_lp_function &
release_flow &
grade_flow &
lp_flow &
sp_flow &
release_layout &

# VERDICTS
# In a fixed order, each as soon as it and the steps before it have ended.
# A step whose lane ended without its status did not run, and fails.
STEPS=(
  model lock part-function top-function eco-sources part-checkers grade-part-function grade-top-function
  lp-part-function lp-top-function sp-part-function sp-top-function row-function
  flow grade-flow lp-flow sp-flow row-flow docs views
  part-layout top-layout grade-part-layout grade-top-layout lp-part-layout lp-top-layout
  sp-part-layout sp-top-layout row-layout
  part-early top-early grade-part-early grade-top-early lp-part-early lp-top-early sp-part-early sp-top-early
  row-early
  floorplan scan scan-sim grade-floorplan grade-scan lp-floorplan lp-scan sp-floorplan sp-scan row-floorplan row-scan
  xcheck bist-sim bist-skew equivalence
  clocks flat-timing ir-shift
)
passed=0
failed=0
failures=""
for name in "${STEPS[@]}"; do
  until [ -e "$LOGS/$name.status" ] || [ -z "$(jobs -rp)" ]; do
    sleep 5
  done
  echo "=== $name: $(cat "$LOGS/$name.command" 2>/dev/null)"
  cat "$LOGS/$name.log" 2>/dev/null
  status=1
  if [ -e "$LOGS/$name.status" ]; then
    read -r status _ < "$LOGS/$name.status"
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED"
  fi
done
wait

echo "ci:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
