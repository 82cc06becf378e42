#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/pipe/bench}
mkdir -p "$build"
verilator --cc --exe --build --assert -j ${JOBS:-4} -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_pipe -Mdir "$build" -o pipe_bench \
  -CFLAGS "-O2 -std=c++17" \
  "$root/rtl/exa_pkg.sv" \
  "$root/tests/unit/pipe/fakeram_256x64.sv" \
  "$root/tests/unit/pipe/fakeram_256x128.sv" \
  "$root/tests/unit/pipe/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/exa_clock_gate.sv" \
  "$root/rtl/exa_sram_256x64.sv" \
  "$root/rtl/exa_sram_256x128.sv" \
  "$root/rtl/exa_valid_map.sv" \
  "$root/rtl/exa_ctx_cache.sv" \
  "$root/rtl/exa_pipe_queue.sv" \
  "$root/rtl/exa_cleanup_queue.sv" \
  "$root/rtl/exa_pipe.sv" \
  "$root/tests/unit/pipe/tb_pipe.sv" \
  "$root/tests/unit/pipe/pipe_bench.cpp" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
status=0
for mode in ${MODES:-directed random dense spread sequences streams interleaved}; do
  for seed in ${SEEDS:-1 2 3 4 5 6 7 8}; do
    "$build/pipe_bench" "$mode" "$seed" "${CYCLES:-200000}" || status=1
  done
done
exit $status
