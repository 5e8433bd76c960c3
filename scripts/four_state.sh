#!/bin/bash
# Four-state simulation of the top from power-up, on the RTL and on its netlist
#
#   scripts/four_state.sh [rtl] [netlist]
#
# FOUR_STATE_TOP_NETLIST and FOUR_STATE_RADIO_NETLIST name the netlists (the
# routed ones by default; the partition's is linked into all four
# instances). FOUR_STATE_RTL_OVERRIDE names files that replace the RTL files
# of the same name. FOUR_STATE_WORK sets the build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${FOUR_STATE_WORK:-$root/build/four_state}
results=$root/build/flow/results/asap7
top_netlist=${FOUR_STATE_TOP_NETLIST:-$results/cca_top/eco/6_final.v}
radio_netlist=${FOUR_STATE_RADIO_NETLIST:-$results/cca_radio/eco/6_final.v}
targets=("$@")
if [ ${#targets[@]} -eq 0 ]; then
  targets=(rtl netlist)
fi
mkdir -p "$work"

# Kit cell models, read in place from the platform. The kit ships them for
# RVT only, so the LVT and SLVT names are made by renaming. The timing checks
# are dropped (their delayed nets become plain copies), which halves the run
# time, and each flop output gets 10 ps, so that a clock pin behind more
# buffers than its neighbour never samples that neighbour's new value.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$work/asap7_cells.v
cat > "$work/cells.awk" <<'AWK'
/^[ \t]*wire delayed_[A-Za-z]+(, delayed_[A-Za-z]+)*;/ {
  line = $0
  gsub(/wire|;|,/, " ", line)
  delayed = delayed " " line
}
/\/\/ Timing/ {
  count = split(delayed, names, " ")
  for (i = 1; i <= count; i++) {
    source = names[i]
    sub(/^delayed_/, "", source)
    printf "\tassign %s = %s;\n", names[i], source
  }
  delayed = ""
  skip = 1
  next
}
/endspecify/ { skip = 0; next }
skip { next }
/^[ \t]*buf \(QN?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #0.01 (") }
{ print }
AWK
for vt in R L SL; do
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/asap7sc7p5t_$group.v" | awk -f "$work/cells.awk"
  done
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/empty.v"
done > "$cells"
if [ "$(grep -c '^module' "$cells")" -lt 600 ]; then
  echo "FOUR STATE FAIL: the kit cell models in $kit are incomplete"
  exit 2
fi

status=0
for target in "${targets[@]}"; do
  case $target in
    rtl)
      # Icarus does not take every SystemVerilog construct of the RTL, so
      # yosys-slang elaborates it to plain Verilog first. Its cell instances
      # keep the project's own models.
      override=()
      if [ -n "${FOUR_STATE_RTL_OVERRIDE:-}" ]; then
        read -r -a override <<< "$FOUR_STATE_RTL_OVERRIDE"
      fi
      sources=()
      for file in rtl/cca_pkg.sv rtl/cca_*.sv; do
        replacement=$file
        for other in "${override[@]}"; do
          [ "$(basename "$other")" = "$(basename "$file")" ] && replacement=$other
        done
        [[ " ${sources[*]} " == *" $replacement "* ]] || sources+=("$replacement")
      done
      if ! yosys -q -p "read_verilog -lib rtl/macros/*.v; read_verilog -sv -lib tb/models/kit_cells.sv;
                         read_slang ${sources[*]} --top cca_top; hierarchy -top cca_top; bwmuxmap;
                         write_verilog -noattr $work/rtl_elaborated.v" > "$work/elaborate.log" 2>&1; then
        tail -5 "$work/elaborate.log"
        echo "FOUR STATE FAIL on the RTL: it does not elaborate (see $work/elaborate.log)"
        status=1
        continue
      fi
      design=("$work/rtl_elaborated.v" tb/models/kit_cells.sv)
      what="RTL"
      ;;
    netlist)
      missing=0
      for netlist in "$top_netlist" "$radio_netlist"; do
        if [ ! -f "$netlist" ]; then
          echo "FOUR STATE FAIL on the netlist: no $netlist"
          missing=1
        fi
      done
      if [ $missing -ne 0 ]; then
        status=1
        continue
      fi
      design=("$top_netlist" "$radio_netlist" "$cells")
      what="netlist $top_netlist with $radio_netlist"
      ;;
    *)
      echo "FOUR STATE FAIL: no target $target (rtl or netlist)"
      exit 2
      ;;
  esac

  echo "== $what"
  if ! iverilog -g2012 -o "$work/four_state_$target.vvp" -s cca_four_state_tb tb/cca_four_state_tb.sv \
      "${design[@]}" rtl/macros/*.v > "$work/build_$target.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/build_$target.log" | head -5
    echo "FOUR STATE FAIL on the $what: the simulation does not build (see $work/build_$target.log)"
    status=1
    continue
  fi
  vvp -n "$work/four_state_$target.vvp" > "$work/run_$target.log" 2>&1 || true
  grep -vE "known throughout|\\\$finish" "$work/run_$target.log" || true
  if grep -q "^FOUR STATE PASS" "$work/run_$target.log" && ! grep -q "FOUR STATE FAIL" "$work/run_$target.log"; then
    echo "FOUR STATE PASS on the $what"
  else
    echo "FOUR STATE FAIL on the $what (see $work/run_$target.log)"
    status=1
  fi
done
exit $status
