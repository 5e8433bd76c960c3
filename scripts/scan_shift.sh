#!/bin/bash
# Scan shift simulation through every chain of the partition's and the top's netlists
#
#   scripts/scan_shift.sh [radio] [top]
#
# SCAN_RADIO_NETLIST and SCAN_TOP_NETLIST name the netlists (the routed ones by
# default; the top's run links the partition's netlist into all four
# instances). SCAN_RADIO_LOG and SCAN_TOP_LOG name the placement logs whose
# chain reports the traced lengths must match; an empty value leaves that
# comparison out. SCAN_WORK sets the build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${SCAN_WORK:-$root/build/scan_shift}
results=$root/build/flow/results/asap7
logs=$root/build/flow/logs/asap7
radio_netlist=${SCAN_RADIO_NETLIST:-$results/cca_radio/eco/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-$results/cca_top/eco/6_final.v}
radio_log=${SCAN_RADIO_LOG-$logs/cca_radio/base/3_3_place_gp.log}
top_log=${SCAN_TOP_LOG-$logs/cca_top/base/3_3_place_gp.log}
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(radio top)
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
  echo "SCAN SHIFT FAIL: the kit cell models in $kit are incomplete"
  exit 2
fi

# Chain tracer: from each scan_out bit back through flops, buffers, inverters
# and partition instances to a scan_in bit.
cat > "$work/trace.tcl" <<'TCL'
lassign $argv library top table
set netlists [lrange $argv 3 end]
set failures 0

proc fail {message} {
  puts "SCAN FAIL $message"
  incr ::failures
}

# cell output pins
set outputs {}
set current ""
foreach statement [split [read [open $library]] ";"] {
  if {[regexp {module\s+(\w+)\s*\(} $statement -> cell]} {
    set current $cell
  }
  if {[regexp {^\s*output\s+([^;]*)$} $statement -> names]} {
    foreach pin [regexp -all -inline {\w+} $names] {
      dict set outputs $current $pin 1
    }
  }
}

proc bits {range name} {
  if {$range eq ""} { return [list $name] }
  regexp {\[(\d+):(\d+)\]} $range -> high low
  set result {}
  for {set i $low} {$i <= $high} {incr i} { lappend result "$name\[$i\]" }
  return $result
}

# netlist modules
set modules {}
foreach netlist $netlists {
  set module ""
  foreach statement [split [read [open $netlist]] ";"] {
    set statement [string trim [regsub {^\s*endmodule\s*} $statement ""]]
    if {$statement eq ""} continue
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> module]} {
      dict set modules $module ports {}
      set ::assigns($module) {}
      set ::instances($module) {}
      continue
    }
    if {[regexp {^(input|output)\s+(\[\d+:\d+\])?\s*(\S+)$} $statement -> direction range name]} {
      dict set modules $module ports $name [list $direction [bits $range $name]]
      continue
    }
    if {[regexp {^wire\s} $statement]} continue
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
      lappend ::assigns($module) [list $left $right]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name pins]} {
      fail "unparsed statement in $netlist: [string range $statement 0 100]"
      exit 1
    }
    set connections {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set value [lreverse [lmap item [split [string trim $value "{}"] ","] {string trim $item}]]
      }
      dict set connections $pin $value
    }
    lappend ::instances($module) [list $master $name $connections]
  }
}
if {![dict exists $modules $top]} {
  fail "no module $top in $netlists"
  exit 1
}

