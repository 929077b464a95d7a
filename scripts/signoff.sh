#!/usr/bin/env bash
# Whole sign-off of a release from the committed files. For release 1.2,
# the shipped design and the default, releases 1.0 and 1.1 are built and
# held to their checksums, the new slice is built as an ECO on release
# 1.0's and held to its checksum, and the new slice and release 1.1's top
# with the new slice are signed off. For release 1.1 (VERSION=1.1) release
# 1.0's layouts are built, the ECO is applied to the top, and release 1.0's
# slice and the ECO'd top are signed off. Each step runs even when an earlier one
# failed, so that one run shows every miss; the last line counts them. The
# slice is signed off before the top, whose level check reads the slice's
# verdict from the slice's run of this sign-off.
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
version="${VERSION:-1.2}"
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
case "${version}" in
  1.1 | 1.2) ;;
  *) echo "signoff: VERSION must be 1.1 or 1.2, not '${version}'"; exit 2 ;;
esac
echo "signoff: commit $(git rev-parse HEAD 2>/dev/null || echo unknown), THREADS=${threads}, RECORD=${record}, RELEASE=${release}, VERSION=${version}"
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
# Python has none, it goes into an environment of the project's, as in CI.
if ! python3 -c 'import pytest' 2>/dev/null; then
  python3 -m venv --system-site-packages build/signoff-python \
    && build/signoff-python/bin/python -m pip install --quiet --disable-pip-version-check pytest \
    && export PATH="$PWD/build/signoff-python/bin:$PATH"
fi

# Release 1.1: release 1.0's slice and the ECO'd top
release_1_1() {
  step "slice layout and views" make THREADS="${threads}" final-slice views-slice
  # The slice's synthesized and placed netlists against the RTL, by equivalence
  step "slice equivalence with the RTL" make THREADS="${threads}" equiv-slice equiv-slice-placed
  step "release 1.0 top layout" make THREADS="${threads}" final-top
  step "release 1.1 ECO and routed timing" make THREADS="${threads}" final-eco timing-route-eco
  step "hand-off views, abstract equal to release 1.0's" make THREADS="${threads}" views-eco
  step "signoff fpk_slice" verdict build/signoff/fpk_slice.log \
    signoff run signoff/fpk_slice.toml -j "${threads}" "${flags[@]}"
  # The top's drop analysis loads each slice with the power of the slice's
  # own run, and reads 0 mW without a word when that run is missing or
  # partial.
  step "slice power for the top" python3 scripts/slice_power.py ready build/signoff/fpk_slice/report.json
  step "signoff fpk_top_eco" verdict build/signoff/fpk_top_eco.log \
    signoff run signoff/fpk_top_eco.toml -j "${threads}" "${flags[@]}"
  step "workload figures on RTL and netlists" make workload-figures \
    WORKLOAD_RUNS="fpk_slice=build/signoff/fpk_slice fpk_top=build/signoff/fpk_top_eco"
  step "flat timing" make THREADS="${threads}" flat-timing-eco
  step "own checks, withdrawn shape included" make THREADS="${threads}" own-checks-eco
}

# Release 1.2: the new slice, and release 1.1's top with it. Every step
# that reads a slice's sign-off run reads the new slice's.
release_1_2() {
  step "release 1.0 slice layout and views" make THREADS="${threads}" final-slice views-slice
  step "release 1.0 top layout" make THREADS="${threads}" final-top
  step "release 1.1 ECO" make THREADS="${threads}" final-eco
  step "release 1.0 and 1.1 checksums" make check-release-checksums
  step "release 1.2 slice layout and views" make THREADS="${threads}" slice-lp
  step "release 1.2 slice equivalence with the RTL" make THREADS="${threads}" equiv-lp
  step "release 1.2 slice clock pins and boundary arcs against release 1.0" make THREADS="${threads}" lp-checks
  step "release 1.2 top: GDS merge, DEF held to release 1.1's, routed timing" \
    make THREADS="${threads}" final-lp-top timing-route-lp-top
  step "release 1.2 checksums" make check-release-1.2-checksums
  step "hand-off views, abstracts equal to release 1.0's" make THREADS="${threads}" views-lp
  step "signoff fpk_slice_lp" verdict build/signoff/fpk_slice_lp.log \
    signoff run signoff/fpk_slice_lp.toml -j "${threads}" "${flags[@]}"
  step "slice power for the top" python3 scripts/slice_power.py ready build/signoff/fpk_slice_lp/report.json
  step "signoff fpk_top_lp" verdict build/signoff/fpk_top_lp.log \
    signoff run signoff/fpk_top_lp.toml -j "${threads}" "${flags[@]}"
  step "slice power counted by the top" python3 scripts/slice_power.py used \
    build/signoff/fpk_slice_lp/report.json build/signoff/fpk_top_lp/report.json
  step "workload figures on RTL and netlists" make workload-figures \
    WORKLOAD_RUNS="fpk_slice_lp=build/signoff/fpk_slice_lp fpk_top_lp=build/signoff/fpk_top_lp"
  step "flat timing" make THREADS="${threads}" flat-timing-lp
  step "own checks, withdrawn shape included" make THREADS="${threads}" own-checks-lp
}

if [ "${version}" = 1.1 ]; then
  release_1_1
else
  release_1_2
fi

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "signoff: ${passed} passed, ${failed} failed in $(((SECONDS - run_start) / 60)) min"
test "${failed}" -eq 0
