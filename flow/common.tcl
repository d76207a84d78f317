source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

proc read_libraries {corner} {
  global tech_lef cell_lefs macro_lefs vt_list platform_dir macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$corner eq ""} {
    return
  }
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      read_liberty [lindex $found 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# A query that finds nothing is only a warning in the timer, so every
# get_* of the constraints is counted here and the stage fails on it.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::original_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::original_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::original_$query ::$query
  }
  if {$failed} {
    error $message
  }
  foreach query $::unmatched_queries {
    puts "constraint matches nothing: $query"
  }
  return [llength $::unmatched_queries]
}

proc check_supplies {args} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}
