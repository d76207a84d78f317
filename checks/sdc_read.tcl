source [file join [file dirname [info script]] .. flow backend.tcl]
set corner $::env(CORNER)

read_corners [list $corner]
read_db $::env(DATABASE)
if {[read_constraints $::env(SDC)]} {
  error "constraints match nothing at the $corner corner"
}
puts "constraints read at the $corner corner: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
