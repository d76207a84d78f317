source [file join [file dirname [info script]] backend.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_corners {slow fast}
read_db $results/6_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $results/6_route.spef

# The port budgets take the register nearest the mean arrival as their
# reference, so the constraints are read after the parasitics. These are
# read again, because output loads set after them are timed wrongly.
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
read_spef $results/6_route.spef
set_dont_use $place_dont_use
set summary $reports/6_eco.summary.rpt
file delete $summary
stage_summary $summary routed

# repair rounds
# Each round repairs on the extracted wires, routes the changed nets again
# and extracts afresh. A round starts only while a check still fails. The
# database is written before each extraction, which drops the router's
# patches.
set violations [router_violations $reports/6_eco.drc_check.rpt]
set spef $results/6_route.spef
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= $hold_margin * 1e-12} {
    break
  }
  global_route -start_incremental
  repair_design
  repair_setup
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco.drc.rpt -or_seed 1
  set violations [router_violations $reports/6_eco.drc_check.rpt]
  write_db $results/6_eco.odb
  set rounds $round
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $results/6_eco_$round.spef
  write_spef $spef
  read_spef $spef
  stage_summary $summary round$round
}
if {$rounds == 0} {
  write_db $results/6_eco.odb
}
file copy -force $spef $results/6_eco.spef

set out [open $summary a]
puts $out "eco     rounds $rounds  router violations $violations"
close $out
puts [read [open $summary]]
