source [file join [file dirname [info script]] backend.tcl]
set results $::env(RESULTS_DIR)
set eco_results $::env(ECO_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $eco_results

read_corners {slow fast}
read_db $results/7_final.odb
source $platform_dir/setRC.tcl
read_spef $results/7_final.spef
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
read_spef $results/7_final.spef

set block [ord::get_db_block]
set db [ord::get_db]
set summary $reports/8_leakage.summary.rpt
file delete $summary
stage_summary $summary frozen

# The swaps keep this much setup slack at SS for the sign-off extraction,
# which read the recovered layout of run eco-4 5.1 ps below the flow's
# guard of 15 ps, under the 10 ps that the SoC is left.
set setup_guard 20e-12
set hold_guard [expr {$hold_margin * 1e-12}]
set first_threshold 40

# candidates
# Every low-Vt cell outside the clock tree has a regular-Vt twin of the same
# footprint and pins, so a swap needs no new placement or routing. A cell
# that a clock reaches keeps its flavour, so the tree's balance stays as
# signed off; the nets that the flow's own gate drivers add are not marked
# as clock nets, so the timer decides.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL"} {
    continue
  }
  set slack 1e9
  set skip 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin] || [llength [get_property $pin clocks]]} {
      set skip 1
      break
    }
    set skip 0
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {!$skip && $slack > $first_threshold} {
    lappend candidates [list $inst $master $twin $slack]
  }
}
set candidates [lsort -real -decreasing -index 3 $candidates]

# swaps
# All candidates are swapped at once, then the cells on paths that now miss
# the guard go back, most critical first, until every path meets it. The
# timer names instances without the database's escapes.
set swapped [dict create]
foreach candidate $candidates {
  lassign $candidate inst low regular
  $inst swapMaster $regular
  dict set swapped [string map {\\ {}} [$inst getName]] [list $inst $low]
}
set reverted 0
for {set pass 1} {$pass <= 20} {incr pass} {
  if {[sta::worst_slack_cmd max] >= $setup_guard} {
    break
  }
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max [expr {$setup_guard * 1e12}]]
  set back 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst low
        $inst swapMaster $low
        dict unset swapped $name
        incr back
      }
    }
  }
  incr reverted $back
  if {$back == 0} {
    break
  }
}

# second pass
# Every low-Vt cell outside the clock tree that is still low-Vt, the first
# candidates that went back included, is swapped alone, those with the most
# slack first, and kept only where the design's worst setup and hold slacks
# still meet their guards.
set retry {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL"} {
    continue
  }
  set slack 1e9
  set skip 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin] || [llength [get_property $pin clocks]]} {
      set skip 1
      break
    }
    set skip 0
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {!$skip && $slack >= $setup_guard} {
    lappend retry [list $inst $master $twin $slack]
  }
}
set second 0
foreach entry [lsort -real -decreasing -index 3 $retry] {
  lassign $entry inst low regular
  $inst swapMaster $regular
  if {[sta::worst_slack_cmd max] < $setup_guard || [sta::worst_slack_cmd min] < $hold_guard} {
    $inst swapMaster $low
  } else {
    dict set swapped [string map {\\ {}} [$inst getName]] [list $inst $low]
    incr second
  }
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < $setup_guard || $hold < $hold_guard} {
  error [format "leakage recovery left setup %.1f ps and hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

stage_summary $summary recovered
set out [open $summary a]
puts $out [format "swaps   candidates %d  kept %d  reverted %d  second pass tried %d kept %d" [llength $candidates] \
  [dict size $swapped] $reverted [llength $retry] $second]
close $out
puts [read [open $summary]]

write_db $eco_results/8_leakage.odb
write_def $eco_results/8_leakage.def
write_verilog $eco_results/8_leakage.v
write_sdc $eco_results/8_leakage.sdc
file copy -force $results/7_final.spef $eco_results/8_leakage.spef
