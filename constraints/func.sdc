create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 1778 [get_ports cfg_clk]

source [file join [file dirname [info script]] margins.sdc]

if {[info exists ::env(SIGNOFF_MODE)]} {
    # sign-off holds the scan enable low in this mode, while the flow leaves it free so that the
    # scan paths are repaired together with the functional ones
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] ports.sdc]
