source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_corners {slow fast}
read_db $results/4_place.odb
source $platform_dir/setRC.tcl
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# The trunks are routed on M5, whose resistance is under half the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary $reports/5_cts.summary.rpt
file delete $summary

proc sta_pin {iterm} {
  return [get_pins [$iterm getName /]]
}

proc driver_cell {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[get_property [sta_pin $iterm] is_clock]} {
        return $iterm
      }
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc repeats {inst} {
  set cell [get_cells [$inst getName]]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macro clock units
# The SRAM clock pins leave the tree before it is built and are hung on an
# early tap afterwards, so that the SRAM inputs get their hold time from
# the clock and not from chains of hold buffers. Each memory's clock gate
# becomes a gate of the macros alone: where it also clocks flops, a copy
# with the same enable takes the macros and the flops stay with the first
# gate on the tree. The macros' gate is made strong enough to drive the
# bank column itself.
set units {}
set gate_pins {}
foreach cell [get_cells -filter "is_memory == 1 || is_macro == 1" *] {
  set inst [$block findInst [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set gate [driver_cell $net]
    while {$gate ne "" && [repeats $gate]} {
      set gate [driver_cell [[clock_input $gate] getNet]]
    }
    if {$gate ne "" && [get_property [get_cells [$gate getName]] is_clock_gate]} {
      dict lappend gate_pins [$gate getName] $iterm
      dict set gate_clock [$gate getName] $clock
      continue
    }
    dict set units [$inst getName] [list pins [$net getName] $clock]
  }
}
set macro_gate_master [[ord::get_db] findMaster $macro_gate_cell]
dict for {name iterms} $gate_pins {
  set gate [$block findInst $name]
  set root [[[$gate findITerm CLK] getNet] getName]
  set others 0
  foreach load [[output_net $gate] getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      incr others
    }
  }
  if {$others} {
    set copy [odb::dbInst_create $block $macro_gate_master ${name}_macros]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne [clock_input $gate]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set box [$gate getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    set gclk [odb::dbNet_create $block ${name}_macros_clock]
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $gclk
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $gclk
    }
    set gate $copy
  } else {
    $gate swapMaster $macro_gate_master
  }
  dict set units [$gate getName] [list gate $root [dict get $gate_clock $name]]
}
dict for {name unit} $units {
  set inst [$block findInst $name]
  if {[lindex $unit 0] eq "gate"} {
    [$inst findITerm CLK] disconnect
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_clock]} {
      $iterm disconnect
    }
  }
}

