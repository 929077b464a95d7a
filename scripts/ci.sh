#!/usr/bin/env bash
# Every check of a landing, in order. Each step runs even when an earlier one
# failed, so that one run shows every miss; the last line counts them.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- ${name}: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Function: lock, design, bench and mutants, the slice where it stands
step "signoff function fpk_top" \
  signoff run signoff/fpk_top.toml -j "${threads}" --only lock,design,bench,mutants --out build/signoff/ci-top-function
step "signoff function fpk_slice" \
  signoff run signoff/fpk_slice.toml -j "${threads}" --only lock,design,bench --out build/signoff/ci-slice-function

# Line and branch coverage of the bench's runs on each level's RTL
step "signoff coverage fpk_top" \
  signoff run signoff/fpk_top.toml -j "${threads}" --only coverage --out build/signoff/ci-top-coverage
step "signoff coverage fpk_slice" \
  signoff run signoff/fpk_slice.toml -j "${threads}" --only coverage --out build/signoff/ci-slice-coverage

# Own tests: reference model, bench traces, layout checks
step "pytest" python3 -m pytest -q tests

# Slice through global placement, then equivalence of its netlist
step "slice placement" make THREADS="${threads}" timing-slice
step "slice equivalence" make THREADS="${threads}" equiv-slice-placed
step "slice floorplan and scan targets" make THREADS="${threads}" check-floorplan-slice

# Constraints and taps of every level
step "signoff early fpk_slice" \
  signoff run signoff/fpk_slice.toml -j "${threads}" --early build/fpk_slice/place/placed.def --out build/signoff/ci-slice-early
step "top synthesis on the slice's views" make THREADS="${threads}" views-slice synth-top
step "signoff early fpk_top" \
  signoff run signoff/fpk_top.toml -j "${threads}" --early build/fpk_top/synth/fpk_top.v --out build/signoff/ci-top-early

# Withdrawn memory shape in RTL, netlists and DEFs
step "withdrawn shape" make THREADS="${threads}" check-withdrawn

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "ci: ${passed} passed, ${failed} failed"
test "${failed}" -eq 0
