#!/usr/bin/env bash
# continuous integration: every step runs, each is counted, and the run fails if one fails
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  # the sign-off command can start a bench script while another of its runs still holds it open
  # for writing (ETXTBSY); such a run is repeated once, and the log says so
  if [ $status -ne 0 ] && grep -q "Text file busy" "$log_dir/$name.log"; then
    echo "--- $name: the sign-off command met a busy script file; run again once"
    mv "$log_dir/$name.log" "$log_dir/$name.busy.log"
    "$@" > "$log_dir/$name.log" 2>&1
    status=$?
  fi
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
  grep -E "^(SIGNOFF|FAIL|PASS) " "$log_dir/$name.log" | tail -n 40 || true
}

# function: lock, design description, bench and mutants
step signoff_function signoff run signoff/kasai_exa.toml --only lock,design,bench,mutants,coverage -j 6

# the flow at full size, as far as it goes
step flow make -j1 ci-flow

# the placed design against the floorplan and scan targets, and a bad floorplan rejected
step floorplan_check make check-place
step floorplan_check_rejects make check-floorplan-bad
step scan_enable_rejects make check-place-bad
step vt_mix_rejects make vt-mix-bad

# constraints and taps on the placed design
step signoff_early make signoff-early

# slack and router figures against the pending list
step flow_gates make flow-gates

# the project's own checks of the last netlist: four-state reset, scan shift, equivalence with the RTL
step bench_four_state make bench-four-state
step xcheck make xcheck
step scan_shift make scan-shift
step equivalence make equivalence

# a hand-off SDC that sources procedures or names unknown objects is rejected
step handoff_sdc_rejects make handoff-sdc-check-bad HANDOFF_CHECK_NETLIST=build/synth/kasai_exa.v

# kit update: the run-time copy with its ratios checked and the unscaled kit rejected; then the
# ECO, last because it finishes the original build, and the banned-cell check on its netlist,
# which must also reject a netlist with one banned cell
step kit_update make kit-update
step kit_update_rejects make kit-update-bad
step banned_cells_rejects make banned-check-bad
step eco make eco banned-check

# functional ECO (release 1.1): the patched copy's bench under the sign-off command, its gate
# patches free of banned cells, and the stage with the banned-cell check on its netlist; its
# equivalence proofs and its sign-off run in make signoff
step eco2_bench bash -c 'make eco2-source && signoff run signoff/kasai_exa_eco2.toml --only bench --out build/ci/eco2_bench'
step eco2_gates make eco2-gates-banned-check
step eco2 make eco2 eco2-banned-check

# the 1.2 GHz speed grade: its synthesis and placement, the placed design against the floorplan and
# scan targets, its constraints and taps, then its routed layout with the flow gates, banned cells
# and Vt mix, and the proof of its netlist; its sign-off and clock tree run in make signoff
step fast_place make fast-place
step fast_floorplan_check make fast-check-placed
step fast_signoff_early make fast-signoff-early
step fast_flow make fast-finish fast-flow-gates fast-banned-check fast-vt-mix
step fast_netlist make fast-netlist-checks

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
