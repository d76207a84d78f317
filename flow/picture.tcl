source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# the vertical layers cover the receive column, so the macros are highlighted on top of them
select -type Inst -name *.macro -highlight 1

# grid, fill and the local layers M1 to M3 hidden
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false}]
foreach layer {V0 M1 V1 M2 V2 M3 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}

lassign [ord::get_die_area] x0 y0 x1 y1
set area [list [expr {$x0 - 6}] [expr {$y0 - 8}] [expr {$x1 + 6}] [expr {$y1 + 8}]]
save_image -area $area -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
