#!/bin/sh
# unit bench of the slot, crossbar, aging, merger, configuration and time units;
# exits non-zero if elaboration or any run fails
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/sim
seeds=${SEEDS:-"1 2 3"}
pipes_list=${PIPES:-"4 3 2"}
mkdir -p "$build"
cd "$root"

rtl="rtl/exa_pkg.sv rtl/exa_sync.sv rtl/exa_reset_sync.sv rtl/exa_clock_gate.sv
  rtl/exa_timebase.sv rtl/exa_time_sync.sv rtl/exa_aging.sv rtl/exa_slot_in.sv
  rtl/exa_steer.sv rtl/exa_merge.sv rtl/exa_config.sv rtl/kasai_exa.sv"
bench="tests/unit/units/icg_model.sv tests/unit/units/stand_in_pipe.sv tests/unit/units/tb_units.sv"
status=0

# elaboration of the top with the pipeline's own port list
cells=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
if yosys -q -l "$build/elaborate.log" -p "read_liberty -lib $cells; read_slang --top kasai_exa $(echo $rtl) rtl/exa_pipe.sv; hierarchy -check -top kasai_exa; proc; check -assert; select -assert-none t:\$dlatch t:\$adlatch t:\$sr" > /dev/null 2>&1; then
  echo "elaborate: pass"
else
  echo "elaborate: FAIL (see $build/elaborate.log)"
  status=1
fi

for pipes in $pipes_list; do
  obj=$build/obj$pipes
  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      -GNUM_PIPES="$pipes" --top-module tb_units -Mdir "$obj" -o tb_units $rtl $bench \
      > "$build/build$pipes.log" 2>&1; then
    echo "build NUM_PIPES=$pipes: FAIL (see $build/build$pipes.log)"
    status=1
    continue
  fi
  for seed in $seeds; do
    log=$build/run${pipes}_$seed.log
    if "$obj/tb_units" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      echo "run NUM_PIPES=$pipes seed=$seed: pass, $(grep '^unit bench:' "$log" | tail -1 | cut -d: -f2-)"
    else
      echo "run NUM_PIPES=$pipes seed=$seed: FAIL (see $log)"
      grep -m 5 ERROR "$log"
      status=1
    fi
  done
done
exit $status
