source [file join [file dirname [info script]] meco_common.tcl]
set meco_results $::env(MECO_DIR)

# scratch session
# Every net outside the change is made special, with its wires and vias as
# special shapes, so that the router routes the change alone and can move
# no other wire. The routed nets are spliced into the edited DEF afterwards.
read_libraries ""
read_def $meco_results/9_meco_edit.def
set block [ord::get_db_block]

set channel [open $meco_results/9_meco.nets]
set change [split [string trim [read $channel]] "\n"]
close $channel
set changed [dict create]
foreach name $change {
  dict set changed $name 1
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      set copy [odb::dbSBox_create $special $via $x $y NONE]
    } else {
      set copy [odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE]
    }
    if {[$copy xMin] != [$shape xMin] || [$copy yMin] != [$shape yMin] || [$copy xMax] != [$shape xMax] || [$copy yMax] != [$shape yMax]} {
      error "shape of [$net getName] copied to another place"
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held with $shapes shapes"

# routing of the change
# M5 is the highest layer that the tapped nets used before, so M6 and up
# keep every shape.
# The nets of the change keep twice the usual spacing, so that their
# coupling slows no neighbour that was closed without them.
set_routing_layers -signal $meco_layers -clock $meco_layers
create_ndr -name meco_spacing -spacing $meco_spacing
foreach name $change {
  assign_ndr -ndr meco_spacing -net $name
}
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $meco_layers -] 0] -top_routing_layer [lindex [split $meco_layers -] 1] \
  -no_timing -bridge_antennas -or_seed 1 -output_drc $meco_results/9_meco_route.drc.rpt
write_def $meco_results/9_meco_scratch.def
