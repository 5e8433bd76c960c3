#!/bin/bash
# Mode switches under traffic on the routed netlists: phases, completion and sample counts (Icarus)
#
#   scripts/switch_netlist.sh [zero] [slow] [fast] [rtl]
#
# zero runs the top's netlist with the partition's netlist in all four
# instances and no delays, slow and fast the same with SDF that OpenSTA writes
# from the signed-off SPEF at SS and FF, and rtl the RTL (elaborated by yosys).
# The default is zero slow fast. SWITCH_TOP_NETLIST, SWITCH_PARTITION_NETLIST,
# SWITCH_TOP_PARASITICS and SWITCH_PARTITION_PARASITICS (folders of SS.spef and
# FF.spef) replace the sign-off's layouts. SWITCH_CASE names a folder of
# tests/cases whose plusargs file is added to every run. SWITCH_WORK sets the
# build folder and SWITCH_JOBS the runs at once (one thread each, 2 GB without
# delays and 3 GB with). A run without delays takes about 25 minutes; with
# delays Icarus first spends about an hour placing them.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${SWITCH_WORK:-$root/build/switch_netlist}
jobs=${SWITCH_JOBS:-3}
signed=$root/build/signoff
top_netlist=${SWITCH_TOP_NETLIST:-$signed/cca_top/layout/final.v}
partition_netlist=${SWITCH_PARTITION_NETLIST:-$signed/cca_radio/layout/final.v}
top_parasitics=${SWITCH_TOP_PARASITICS:-$signed/cca_top/parasitics}
partition_parasitics=${SWITCH_PARTITION_PARASITICS:-$signed/cca_radio/parasitics}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
targets=("$@")
if [ ${#targets[@]} -eq 0 ]; then
  targets=(zero slow fast)
fi
mkdir -p "$work"

plusargs=()
if [ -n "${SWITCH_CASE:-}" ]; then
  if [ ! -f "$SWITCH_CASE/plusargs" ]; then
    echo "SWITCH NETLIST FAIL: no plusargs file in $SWITCH_CASE"
    exit 2
  fi
  read -r -a plusargs < "$SWITCH_CASE/plusargs"
  echo "case $SWITCH_CASE: ${plusargs[*]}"
fi

for target in "${targets[@]}"; do
  case $target in
    zero|slow|fast|rtl) ;;
    *)
      echo "SWITCH NETLIST FAIL: no target $target (zero, slow, fast or rtl)"
      exit 2
      ;;
  esac
done
if [ "${targets[*]}" != rtl ]; then
  for file in "$top_netlist" "$partition_netlist"; do
    if [ ! -f "$file" ]; then
      echo "SWITCH NETLIST FAIL: no netlist $file"
      exit 1
    fi
  done
fi

