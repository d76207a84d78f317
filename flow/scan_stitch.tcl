# Scan chains by clock branch
#
# Sourced by the clock tree stage once the tree is built and the clocks are
# propagated. The chains that placement stitched by location are taken apart
# and stitched again so that each link joins two flops of one clock branch
# (the clock gate, or the ungated tree of a clock port, that a flop hangs
# on) wherever it can. Inside a branch the flops follow the tree's leaf
# clusters, the latest cluster at FF first, so that a link between two
# clusters never launches from the earlier one. Inside a cluster the flops
# follow the shortest walk from the latest. A link that must change branch
# gets a lock-up latch on the launching flop's clock, which holds the data
# for half a period. The chains of each clock port are cut to equal
# lengths, in the order of scan_domains, and keep their west-edge ports.

proc scan_cell_branch {net} {
  # the clock gate or port above a clock net, through buffers and inverters
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
      return [list gate [$inst getName]]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return [list none ""]
    }
    set net [$input getNet]
  }
}

proc scan_gate_port {gate} {
  # the clock port above a clock gate
  set inst [[ord::get_db_block] findInst $gate]
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lassign [scan_cell_branch $net] kind name
    if {$kind ne "gate"} {
      return $name
    }
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  }
}

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the walk through a cluster, nearest flop next, from the first in the list
proc scan_walk {flops} {
  set rest [lrange $flops 1 end]
  set order [list [lindex $flops 0]]
  while {[llength $rest]} {
    lassign [lindex $order end] - - x y
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $rest {
      set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  return $order
}

proc stitch_by_branch {chain_file crossing_file corner} {
  global scan_domains scan_max_length scan_lockup_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # flops by port, branch and leaf: {name arrival x y}
  set tree [dict create]
  set leaves [dict create]
  set branch_of [dict create]
  set leaf_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [scan_cell_branch $leaf] kind branch
    if {$kind eq "gate"} {
      set port [scan_gate_port $branch]
    } elseif {$kind eq "port"} {
      set port $branch
    } else {
      error "scan flop [$inst getName] has no clock branch"
    }
    if {![dict exists $scan_domains $port]} {
      error "scan flop [$inst getName] is clocked from '$port'"
    }
    set box [$inst getBBox]
    set time [arrival [get_pins [[$inst findITerm CLK] getName /]] $corner]
    dict lappend tree $port $branch [$leaf getName]
    dict set branch_of [$inst getName] $branch
    dict set leaf_of [$inst getName] [$leaf getName]
    dict lappend leaves [$leaf getName] [list [$inst getName] $time [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # the order of each port's flops: branches from south to north by their
  # centre, leaf clusters latest first, flops by the shortest walk
  set sequence [dict create]
  dict for {port pairs} $tree {
    set branches [dict create]
    foreach {branch leaf} $pairs {
      dict set branches $branch $leaf 1
    }
    set ranked {}
    dict for {branch leaf_set} $branches {
      set ys {}
      set clusters {}
      foreach leaf [dict keys $leaf_set] {
        set flops [lsort -real -decreasing -index 1 [dict get $leaves $leaf]]
        set times [lmap flop $flops {lindex $flop 1}]
        lappend clusters [list $leaf [mean $times] $flops]
        foreach flop $flops {
          lappend ys [lindex $flop 3]
        }
      }
      lappend ranked [list $branch [mean $ys] [lsort -real -decreasing -index 1 $clusters]]
    }
    set order {}
    foreach entry [lsort -real -index 1 $ranked] {
      foreach cluster [lindex $entry 2] {
        foreach flop [scan_walk [lindex $cluster 2]] {
          lappend order [lindex $flop 0]
        }
      }
    }
    dict set sequence $port $order
  }

  # take the old chains apart: every scan input loses its net, and the
  # buffers that then drive nothing go
  set flops [dict keys $branch_of]
  foreach name $flops {
    [[$block findInst $name] findITerm SI] disconnect
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || ![scan_is_buffer $inst]} {
        continue
      }
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "NULL" && ![llength [scan_loads $output]] && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }

  # the ends of each chain: the net after the scan input's buffers, and the
  # buffer in front of the scan output whose input a flop drives
  set chain 0
  set chains {}
  foreach {port count} $scan_domains {
    set order [dict get $sequence $port]
    set total [llength $order]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $scan_max_length} {
      error "$total flops of $port need chains of $length"
    }
    for {set slice 0} {$slice < $count} {incr slice} {
      set first [expr {$slice * $total / $count}]
      set last [expr {($slice + 1) * $total / $count - 1}]
      lappend chains [list $chain $port [lrange $order $first $last]]
      incr chain
    }
  }

  set crossings [open $crossing_file w]
  puts $crossings "chain  position  launching flop (branch)  ->  capturing flop (branch)  :  what the link got"
  set chain_report [open $chain_file w]
  set latches 0
  foreach entry $chains {
    lassign $entry chain port members
    set head [[$block findBTerm scan_in\[$chain\]] getNet]
    while {1} {
      set loads [scan_loads $head]
      if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set head [$iterm getNet]
        }
      }
    }
    if {[llength [scan_loads $head]]} {
      error "scan_in\[$chain\] reaches [llength [scan_loads $head]] loads after the old chain is gone"
    }
    set previous $head
    set previous_name ""
    set position 0
    set crossed 0
    foreach name $members {
      set inst [$block findInst $name]
      if {$previous_name ne "" && [dict get $branch_of $previous_name] ne [dict get $branch_of $name]} {
        # lock-up latch: transparent while the launching clock is low
        incr latches
        set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] scan_lockup_$latches]
        set launch [$block findInst $previous_name]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set latch_net [odb::dbNet_create $block scan_lockup_${latches}_q]
        [$latch findITerm Q] connect $latch_net
        set box [$launch getBBox]
        $latch setLocation [$box xMax] [$box yMin]
        $latch setPlacementStatus PLACED
        puts $crossings [format "%5d  %8d  %s (%s)  ->  %s (%s)  :  lock-up latch scan_lockup_%d on %s" $chain $position \
          $previous_name [dict get $branch_of $previous_name] $name [dict get $branch_of $name] $latches \
          [dict get $leaf_of $previous_name]]
        set previous $latch_net
        incr crossed
      }
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}_scan]
        $output connect $previous
      }
      set previous_name $name
      incr position
    }
    # the scan output's buffer takes the last flop
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set tail NULL
    while {$tail eq "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan_out\[$chain\] has no driver"
      }
      set inst [$driver getInst]
      if {![scan_is_buffer $inst]} {
        error "scan_out\[$chain\] is driven by [$inst getName] and not through a buffer"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        set tail $input
      } else {
        set net [$input getNet]
      }
    }
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {![llength [scan_loads $old]] && ![llength [$old getBTerms]]} {
      [$old getFirstOutput] disconnect
      odb::dbNet_destroy $old
    }
    puts $chain_report [format "chain %2d  %-8s %4d flops  %s .. %s  %d branch crossings" $chain $port \
      [llength $members] [lindex $members 0] [lindex $members end] $crossed]
  }
  close $chain_report
  close $crossings

  # nets that only the old chains read
  set dropped 0
  foreach name $flops {
    set output [[$block findInst $name] findITerm QN]
    set net [$output getNet]
    if {$net ne "NULL" && ![llength [scan_loads $net]] && ![llength [$net getBTerms]]} {
      $output disconnect
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  return [list $latches $removed $dropped]
}
