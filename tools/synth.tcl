proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc json_parse {tokens_name} {
    upvar $tokens_name tokens
    set token [lindex $tokens 0]
    set tokens [lrange $tokens 1 end]
    switch -- $token {
        "\{" {
            set object [dict create]
            while {[lindex $tokens 0] ne "\}"} {
                set key [json_parse tokens]
                set tokens [lrange $tokens 1 end]
                dict set object $key [json_parse tokens]
                if {[lindex $tokens 0] eq ","} {
                    set tokens [lrange $tokens 1 end]
                }
            }
            set tokens [lrange $tokens 1 end]
            return $object
        }
        "\[" {
            set items {}
            while {[lindex $tokens 0] ne "\]"} {
                lappend items [json_parse tokens]
                if {[lindex $tokens 0] eq ","} {
                    set tokens [lrange $tokens 1 end]
                }
            }
            set tokens [lrange $tokens 1 end]
            return $items
        }
        null {
            return {}
        }
        default {
            if {[string index $token 0] eq "\""} {
                return [subst -nocommands -novariables [string range $token 1 end-1]]
            }
            return $token
        }
    }
}

proc design_key {design key} {
    if {[dict exists $design $key]} {
        return [dict get $design $key]
    }
    return {}
}

# design description
set design_file [setting DESIGN_JSON design.json]
set channel [open $design_file]
set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[{}\[\]:,]|[^\s{}\[\]:,"]+} [read $channel]]
close $channel
set design [json_parse tokens]

set top [setting SYNTH_TOP [dict get $design top]]
set netlist [setting SYNTH_NETLIST build/valongo_ede/1_synth.v]
set reports [setting SYNTH_REPORTS [file rootname $netlist]]
set stages [setting SYNTH_STAGES ${reports}_stages]
set sdc [setting SYNTH_SDC constraints/func.sdc]
file mkdir [file dirname $netlist] [file dirname $reports]

set_thread_count [setting SYNTH_THREADS 4]

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set cells {}
foreach vt [setting SYNTH_VT {R L}] {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend cells {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty {*}$cells
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_256x256.lib

set cell_lefs {}
foreach vt [setting SYNTH_VT {R L}] {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/asap7_tech_1x_201209.lef {*}$cell_lefs
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# barred cells
# Flops stay DFFHQNx1 and DFFHQNx2, whose scan twins the swap after the floorplan takes. DFFHQx4
# has no twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFLQ*}
unset_dont_use ICGx2_ASAP7_75t_R

# design rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set read_options [list -top $top -ignore_assertions]
foreach folder [design_key $design inc] {
    lappend read_options -include $folder
}
foreach define [design_key $design defines] {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}[design_key $design files]

# kept units
if {[setting SYNTH_BY_UNIT 1]} {
    set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always enabled
# registers have no cell before synthesis and are skipped by their tag ($_DFF_P_ and the like)
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} {
        continue
    }
    if {[get_property $cell ref_name] eq "ICGx2_ASAP7_75t_R"} {
        set_dont_touch $cell
    }
}

synthesize -stages $stages

write_netlist -flat -paths $netlist
report_cell_usage > $reports.cells.rpt
report_results > $reports.results.rpt

# Slack by the estimate of the layout, with the buffers that placement will add. The plain timing
# reports leave wide nets unbuffered and read hundreds of picoseconds worse.
report_estimate -path_count 4 > $reports.timing.rpt

# cells by unit
set cell_count [dict create]
set register_count [dict create]
set cell_area [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    set kind [get_property $cell ref_name]
    if {![dict exists $cell_count $unit]} {
        dict set cell_count $unit 0
        dict set register_count $unit 0
        dict set cell_area $unit 0.0
    }
    dict incr cell_count $unit
    if {[string match DFF* $kind]} {
        dict incr register_count $unit
    }
    dict set cell_area $unit [expr {[dict get $cell_area $unit] + [get_property $cell area]}]
}
set table [open $reports.units.rpt w]
puts $table [format "%-24s %8s %10s %10s" unit cells registers area_um2]
foreach unit [lsort [dict keys $cell_count]] {
    puts $table [format "%-24s %8d %10d %10.1f" $unit [dict get $cell_count $unit] [dict get $register_count $unit] [dict get $cell_area $unit]]
}
close $table