# Kit cell models, read in place from the platform and renamed for LVT and
# SLVT as in the scan shift run. Timing checks are dropped, so a violation
# shows as a wrong value and not as an X. Without delays each flop output gets
# 10 ps, so that a clock pin behind more buffers than its neighbour never
# samples that neighbour's new value. With delays every path of a cell becomes
# one plain path, because Icarus takes neither the models' conditions nor
# their edges, and the SDF is cut to match.
cat > "$work/cells_zero.awk" <<'AWK'
/^`timescale/ { print "`timescale 1ns/1ps"; next }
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
cat > "$work/cells_sdf.awk" <<'AWK'
/^`timescale/ { print "`timescale 1ns/1ps"; next }
/^module / { delete seen }
/^[ \t]*specify/ { inside = 1; print; next }
/^[ \t]*endspecify/ { inside = 0; print; next }
/^[ \t]*wire delayed_[A-Za-z]+(, delayed_[A-Za-z]+)*;/ {
  print
  line = $0
  gsub(/wire|;|,/, " ", line)
  count = split(line, names, " ")
  for (i = 1; i <= count; i++) {
    source = names[i]
    sub(/^delayed_/, "", source)
    printf "\tassign %s = %s;\n", names[i], source
  }
  next
}
inside && /^[ \t]*if[ \t]*\(/ { next }
inside && /=>/ {
  line = $0
  sub(/^[ \t]*(ifnone[ \t]*)?\([ \t]*((posedge|negedge)[ \t]+)?/, "", line)
  split(line, parts, /[ \t]*=>[ \t]*\(?/)
  source = parts[1]
  target = parts[2]
  sub(/[^A-Za-z0-9_].*/, "", target)
  if (!((source, target) in seen)) {
    seen[source, target] = 1
    printf "\t\t(%s => %s) = 0;\n", source, target
  }
  next
}
inside && /^[ \t]*\$/ { next }
{ print }
AWK
for style in zero sdf; do
  for vt in R L SL; do
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/verilog/stdcell/asap7sc7p5t_$group.v" | awk -f "$work/cells_$style.awk"
    done
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/verilog/stdcell/empty.v"
  done > "$work/cells_$style.v"
  if [ "$(grep -c '^module' "$work/cells_$style.v")" -lt 600 ]; then
    echo "SWITCH NETLIST FAIL: the kit cell models in $kit/verilog/stdcell are incomplete"
    exit 2
  fi
done

# SDF of the whole hierarchy, each partition's SPEF under its instance
cat > "$work/write_sdf.tcl" <<'TCL'
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process $::env(SDF_PROCESS)
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$sram.lib
}
read_verilog $::env(SDF_PARTITION_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
link_design cca_top
read_spef $::env(SDF_TOP_SPEF)
foreach instance {u_radio0 u_radio1 u_radio2 u_radio3} {
  read_spef -path $instance $::env(SDF_PARTITION_SPEF)
}
report_parasitic_annotation
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]
write_sdf -no_timestamp -no_version -digits 4 $::env(SDF_OUT)
puts "SDF WRITTEN"
TCL

# The SDF for Icarus: one value a delay in ns (the corner's max at SS, its min
# at FF), since Icarus 13 misreads a TIMESCALE of 1ps; one path for each input
# and output, the slowest at SS and the fastest at FF over its COND variants,
# since the models have no conditions (OpenSTA gives an XNOR's arcs under COND
# alone); no timing checks and no SRAM cells. Icarus takes an escaped dot or
# bracket in an SDF name as hierarchy, so these become an underscore there and
# in copies of the netlists.
cat > "$work/sdf.awk" <<'AWK'
function pick(a, b) {
  if (a == "") return b
  if (b == "") return a
  return (PICK == "min") == (b + 0 < a + 0) ? b : a
}
function ns(text,    inner, values) {
  inner = text
  gsub(/[()]/, "", inner)
  if (inner == "") return ""
  split(inner, values, "::")
  if (values[2] == "") values[2] = values[1]
  if (values[1] == "") values[1] = values[2]
  return (PICK == "min" ? values[1] : values[2]) / 1000.0
}
function path(line,    fields, count, rest, key, number) {
  gsub(/\\[][.$]/, "_", line)
  sub(/^[ \t]*\(IOPATH[ \t]+/, "", line)
  split(line, fields, /[ \t]+/)
  key = fields[1] " " fields[2]
  if (!(key in rise)) order[++paths] = key
  rest = line
  number = 0
  while (match(rest, /\([-0-9.]*::[-0-9.]*\)|\(\)/)) {
    number++
    if (number == 1) rise[key] = pick(rise[key], ns(substr(rest, RSTART, RLENGTH)))
    if (number == 2) fall[key] = pick(fall[key], ns(substr(rest, RSTART, RLENGTH)))
    rest = substr(rest, RSTART + RLENGTH)
  }
}
function value(text) { return text == "" ? "()" : sprintf("(%.4f)", text) }
/^ \(TIMESCALE / { print " (TIMESCALE 1ns)"; next }
/^ \((VOLTAGE|PROCESS|TEMPERATURE) / { next }
/^ \(CELL$/ { cell = $0; skip_cell = 0; held = 1; next }
held && /CELLTYPE/ {
  held = 0
  if ($0 ~ /fake(ram|regfile)/) skip_cell = 1
  else { print cell; print }
  next
}
skip_cell { if ($0 ~ /^ \)$/) skip_cell = 0; next }
/^  \(TIMINGCHECK/ { in_check = 1; next }
in_check { if ($0 ~ /^  \)$/) in_check = 0; next }
/^    \(COND / { in_cond = 1; next }
in_cond { in_cond = 0; path($0); next }
/^    \(IOPATH / { path($0); next }
/^   \)$/ && paths > 0 {
  for (i = 1; i <= paths; i++) {
    split(order[i], ends, " ")
    print "    (IOPATH " ends[1] " " ends[2] " " value(rise[order[i]]) " " value(fall[order[i]]) ")"
  }
  delete rise
  delete fall
  delete order
  paths = 0
}
/\((INTERCONNECT|INSTANCE) / { gsub(/\\[][.$]/, "_") }
/\(INTERCONNECT / {
  line = $0
  sub(/ \([-0-9.]*::[-0-9.]*\).*| \(\).*/, "", line)
  print line " " value(ns($4)) " " value(ns($5)) ")"
  next
}
{ print }
AWK

# Wires: Icarus finds each end of an INTERCONNECT by a search through its
# scope, which on these netlists takes about 10 ms, and it cannot place a wire
# that crosses a partition's boundary or ends at a top port. So each wire is
# added to the paths of the cell input that it feeds, and a port's wire to
# the paths of the cell that drives it, which feeds only the port. A wire into
# an input without a path of its own (a flop's data and scan pins, an ICG's
# enables, the SRAM pins) is left out: the capture is then earlier than on the
# layout by that wire.
cat > "$work/fold.awk" <<'AWK'
function number(text) { gsub(/[()]/, "", text); return text + 0 }
FNR == NR {
  if ($1 == "(INTERCONNECT" && $3 !~ /\//) {
    out_rise[$2] = number($4)
    out_fall[$2] = number($5)
  } else if ($1 == "(INTERCONNECT") {
    rise[$3] = number($4)
    fall[$3] = number($5)
  }
  next
}
$1 == "(INTERCONNECT" { next }
$1 == "(INSTANCE" { instance = $2; sub(/\)$/, "", instance) }
$1 == "(IOPATH" {
  input = instance "/" $2
  output = instance "/" $3
  sub(/\)+$/, "", output)
  if ((input in rise) || (output in out_rise)) {
    printf "    (IOPATH %s %s (%.4f) (%.4f))\n", $2, $3, number($4) + rise[input] + out_rise[output],
      number($5) + fall[input] + out_fall[output]
    next
  }
}
{ print }
AWK

# Probes: in the flat netlist the output pins of the mux and scan mux cells,
# whose instance names the flow keeps; in the elaborated RTL the mux output net
probes() {
  echo '`timescale 1ns/1ps'
  if [ "$1" = rtl ]; then
    echo '`define PROBE_MUX dut.\u_clock_ctrl.u_clock_mux.clk_out '
  else
    echo '`define PROBE_MUX dut.\u_clock_ctrl/u_clock_mux/u_or .Y'
    echo '`define PROBE_CORE dut.\u_clock_ctrl/u_core_scan_mux/u_mux .Y'
    echo '`define PROBE_CFG dut.\u_clock_ctrl/u_cfg_scan_mux/u_mux .Y'
  fi
}

rename='s{\\(\S+)}{my $name = $1; $name =~ tr/.[]$/____/; "\\$name"}ge'
if [[ " ${targets[*]} " == *" slow "* || " ${targets[*]} " == *" fast "* ]]; then
  perl -pe "$rename" "$top_netlist" > "$work/sdf_top.v"
  perl -pe "$rename" "$partition_netlist" > "$work/sdf_partition.v"
fi

bench=(rtl/cca_pkg.sv tb/cca_tb_clock.sv tb/cca_tb_axi.sv tb/cca_tb_stream.sv tb/cca_tb_phase.sv
       tb/cca_switch_netlist_tb.sv)

# One run: build, SDF where asked, simulation and verdict into its own folder
run() {
  target=$1
  folder=$work/$target
  mkdir -p "$folder"
  rm -f "$folder/run.log" "$folder/verdict"
  start=$(date +%s)
  probes "$target" > "$folder/probes.v"
  options=()
  macros=(rtl/macros/*.v)
  run_args=("${plusargs[@]}")
  case $target in
    rtl)
      if ! yosys -q -p "read_verilog -lib rtl/macros/*.v; read_verilog -sv -lib tb/models/kit_cells.sv;
                         read_slang rtl/cca_pkg.sv $(ls rtl/cca_*.sv | grep -v cca_pkg.sv | tr '\n' ' ') --top cca_top;
                         hierarchy -top cca_top; bwmuxmap; write_verilog -noattr $folder/rtl_elaborated.v" \
          > "$folder/elaborate.log" 2>&1; then
        echo "SWITCH NETLIST FAIL on $target: the RTL does not elaborate (see $folder/elaborate.log)" > "$folder/verdict"
        return
      fi
      design=("$folder/rtl_elaborated.v" tb/models/kit_cells.sv)
      ;;
    zero)
      design=("$top_netlist" "$partition_netlist" "$work/cells_zero.v")
      ;;
    slow|fast)
      process=$([ "$target" = slow ] && echo SS || echo FF)
      for spef in "$top_parasitics/$process.spef" "$partition_parasitics/$process.spef"; do
        if [ ! -f "$spef" ]; then
          echo "SWITCH NETLIST FAIL on $target: no SPEF $spef" > "$folder/verdict"
          return
        fi
      done
      if ! SDF_PROCESS=$process SDF_TOP_NETLIST=$top_netlist SDF_PARTITION_NETLIST=$partition_netlist \
          SDF_TOP_SPEF=$top_parasitics/$process.spef SDF_PARTITION_SPEF=$partition_parasitics/$process.spef \
          SDF_OUT=$folder/sta.sdf FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
          sta -no_init -no_splash -threads 1 -exit "$work/write_sdf.tcl" > "$folder/sdf.log" 2>&1 \
          || ! grep -q "^SDF WRITTEN" "$folder/sdf.log"; then
        echo "SWITCH NETLIST FAIL on $target: OpenSTA wrote no SDF (see $folder/sdf.log)" > "$folder/verdict"
        return
      fi
      pick=$([ "$target" = slow ] && echo max || echo min)

      # The SRAM models read at the clock edge, which the tree's skew would
      # turn into a hold race, so their copies read after the clock-to-output
      # delay of their Liberty view.
      mkdir -p "$folder/macros"
      for model in rtl/macros/*.v; do
        name=$(basename "$model" .v)
        delay=$(awk -v type="\"$name\")" -v pick="$pick" '$1 == "(CELLTYPE" { on = ($2 == type) }
          on && $1 == "(IOPATH" { gsub(/[()]/, "", $4); split($4, values, "::");
                                  print (pick == "min" ? values[1] : values[2]) / 1000.0; exit }' "$folder/sta.sdf")
        if [ -z "$delay" ]; then
          echo "SWITCH NETLIST FAIL on $target: no delay for $name in $folder/sta.sdf" > "$folder/verdict"
          return
        fi
        sed -E "s/^([ \t]*)(rd_out|rdata_out) <= /\1\2 <= #$delay /" "$model" > "$folder/macros/$name.v"
      done
      macros=("$folder"/macros/*.v)

      awk -v PICK="$pick" -f "$work/sdf.awk" "$folder/sta.sdf" > "$folder/cut.sdf"
      awk -f "$work/fold.awk" "$folder/cut.sdf" "$folder/cut.sdf" > "$folder/sim.sdf"
      rm -f "$folder/sta.sdf" "$folder/cut.sdf"
      design=("$work/sdf_top.v" "$work/sdf_partition.v" "$work/cells_sdf.v")
      options=(-gspecify)
      run_args+=("+sdf=$folder/sim.sdf")
      ;;
  esac
  if ! iverilog -g2012 "${options[@]}" -o "$folder/switch.vvp" -s cca_switch_netlist_tb "$folder/probes.v" \
      "${bench[@]}" "${design[@]}" "${macros[@]}" > "$folder/build.log" 2>&1; then
    echo "SWITCH NETLIST FAIL on $target: the simulation does not build (see $folder/build.log)" > "$folder/verdict"
    return
  fi
  vvp -n "$folder/switch.vvp" "${run_args[@]}" > "$folder/run.log" 2>&1 || true
  minutes=$(( ($(date +%s) - start + 59) / 60 ))
  # Every delay of the SDF must find its place.
  sdf_errors=$(grep -ac "SDF ERROR\|VPI error" "$folder/run.log" || true)
  if [ "$sdf_errors" -gt 0 ]; then
    echo "SWITCH NETLIST FAIL on $target ($minutes min, $sdf_errors SDF errors in $folder/run.log)" > "$folder/verdict"
  elif [ ${#options[@]} -gt 0 ] && ! grep -q "^SDF .* annotated" "$folder/run.log"; then
    echo "SWITCH NETLIST FAIL on $target ($minutes min, the SDF was not annotated, see $folder/run.log)" \
      > "$folder/verdict"
  elif grep -q "^SWITCH CHECK PASS" "$folder/run.log" && ! grep -q "SWITCH FAIL" "$folder/run.log"; then
    echo "SWITCH NETLIST PASS on $target ($minutes min)" > "$folder/verdict"
  else
    echo "SWITCH NETLIST FAIL on $target ($minutes min, see $folder/run.log)" > "$folder/verdict"
  fi
}

pids=()
for target in "${targets[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run "$target" &
  pids+=($!)
done
wait

status=0
for target in "${targets[@]}"; do
  folder=$work/$target
  echo "== $target"
  if [ -f "$folder/run.log" ]; then
    { grep -E "SWITCH FAIL|^samples|shortest phase|worst completion|alone at|SDF .* annotated" "$folder/run.log" || true; } \
      | sed -n 1,60p
  fi
  verdict=$(cat "$folder/verdict" 2>/dev/null || echo "SWITCH NETLIST FAIL on $target: the run left no verdict")
  echo "$verdict"
  case $verdict in
    "SWITCH NETLIST PASS"*) ;;
    *) status=1 ;;
  esac
done
echo "SWITCH NETLIST $([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
