source [file join [file dirname [info script]] backend.tcl]
set results $::env(RESULTS_DIR)
set final $::env(FINAL)
set report $::env(REPORT)

read_corners {slow typical fast}
read_db $results/$final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $results/$final.spef
}

set block [ord::get_db_block]
set ports [port_registers]

# endpoint classes
# A hold buffer belongs to the endpoint of the shortest path through it at
# FF, the corner that hold repair answered: a memory's pin, a port register
# or output port, a scan input, or another register or clock-gate enable.
proc endpoint_class {inst ports} {
  set input [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -through $input -scenes fast]
  if {![llength $paths]} {
    return "untimed"
  }
  set pin [get_property [lindex $paths 0] endpoint]
  if {[get_property $pin is_port]} {
    return "output ports"
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[is_macro $cell]} {
    if {[regexp {^frame\[([01])\]} $name -> frame]} {
      return [dict get {0 "transmit frame bank inputs" 1 "receive frame bank inputs"} $frame]
    }
    return "accumulator inputs"
  }
  if {[dict exists $ports $name]} {
    return "port registers"
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan inputs"
  }
  set clocks [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] clocks]
  if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "cfg_clk"} {
    return "other cfg_clk registers"
  }
  return "other clk registers"
}

# activity
# Power is read at TT with the timer's default activity propagated from the
# inputs, since the workload's activity belongs to sign-off's run.
set_power_activity -input -activity 0.1
set classes {}
set names {}
# hold buffers on paths with less setup slack than this, in ps, are listed
set near_setup 50.0
set near {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set class [endpoint_class $inst $ports]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict lappend classes $class [list [$inst getName] [$master getName] $area]
  lappend names [$inst getName]
  # the setup slack at SS of the worst path through the buffer
  set input [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == input"]
  set paths [find_timing_paths -path_delay max -through $input -scenes slow]
  if {[llength $paths]} {
    set slack [expr {[get_property [lindex $paths 0] slack] * 1e12}]
    if {$slack < $near_setup} {
      lappend near [list [$inst getName] $class $slack [get_full_name [get_property [lindex $paths 0] startpoint]] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
}

# per-instance power
with_output_to_variable text {report_power -scene typical -instances [get_cells $names] -digits 6}
set power {}
foreach line [split $text "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    dict set power [lindex $line 4] [lindex $line 3]
  }
}
if {[dict size $power] != [llength $names]} {
  error "power read for [dict size $power] of [llength $names] hold buffers"
}

set out [open $report w]
puts $out [format "%-30s %7s %9s %9s  %s" class buffers "area um2" "power uW" cells]
set total_count 0
set total_area 0.0
set total_power 0.0
foreach class {"transmit frame bank inputs" "receive frame bank inputs" "accumulator inputs" "port registers" "output ports" "scan inputs" "other clk registers" "other cfg_clk registers" "untimed"} {
  set members [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set area 0.0
  set watts 0.0
  set masters {}
  foreach member $members {
    lassign $member name master cell_area
    set area [expr {$area + $cell_area}]
    set watts [expr {$watts + [dict get $power $name]}]
    dict incr masters [regsub {_ASAP7_75t_.*} $master {}]
  }
  set mix [join [lmap {master count} $masters { format "%s %d" $master $count }] ", "]
  puts $out [format "%-30s %7d %9.2f %9.2f  %s" $class [llength $members] $area [expr {$watts * 1e6}] $mix]
  incr total_count [llength $members]
  set total_area [expr {$total_area + $area}]
  set total_power [expr {$total_power + $watts}]
}
puts $out [format "%-30s %7d %9.2f %9.2f" total $total_count $total_area [expr {$total_power * 1e6}]]
puts $out ""
puts $out [format "hold buffers on paths with under %.0f ps of setup slack at SS: %d" $near_setup [llength $near]]
foreach entry [lsort -real -index 2 $near] {
  lassign $entry name class slack from to
  puts $out [format "  %-20s %-26s setup %6.1f ps  %s -> %s" $name $class $slack $from $to]
}
close $out
puts [read [open $report]]
