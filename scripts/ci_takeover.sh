#!/usr/bin/env bash
# continuous integration of release 1.5 on the functional ECO build: the corrected copy's bench and
# directed case, the failing run on the release 1.1 copy, and the ECO stage; the proofs and the
# whole sign-off of both release 1.5 builds run in make signoff
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci/takeover
mkdir -p "$log_dir"
source scripts/ci_step.sh

step eco3_bench bash -c 'make eco3-source && signoff run signoff/kasai_exa_eco3.toml --only design,bench --out build/ci/eco3_bench'
step eco3_directed make eco3-takeover-follow eco3-takeover-bench-bad eco3-workload-seeds
step eco3_interleaved_ways make eco3-interleaved-ways-control eco3-interleaved-ways-miss
step eco3_gates make eco3-gates-banned-check fast-eco-gates-banned-check
step eco3 make eco3 eco3-banned-check
step eco3_flow_gates make eco3-flow-gates

echo "takeover lane: $passed passed, $failed failed${failures:+ failed:$failures}"
test "$failed" -eq 0
