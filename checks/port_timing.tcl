source [file join [file dirname [info script]] .. flow backend.tcl]
set corner $::env(CORNER)
set report $::env(REPORT)

read_corners [list $corner]
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# One figure a port, clock and kind, in the timing model's terms: setup
# and hold at the port against the clock edge at the clock pin, without
# the clock uncertainty, and clock-to-output from that edge.
proc path_text {args} {
  with_output_to_variable text {report_checks {*}$args -format full_clock_expanded -digits 3}
  if {[string match "*No paths found*" $text]} {
    return ""
  }
  return $text
}

proc port {name} {
  set found [get_ports -quiet $name]
  if {[llength $found] != 1} {
    error "no port $name"
  }
  return $found
}

proc field {text pattern what {group 1}} {
  set found [regexp -line -inline $pattern $text]
  if {![llength $found]} {
    error "no $what in the path report"
  }
  return [lindex $found $group]
}

set number {(-?[0-9]+\.[0-9]+)}
set out [open $report w]
puts $out "corner $corner"

# inputs
# With an input delay on the port, the port's arrival stands in the
# line of the external delay, and the capture edge in the last clock line.
foreach name $::env(INPUTS) {
  set port [port $name]
  set found {setup 0 hold 0}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {kind delay} {setup max hold min} {
      set text [path_text -from $port -to $clock -path_delay $delay]
      if {$text eq ""} {
        continue
      }
      dict incr found $kind
      set at_port [field $text "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+input external delay" "input delay" 2]
      set edges [regexp -all -inline -line "^\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" $text]
      if {[llength $edges] < 6} {
        error "no capture edge for $name"
      }
      set edge [lindex $edges end]
      set uncertainty [field $text "^\\s*$number\\s+$number\\s+clock uncertainty" "clock uncertainty"]
      set slack [field $text "^\\s*$number\\s+slack" "slack"]
      if {$kind eq "setup"} {
        set value [expr {$edge - $slack - $at_port + $uncertainty}]
      } else {
        set value [expr {$at_port - $slack - $uncertainty - $edge}]
      }
      puts $out [format "%-22s %-7s %-5s %9.3f" $name $clock_name $kind $value]
    }
  }
  dict for {kind count} $found {
    if {!$count} {
      error "no $kind path from $name"
    }
  }
}

# outputs
# The model's clock-to-output carries no derate, which the top applies to
# the block's arcs as to any cell, so the derates are taken off here.
unset_timing_derate
foreach name $::env(OUTPUTS) {
  set port [port $name]
  set found {late 0 early 0}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {kind delay} {late max early min} {
      set text [path_text -from $clock -to $port -path_delay $delay]
      if {$text eq ""} {
        continue
      }
      dict incr found $kind
      set launch [field $text "^\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" "launch edge" 2]
      set arrival [field $text "^\\s*$number\\s+data arrival time" "data arrival"]
      puts $out [format "%-22s %-7s %-5s %9.3f" $name $clock_name $kind [expr {$arrival - $launch}]]
    }
  }
  dict for {kind count} $found {
    if {!$count} {
      error "no $kind path to $name"
    }
  }
}
close $out
puts [read [open $report]]