# tree
set clock_buffers {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set_cts_config -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L
clock_tree_synthesis -max_slew 50 -apply_ndr root_only
estimate_parasitics -placement
stage_summary $summary tree

# Taps are the tree nets below a root, through buffers and an even number
# of inverters but never a gate: {net arrival x y}.
proc taps {root corner} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inverted
    set driver [$net getFirstOutput]
    if {!$inverted && $driver ne "NULL"} {
      set time [arrival [sta_pin $driver] $corner]
      lappend found [list $net $time {*}[centre [[$driver getInst] getBBox]]]
    } elseif {$driver eq "NULL" && [llength [$net getBTerms]]} {
      # the clock port's own net, timed at its first load
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [repeats [$load getInst]]} {
          lappend found [list $net [arrival [sta_pin $load] $corner] {*}[centre [[$load getInst] getBBox]]]
          break
        }
      }
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [repeats $inst]} {
        set flip [get_property [get_cells [$inst getName]] is_inverter]
        lappend queue [list [output_net $inst] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# Each micron between tap and macro counts as 0.2 ps, about what an M5
# spur adds at the slow corner.
proc best_tap {root corner target x y} {
  global dbu
  set best $root
  set best_cost 1e9
  foreach tap [taps $root $corner] {
    lassign $tap net time tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($target - $time) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# hanging the units
# The SRAMs need 50 ps of hold at every corner, and their clock lead
# shrinks with the tree's delay, so it is set at the fast corner. Each
# macro gets a buffer of its own beside its clock pins, so that the tap sees
# one small load and the pins a sharp edge. The macros' gate stands beside
# the root buffer of its clock, where the earliest taps are, and drives the
# bank column itself. The first pass guesses the delay from tap to pin, and
# the second uses what the first measured.
set lead_corner fast
set first_guess 40.0
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean [dict values [register_arrivals $clock $lead_corner]]]
}
set index 0
set hung {}
dict for {name unit} $units {
  lassign $unit kind root_name clock
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  if {$kind eq "gate"} {
    set input [$inst findITerm CLK]
    set root_buffer ""
    foreach load [$root getITerms] {
      if {[$load isInputSignal] && [repeats [$load getInst]]} {
        set root_buffer [$load getInst]
      }
    }
    if {$root_buffer eq ""} {
      error "no root buffer on $root_name for [$inst getName]"
    }
    set box [$root_buffer getBBox]
    $inst setLocation [expr {[$box xMax] + round($macro_gate_offset * $dbu)}] [$box yMin]
    set place [centre [$inst getBBox]]
  } else {
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL" || ![get_property [sta_pin $iterm] is_clock]} continue
      set iterm
    }]
    set place [centre [[lindex $inputs 0] getBBox]]
  }
  set tap [best_tap $root $lead_corner [expr {[dict get $means $clock] - $macro_lead - $first_guess}] {*}$place]
  if {$kind eq "gate"} {
    $input connect $tap
    set macros {}
    foreach load [[output_net $inst] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        dict lappend macros [[$load getInst] getName] [sta_pin $load]
      }
    }
  } else {
    foreach iterm $inputs {
      $iterm connect $tap
    }
    set macros [dict create $name [lmap iterm $inputs { sta_pin $iterm }]]
  }
  dict for {macro pins} $macros {
    set location [lmap value [centre [[$block findITerm [get_full_name [lindex $pins 0]]] getBBox]] { expr {$value / double($dbu)} }]
    incr index
    set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins $pins -load_pins_on_diff_nets \
      -location $location -buffer_name macro_clock_$index -net_name macro_clock_$index]
    if {$kind eq "pins"} {
      set input [clock_input [$block findInst [get_full_name $buffer]]]
    }
  }
  if {$kind eq "gate" && $macro_gate_drive ne ""} {
    # the driver stands at the middle of the macro buffers it drives
    set xs {}
    set ys {}
    foreach load [[output_net $inst] getITerms] {
      if {[$load isInputSignal]} {
        lassign [centre [[$load getInst] getBBox]] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
    }
    set location [list [mean $xs] [mean $ys]]
    insert_buffer -buffer_cell $macro_gate_drive -net [[output_net $inst] getName] \
      -location $location -buffer_name gate_drive_$index -net_name gate_drive_$index
    # repeaters on the way from the gate to its driver, the farthest first,
    # so that no wire of the branch is longer than the repeater distance
    lassign [lmap value $place { expr {$value / double($dbu)} }] gate_x gate_y
    lassign $location drive_x drive_y
    set length [expr {abs($drive_x - $gate_x) + abs($drive_y - $gate_y)}]
    set count [expr {int(ceil($length / $macro_repeat_distance)) - 1}]
    for {set step $count} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($count + 1)}]
      insert_buffer -buffer_cell $macro_gate_drive -net [[output_net $inst] getName] \
        -location [list [expr {$gate_x + $share * ($drive_x - $gate_x)}] [expr {$gate_y + $share * ($drive_y - $gate_y)}]] \
        -buffer_name gate_repeat_${index}_$step -net_name gate_repeat_${index}_$step
    }
  }
  # the branch's nets are clock nets, for the wire estimates and the
  # router's clock layers
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [output_net $cell]
    if {$net eq "NULL"} {
      continue
    }
    $net setSigType CLOCK
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && [repeats [$load getInst]]} {
        lappend queue [$load getInst]
      }
    }
  }
  lappend hung [list $input [lindex $pins 0] $root $clock $place]
}
detailed_placement
estimate_parasitics -placement

