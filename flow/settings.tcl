set design valongo_ede
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram7_256x256.lef]
set vt_list {RVT LVT SLVT}
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeram7_256x256.lib]
set site asap7sc7p5t

# floorplan
set target_utilization 0.52
set aspect_ratio 5.0
set core_margin 2.16
set band_south 30.0
set band_frames 145.0
set band_accumulator 120.0
set bank_master fakeregfile_128x64
set accumulator_master fakeram7_256x256
set transmit_frame_pattern {frame\[0\]*}
set receive_frame_pattern {frame\[1\]*}
set macro_halo 1.08
set pin_channel 2.16
set pin_channel_density 50
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# power grid
set supply_voltage 0.7
set rail_width 0.018
set m5_strap {width 0.12 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 pitch 5.4 offset 0.513}
# The M7 offset keeps every strap clear of the macro column edges (x = 10.52,
# 34.898 and 59.788 um). A strap across an edge leaves the clipped M6 strap
# of the core grid with short via arrays 34 nm from the macro grid's.
set m7_strap {width 0.544 pitch 5.4 offset 2.0}
set m8_strap {width 1.6 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 pitch 1.08 offset 0.3}
set macro_m6_strap {width 0.288 pitch 2.7 offset 0.5}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bank_power 7.55e-3
set accumulator_power 7.0e-3
set bump_pitch 50.0
set ir_limit_pct 3.0

# placement
set place_density 0.62
set place_seed 1
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL}
set scan_max_length 500
# spare cells: a group on every point of the grid, moved off the macros
set spare_pitch_y 25.0
set spare_columns {11.0 33.0 55.0}
set spare_keepout 3.0
set spare_search 10
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
  inv1 INVx1_ASAP7_75t_R  inv2 INVx2_ASAP7_75t_R  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R  nand2 NAND2x1_ASAP7_75t_R  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R  oai21 OAI21x1_ASAP7_75t_R  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R  xor2 XOR2x1_ASAP7_75t_R  mux2 AO22x1_ASAP7_75t_R
  sdff SDFHx1_ASAP7_75t_R
}
set scan_domains {cfg_clk 1 clk 15}
set scan_enable_fanout 24
set scan_lockup_master DLLx1_ASAP7_75t_R
# memory clocks: the lead over the mean register arrival at FF, the cell of
# each memory's own clock gate, an optional driver behind it, and the
# buffer beside each macro's clock pins
set macro_lead 50.0
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_gate_drive BUFx16f_ASAP7_75t_L
set macro_gate_offset 1.0
set macro_repeat_distance 60.0
set macro_buffer BUFx12f_ASAP7_75t_L
# buffers that may go ahead of the register tree's root, while the macros
# fall short of their lead by more than the tolerance
set register_delay_buffer BUFx16f_ASAP7_75t_L
set register_delay_limit 4
set register_delay_tolerance 3.0
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