# The bits of a hierarchical pin, by port bit name
proc pin_bits {module pin value} {
  lassign [dict get $::modules $module ports $pin] direction port_bits
  if {[llength $port_bits] > 1 && [llength $value] == 1} {
    set value [lmap bit $port_bits {regsub {^[^\[]+} $bit $value}]
  }
  set result {}
  foreach bit $port_bits net $value {
    lappend result $bit $net
  }
  return [list $direction $result]
}

# drivers and storage of each module
set drivers {}
set storage {}
dict for {module body} $modules {
  set driven {}
  dict for {name port} [dict get $body ports] {
    lassign $port direction port_bits
    if {$direction eq "input"} {
      foreach bit $port_bits { dict set driven $bit [list port $bit] }
    }
  }
  foreach assign $::assigns($module) {
    lassign $assign left right
    dict set driven $left [list assign $right]
  }
  set flops {}
  foreach instance $::instances($module) {
    lassign $instance master name connections
    if {[dict exists $modules $master]} {
      dict for {pin value} $connections {
        lassign [pin_bits $master $pin $value] direction pairs
        if {$direction ne "output"} continue
        foreach {bit net} $pairs { dict set driven $net [list hier $name $master $bit $connections] }
      }
      lappend flops [list hier $name $master]
      continue
    }
    if {[dict exists $outputs $master]} {
      dict for {pin net} $connections {
        if {[dict exists $outputs $master $pin]} { dict set driven $net [list cell $name $master $pin $connections] }
      }
    }
    if {[regexp {^SDF} $master]} {
      lappend flops [list scan $name $master $connections]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend flops [list plain $name $master $connections]
    }
  }
  dict set drivers $module $driven
  dict set storage $module $flops
}

# One chain inside a module, from a net back to an input port bit
proc trace {module net} {
  set key [list $module $net]
  if {[info exists ::traced($key)]} { return $::traced($key) }
  set driven [dict get $::drivers $module]
  set members {}
  set inversions 0
  set steps 0
  while 1 {
    if {[incr steps] > 1000000} { return [list error "loop at $net in $module"] }
    if {![dict exists $driven $net]} { return [list error "net $net in $module has no driver"] }
    set driver [dict get $driven $net]
    switch [lindex $driver 0] {
      port {
        set result [list ok $members $inversions [lindex $driver 1]]
        break
      }
      assign {
        set net [lindex $driver 1]
      }
      cell {
        lassign $driver -> name master pin connections
        if {[regexp {^SDF} $master] && $pin eq "QN"} {
          lappend members $name
          incr inversions
          if {![dict exists $connections SI] || [dict get $connections SI] eq ""} {
            return [list error "scan flop $name in $module has no scan input"]
          }
          set net [dict get $connections SI]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set net [dict get $connections A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          incr inversions
          set net [dict get $connections A]
        } else {
          return [list error "net $net in $module is driven by $master $name"]
        }
      }
      hier {
        lassign $driver -> name master bit connections
        set inner [trace $master $bit]
        if {[lindex $inner 0] ne "ok"} { return $inner }
        lassign $inner -> inner_members inner_inversions start
        set members [concat $members [lmap member $inner_members {string cat $name/ $member}]]
        incr inversions $inner_inversions
        regexp {^([^\[]+)} $start -> port
        set net [dict get [lindex [pin_bits $master $port [dict get $connections $port]] 1] $start]
      }
    }
  }
  set ::traced($key) $result
  return $result
}

# The port that a clock pin's net comes from, through buffers only
proc clock_root {module net} {
  set driven [dict get $::drivers $module]
  for {set steps 0} {$steps < 1000} {incr steps} {
    if {![dict exists $driven $net]} { return "" }
    set driver [dict get $driven $net]
    switch [lindex $driver 0] {
      port { return [regsub {\[.*} [lindex $driver 1] ""] }
      assign { set net [lindex $driver 1] }
      cell {
        lassign $driver -> name master pin connections
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
        set net [dict get $connections A]
      }
      default { return "" }
    }
  }
  return ""
}

# chains
set chain_of {}
set lines {}
lassign [dict get $modules $top ports scan_out] -> out_bits
foreach bit $out_bits {
  regexp {\[(\d+)\]} $bit -> index
  set result [trace $top $bit]
  if {[lindex $result 0] ne "ok"} {
    fail "chain $index: [lindex $result 1]"
    continue
  }
  lassign $result -> members inversions start
  if {$start ne "scan_in\[$index\]"} {
    fail "chain $index starts at $start, not at scan_in\[$index\]"
  }
  if {[llength $members] == 0} {
    fail "chain $index has no flop"
  }
  foreach member $members {
    if {[dict exists $chain_of $member]} {
      fail "flop $member is on chains [dict get $chain_of $member] and $index"
    }
    dict lappend chain_of $member $index
  }
  puts [format "chain %2d: %5d flops, %5d inversions, from %s" $index [llength $members] $inversions $start]
  lappend lines "$index [llength $members] [expr {$inversions % 2}]"
  set length($index) [llength $members]
}

# every flop of the hierarchy, with its off-chain reason
set off_reasons {}
proc visit {module prefix} {
  foreach flop [dict get $::storage $module] {
    lassign $flop kind name master connections
    set path $prefix$name
    switch $kind {
      hier { visit $master $path/ ; continue }
      scan {
        incr ::scan_flops
        if {![dict exists $::chain_of $path]} {
          if {[incr ::unchained] <= 10} { fail "scan flop $path is on no chain" }
        }
      }
      plain {
        set clock [clock_root $module [dict get $connections CLK]]
        if {[regexp {^DFFASR} $master]} {
          set reason "asynchronous set or reset"
        } elseif {$clock in {clk_fast clk_eco} && $prefix eq ""} {
          set reason "on $clock"
        } elseif {[regexp {/meta(\[\d+\])?\$} $name]} {
          set reason "synchronizer first stage"
        } elseif {[string match spare_* $name] && $clock eq ""} {
          set reason "spare, clock tied off"
        } else {
          fail "flop $path ($master, clock from [expr {$clock eq {} ? {logic} : $clock}]) is on no chain"
          continue
        }
        dict incr ::off_reasons $reason
      }
    }
  }
}
set scan_flops 0
set unchained 0
visit $top ""
if {$unchained > 10} { fail "[expr {$unchained - 10}] more scan flops are on no chain" }
puts "$scan_flops scan flops, [dict size $chain_of] on chains"
dict for {reason count} $off_reasons {
  puts "$count flops off the chains: $reason"
}

# the flow's own chain reports, where given
foreach report [expr {[info exists ::env(SCAN_FLOW_REPORTS)] ? $::env(SCAN_FLOW_REPORTS) : {}}] {
  lassign [split $report =] offset log
  if {![file exists $log]} {
    fail "no flow log $log"
    continue
  }
  foreach {-> chain count} [regexp -all -inline {FLW-0912\] Scan chain (\d+): (\d+) flops} [read [open $log]]] {
    set index [expr {$chain + $offset}]
    if {![info exists length($index)]} {
      fail "chain $index, which the flow reports as its chain $chain with $count flops, does not trace"
    } elseif {$length($index) != $count} {
      fail "chain $index has $length($index) flops, the flow reported $count"
    }
  }
}

set file [open $table w]
puts $file [join $lines "\n"]
close $file
if {$failures > 0} {
  puts "SCAN CHAINS FAIL: $failures faults"
  exit 1
}
puts "SCAN CHAINS PASS: [llength $lines] chains"
TCL

status=0
for level in "${levels[@]}"; do
  case $level in
    radio)
      netlists=("$radio_netlist")
      top=cca_radio
      reports=()
      [ -n "$radio_log" ] && reports=("0=$radio_log")
      defines=()
      ;;
    top)
      netlists=("$top_netlist" "$radio_netlist")
      top=cca_top
      reports=()
      [ -n "$top_log" ] && reports+=("0=$top_log")
      if [ -n "$radio_log" ]; then
        for radio in 0 1 2 3; do
          reports+=("$((4 * radio))=$radio_log")
        done
      fi
      defines=(-DSCAN_TOP)
      ;;
    *)
      echo "SCAN SHIFT FAIL: no level $level (radio or top)"
      exit 2
      ;;
  esac
  for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
      echo "SCAN SHIFT FAIL on $level: no netlist $netlist"
      status=1
      continue 2
    fi
  done
  echo "== $level: ${netlists[*]}"
  [ ${#reports[@]} -eq 0 ] && echo "no flow chain report given, lengths are not compared with one"

  table=$work/chains_$level.txt
  if ! SCAN_FLOW_REPORTS="${reports[*]}" tclsh "$work/trace.tcl" "$cells" "$top" "$table" "${netlists[@]}" \
      > "$work/trace_$level.log" 2>&1; then
    cat "$work/trace_$level.log"
    echo "SCAN SHIFT FAIL on $level: the chains do not trace (see $work/trace_$level.log)"
    status=1
    continue
  fi
  cat "$work/trace_$level.log"

  macros=()
  [ "$level" = top ] && macros=(rtl/macros/*.v)
  if ! iverilog -g2012 "${defines[@]}" -o "$work/scan_$level.vvp" -s cca_scan_tb tb/cca_scan_tb.sv \
      "${netlists[@]}" "${macros[@]}" "$cells" > "$work/build_$level.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/build_$level.log" | head -5
    echo "SCAN SHIFT FAIL on $level: the simulation does not build (see $work/build_$level.log)"
    status=1
    continue
  fi
  vvp -n "$work/scan_$level.vvp" "+chains=$table" > "$work/run_$level.log" 2>&1 || true
  grep -E "^chain|SCAN" "$work/run_$level.log" || true
  if grep -q "^SCAN SHIFT PASS" "$work/run_$level.log" && ! grep -q "SCAN FAIL" "$work/run_$level.log"; then
    echo "SCAN SHIFT PASS on $level"
  else
    echo "SCAN SHIFT FAIL on $level (see $work/run_$level.log)"
    status=1
  fi
done
exit $status
