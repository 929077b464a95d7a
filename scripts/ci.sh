#!/usr/bin/env bash
# Every check of a landing. Each step runs even when an earlier one failed,
# so that one run shows every miss; the last line counts them.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"

# Three lanes run side by side and share the threads: the shipped design's
# function checks, which hold the mutants and take most of the processor
# time, the other simulations with release 1.2's slice netlist, and the
# layout with the checks on it. The first lane gets half of the threads and
# the others a quarter each. With fewer than four threads the lanes take
# turns, each with all of them.
mutant_threads=$((threads / 2))
function_threads=$((threads / 4))
layout_threads=$((threads / 4))
side_by_side=1
if [ "${function_threads}" -lt 1 ]; then
  mutant_threads="${threads}"
  function_threads="${threads}"
  layout_threads="${threads}"
  side_by_side=0
fi

log=build/ci
rm -rf "${log}"
mkdir -p "${log}"

# A lane's output goes to its log, and each step's start and verdict also
# to the screen
exec 3>&1

step() {
  local lane="$1" name="$2"
  shift 2
  local start=$SECONDS
  local verdict=FAIL
  echo "=== ${name}"
  echo "=== ${name}" >&3
  if "$@"; then
    verdict=PASS
  fi
  echo "--- ${name}: ${verdict} ($((SECONDS - start)) s)"
  echo "--- ${name}: ${verdict} ($((SECONDS - start)) s)" >&3
  echo "${verdict} ${name}" >> "${log}/${lane}.steps"
}

# Function lane
# Releases 1.0 and 1.1, the design files of release 1.2's slice and its
# netlist
function_lane() {
  step function "signoff function fpk_slice" \
    signoff run signoff/fpk_slice.toml -j "${function_threads}" --only lock,design,bench \
    --out build/signoff/ci-slice-function

  # The slice's bench is the whole top-level testbench, so the trace tests
  # run the one that sign-off has just built instead of building their own.
  local tests=(python3 -m pytest -q tests)
  local bench=build/signoff/ci-slice-function/bench/obj/bench
  if [ -x "${bench}" ]; then
    tests=(env "FPK_BENCH=${PWD}/${bench}" "${tests[@]}")
  fi
  step function "pytest" "${tests[@]}"

  # Releases 1.0 and 1.1 keep their bench runs. Their sources are frozen,
  # and their coverage and mutants were signed off with them, so only the
  # shipped design of release 1.2 takes those here, to keep within the time.
  # Its coverage counts the lines and branches of the top and the slice.
  # Release 1.0's top has the slice's bench, the same twelve runs of the
  # same testbench on the same sources, which the slice's run above has
  # just passed, so it takes only its lock and design checks.
  step function "signoff design fpk_top" \
    signoff run signoff/fpk_top.toml -j "${function_threads}" --only lock,design \
    --out build/signoff/ci-top-design

  # Release 1.1's top, on its patched sources
  step function "signoff function fpk_top_eco" \
    signoff run signoff/fpk_top_eco.toml -j "${function_threads}" --only lock,design,bench \
    --out build/signoff/ci-top-eco-function

  # Release 1.2's slice has the same top-level bench on the same sources as
  # its top, whose run is in the lane of its own below, so the slice takes
  # only its lock and design checks.
  step function "signoff design fpk_slice_lp" \
    signoff run signoff/fpk_slice_lp.toml -j "${function_threads}" --only lock,design \
    --out build/signoff/ci-slice-lp-design

  # Release 1.2's slice synthesized from its patched sources and proved
  # equal to them, the names of the register-file clock gates that its ECO
  # lays out, and the early constraint check on that netlist
  local make=(make THREADS="${function_threads}" EQUIV_THREADS="${function_threads}")
  step function "release 1.2 slice synthesis and equivalence" "${make[@]}" lp-equiv
  step function "release 1.2 gate names" "${make[@]}" check-lp-gates
  step function "signoff early fpk_slice_lp" \
    signoff run signoff/fpk_slice_lp.toml -j "${function_threads}" --early build/fpk_slice_lp/synth/fpk_slice.v \
    --out build/signoff/ci-slice-lp-early

  # Release 1.2's port traces in every bench run against release 1.1's, with
  # the gate assertions on
  step function "release 1.2 port traces and gates" "${make[@]}" trace-compare-lp lp-owner-ram-test
}

