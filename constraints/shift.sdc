create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

source [file join [file dirname [info script]] margins.sdc]

# every scan flop takes its scan input and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
