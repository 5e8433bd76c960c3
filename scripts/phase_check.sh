#!/bin/bash
# Mode-switch phase check: no phase of the clock mux output, core_clk or cfg_clk under 446 ps.
#
#   scripts/phase_check.sh                  on the RTL
#   scripts/phase_check.sh NETLIST.v ...    on netlists (the top's and each partition's)
#
# PHASE_WORK sets the build folder. PHASE_OVERRIDE names files compiled ahead of the
# design, whose modules then replace the design's own (Verilator keeps the first).
# PROBE_MUX, PROBE_CORE and PROBE_CFG give other probe paths, for a flattened netlist,
# and PHASE_DEFINES adds Verilator options such as +define+NAME.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${PHASE_WORK:-$root/build/phase_check}
mkdir -p "$work"

override=()
if [ -n "${PHASE_OVERRIDE:-}" ]; then
  read -r -a override <<< "$PHASE_OVERRIDE"
fi

defines=()
if [ -n "${PHASE_DEFINES:-}" ]; then
  read -r -a defines <<< "$PHASE_DEFINES"
fi
for probe in PROBE_MUX PROBE_CORE PROBE_CFG; do
  if [ -n "${!probe:-}" ]; then
    defines+=("+define+$probe=${!probe}")
  fi
done

# Design files. A netlist takes its cells from the kit's Liberty, except the clock
# cells, whose own models (ICG latch, OR, scan mux) come first.
if [ $# -eq 0 ]; then
  design=(rtl/cca_pkg.sv)
  for file in rtl/cca_*.sv; do
    [ "$file" != rtl/cca_pkg.sv ] && design+=("$file")
  done
  design+=(tb/models/kit_cells.sv)
  what="RTL"
else
  libs=()
  for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_*.lib*; do
    plain="$work/$(basename "${lib%.gz}")"
    case "$lib" in
      *.gz) gunzip -c "$lib" > "$plain" ;;
      *) cp "$lib" "$plain" ;;
    esac
    libs+=("read_liberty -ignore_miss_func -ignore_redef $plain;")
  done
  yosys -q -p "${libs[*]} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1
  design=(tb/models/kit_cells.sv rtl/cca_pkg.sv "$@" "$work/cells.v")
  what="netlist $*"
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 -j 4 --Mdir "$work/obj" -Itb "${defines[@]}" \
  "${override[@]}" "${design[@]}" rtl/macros/*.v \
  tb/cca_tb_clock.sv tb/cca_tb_axi.sv tb/cca_tb_stream.sv tb/phase/cca_tb_phase_check.sv \
  --top-module cca_tb_phase_check -o phase_check > "$work/build.log" 2>&1 || {
  grep -m5 "%Error" "$work/build.log"
  echo "PHASE CHECK FAIL: the simulation of the $what does not build (see $work/build.log)"
  exit 2
}

"$work/obj/phase_check" > "$work/run.log" 2>&1 || true
grep -E "PHASE FAIL|shortest phase|alone at|switch to" "$work/run.log" | head -60
if grep -q "^PHASE CHECK PASS" "$work/run.log" && ! grep -q "PHASE FAIL" "$work/run.log"; then
  echo "PHASE CHECK PASS on the $what"
  exit 0
fi
echo "PHASE CHECK FAIL on the $what (see $work/run.log)"
exit 1
