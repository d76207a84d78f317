# Clock lead and input slack of each macro
#
# For each macro: the lead of each clock pin over the mean clk register
# arrival at FF, and the worst setup slack at SS and hold slack at FF of the
# paths into its data inputs. Func constraints with propagated clocks, the
# database's parasitics at both corners, one session.
source [file join [file dirname [info script]] backend.tcl]

read_corners {slow fast}
read_db $::env(DATABASE)
set ::clock_tree_built 1
if {[read_constraints $::env(FUNC_SDC)]} {
  error "constraints match nothing"
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set average [mean [dict values [register_arrivals clk fast]]]
set out [open $::env(REPORT) w]
puts $out "database    $::env(DATABASE)"
puts $out "parasitics  $::env(SPEF)"
puts $out [format "mean clk register arrival at FF %.1f ps; lead is that mean less the clock pin's arrival" $average]
puts $out ""
puts $out [format "%-40s %-16s %14s %14s" macro "lead at FF, ps" "setup SS, ps" "hold FF, ps"]
set macros [get_cells -filter "is_memory == 1 || is_macro == 1" *]
if {![llength $macros]} {
  error "no macro in the database"
}
foreach cell $macros {
  set leads {}
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
    lappend leads [format %.1f [expr {$average - [arrival $pin fast]}]]
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set setup [find_timing_paths -path_delay max -to $inputs -scenes slow]
  set hold [find_timing_paths -path_delay min -to $inputs -scenes fast]
  if {![llength $leads] || ![llength $setup] || ![llength $hold]} {
    error "[get_full_name $cell]: no clock pin or no timed input path"
  }
  puts $out [format "%-40s %-16s %14.1f %14.1f" [get_full_name $cell] [join $leads " "] \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}
close $out
puts [read [open $::env(REPORT)]]
