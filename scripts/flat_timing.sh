#!/bin/bash
# Flat timing of cca_top with its four partitions, in every mode at both corners
#
#   scripts/flat_timing.sh              on the signed-off layouts of both levels
#   scripts/flat_timing.sh --develop    on netlists and placement estimates from the flow's databases, always FAIL
#
# The layouts are build/signoff/NAME/layout/final.v (else the flow's 6_final.v) with
# build/signoff/NAME/parasitics/SS.spef and FF.spef. FLAT_TOP_NETLIST, FLAT_PARTITION_NETLIST,
# FLAT_TOP_PARASITICS and FLAT_PARTITION_PARASITICS (folders of CORNER.spef) replace them.
# The constraints are the top's hand-off SDCs of the same layout, build/views/cca_top/cca_top_MODE.sdc
# (make views), whose port budgets name the top's own reference registers; FLAT_SDC_DIR replaces the
# folder. On development inputs they are constraints/cca_top_MODE.sdc.
# FLAT_MODES and FLAT_CORNERS pick sessions. FLAT_JOBS runs that many at once, sharing 4 threads,
# and each session can take 3 GB on placement estimates.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${FLAT_WORK:-$root/build/timing}
modes=${FLAT_MODES:-F E shift}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-1}
threads=$(( jobs > 4 ? 1 : 4 / jobs ))
results=$root/build/flow/results/asap7
mkdir -p "$work"

develop=0
if [ "${1:-}" = --develop ]; then
  develop=1
fi

# Sign-off names its SPEF by the kit's corner (SS, FF), the development
# inputs by the flow's (slow, fast).
spef_name() {
  if [ $develop = 1 ]; then
    echo "$1.spef"
  else
    case $1 in slow) echo SS.spef ;; fast) echo FF.spef ;; *) echo "$1.spef" ;; esac
  fi
}

# layouts
netlist_of() {
  if [ -f "build/signoff/$1/layout/final.v" ]; then
    echo "$root/build/signoff/$1/layout/final.v"
  else
    echo "$results/$1/eco/6_final.v"
  fi
}
top_netlist=$(netlist_of cca_top)
partition_netlist=$(netlist_of cca_radio)
top_parasitics=$root/build/signoff/cca_top/parasitics
partition_parasitics=$root/build/signoff/cca_radio/parasitics

# Development inputs: each level's netlist from its latest placed or clock-tree
# database, and wire estimates from placement, the same for both corners. They
# are written again only when the database changes.
if [ $develop = 1 ]; then
  cat > "$work/develop.tcl" <<'EOF'
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*] { read_liberty $library }
read_db $::env(DEVELOP_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(DEVELOP_OUT)/netlist.v
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(DEVELOP_RC)
estimate_parasitics -placement -spef_file $::env(DEVELOP_OUT)/slow.spef
EOF
  for level in cca_radio cca_top; do
    odb=""
    for stage in 4_1_cts 3_place; do
      if [ -f "$results/$level/base/$stage.odb" ]; then
        odb=$results/$level/base/$stage.odb
        break
      fi
    done
    if [ -z "$odb" ]; then
      echo "MISSING a placed database of $level under $results/$level/base"
      echo "FLAT_TIMING FAIL"
      exit 1
    fi
    out=$work/develop/$level
    mkdir -p "$out"
    echo "NOTE development inputs of $level from $odb"
    if [ ! -f "$out/slow.spef" ] || [ "$odb" -nt "$out/slow.spef" ] || [ "$(cat "$out/source" 2>/dev/null)" != "$odb" ]; then
      rm -f "$out/netlist.v" "$out/slow.spef" "$out/source"
      if ! DEVELOP_ODB=$odb DEVELOP_OUT=$out DEVELOP_RC=$root/flow/$level/setup.tcl \
          openroad -no_init -no_splash -threads 2 -exit "$work/develop.tcl" > "$out/write.log" 2>&1; then
        echo "MISSING development inputs of $level, see $out/write.log"
        echo "FLAT_TIMING FAIL"
        exit 1
      fi
      ln -sf slow.spef "$out/fast.spef"
      echo "$odb" > "$out/source"
    fi
  done
  top_netlist=$work/develop/cca_top/netlist.v
  partition_netlist=$work/develop/cca_radio/netlist.v
  top_parasitics=$work/develop/cca_top
  partition_parasitics=$work/develop/cca_radio
fi

top_netlist=${FLAT_TOP_NETLIST:-$top_netlist}
partition_netlist=${FLAT_PARTITION_NETLIST:-$partition_netlist}
top_parasitics=${FLAT_TOP_PARASITICS:-$top_parasitics}
partition_parasitics=${FLAT_PARTITION_PARASITICS:-$partition_parasitics}
if [ $develop = 1 ]; then
  sdc_dir=${FLAT_SDC_DIR:-$root/constraints}
else
  sdc_dir=${FLAT_SDC_DIR:-$root/build/views/cca_top}
fi

# sessions
session() {
  mode=$1
  corner=$2
  reports=$work/$mode.$corner
  mkdir -p "$reports"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_DEVELOP=$develop FLAT_REPORTS=$reports FLAT_SDC=$sdc_dir/cca_top_$mode.sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
    FLAT_TOP_SPEF=$top_parasitics/$(spef_name $corner) FLAT_PARTITION_SPEF=$partition_parasitics/$(spef_name $corner) \
    sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" > "$reports/flat.log" 2>&1 || true
}
export -f session spef_name
export root work develop threads sdc_dir top_netlist partition_netlist top_parasitics partition_parasitics

for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -L 1 bash -c 'session "$0" "$1"'

# Every session must end, and every figure that its mode and corner call for must be there.
expected() {
  mode=$1
  corner=$2
  names="setup_wns setup_tns hold_wns hold_tns core_clk_out_offset cfg_clk_out_offset"
  if [ "$mode" != shift ]; then
    names="$names mac_setup_slack mac_hold_slack axi_setup_slack axi_hold_slack"
    names="$names core_clk_insertion core_clk_skew cfg_clk_insertion"
    for radio in 0 1 2 3; do
      names="$names core_clk_u_radio${radio}_skew rx_clk${radio}_insertion"
    done
  fi
  if [ "$mode" = F ] && [ "$corner" = slow ]; then
    names="$names acs_from_setup_slack acs_to_setup_slack acs_loop_setup_slack"
  fi
  for name in $names; do
    echo "${name}_${mode}_${corner}_ps"
  done
}

summary=$work/flat_timing.txt
verdict=PASS
: > "$summary"
for mode in $modes; do
  for corner in $corners; do
    log=$work/$mode.$corner/flat.log
    grep -E '^(NOTE|PATH|FIGURE|REPORT|MISSING|SESSION) ' "$log" >> "$summary" || true
    if ! grep -q "^SESSION $mode $corner PASS$" "$log"; then
      verdict=FAIL
    fi
    if ! grep -q "^SESSION $mode $corner " "$log"; then
      echo "MISSING the end of session $mode $corner, see $log" >> "$summary"
    fi
    absent=""
    for name in $(expected "$mode" "$corner"); do
      if ! grep -qE "^(FIGURE|REPORT) $name " "$log"; then
        absent="$absent $name"
      fi
    done
    if [ -n "$absent" ]; then
      echo "MISSING $(wc -w <<< "$absent") figures of session $mode $corner:$absent" >> "$summary"
      verdict=FAIL
    fi
  done
done
echo "FLAT_TIMING $verdict" >> "$summary"
cat "$summary"
[ $verdict = PASS ]
