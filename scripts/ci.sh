#!/usr/bin/env bash
# continuous integration: every step runs, each is counted, and the run fails if one fails
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
source scripts/ci_step.sh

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

# slack in both modes at both corners, and router figures, against the pending list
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

# the four-pipeline derivative runs beside the released builds' steps, in a lane of its own
scripts/ci_quad.sh > "$log_dir/quad_lane.out" 2>&1 &
quad_lane=$!
step banned_cells_rejects make banned-check-bad
step eco make eco banned-check
step eco_flow_gates make eco-flow-gates

# functional ECO (release 1.1): the patched copy's bench under the sign-off command, its gate
# patches free of banned cells, and the stage with the banned-cell check on its netlist; its
# equivalence proofs and its sign-off run in make signoff
step eco2_bench bash -c 'make eco2-source && signoff run signoff/kasai_exa_eco2.toml --only bench --out build/ci/eco2_bench'
step eco2_gates make eco2-gates-banned-check
step eco2 make eco2 eco2-banned-check
step eco2_flow_gates make eco2-flow-gates

# release 1.5 in a lane of its own once the functional ECO's layout stands: the corrected copy's
# bench with the takeover run under the sign-off command and its failing run on the release 1.1
# copy, the takeover case, the gate patches free of banned cells, and the ECO stage on the
# functional ECO layout with the banned-cell check; the fast build's stage follows in this lane
scripts/ci_takeover.sh > "$log_dir/takeover_lane.out" 2>&1 &
takeover_lane=$!

# the 1.2 GHz speed grade: its synthesis and placement, the placed design against the floorplan and
# scan targets, its constraints and taps, then its routed layout with the flow gates, banned cells
# and Vt mix, and the proof of its netlist; its sign-off and clock tree run in make signoff
step fast_place make fast-place
step fast_floorplan_check make fast-check-placed
step fast_signoff_early make fast-signoff-early
step fast_flow make fast-finish fast-flow-gates fast-banned-check fast-vt-mix
step fast_netlist make fast-netlist-checks

# the release 1.5 ECO on the fast build's layout
step fast_eco make fast-eco fast-eco-banned-check
step fast_eco_flow_gates make fast-eco-flow-gates

# the other lanes
count_lane() {
  local name=$1 pid=$2 output=$3
  wait "$pid"
  cat "$output"
  local lane
  lane=$(tail -n 1 "$output")
  if [[ "$lane" =~ ^$name\ lane:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed(.*)$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    [ "${BASH_REMATCH[2]}" -eq 0 ] || failures="$failures $name:${BASH_REMATCH[3]# failed:}"
  else
    failed=$((failed + 1))
    failures="$failures ${name}_lane"
    echo "the $name lane ended without its summary line"
  fi
}
count_lane takeover "$takeover_lane" "$log_dir/takeover_lane.out"
count_lane quad "$quad_lane" "$log_dir/quad_lane.out"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
