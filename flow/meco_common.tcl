source [file join [file dirname [info script]] backend.tcl]

# metal-only change: the layers that it may route on, and the spacing of
# its nets as a share of the usual
set meco_layers M2-M5
set meco_spacing *2

# Clock arrival at each sink of the given leaf nets, and the hold slack of
# the register that it clocks, one line a sink.
proc leaf_report {file nets} {
  set out [open $file w]
  puts $out [format "%-20s %-50s %9s %9s %9s" leaf sink ss_ps ff_ps ff_hold_ps]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [[$iterm getInst] getName]
      set pin [get_pins "$inst/[[$iterm getMTerm] getName]"]
      set data [get_pins -quiet "$inst/D"]
      set hold [expr {$data eq "" ? "-" : [format %.1f [get_property $data slack_min]]}]
      puts $out [format "%-20s %-50s %9.1f %9.1f %9s" $name $inst [arrival $pin slow] [arrival $pin fast] $hold]
    }
  }
  close $out
}