# Shipped design
# Release 1.2's whole top on its patched sources in one sign-off run, with
# coverage and the mutants drawn at the top, where the slice stands. It
# starts at once because it takes longest.
mutant_lane() {
  step mutant "signoff function fpk_top_lp" \
    signoff run signoff/fpk_top_lp.toml -j "${mutant_threads}" --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-top-lp-function
}

# Layout lane
# The slice through global placement, then equivalence of its netlist. The
# floorplan check reads the slice's newest layout, so it runs before the
# views build the clock tree. Its own cases are part of the pytest step.
layout_lane() {
  # Equivalence has a thread count of its own, held to the lane's here
  local make=(make THREADS="${layout_threads}" EQUIV_THREADS="${layout_threads}")

  step layout "slice placement" "${make[@]}" timing-slice
  step layout "slice floorplan and scan targets" "${make[@]}" -o check-floorplan-cases check-floorplan-slice
  step layout "slice equivalence" "${make[@]}" equiv-slice-placed

  # Constraints and taps of every level
  step layout "signoff early fpk_slice" \
    signoff run signoff/fpk_slice.toml -j "${layout_threads}" --early build/fpk_slice/place/placed.def \
    --out build/signoff/ci-slice-early
  step layout "top synthesis on the slice's views" "${make[@]}" views-slice synth-top
  step layout "release 1.1 top synthesis" "${make[@]}" synth-eco
  step layout "signoff early fpk_top" \
    signoff run signoff/fpk_top.toml -j "${layout_threads}" --early build/fpk_top/synth/fpk_top.v \
    --out build/signoff/ci-top-early
  step layout "signoff early fpk_top_eco" \
    signoff run signoff/fpk_top_eco.toml -j "${layout_threads}" --early build/fpk_top_eco/patched/fpk_top.v \
    --out build/signoff/ci-top-eco-early

  # Release 1.2's top on the netlist of release 1.1 that this lane patched.
  # The release 1.2 slice's own views come from its routed ECO, which needs
  # release 1.0's routed slice and is not built in CI, so the check reads
  # the views of release 1.0's slice that this lane makes from the placed
  # slice.
  step layout "signoff early fpk_top_lp" \
    signoff run signoff/fpk_top_lp.toml -j "${layout_threads}" -D slice=fpk_slice \
    --early build/fpk_top_eco/patched/fpk_top.v --out build/signoff/ci-top-lp-early

  # Withdrawn memory shape in RTL, netlists and DEFs
  step layout "withdrawn shape" "${make[@]}" check-withdrawn

  # Pin order page against the pin order files
  step layout "pin order page" "${make[@]}" check-pins
}

# Sources that every lane reads
# The patched sources of releases 1.1 and 1.2 are made before the lanes
# start, because every lane reads them.
prepare_lane() {
  step prepare "release 1.1 sources" make eco-sources
  step prepare "release 1.2 sources" make lp-sources check-lp-designs
}

# A cancelled run stops every lane
trap 'trap - INT TERM; kill 0' INT TERM

declare -A status
("prepare_lane") > "${log}/prepare.log" 2>&1
status[prepare]=$?

lanes=(mutant function layout)
if [ "${side_by_side}" -eq 1 ]; then
  declare -A pids
  for lane in "${lanes[@]}"; do
    ("${lane}_lane") > "${log}/${lane}.log" 2>&1 &
    pids[${lane}]=$!
  done
  for lane in "${lanes[@]}"; do
    wait "${pids[${lane}]}"
    status[${lane}]=$?
  done
else
  for lane in "${lanes[@]}"; do
    ("${lane}_lane") > "${log}/${lane}.log" 2>&1
    status[${lane}]=$?
  done
fi

# Logs, verdicts and the count. A lane that ended before its last step
# counts as a failed step.
passed=0
failed=0
failures=()
for lane in prepare "${lanes[@]}"; do
  echo
  cat "${log}/${lane}.log"
  touch "${log}/${lane}.steps"
  while read -r verdict name; do
    if [ "${verdict}" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("${name}")
    fi
  done < "${log}/${lane}.steps"
  if [ "${status[${lane}]}" -ne 0 ]; then
    failed=$((failed + 1))
    failures+=("${lane} lane, which ended with status ${status[${lane}]}")
  fi
done

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "ci: ${passed} passed, ${failed} failed"
test "${failed}" -eq 0
