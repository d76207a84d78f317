source [file join [file dirname [info script]] common.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_libraries SS
read_db $results/3_pdn.odb
source $platform_dir/setRC.tcl
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# spare cells
# Groups of spare cells for later metal-only changes stand on a grid over
# the core, clear of the macros, each with its own tie cell. Their inputs
# are tied low and their outputs left open. The kit's library has no 2:1
# multiplexer, so the AO22 with the group's inverter makes one. The spare
# flop stays free of dont_touch, which would stop the tree builder; its
# clock is tied low, so no tree reaches it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_clear {x y} {
  global macro_boxes dbu spare_keepout
  set keep [expr {round($spare_keepout * $dbu)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $keep && $x < $x1 + $keep && $y > $y0 - $keep && $y < $y1 + $keep} {
      return 0
    }
  }
  return 1
}
set spare_groups {}
set spare_skipped {}
for {set y [expr {[$core yMin] + round($spare_pitch_y / 2.0 * $dbu)}]} {$y < [$core yMax]} {incr y [expr {round($spare_pitch_y * $dbu)}]} {
  # a group that falls on a macro moves along the row to the nearest clear
  # point, and is left out where none lies within the search
  foreach column $spare_columns {
    set x0 [expr {[$core xMin] + round($column * $dbu)}]
    set step [expr {round(1.08 * $dbu)}]
    set found {}
    for {set tries 0} {$tries <= $spare_search} {incr tries} {
      foreach x [list [expr {$x0 - $tries * $step}] [expr {$x0 + $tries * $step}]] {
        if {$found eq "" && $x > [$core xMin] && $x < [$core xMax] && [spare_clear $x $y]} {
          set found $x
        }
      }
    }
    if {$found ne ""} {
      lappend spare_groups [list $found $y]
    } else {
      lappend spare_skipped [list $x0 $y]
    }
  }
}
set spare_report [open $reports/spare_cells.rpt w]
puts $spare_report "group  x um     y um     cells"
set group 0
foreach place $spare_groups {
  lassign $place x y
  set name [format spare_g%02d $group]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tielo]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  # a row of cells centred on the group's point, legalized below
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr left [[$inst getMaster] getWidth]
  }
  puts $spare_report [format "%-6s %7.2f  %7.2f  %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [join [lmap inst $cells {[$inst getMaster] getName}] " "]]
  incr group
}
foreach place $spare_skipped {
  puts $spare_report [format "none   %7.2f  %7.2f  on a macro, no clear point within the search" \
    [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}
close $spare_report

# scan chains
# Each flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
set block [ord::get_db_block]
set sources [dict create]
proc clock_port {net} {
  global sources
  set key [$net getName]
  if {[dict exists $sources $key]} {
    return [dict get $sources $key]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set inputs [list $iterm]
          break
        }
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 1} {
      set port [clock_port [[lindex $inputs 0] getNet]]
    }
  }
  dict set sources $key $port
  return $port
}

set flops [dict create]
foreach domain [dict keys $scan_domains] {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of a domain are cut into equal slices by height. Each slice is read
# as an even number of strips, west to east and back, so that every chain
# starts and ends on the west edge.
set strip_height [expr {5.0 * [$block getDbUnitsPerMicron]}]
proc stitch {chain names} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan]
      $output connect $previous
    }
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie getITerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }
}

set chain 0
set chain_report [open $reports/scan_chains.rpt w]
foreach {domain count} $scan_domains {
  set members [lsort -integer -index 2 [dict get $flops $domain]]
  set total [llength $members]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $scan_max_length} {
    error "$total flops of $domain need chains of $length"
  }
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $members [expr {$slice * $length}] [expr {($slice + 1) * $length - 1}]]
    set height [expr {[lindex $part end 2] - [lindex $part 0 2]}]
    set strips [expr {max(2, 2 * round($height / $strip_height / 2.0))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * [llength $part] / $strips}]
      set last [expr {($strip + 1) * [llength $part] / $strips - 1}]
      set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer -index 1 $direction [lrange $part $first $last]] {
        lappend ordered [lindex $flop 0]
      }
    }
    stitch $chain $ordered
    puts $chain_report [format "chain %2d  %-8s %4d flops  %s .. %s" $chain $domain [llength $ordered] [lindex $ordered 0] [lindex $ordered end]]
    incr chain
  }
}
close $chain_report

# scan enable tree
# The fanout limit is set on the scan enable port alone, so that repair
# buffers its net without splitting functional nets.
set_max_fanout $scan_enable_fanout [get_ports scan_en]

# port buffers
# buffer_ports passes over an input that reaches only asynchronous clears
# (cfg_rst_n), so any input still without a buffer gets one here.
buffer_ports
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk cfg_clk} || $net eq "NULL"} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name [$port getName]_buffer -net_name [$port getName]_buffered
  }
}

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose
check_supplies

# Later repair may take out a buffer that it finds useless on a reset port,
# so every buffer that a data input drives directly is kept from here on.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk cfg_clk} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# band densities
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edges [list [$core yMin]]
foreach height [list $band_south $band_frames $band_accumulator] {
  lappend edges [expr {[lindex $edges end] + round($height * $dbu)}]
}
lappend edges [$core yMax]
set cell_area [lrepeat 4 0.0]
set free_area [lrepeat 4 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {[lsearch -integer -sorted -bisect $edges [$box yMin]]}]
  lset free_area $band [expr {[lindex $free_area $band] + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set band [expr {[lsearch -integer -sorted -bisect $edges [$box yMin]]}]
  lset cell_area $band [expr {[lindex $cell_area $band] + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set density_report [open $reports/band_density.rpt w]
foreach name {south frames accumulator north} cells $cell_area free $free_area {
  puts $density_report [format "%-12s %8.1f um2 of cells in %8.1f um2 of rows, %5.1f %%" $name $cells $free [expr {100.0 * $cells / $free}]]
}
close $density_report
puts [read [open $reports/band_density.rpt]]

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v
