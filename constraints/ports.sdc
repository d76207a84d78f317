set stream_inputs [get_ports {tx_tdata* tx_tvalid rx_tdata* rx_tvalid}]
set stream_outputs [get_ports {tx_tready rx_tready est_valid est_data*}]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]

# drivers and loads
# The SoC drives every input, clocks included, with at least a BUFx4 of the kit. The streams and
# the result bus abut their neighbours: about 20 um of wire (0.17 fF/um) to a port buffer of
# 0.5 fF gives 4 fF. The other outputs go into the routed fabric, which must place a repeater within
# 100 um of the pin, so 17 fF of wire and the repeater's pin give 18 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $stream_outputs
set_load 18 $axil_outputs
set_load 18 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# streams, result and timestamp
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 355 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 355 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 400 [get_ports timestamp*]
set_input_delay {*}$outside -min 0 [get_ports timestamp*]

# register bus and interrupt
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 980 $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max 980 $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# scan
# Chain 0 is the cfg_clk chain and chains 1 to 15 are on clk. Test ports get half the period of
# their chain's clock outside the block, in either mode.
set core_scan_inputs [get_ports {scan_en scan_in[15:1]}]
set outside [at_mean_arrival clk]
set budget [expr {[get_property [get_clocks clk] period] / 2}]
set_input_delay {*}$outside -max $budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[15:1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15:1]}]

set outside [at_mean_arrival cfg_clk]
set budget [expr {[get_property [get_clocks cfg_clk] period] / 2}]
set_input_delay {*}$outside -max $budget [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

# resets
# rst_n clears only the first two flops of its reset_sync, which release it on clk, so its path is
# bounded to one clk period rather than timed to a clock
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# the assertion is asynchronous and has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n likewise, bounded to one cfg_clk period
set_max_delay 1778 -ignore_clock_latency -from [get_ports cfg_rst_n]
# the assertion is asynchronous and has no hold requirement
set_false_path -hold -from [get_ports cfg_rst_n]
