#!/usr/bin/env bash
# Whole sign-off of the shipped design from the committed files: release
# 1.0's layouts are built, the release 1.1 ECO is applied to the top, and the
# slice and the ECO'd top are signed off. Each step runs even when an earlier
# one failed, so that one run shows every miss; the last line counts them.
# The slice is signed off before the top, whose level check reads the
# slice's verdict from the slice's run of this sign-off.
#
# By default both levels' figures are compared with the committed
# runs/signoff.csv (the sign-off's record check), so that a moved figure
# fails the run. RECORD=1 writes them to that file instead, to be committed
# with the cause of the change. RELEASE=1 applies the release bars at both
# levels.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
record="${RECORD:-0}"
release="${RELEASE:-0}"
flags=()
case "${record}" in
  0) ;;
  1) flags+=(--record) ;;
  *) echo "signoff: RECORD must be 0 or 1, not '${record}'"; exit 2 ;;
esac
case "${release}" in
  0) ;;
  1) flags+=(--release) ;;
  *) echo "signoff: RELEASE must be 0 or 1, not '${release}'"; exit 2 ;;
esac
echo "signoff: commit $(git rev-parse HEAD 2>/dev/null || echo unknown), THREADS=${threads}, RECORD=${record}, RELEASE=${release}"
run_start=$SECONDS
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

# Verdict of a sign-off run: the last line of its log
verdict() {
  local log="$1"
  shift
  "$@" > "${log}" 2>&1
  local status=$?
  tail -n 1 "${log}"
  grep -q '^SIGNOFF PASS' <(tail -n 1 "${log}") && test "${status}" -eq 0
}

mkdir -p build/signoff

# The own checks run their broken cases under pytest. Where the system's
# Python has none, it goes into an environment of our own, as in CI.
if ! python3 -c 'import pytest' 2>/dev/null; then
  python3 -m venv --system-site-packages build/signoff-python \
    && build/signoff-python/bin/python -m pip install --quiet --disable-pip-version-check pytest \
    && export PATH="$PWD/build/signoff-python/bin:$PATH"
fi

step "slice layout and views" make THREADS="${threads}" final-slice views-slice
# The slice's synthesized and placed netlists against the RTL, by equivalence
step "slice equivalence with the RTL" make THREADS="${threads}" equiv-slice equiv-slice-placed
step "release 1.0 top layout" make THREADS="${threads}" final-top
step "release 1.1 ECO and routed timing" make THREADS="${threads}" final-eco timing-route-eco
step "hand-off views, abstract equal to release 1.0's" make THREADS="${threads}" views-eco
step "signoff fpk_slice" verdict build/signoff/fpk_slice.log \
  signoff run signoff/fpk_slice.toml -j "${threads}" "${flags[@]}"
# The top's drop analysis loads each slice with the power of the slice's own
# run, and reads 0 mW without a word when that run is missing or partial.
slice_power() {
  python3 -c 'import json, sys
figures = json.load(open("build/signoff/fpk_slice/report.json"))["figures"]
power = figures.get("power_mw", 0)
print(f"slice power for the top: {power} mW")
sys.exit(0 if power > 0 else 1)'
}
step "slice power for the top" slice_power
step "signoff fpk_top_eco" verdict build/signoff/fpk_top_eco.log \
  signoff run signoff/fpk_top_eco.toml -j "${threads}" "${flags[@]}"
step "workload figures on RTL and netlists" make workload-figures \
  WORKLOAD_RUNS="fpk_slice=build/signoff/fpk_slice fpk_top=build/signoff/fpk_top_eco"
step "flat timing" make THREADS="${threads}" flat-timing-eco
step "own checks, withdrawn shape included" make THREADS="${threads}" own-checks-eco

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "signoff: ${passed} passed, ${failed} failed in $(((SECONDS - run_start) / 60)) min"
test "${failed}" -eq 0
