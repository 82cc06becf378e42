#!/usr/bin/env bash
# eqcheck of the last netlist against a reference written by gatesyn from the RTL
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# inputs of one build
for file in "$EQUIV_NETLIST" "$EQUIV_DATABASE" "$EQUIV_SYNTH_NETLIST" "$FLOW_SYNTH_NETLIST" "$FLOW_SYNTH_DATABASE" "$EQUIV_STAGES/hints.lec"; do
  if [ ! -s "$file" ]; then
    echo "equivalence: $file is missing"
    exit 1
  fi
done
if ! cmp -s "$EQUIV_SYNTH_NETLIST" "$FLOW_SYNTH_NETLIST"; then
  echo "equivalence: the layout was built from another synthesis than $EQUIV_SYNTH_NETLIST, whose stages guide the proof"
  exit 1
fi

# the flow reads its database of the netlist, which make does not rebuild when the netlist changes
if [ "$EQUIV_SYNTH_NETLIST" -nt "$FLOW_SYNTH_DATABASE" ]; then
  echo "equivalence: $FLOW_SYNTH_DATABASE is older than the synthesized netlist, so the layout comes from an earlier synthesis"
  exit 1
fi
# the RTL of the design file given, the frozen one by default; an ECO's patched copy is newer than
# the synthesis that the layout started from, so only its layout must follow it
design=${EQUIV_DESIGN:-design.json}
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in $rtl_files; do
  if [ ! -s "$file" ]; then
    echo "equivalence: $file is missing"
    exit 1
  fi
  if { [ "$design" = design.json ] && [ "$file" -nt "$EQUIV_SYNTH_NETLIST" ]; } || [ "$file" -nt "$EQUIV_DATABASE" ]; then
    echo "equivalence: $file changed after synthesis or layout"
    exit 1
  fi
done

# eqcheck refuses symbolic links on its path and inputs in its own folder
mkdir -p "$EQUIV_DIR"
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log"

# reference and netlist without the scan outputs; a top other than kasai_exa takes its parameters'
# defaults, and its hardened blocks stay boxes compared at their pins
top=${EQUIV_TOP:-kasai_exa}
removed=${EQUIV_REMOVE_PORTS-scan_out}
options=()
if [ "$top" = kasai_exa ]; then
  options+=(-G NUM_PIPES="$NUM_PIPES")
fi
for port in $removed; do
  options+=(--remove-port "$port")
done
for box in ${EQUIV_BLACKBOX:-}; do
  options+=(--blackbox "$box")
done
libs=$PLATFORM_DIR/lib/NLDM
golden_netlists=""
if [ "${EQUIV_REGISTERS:-free}" = paired ]; then
  # register by register: the reference is the RTL's own synthesis, whose flops carry the names
  # that the layout's keep, and which synthesis proved against the RTL as it wrote it
  reference=${EQUIV_REFERENCE:?EQUIV_REFERENCE names the synthesized netlist of the RTL}
  [ -s "$reference" ] || { echo "equivalence: $reference is missing"; exit 1; }
  grep -q 'PROOF-001\] self-check: proved' "$(dirname "$reference")/synth.log" \
    || { echo "equivalence: $(dirname "$reference")/synth.log has no proof of the synthesis against the RTL"; exit 1; }
  if [ -n "$removed" ]; then
    python3 scripts/remove_output.py --top "$top" $(printf -- '--port %s ' $removed) "$reference" "$work/in/ref.v"
  else
    cp "$reference" "$work/in/ref.v"
  fi
  : > "$work/in/ref.v.boxes"
  golden_netlists=$reference
else
  gatesyn ref --top "$top" "${options[@]}" \
    --lib "$(ls "$libs"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)" --lib "$libs/fakeram_256x64.lib" --lib "$libs/fakeram_256x128.lib" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1 \
    || { tail "$work/ref.log"; exit 1; }
fi
dropped=""
for latch in ${EQUIV_LOCKUP_LATCHES:-}; do
  dropped="$dropped --latch $latch"
done
if [ -n "$removed$dropped" ]; then
  python3 scripts/remove_output.py --top "$top" $(printf -- '--port %s ' $removed) $dropped "$EQUIV_NETLIST" "$work/in/net.v"
else
  cp "$EQUIV_NETLIST" "$work/in/net.v"
fi

cp -r "$EQUIV_STAGES" "$work/in/stages"

# slow-corner libraries of every Vt flavour in the netlist, and the macros
liberty=""
for flavour in $(cat "$EQUIV_NETLIST" $golden_netlists | grep -o '_ASAP7_75t_[A-Z]*\b' | sort -u | sed 's/_ASAP7_75t_//'); do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for file in "$libs"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*; do
      [ -e "$file" ] || { echo "equivalence: no $group library of flavour $flavour"; exit 1; }
      liberty="$liberty'$file', "
    done
  done
done
liberty="$liberty'$libs/fakeram_256x64.lib', '$libs/fakeram_256x128.lib'"
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-core_clk ts_clk})
# EQUIV_REGISTERS=paired compares register by register, for a netlist whose registers all come
# from the reference's synthesis, in place of the one-way comparison from any power-up
register_rule="mode: replace"
if [ "${EQUIV_REGISTERS:-free}" = paired ]; then
  register_rule="registers: paired"
fi
sed -e "s|@LIBERTY_FILES@|$liberty|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@TOP@|$top|" -e "s|@CLOCKS@|${clocks%, }|" \
  -e "s|^mode: replace\$|$register_rule|" tools/equivalence/kasai_exa.yaml > "$work/job.yaml"

# only exit 0 is a proof; 1 is a difference, 2 no answer
cd "$work"
started=$SECONDS
status=0
timeout 2100 eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' run.log | head -n 12 || true
method=""
[ -n "$golden_netlists" ] && method=" through its synthesis, register by register"
echo "equivalence: $(basename "$EQUIV_NETLIST") against the RTL of $design$method, exit $status after $((SECONDS - started)) s"
exit $status
