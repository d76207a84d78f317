source [file join [file dirname [info script]] backend.tcl]

# common.tcl asks for eight threads, and report runs keep to four
set_thread_count 4

set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set parasitics $::env(SPEF)
set constraints $::env(SDC)
foreach file [list $database $parasitics $constraints] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_corners [list $corner]
read_db $database
set ::clock_tree_built 1

# func.sdc holds scan_en at 0 only when this is set, as sign-off does
set ::env(SIGNOFF_MODE) $mode
read_spef $parasitics
if {[read_constraints $constraints]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# endpoint classes
# A path belongs to the class of its endpoint, found by the endpoint's
# flat cell or port name. The patterns are regular expressions.
set endpoint_classes {
  "butterfly and twiddle" {
    {^fft\.butterfly\.} {^fft\.rotate\[} {^fft\.twiddle\[} {^fft\.u_delay\[}
  }
  "read and write crossbars" {
    {^fft\.read_crossbar\.} {^fft\.write_crossbar\.}
  }
  "frame bank inputs" {
    {^frame\[[01]\]\.store\.bank\[[0-3]\]\.store\.macro$}
  }
  "frame bank outputs" {
    {^frame\[[01]\]\.store\.rd_sample\[} {^frame\[[01]\]\.store\.read_(half|pending)\[}
  }
  "accumulator inputs" {
    {^accumulator\.store\.macro$}
  }
  "accumulator outputs" {
    {^accumulator\.rdata\[} {^accumulator\.read_pending}
  }
  "cross-spectrum lanes" {
    {^cross_spectrum\.}
  }
  "normalize" {
    {^normalizer\.}
  }
  "peak" {
    {^peak_search\.}
  }
  "fine" {
    {^fine_estimate\.}
  }
  "register file" {
    {^registers\.} {^s_axil_} {^irq$}
  }
  "stream, timestamp and result ports" {
    {^tx_tready$} {^rx_tready$} {^est_valid$} {^est_data\[\d+\]$}
  }
  "reset bounds" {
    {^core_reset\.} {^cfg_reset\.}
  }
  "control, capture, window and transport" {
    {^sequencer\.} {^frame_capture\.} {^read_window\.} {^tx_stream\.} {^rx_stream\.}
    {^fft\.(agu\.|tag_|rd_|twiddle_index|busy|done)} {^est_valid} {^est_data\[\d+\]\$}
  }
  "clock gate enables" {
    {_gate\.gate$} {_gate\.gate_macros$}
  }
  "scan ports and lock-up latches" {
    {^scan_out\[} {^scan_lockup_\d+$}
  }
}

# start classes
# These classes also take every path that starts at the ports, registers
# or clocks named here, wherever it ends.
set start_classes {
  "stream, timestamp and result ports" {ports {tx_tdata* tx_tvalid rx_tdata* rx_tvalid timestamp*}}
  "reset bounds" {ports {rst_n cfg_rst_n} cells {core_reset.*_stage* cfg_reset.*_stage*}}
  "scan ports" {ports {scan_in*}}
}
set clock_classes {
  "clk to cfg_clk" {clk cfg_clk}
  "cfg_clk to clk" {cfg_clk clk}
}

proc class_of {name} {
  foreach {class patterns} $::endpoint_classes {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $class
      }
    }
  }
  error "endpoint $name belongs to no class"
}

# The largest cell delay of a path, its cell and wire totals and the hold
# buffers on it (named hold by the repair). A path that a register or macro
# launches starts at its output, so the launching stage is measured from the
# latest clock pin of that cell ahead of it.
proc stages {path side} {
  set points [get_property $path points]
  set largest {0.0 none}
  set cell 0.0
  set wire 0.0
  set buffers 0
  set previous ""
  set start [get_property [lindex $points 0] pin]
  if {![get_property $start is_port] && [get_property $start direction] eq "output"} {
    set instance [get_cells -of_objects $start]
    set start_time [get_property [lindex $points 0] arrival]
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set time [get_property $pin arrival_${side}_rise]
        if {[string is double -strict $time] && $time <= $start_time && ($previous eq "" || $time > $previous)} {
          set previous $time
        }
      }
    }
    if {$previous eq ""} {
      error "no clock arrival ahead of [get_full_name $start]"
    }
  }
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$time - $previous}]
      if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $delay}]
      } else {
        set cell [expr {$cell + $delay}]
        set instance [get_cells -of_objects $pin]
        if {[regexp {^hold\d+$} [get_full_name $instance]]} {
          incr buffers
        }
        if {$delay > [lindex $largest 0]} {
          set largest [list $delay "[get_full_name $instance] ([get_property $instance ref_name])"]
        }
      }
    }
    set previous $time
  }
  if {[lindex $largest 1] eq "none"} {
    error "no cell stage in the path to [get_full_name [get_property $path endpoint]]"
  }
  return [list $largest $cell $wire $buffers]
}

