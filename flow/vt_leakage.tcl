source [file join [file dirname [info script]] backend.tcl]
set database $::env(DATABASE)
set report $::env(REPORT)

# No constraints are read, so every net takes the timer's default
# activity. Only the state-dependent leakage tables see it.
read_corners {typical}
read_db $database

# groups
# Tie cells count as logic, taps and fill do not.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set block [ord::get_db_block]
set groups {SLVT {} LVT {} RVT {} macros {}}
set areas {SLVT 0.0 LVT 0.0 RVT 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macros
  } elseif {[$master getType] in $logic_types && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    set group [dict get {R RVT L LVT SL SLVT} $vt]
  } else {
    continue
  }
  dict lappend groups $group [string map {\\ {}} [$inst getName]]
  dict set areas $group [expr {[dict get $areas $group] + [$master getWidth] * [$master getHeight] / 1e6}]
}

# leakage
# The per-instance report has one line an instance, with the leakage in
# the third column.
proc group_leakage {names} {
  if {![llength $names]} {
    return 0.0
  }
  with_output_to_variable text {report_power -instances [get_cells $names] -digits 9}
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      set total [expr {$total + [lindex $line 2]}]
      incr count
    }
  }
  if {$count != [llength $names]} {
    error "leakage read for $count of [llength $names] instances"
  }
  return $total
}

set out [open $report w]
puts $out "database $database"
puts $out "corner typical"
set sum 0.0
foreach group {SLVT LVT RVT macros} {
  set names [dict get $groups $group]
  set watts [group_leakage $names]
  set sum [expr {$sum + $watts}]
  puts $out [format "%-7s %6d %10.3f %12.4f" $group [llength $names] [dict get $areas $group] [expr {$watts * 1e6}]]
}

# The groups must add up to the design's own leakage, less the taps and
# fill, or a cell was left out.
with_output_to_variable text {report_power -digits 9}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> design_leakage]} {
  error "no total in the power report"
}
puts $out [format "design  %12.4f" [expr {$design_leakage * 1e6}]]
close $out
puts [read [open $report]]
if {abs($design_leakage - $sum) > 1e-3 * $design_leakage} {
  error [format "groups give %.4f uW of the design's %.4f uW" [expr {$sum * 1e6}] [expr {$design_leakage * 1e6}]]
}
