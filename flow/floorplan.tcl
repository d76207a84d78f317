source [file join [file dirname [info script]] common.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_libraries ""
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# area of cells after the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach {plain scan} $scan_pairs {
    if {[regexp "^${plain}_ASAP7_75t_(\[A-Z\]+)\$" [$master getName] -> vt]} {
      set twin [$db findMaster ${scan}_ASAP7_75t_$vt]
      set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
  }
}

# outline
# The die is 5:1 and the core sits inside a margin, so the width solves
# (w - 2m)(5w - 2m) = area / utilization. Widths snap to 0.108 um, which is
# a common multiple of the site and the M1/M3 track pitch, and heights to rows.
set row_height 0.27
set x_grid 0.108
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set m $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width [expr {round($die_width / $x_grid) * $x_grid}]
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {round(($a * $die_width - 2.0 * $m) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $m}]
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# bands
set frames_y0 [expr {$core_y0 + $band_south}]
set frames_y1 [expr {$frames_y0 + $band_frames}]
set accumulator_y0 $frames_y1
set accumulator_y1 [expr {$accumulator_y0 + $band_accumulator}]
set band_north [expr {$core_y1 - $accumulator_y1}]
if {$band_north < 30.0} {
  error "north band is only [format %.1f $band_north] um"
}

# macros
# Macro y positions snap to 2.16 um, a multiple of both the row height and
# the M4 track pitch, so that every macro pin sits on an M4 track.
set macro_grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set transmit_banks {}
set receive_banks {}
set accumulators {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  if {$master eq $bank_master} {
    if {[string match $transmit_frame_pattern $plain_name]} {
      lappend transmit_banks $name
    } elseif {[string match $receive_frame_pattern $plain_name]} {
      lappend receive_banks $name
    } else {
      error "bank $name belongs to neither frame"
    }
  } elseif {$master eq $accumulator_master} {
    lappend accumulators $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "unexpected macro $name ($master)"
  }
}
if {[llength $transmit_banks] != 4 || [llength $receive_banks] != 4 || [llength $accumulators] != 1} {
  error "expected 4 + 4 banks and 1 accumulator, found [llength $transmit_banks] + [llength $receive_banks] and [llength $accumulators]"
}
set transmit_banks [lsort -dictionary $transmit_banks]
set receive_banks [lsort -dictionary $receive_banks]

set bank [$db findMaster $bank_master]
set bank_width [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]
set column_height [expr {4 * $bank_height}]
set column_y0 [snap [expr {$frames_y0 + ($band_frames - $column_height) / 2.0}] $macro_grid]

# The receive column stands on the west edge mirrored, so that its pins face
# east. The transmit column stands on the east edge with its pins facing west.
set index 0
foreach name $receive_banks {
  set y [expr {$column_y0 + $index * $bank_height}]
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY -exact
  incr index
}
set index 0
foreach name $transmit_banks {
  set y [expr {$column_y0 + $index * $bank_height}]
  place_macro -macro_name $name -location [list [expr {$core_x1 - $bank_width}] $y] -orientation R0 -exact
  incr index
}

set accumulator [$db findMaster $accumulator_master]
set accumulator_width [um [$accumulator getWidth]]
set accumulator_height [um [$accumulator getHeight]]
set accumulator_y [snap [expr {$accumulator_y0 + ($band_accumulator - $accumulator_height) / 2.0}] $macro_grid]
place_macro -macro_name [lindex $accumulators 0] \
  -location [list [expr {$core_x1 - $accumulator_width}] $accumulator_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps and row cuts
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin channels
# A half-density strip in front of each macro's pin edge keeps room for the
# pin escapes, since 200 to 520 pins share one edge on M4. It starts beyond
# the halo and the end caps, which are fixed cells.
set channel_start [expr {round(($macro_halo + 0.216) * $dbu)}]
set channel_width [expr {round($pin_channel * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $channel_start}]
    set x1 [expr {$x0 + $channel_width}]
  } else {
    set x1 [expr {[$box xMin] - $channel_start}]
    set x0 [expr {$x1 - $channel_width}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity $pin_channel_density
}

# pins
# West pins beside a macro column go on M6 over the macros, others on M4.
# North and south pins go on M5.
proc west_layer {y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= [$core xMin] && $y * $dbu >= [$box yMin] - 1000 && $y * $dbu <= [$box yMax] + 1000} {
      return M6
    }
  }
  return M4
}