proc describe {class path side count} {
  if {$path eq ""} {
    return [format "%-40s %8s" $class -]
  }
  lassign [stages $path $side] largest cell wire buffers
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set clocks [format "%s to %s" [expr {$launch eq "" ? "none" : [get_name $launch]}] \
    [expr {$capture eq "" ? "none" : [get_name $capture]}]]
  set text [format "%-40s %8.1f  %-13s %-18s %7.1f %7.1f  %5.1f %s" $class [get_property $path slack] \
    [$path check_role] $clocks $cell $wire {*}$largest]
  append text [format "\n%4s%s to %s" "" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  if {$buffers} {
    append text ", $buffers hold buffers"
  }
  if {$count ne ""} {
    append text ", $count endpoints in the class"
  }
  return $text
}

proc endpoint_name {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  get_full_name [get_cells -of_objects $pin]
}

proc worse {current path} {
  if {$current eq "" || [get_property $path slack] < [get_property $current slack]} {
    return $path
  }
  return $current
}

set report [open $::env(REPORT) w]
puts $report "database    $database"
puts $report "parasitics  $parasitics"
puts $report "corner      $corner ([dict get {slow SS fast FF} $corner]), mode $mode, propagated clocks, on-chip variation from $constraints"
puts $report "classes     worst path of each, with its check, clocks, cell and wire delay and largest cell stage, in ps"

foreach {side word} {max setup min hold} {
  set worst {}
  set counts {}

  # every endpoint once
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $ends]} {
    error "no $word paths"
  }
  foreach path $ends {
    set class [class_of [endpoint_name $path]]
    dict incr counts $class
    dict set worst $class [worse [expr {[dict exists $worst $class] ? [dict get $worst $class] : ""}] $path]
  }
  foreach class [dict keys $endpoint_classes] {
    if {![dict exists $counts $class]} {
      error "no $word endpoint in the class $class"
    }
  }

  # paths by start
  foreach {class objects} $start_classes {
    set from {}
    foreach {kind patterns} $objects {
      set found [expr {$kind eq "ports" ? [get_ports $patterns] : [get_cells $patterns]}]
      if {![llength $found]} {
        error "$class: $kind $patterns match nothing"
      }
      lappend from {*}$found
    }
    foreach path [find_timing_paths -from $from -path_delay $side -group_path_count 1] {
      dict set worst $class [worse [expr {[dict exists $worst $class] ? [dict get $worst $class] : ""}] $path]
    }
  }
  foreach {class clocks} $clock_classes {
    lassign $clocks launch capture
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side -group_path_count 1] {
      dict set worst $class [worse [expr {[dict exists $worst $class] ? [dict get $worst $class] : ""}] $path]
    }
  }

  puts $report ""
  puts $report [format "%-40s %8s  %-13s %-18s %7s %7s  %s" "$word class" slack check clocks cell wire "largest stage"]
  set lowest ""
  foreach class [concat [dict keys $endpoint_classes] [dict keys $clock_classes]] {
    set path [expr {[dict exists $worst $class] ? [dict get $worst $class] : ""}]
    set count [expr {[dict exists $endpoint_classes $class] ? [dict get $counts $class] : ""}]
    puts $report [describe $class $path $side $count]
    if {$path ne ""} {
      set lowest [worse $lowest $path]
    }
  }

  # The classes must hold the design's worst path.
  set overall [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -group_path_count 1] {
    get_property $path slack
  }]]
  puts $report [format "%-40s %8.1f" "worst $word of the design" $overall]
  if {abs([get_property $lowest slack] - $overall) > 0.05} {
    error "worst $word [format %.1f $overall] ps is not in any class"
  }
}

# worst paths in full, and the share of the derate
puts $report ""
foreach side {max min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {input_pins slew cap fanout} -digits 1
  }
  puts $report $text
}

set worst_paths {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    lappend worst_paths [list $side [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
puts $report "without the OCV derate"
foreach entry $worst_paths {
  lassign $entry side start end slack
  set path [lindex [find_timing_paths -from $start -to $end -path_delay $side] 0]
  if {$path eq ""} {
    error "no path from [get_full_name $start] to [get_full_name $end] without the derate"
  }
  set plain [get_property $path slack]
  puts $report [format "%-5s %8.1f ps with it, %8.1f without, %5.1f ps of derate  %s to %s" \
    [dict get {max setup min hold} $side] $slack $plain [expr {$plain - $slack}] [get_full_name $start] [get_full_name $end]]
}

close $report
puts [read [open $::env(REPORT)]]
