#!/bin/bash
# Copies a cca_top netlist with a chain of delay cells between the rx_clk2 net and u_radio2
#
#   tests/cases/flat_timing_slow_rx_clock/delay_rx_clock.sh TOP.v OUT.v [STAGES]
set -euo pipefail

netlist=$1
output=$2
stages=${3:-8}

awk -v stages="$stages" '
  /^ *cca_radio u_radio2 \(/ {
    inside = 1
  }
  inside && /\.rx_clk\(/ {
    source = $0
    sub(/.*\.rx_clk\(/, "", source)
    sub(/\).*/, "", source)
    sub(/\.rx_clk\([^)]*\)/, ".rx_clk(rx_clk2_delay" stages ")")
    found = 1
  }
  inside && /\);/ {
    inside = 0
  }
  /^endmodule/ && found {
    for (stage = 1; stage <= stages; stage++) {
      print " wire rx_clk2_delay" stage ";"
    }
    input = source
    for (stage = 1; stage <= stages; stage++) {
      print " HB4xp67_ASAP7_75t_R rx_clk2_delay_cell" stage " (.A(" input "), .Y(rx_clk2_delay" stage "));"
      input = "rx_clk2_delay" stage
    }
  }
  { print }
  END {
    if (!found) {
      print "no rx_clk connection of u_radio2 in the netlist" > "/dev/stderr"
      exit 1
    }
  }
' "$netlist" > "$output"
