source [file join [file dirname [info script]] backend.tcl]

# common.tcl asks for eight threads, and report runs keep to four
set_thread_count 4

set corner $::env(CORNER)
set database $::env(DATABASE)
set parasitics $::env(SPEF)
set constraints $::env(FUNC_SDC)
foreach file [list $database $parasitics $constraints] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# one corner a session
# With several corners loaded, latencies of one corner leak into another, so
# each corner is measured in a session of its own.
read_corners [list $corner]
read_db $database
set ::clock_tree_built 1

# func.sdc holds scan_en at 0 only when this is set, as sign-off does
set ::env(SIGNOFF_MODE) func
read_spef $parasitics
if {[read_constraints $constraints]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]

# clock network
# Buffers, inverters and clock gates make up the tree. Any other pin that
# the network reaches must be a register or macro clock pin, so that no
# sink goes uncounted.
proc clock_network {clock} {
  set tree {}
  set sinks {}
  set queue [list [list [get_nets -of_objects [get_ports $clock]] ungated]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net branch
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $cell is_clock_gate]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          error "$clock reaches [get_full_name $pin] of a clock gate"
        }
        dict set tree $name [list gate $name]
        lappend queue [list [get_nets -of_objects $output] $name]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind [expr {[get_property $cell is_buffer] ? "buffer" : "inverter"}]
        dict set tree $name [list $kind $branch]
        lappend queue [list [get_nets -of_objects $output] $branch]
      } elseif {[is_macro $cell] && [get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] [list "macro pins" $branch $name]
      } elseif {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] [list registers $branch $name]
      } else {
        error "$clock reaches [get_full_name $pin], which is neither a tree cell nor a clock pin"
      }
    }
  }
  return [list $tree $sinks]
}

set report [open $::env(REPORT) w]
puts $report "database    $database"
puts $report "parasitics  $parasitics"
puts $report "corner      $corner ([dict get {slow SS fast FF typical TT} $corner]), mode func (scan_en 0), propagated clocks"

# power at TT
if {$corner eq "typical"} {
  proc instance_power {names} {
    with_output_to_variable text {report_power -instances [get_cells $names] -digits 6}
    set found {}
    foreach line [split $text "\n"] {
      if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        dict set found [lindex $line 4] [lrange $line 0 3]
      }
    }
    if {[dict size $found] != [llength $names]} {
      error "power read for [dict size $found] of [llength $names] instances"
    }
    return $found
  }

  proc clock_group {} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
      error "no Clock group in report_power"
    }
    return $total
  }

  # The timer derives a gated clock's activity from the gate's enable, so
  # each gate output is set to toggle on every edge, as with the gate open.
  foreach clock [all_clocks] {
    set toggles [lindex [get_property [get_ports [get_name $clock]] activity] 0]
    lassign [clock_network [get_name $clock]] tree sinks
    dict for {name entry} $tree {
      if {[lindex $entry 0] eq "gate"} {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set_power_activity -pins $output -activity 2 -duty 0.5 -clock [get_name $clock]
        set set_toggles [lindex [get_property $output activity] 0]
        if {abs($set_toggles - $toggles) > 1e-3 * $toggles} {
          error "$name output toggles at $set_toggles a second against $toggles at the clock port"
        }
      }
    }
  }

  puts $report ""
  puts $report "Every clock net toggles on both edges of its clock, with every gate open. Data inputs are"
  puts $report "set to an activity of 0.1 and then 0.3 to show that the clock figures do not follow them."
  puts $report "A tree cell's power includes the switching of the net it drives, sink pins included. Gate"
  puts $report "cells are counted with their gated branch. The internal power of register and macro clock"
  puts $report "pins is not part of these figures."
  puts $report ""
  puts $report [format "%-8s %8s %9s %6s   %-12s %11s %9s %9s" clock buffers inverters gates activity "ungated mW" "gated mW" "total mW"]
  set sums {}
  foreach activity {0.1 0.3} {
    set_power_activity -input -activity $activity
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      lassign [clock_network $clock] tree sinks
      set counts {buffer 0 inverter 0 gate 0}
      set names [dict keys $tree]
      set power [instance_power $names]
      set ungated 0.0
      set gated 0.0
      dict for {name entry} $tree {
        lassign $entry kind branch
        dict incr counts $kind
        set watts [lindex [dict get $power $name] 3]
        if {$branch eq "ungated"} {
          set ungated [expr {$ungated + $watts}]
        } else {
          set gated [expr {$gated + $watts}]
        }
      }
      dict lappend sums $activity [expr {$ungated + $gated}]
      puts $report [format "%-8s %8d %9d %6d   input %-6s %11.3f %9.3f %9.3f" $clock [dict get $counts buffer] \
        [dict get $counts inverter] [dict get $counts gate] $activity [expr {$ungated * 1e3}] [expr {$gated * 1e3}] \
        [expr {($ungated + $gated) * 1e3}]]
    }
    dict set sums group$activity [clock_group]
  }
  puts $report ""
  foreach activity {0.1 0.3} {
    set trees [tcl::mathop::+ {*}[dict get $sums $activity]]
    set group [dict get $sums group$activity]
    puts $report [format "input activity %s: clock trees %.3f mW, timer's Clock group %.3f mW" $activity \
      [expr {$trees * 1e3}] [expr {$group * 1e3}]]
    if {abs($trees - $group) > 0.01 * $group} {
      error "clock trees and the timer's Clock group differ by more than 1 %"
    }
  }
  close $report
  puts [read [open $::env(REPORT)]]
  exit
}

# insertion delay and skew by branch
# An arrival is taken midway between early and late at the rising edge,
# which leaves out the derates, and skew is the spread of those arrivals.
# The timer's skew report adds uncertainty and the clock gates' own pins,
# so it is not used.
proc pin_arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set ports [port_registers]
puts $report "arrivals    rising edge, midway between early and late, ps from the clock port"
puts $report "skew        largest less smallest arrival of the row"
puts $report ""
puts $report [format "%-8s %-36s %-10s %6s %8s %8s %8s %8s" clock branch sinks count "min" "mean" "max" skew]

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  lassign [clock_network $clock] tree sinks
  set rows {}
  dict for {pin entry} $sinks {
    lassign $entry kind branch cell
    set time [pin_arrival $pin]
    dict lappend rows [list "all" $kind] $time
    dict lappend rows [list $branch $kind] $time
    if {[dict exists $ports $cell]} {
      dict lappend rows [list "port registers" $kind] $time
    }
  }
  set order {{all registers} {ungated registers} {{port registers} registers}}
  foreach key $order {
    if {![dict exists $rows $key]} {
      error "$clock has no [join $key]"
    }
  }
  foreach key [lsort -dictionary [dict keys $rows]] {
    if {[lindex $key 0] ni {all ungated "port registers"}} {
      lappend order $key
    }
  }
  if {[dict exists $rows {all {macro pins}}]} {
    lappend order {all {macro pins}}
  }
  foreach key $order {
    lassign $key branch kind
    set times [dict get $rows $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-8s %-36s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $branch $kind [llength $times] \
      $low [mean $times] $high [expr {$high - $low}]]
  }
}

close $report
puts [read [open $::env(REPORT)]]