foreach unit $hung {
  lassign $unit input pin root clock place
  set tap [$input getNet]
  set delay [expr {[arrival $pin $lead_corner] - [arrival [sta_pin [$tap getFirstOutput]] $lead_corner]}]
  set better [best_tap $root $lead_corner [expr {[dict get $means $clock] - $macro_lead - $delay}] {*}$place]
  if {$better ne $tap} {
    $input disconnect
    $input connect $better
  }
}
estimate_parasitics -placement

# register tree delay
# Where the earliest tap, the clock port itself, still leaves the macros
# short of their lead, the register tree starts later: buffers go between
# the port and the tree's root buffer, which the macros' gates do not pass.
proc macro_lead_now {clock corner} {
  set average [mean [dict values [register_arrivals $clock $corner]]]
  set leads {}
  foreach cell [get_cells -filter "is_memory == 1 || is_macro == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} {
        lappend leads [expr {$average - [arrival $pin $corner]}]
      }
    }
  }
  if {![llength $leads]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$leads]
}
set delay_stages 0
foreach clock [dict keys $means] {
  set port_net [[$block findBTerm $clock] getNet]
  for {set stage 0} {$stage < $register_delay_limit} {incr stage} {
    set lead [macro_lead_now $clock $lead_corner]
    if {$lead eq "" || $lead >= $macro_lead - $register_delay_tolerance} {
      break
    }
    set root_pins {}
    foreach load [$port_net getITerms] {
      if {[$load isInputSignal] && [repeats [$load getInst]]} {
        lappend root_pins $load
      }
    }
    if {![llength $root_pins]} {
      break
    }
    set location [lmap value [centre [[[lindex $root_pins 0] getInst] getBBox]] { expr {$value / double($dbu)} }]
    set buffer [insert_buffer -buffer_cell $register_delay_buffer -load_pins [lmap iterm $root_pins { sta_pin $iterm }] \
      -location $location -buffer_name ${clock}_register_delay_$stage -net_name ${clock}_register_delay_$stage]
    [output_net [$block findInst [get_full_name $buffer]]] setSigType CLOCK
    detailed_placement
    estimate_parasitics -placement
    incr delay_stages
  }
}
puts "register tree delay: $delay_stages buffers"
stage_summary $summary hung

# configuration clock latency
# The register file's tree is far smaller than the core's. A chain at its
# root brings its mean arrival to the core's, so that paths between the two
# clocks see no more skew than each tree has.
set chain_buffer BUFx4_ASAP7_75t_L
set cfg_root [[$block findBTerm cfg_clk] getNet]
for {set stage 0} {$stage < 12} {incr stage} {
  set core [mean [dict values [register_arrivals clk slow]]]
  set register_file [mean [dict values [register_arrivals cfg_clk slow]]]
  if {$core - $register_file < 10.0} {
    break
  }
  insert_buffer -buffer_cell $chain_buffer -net $cfg_root \
    -buffer_name cfg_clk_delay_$stage -net_name cfg_clk_delay_$stage
  detailed_placement
  estimate_parasitics -placement
}

# constraints with the tree
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary $summary sdc

# scan chains by clock branch
lassign [stitch_by_branch $reports/scan_chains.rpt $reports/scan_crossings.rpt fast] latches removed dropped
puts "scan chains stitched again: $latches lock-up latches, $removed buffers and $dropped nets of the old chains removed"
detailed_placement
estimate_parasitics -placement
stage_summary $summary scan

# repair
repair_design
repair_setup
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_summary $summary repair
puts [read [open $summary]]

# reports
set prefix $reports/5_cts
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $prefix.latency_$corner.rpt
  report_clock_skew -scenes $corner > $prefix.skew_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $prefix.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $prefix.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

write_db $results/5_cts.odb
