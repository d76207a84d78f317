source [file join [file dirname [info script]] common.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set mode $::env(MODE)

read_libraries SS
read_db $results/4_place.odb
source $platform_dir/setRC.tcl
set unmatched [read_constraints $::env(SDC)]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set prefix $reports/4_place_$mode
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $prefix.hold.rpt
foreach clock [get_clocks *] {
  set group [get_name $clock]
  report_checks -path_delay max -path_group $group -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $prefix.setup.rpt
  report_checks -path_delay min -path_group $group -group_path_count 3 -digits 1 >> $prefix.hold.rpt
}
check_setup -verbose > $prefix.check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# summary
set unconstrained 0
set file [open $prefix.unconstrained.rpt]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    incr unconstrained
  }
}
close $file
set summary [open $prefix.summary.rpt w]
puts $summary [format "mode            %s" $mode]
puts $summary [format "setup wns       %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup tns       %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold wns        %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "unconstrained   %d report lines" $unconstrained]
puts $summary [format "unmatched       %d queries" $unmatched]
close $summary
puts [read [open $prefix.summary.rpt]]

if {$unmatched} {
  error "$mode constraints match nothing in $unmatched queries"
}
if {$unconstrained && $mode eq "func"} {
  error "unconstrained endpoints in $mode, see $prefix.unconstrained.rpt"
}
