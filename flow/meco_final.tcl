source [file join [file dirname [info script]] meco_common.tcl]
set reports $::env(REPORTS_DIR)
set meco_results $::env(MECO_DIR)
source $::env(MECO_MAP)

read_corners {slow fast}
read_def $meco_results/9_meco.def
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
set summary $reports/9_meco.summary.rpt
file delete $summary

# checks
check_placement -verbose
check_supplies
set violations [router_violations $reports/9_meco.drc.rpt]
set antennas [check_antennas -report_file $reports/9_meco.antenna.rpt]
set faults [check_wiring]
if {$violations || $faults} {
  puts "router violations $violations, wiring faults $faults"
}

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $meco_results/9_meco.odb
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER*}] $meco_results/9_meco.v
write_sdc -no_timestamp $meco_results/9_meco.sdc

# parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $meco_results/9_meco.spef
read_spef $meco_results/9_meco.spef
stage_summary $summary meco
set out [open $summary a]
puts $out "meco    router violations $violations  antenna violations $antennas  wiring faults $faults"
close $out
puts [read [open $summary]]

foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $reports/9_meco.skew_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/9_meco.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/9_meco.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_meco.electrical.rpt

# paths through the change
set cells {}
foreach {cell pins} $meco_cells {
  lappend cells $cell
}
set out [open $reports/9_meco.change_paths.rpt w]
foreach corner {slow fast} {
  foreach {delay kind} {max setup min hold} {
    foreach {cell name} $meco_registers {
      puts $out "$kind at $corner into $cell ($name)"
      puts $out [with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -to [get_pins $cell/D] -format end}]
      puts $out $text
    }
  }
}
close $out

# clock leaves after the change
set leaves {}
foreach {cell pins} $meco_cells {
  if {[dict exists $pins CLK]} {
    lappend leaves [dict get $pins CLK]
  }
}
leaf_report $reports/9_meco.leaves_after.rpt [lsort -unique $leaves]
