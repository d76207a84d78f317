source [file join [file dirname [info script]] common.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_libraries TT
read_db $results/2_floorplan.odb
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which the drop analysis needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

proc stripe {grid layer values args} {
  dict with values {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset {*}$args
  }
}

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $m5_strap
stripe core M6 $m6_strap
stripe core M7 $m7_strap
stripe core M8 $m8_strap
stripe core M9 $m9_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# Each macro gets M5 straps at a fifth of the core pitch and M6 at half,
# so that its 10 to 11 mA reach M7 through many short paths. The grids take
# no halo, because a halo also cuts the rails of the rows next to the macro
# and leaves those rows with one supply.
foreach master [list $bank_master $accumulator_master] {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo {0 0 0 0}
  stripe $master M5 $macro_m5_strap
  stripe $master M6 $macro_m6_strap
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# supply checks
check_supplies -floorplanning

# grid analysis
# Cells are not placed yet, so their power is spread evenly over the taps and
# end caps, which cover every row. The vectorless estimate at 10 % input
# activity is raised by half for the wires and the clock tree still to come.
# Each bank and the accumulator draw their own power at their own place.
set_power_activity -input -activity 0.1
set_power_activity -input_port clk -activity 2.0
set_power_activity -input_port cfg_clk -activity 2.0
set groups [sta::design_power [sta::cmd_corner]]
set cell_power [expr {1.5 * ([lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15])}]

set block [ord::get_db_block]
set taps {}
set macro_power 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    set_pdnsim_inst_power -inst $name -power $bank_power
    set macro_power [expr {$macro_power + $bank_power}]
  } elseif {[$master getName] eq $accumulator_master} {
    set_pdnsim_inst_power -inst $name -power $accumulator_power
    set macro_power [expr {$macro_power + $accumulator_power}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    lappend taps $name
  } else {
    set_pdnsim_inst_power -inst $name -power 0.0
  }
}
set tap_power [expr {$cell_power / [llength $taps]}]
foreach name $taps {
  set_pdnsim_inst_power -inst $name -power $tap_power
}

# Sources stand on the M9 straps at the bump pitch of the chip.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach {net volts} [list VDD $supply_voltage VSS 0.0] {
  set file [open $reports/sources_$net.txt w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set width [expr {([$wire xMax] - [$wire xMin]) / double($dbu)}]
      for {set y [expr {$bump_pitch / 2.0}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
      }
    }
  }
  close $file
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -vsrc $reports/sources_VDD.txt -voltage_file $reports/ir_VDD.csv
analyze_power_grid -net VSS -vsrc $reports/sources_VSS.txt -voltage_file $reports/ir_VSS.csv

set summary [open $reports/pdn.rpt w]
puts $summary [format "cell power     %.2f mW (estimate, spread over %d taps)" [expr {$cell_power * 1e3}] [llength $taps]]
puts $summary [format "macro power    %.2f mW" [expr {$macro_power * 1e3}]]
foreach net {VDD VSS} {
  set worst 0.0
  set file [open $reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $supply_voltage}]
  puts $summary [format "%-14s %.2f mV, %.2f %% of %.2f V (limit %.1f %%)" "worst drop $net" [expr {$worst * 1e3}] $percent $supply_voltage $ir_limit_pct]
  if {$percent > $ir_limit_pct} {
    puts $summary "$net drop over the limit"
  }
}
close $summary
puts [read [open $reports/pdn.rpt]]

write_db $results/3_pdn.odb
