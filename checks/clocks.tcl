source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set register_file $::env(REGISTER_FILE)
set matching_limit 30.0
set report [open $::env(REPORT) w]
set failures 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc fail {text} {
  global failures
  say "FAIL  $text"
  incr failures
}

# libraries of one corner
# The dated files are the kit's own set and leave out its fake flop copies.
set tag [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach vt $vt_list {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[0-4\]*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_def $::env(CLOCK_DEF)

# constraints and clock path limits
# The timer has no query for a clock path slew limit, so set_max_transition
# is wrapped to note each one as the constraints are read.
set clock_path_limits {}
rename set_max_transition original_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq ""} {
        set value $word
      } else {
        set objects $word
      }
    }
    foreach clock $objects {
      lappend ::clock_path_limits [get_name $clock] $value
    }
  }
  original_set_max_transition {*}$args
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_SPEF) ne "" && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF"
}

say "design      $::env(CLOCK_DEF)"
say "corner      $corner ($tag), mode $mode, parasitics $parasitics"
with_output_to_variable latency_text {report_clock_latency -digits 1}
with_output_to_variable skew_text {report_clock_skew -setup -digits 1}

# clock tree pins
proc tree_pins {clock} {
  set pins {}
  set buffers 0
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    lappend queue [get_nets [[$bterm getNet] getName]]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
      if {$buffer || [get_property $cell is_clock_gate]} {
        incr buffers $buffer
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
  return [list $buffers $pins]
}

# Arrivals are taken midway between early and late, which the derates of
# the constraints pull apart. A pin that no clock edge reaches gives none.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# insertion delay and skew
say ""
say "clock      sinks    buffers  insertion min   mean    max ps   skew ps"
set sinks [dict create]
set remarks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [tree_pins $clock] buffers pins
  dict set sinks $name [all_registers -clock $name -clock_pins -edge_triggered]
  set arrivals {}
  set missing 0
  foreach pin [dict get $sinks $name] {
    set value [arrival $pin]
    if {$value eq ""} {
      incr missing
    } else {
      lappend arrivals $value
    }
  }
  if {$buffers == 0} {
    lappend remarks fail "$name has no clock tree"
  }
  if {$missing && $mode eq "func"} {
    lappend remarks fail "$name reaches $missing of [llength [dict get $sinks $name]] registers with no arrival"
  } elseif {$missing} {
    lappend remarks say "note  $name reaches $missing registers with no arrival, since the timer stops it at the gates with scan_en at 1"
  }
  if {![llength $arrivals]} {
    lappend remarks fail "$name reaches no register"
    continue
  }
  lassign [spread $arrivals] low mean high
  say [format "%-9s %6d %10d %12.1f %7.1f %7.1f %9.1f" $name [llength $arrivals] $buffers $low $mean $high [expr {$high - $low}]]
}
foreach {kind text} $remarks {
  $kind $text
}

# register file against its clk neighbours
if {$mode eq "func"} {
  set file_pins {}
  foreach pin [dict get $sinks cfg_clk] {
    if {[string match $register_file [get_full_name [get_cells -of_objects $pin]]]} {
      lappend file_pins $pin
    }
  }
  set partners [dict create]
  foreach {from to} {cfg_clk clk clk cfg_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 50]
    foreach end $ends {
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        continue
      }
      set start [get_cells -of_objects $start_pin]
      set finish [get_cells -of_objects $end_pin]
      set own $start
      set partner $finish
      if {$from eq "clk"} {
        set own $finish
        set partner $start
      }
      set partner_name [get_full_name $partner]
      if {[string match $register_file [get_full_name $own]] && ![string match $register_file $partner_name]} {
        dict set partners $partner_name [get_pins -of_objects $partner -filter "is_clock == 1"]
      }
    }
  }
  if {![llength $file_pins] || ![dict size $partners]} {
    fail "no register file flops ($register_file) on cfg_clk with clk flops beside them"
  } else {
    set file_arrivals {}
    foreach pin $file_pins {
      lappend file_arrivals {*}[arrival $pin]
    }
    set partner_arrivals {}
    foreach pin [concat {*}[dict values $partners]] {
      lappend partner_arrivals {*}[arrival $pin]
    }
    lassign [spread $file_arrivals] file_low file_mean file_high
    lassign [spread $partner_arrivals] partner_low partner_mean partner_high
    set difference [expr {$file_mean - $partner_mean}]
    say ""
    say [format "cfg_clk at %d register file flops   %.1f to %.1f ps, mean %.1f ps" [llength $file_pins] $file_low $file_high $file_mean]
    say [format "clk at %d flops beside them        %.1f to %.1f ps, mean %.1f ps" [dict size $partners] $partner_low $partner_high $partner_mean]
    if {abs($difference) > $matching_limit} {
      fail [format "insertion of cfg_clk against clk %+.1f ps, at most %.0f ps" $difference $matching_limit]
    } else {
      say [format "pass  insertion of cfg_clk against clk %+.1f ps, at most %.0f ps" $difference $matching_limit]
    }
  }
}

# clock path slew
say ""
if {![llength $clock_path_limits]} {
  say "pass  no clock path slew limit (set_max_transition -clock_path) in $::env(SDC)"
} else {
  foreach {name limit} $clock_path_limits {
    lassign [tree_pins [get_clocks $name]] buffers pins
    set worst 0.0
    set over 0
    set unmeasured 0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew > 1e9} {
        incr unmeasured
        continue
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          say [format "      %-60s %.1f ps" [get_full_name $pin] $slew]
        }
      }
    }
    if {$unmeasured} {
      fail "$name clock path slew not measured at $unmeasured of [llength $pins] pins"
    }
    if {$over} {
      fail [format "%s clock path slew over %s ps at %d of %d pins, worst %.1f ps" $name $limit $over [llength $pins] $worst]
    } else {
      say [format "pass  %s clock path slew at %d pins at most %.1f ps, limit %s ps" $name [llength $pins] $worst $limit]
    }
  }
}

puts $report ""
puts $report $latency_text
puts $report $skew_text
close $report
if {$failures} {
  exit 1
}
