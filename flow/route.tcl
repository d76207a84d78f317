source [file join [file dirname [info script]] backend.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_corners {slow fast}
read_db $results/5_cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port budgets take the register nearest the mean arrival as their
# reference, so the constraints are read once the wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set summary $reports/6_route.summary.rpt
file delete $summary

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/6_route.congestion.rpt
estimate_parasitics -global_routing
stage_summary $summary global

# repair on global routes
global_route -start_incremental
repair_design
repair_setup
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_summary $summary repair

# antennas
# The kit's LEF gives no antenna rules, so this only confirms that none
# apply.
set antennas [check_antennas -report_file $reports/6_route.antenna.rpt]

# detailed route
# The seed is fixed so that a rerun gives the same wires.
detailed_route -output_drc $reports/6_route.drc.rpt -or_seed 1
set violations [router_violations $reports/6_route.drc_check.rpt]

write_db $results/6_route.odb

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_route.spef
read_spef $results/6_route.spef
stage_summary $summary routed
set out [open $summary a]
puts $out "routed  router violations $violations  antenna violations $antennas"
close $out
puts [read [open $summary]]

foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $reports/6_route.skew_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/6_route.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/6_route.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route.electrical.rpt
