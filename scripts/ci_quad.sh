#!/usr/bin/env bash
# continuous integration of the four-pipeline derivative: both levels from synthesis, the block to
# its views, the top to placement, early sign-off of each, and the directed cases; the whole
# sign-off of each level runs outside CI
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci/quad
mkdir -p "$log_dir"
source scripts/ci_step.sh

# function at four pipelines: the design file's twelve runs and the two directed cases
step quad_bench bash -c 'make quad-source && signoff run signoff/kasai_exa_quad.toml --only design,bench --out build/ci/quad_bench'
step quad_pipe_bench make quad-pipe-bench quad-pipe-bench-bad
step quad_directed make quad-last-way quad-last-way-bad quad-takeover-follow quad-queue-latency quad-queue-latency-bad \
  quad-mutant-cases quad-mutant-cases-bad quad-threshold-bus quad-threshold-bus-bad
step quad_survivor_proofs make quad-survivor-proofs quad-survivor-proofs-bad

# synthesis of both levels, the block to GDS with its views and their checks, and its early sign-off
step quad_synth make quad-synth
step quad_pipe_flow make quad-pipe-finish quad-pipe-views
step quad_pipe_flow_gates make quad-pipe-flow-gates
step quad_pipe_view_rejects make quad-pipe-view-checks-bad
step quad_pipe_early make quad-pipe-signoff-early

# the top's placement with the blocks as macros, the floorplan check over all levels and its
# failing case, and the top's early sign-off
step quad_top_place make quad-top-place
step quad_floorplan_check make quad-check-place quad-check-floorplan-bad
step quad_top_early make quad-top-signoff-early
step quad_congestion_script_rejects make quad-grt-overflow-bad quad-top-congestion-cut-bad

echo "quad lane: $passed passed, $failed failed${failures:+ failed:$failures}"
test "$failed" -eq 0
