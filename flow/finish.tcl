source [file join [file dirname [info script]] backend.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_corners {slow fast}
read_db $results/6_eco.odb
source $platform_dir/setRC.tcl
read_spef $results/6_eco.spef

# The port budgets take the register nearest the mean arrival as their
# reference, so the constraints are read after the parasitics. These are
# read again, because output loads set after them are timed wrongly.
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
read_spef $results/6_eco.spef
set summary $reports/7_final.summary.rpt
file delete $summary

# fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires over them. Each gap takes the threshold voltage of
# its neighbours, so fillers of all three are offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# checks
set violations [router_violations $reports/7_final.drc.rpt]
set antennas [check_antennas -report_file $reports/7_final.antenna.rpt]
if {$violations} {
  puts "router violations left: $violations, see $reports/7_final.drc.rpt"
}

# net names
# A net that bears a port's name without being its net would be written
# under another name in the netlist than in the SPEF and SDC.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [regsub -all {[][]} [$bterm getName] _]net
  }
}

# final views
# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $results/7_final.odb
write_def $results/7_final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER*}] $results/7_final.v
write_sdc -no_timestamp $results/7_final.sdc

# parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_final.spef
read_spef $results/7_final.spef
stage_summary $summary final
set out [open $summary a]
puts $out "final   router violations $violations  antenna violations $antennas"
close $out
puts [read [open $summary]]

foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $reports/7_final.skew_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/7_final.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/7_final.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final.electrical.rpt
report_cell_usage -verbose > $reports/7_final.cells.rpt
