# Liberty of one corner for the hand-off sessions
# Every session loads one corner: with several loaded, OpenSTA gives the
# fast corner's late paths the slow delays.
# The kit's cells are read first, so that the session works in their
# picoseconds and femtofarads, the units of the constraints. VIEW_MACRO_LIBS
# names the SRAM and partition models, with CORNER for the corner's name.
proc read_view_libraries {corner} {
  set kit [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  set macros [string map [list CORNER $corner] $::env(VIEW_MACRO_LIBS)]
  foreach file [concat $::env($kit) $macros] {
    read_liberty $file
  }
}

# worst slack and total negative slack of setup and hold
proc write_slacks {corner file} {
  set out [open $file w]
  foreach side {max min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    puts $out [format "%s %s worst %.3f total %.3f" $corner $side $worst $total]
  }
  close $out
}