proc place_edge_pins {side names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west {
        set layer [west_layer $position]
        set location [list 0 $position]
      }
      north {
        set layer M5
        set location [list $position [expr {[$die yMax] / double($dbu)}]]
      }
      south {
        set layer M5
        set location [list $position 0]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set configuration_chains [dict get $scan_domains cfg_clk]
set core_chains [dict get $scan_domains clk]
set configuration_pins [concat cfg_clk cfg_rst_n \
  [port_bits s_axil_aw*] [port_bits s_axil_w*] [port_bits s_axil_b*] \
  [port_bits s_axil_ar*] [port_bits s_axil_r*] irq]
for {set chain 0} {$chain < $configuration_chains} {incr chain} {
  lappend configuration_pins scan_in\[$chain\] scan_out\[$chain\]
}
place_edge_pins west $configuration_pins [expr {$core_y0 + 1.0}] [expr {$frames_y0 - 1.0}]

set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_edge_pins west {clk rst_n scan_en} [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_edge_pins west [port_bits timestamp*] [expr {$frames_y0 + 40.0}] [expr {$frames_y0 + 80.0}]

# Chains of the core clock are stitched in slices from south to north,
# each between its own pair of pins.
set chain_pitch [expr {($core_y1 - $frames_y0) / $core_chains}]
for {set index 0} {$index < $core_chains} {incr index} {
  set chain [expr {$configuration_chains + $index}]
  set y0 [expr {$frames_y0 + $index * $chain_pitch}]
  place_edge_pins west [list scan_in\[$chain\]] $y0 [expr {$y0 + 1.0}]
  place_edge_pins west [list scan_out\[$chain\]] [expr {$y0 + $chain_pitch - 1.0}] [expr {$y0 + $chain_pitch}]
}

set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
place_edge_pins south [port_bits tx_*] [expr {$middle_x + 2.0}] [expr {$core_x1 - $bank_width}]
place_edge_pins north [port_bits rx_*] [expr {$core_x0 + $bank_width}] [expr {$middle_x - 2.0}]
place_edge_pins north [concat est_valid [port_bits est_data*]] [expr {$middle_x + 2.0}] [expr {$core_x1 - 2.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# scan flops
# Every DFFHQN becomes its SDFH twin with the same drive and threshold. The
# reset synchronizers' first stages have an asynchronous clear, map to other
# cells and so stay out of the chains. The scan enable is joined here, so that
# timing-driven placement builds its tree, and the scan inputs are stitched
# after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {plain scan} $scan_pairs {
    if {![regexp "^${plain}_ASAP7_75t_(\[A-Z\]+)\$" $master -> vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster ${scan}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# summary
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $reports/floorplan.rpt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cell area      %.1f um2 synthesized, %.1f um2 added by scan" $cell_area $scan_growth]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.2f %% (cells, taps and macros over the core)" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts $report [format "bands          south %.1f, frames %.1f, accumulator %.1f, north %.1f um" $band_south $band_frames $band_accumulator $band_north]
puts $report [format "bank columns   y %.2f to %.2f um" $column_y0 [expr {$column_y0 + $column_height}]]
puts $report [format "accumulator    y %.2f to %.2f um" $accumulator_y [expr {$accumulator_y + $accumulator_height}]]
puts $report [format "scan flops     %d swapped" $swapped]
close $report
puts [read [open $reports/floorplan.rpt]]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
