source [file join [file dirname [info script]] common.tcl]

# Hold needs 10 ps in hand at sign-off, because the SoC's flat timing of two
# copies reads a few picoseconds worse than the block alone. Sign-off's own
# extraction read hold 1.7 ps below the flow's at FF, so the flow repairs to
# 12 ps.
set hold_margin 12

# Setup repair aims for this slack in ps, and hold repair keeps this much
# setup slack on the paths it pads.
set setup_margin 20
set hold_setup_guard 50

# The corners are named slow (SS) and fast (FF). Setup is repaired at SS
# and hold at both, in one session. The dated files are the platform's own
# set and leave out its newer and fake copies.
proc read_corners {corners} {
  global vt_list platform_dir macro_libs
  read_libraries ""
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_list {
      foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[0-4\]*.lib*]] {
        read_liberty {*}$options $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty {*}$options $lib
    }
  }
}

proc is_macro {cell} {
  return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

# The timer's arrival at a pin, midway between early and late as sign-off
# takes it, for the rising edge of the clock.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {![is_macro $cell]} {
      dict set found [get_full_name $cell] [arrival $pin $corner]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Port registers are those joined to a port through buffers alone. The scan
# enable is left out, since its buffer tree reaches every flop and sign-off
# holds it constant in each mode.
proc port_registers {} {
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set found {}
  set queue {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk cfg_clk scan_en}} {
      lappend queue [get_nets -of_objects $port]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $data_pins [get_full_name $pin]]} {
        dict set found [get_full_name $cell] 1
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  foreach port [all_outputs] {
    set net [get_nets -of_objects $port]
    while {[llength $net]} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set net {}
      if {![llength $driver]} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_sequential]} {
        dict set found [get_full_name $cell] 1
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      }
    }
  }
  return $found
}

# One line a clock and corner, against the port register limit of 5 % of
# the period, then slack and the threshold voltage mix.
proc stage_summary {file stage {corners {slow fast}}} {
  set ports [port_registers]
  set out [open $file a]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set times [register_arrivals $clock $corner]
      set average [mean [dict values $times]]
      set port_off 0.0
      dict for {cell time} $times {
        if {[dict exists $ports $cell]} {
          set port_off [expr {max($port_off, abs($time - $average))}]
        }
      }
      puts $out [format "%-7s %-5s %-8s registers %5d  mean %6.1f  min %6.1f  max %6.1f  port registers off by %5.1f (limit %.1f) ps" \
        $stage $corner $name [dict size $times] $average [tcl::mathfunc::min {*}[dict values $times]] \
        [tcl::mathfunc::max {*}[dict values $times]] $port_off [expr {0.05 * [get_property $clock period]}]]
      set leads {}
      foreach cell [get_cells -filter "is_memory == 1 || is_macro == 1" *] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
          set clocks [get_property $pin clocks]
          if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $name} {
            lappend leads [expr {$average - [arrival $pin $corner]}]
          }
        }
      }
      if {[llength $leads]} {
        puts $out [format "%-7s %-5s %-8s macro clock pins %3d  ahead of the mean by %5.1f to %5.1f ps" \
          $stage $corner $name [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      }
    }
    set scene [sta::find_scene $corner]
    puts $out [format "%-7s %-5s setup wns %7.1f  tns %9.1f ps   hold wns %7.1f  tns %9.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set slew 0.0
  foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "is_memory == 1 || is_macro == 1" *] -filter "is_clock == 1"]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $out [format "%-7s clock pin slew at most %.1f ps, at the slower corner" $stage $slew]
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [expr {100.0 * [dict get $counts SL] / $total}]
  puts $out [format "%-7s cells %d  RVT %.1f %%  LVT %.1f %%  SLVT %.1f %%%s" $stage $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    $slvt [expr {$slvt > 32.0 ? ", over the limit of 32 %" : ""}]]
  close $out
}

# The router's report holds one entry a violation.
proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# SLVT is offered only to the setup repair that LVT and RVT leave, and then
# only for the cells of failing paths.
proc repair_setup {} {
  global place_dont_use setup_margin
  repair_timing -setup -setup_margin $setup_margin
  if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [lsearch -all -inline -not $place_dont_use *_SL]
    repair_timing -setup -setup_margin $setup_margin -few_cells
  }
}

# Hold repair keeps this much setup slack on the paths it pads, so that it
# puts no buffer on a path near its setup limit; the clock or sizing must
# meet hold there.
proc repair_hold {} {
  global hold_margin hold_setup_guard
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
}
