source [file join [file dirname [info script]] backend.tcl]
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "7_final"}]
file mkdir $views

# abstract
if {$view eq "lef"} {
  read_libraries ""
  read_db $results/$final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# timing model
# Each corner is written in a session of its own, because with several
# loaded the fast model takes the slow clock-to-output. The constraints
# leave out the driving cells, whose delay would otherwise be counted into
# every arc of the model and again at the top.
read_corners [list $view]
read_db $results/$final.odb
set undriven $views/${design}_$view.sdc
set source [open $results/$final.sdc]
set target [open $undriven w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $undriven
read_spef $results/$final.spef
set tag [dict get {slow ss fast ff} $view]
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib
file delete $undriven
