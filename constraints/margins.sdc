set_clock_uncertainty -setup 27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# The SoC must bring clk and cfg_clk to these pins within 30 ps of each other at every corner, the
# bound that sign-off puts on port registers against their mean on this kit. Paths between the two
# clocks carry that skew on top of their uncertainty.
set_clock_uncertainty -setup 57 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 57 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks cfg_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so they get twice the derate
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
