source [file join [file dirname [info script]] meco_common.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start $::env(START_DIR)
set meco_results $::env(MECO_DIR)
source $::env(MECO_MAP)

read_corners {slow fast}
read_db $start/8_leakage.odb
source $platform_dir/setRC.tcl
read_spef $start/8_leakage.spef
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
read_spef $start/8_leakage.spef

set block [ord::get_db_block]
set touched {}
set leaves {}

# clock leaves before the change
foreach {cell pins} $meco_cells {
  if {[dict exists $pins CLK]} {
    lappend leaves [dict get $pins CLK]
  }
}
set leaves [lsort -unique $leaves]
leaf_report $reports/9_meco.leaves_before.rpt $leaves

# connections
# A pin leaves its old net, which is then routed again too.
proc reconnect {inst_name pin net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst_name/$pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend touched $net_name
}

foreach {cell pins} $meco_cells {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![string match spare_* $cell]} {
    error "$cell is not a spare cell"
  }
  foreach {pin net} $pins {
    reconnect $cell $pin $net
  }
}
foreach {cell pins} $meco_moves {
  foreach {pin net} $pins {
    reconnect $cell $pin $net
  }
}

# The nets of the change are routed anew below the top layer of the change,
# so a tapped net with wire above it would change that mask.
set top [[[ord::get_db_tech] findLayer [lindex [split $meco_layers -] 1]] getRoutingLevel]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set touched [lsort -unique $touched]
set out [open $meco_results/9_meco.nets w]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top} {
        error "net $name of the change has wire on [$layer getName]"
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
puts "nets of the change: [llength $touched]"

# The DEF lists the pins by name, so their order in the database is kept
# apart, for the abstract to list them as before.
set out [open $meco_results/9_meco.pins w]
foreach bterm [$block getBTerms] {
  puts $out [$bterm getName]
}
close $out

write_db $meco_results/9_meco_edit.odb
write_def $meco_results/9_meco_edit.def
