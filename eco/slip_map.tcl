# SLIP on the spare cells of release 1.1
# Each spare cell is listed with its pins and the nets they go on. A net that
# does not exist yet is made. Every other input stays on the group's tie cell.
# The groups stand next to the capture and sequencer logic that they tap, and
# each register hangs on a leaf of clk within 5 um of it. Where a signal has
# several copies, the one routed on M5 and below with the most setup slack is
# tapped, so that the change leaves M6 and up as they are and slows no
# critical path. The receive take is the latest input, so it enters each
# register's last gate only.
set meco_cells {
  spare_g05_sdff  {CLK clknet_leaf_35_clk D net1644 QN eco_tx_took_n}
  spare_g05_buf4  {A eco_tx_took_n Y eco_tx_took_n_far}
  spare_g18_sdff  {CLK clknet_leaf_6_clk D eco_have_reference_next QN eco_have_reference_n}
  spare_g18_inv1  {A eco_have_reference_n Y eco_have_reference}
  spare_g18_inv2  {A net1706 Y eco_rx_take_n}
  spare_g18_aoi21 {A1 eco_have_reference_n A2 eco_rx_take_n B _2205_ Y eco_have_reference_next}
  spare_g18_nand2 {A frame_capture._0276_ B eco_tx_took_n_far Y eco_far_n}
  spare_g18_mux2  {A1 eco_have_reference A2 eco_reference_1_n B1 eco_have_reference_n B2 eco_far_n Y eco_alignment_1_n}
  spare_g18_aoi22 {A1 net1706 A2 eco_alignment_1_n B1 eco_rx_take_n B2 eco_reference_1_n Y eco_reference_1_next}
  spare_g18_xor2  {A eco_far_n B eco_reference_1_n Y eco_differs_1}
  spare_g18_nor2  {A eco_differs_0 B eco_differs_1 Y eco_differs_n}
  spare_g15_sdff  {CLK clknet_leaf_6_clk D eco_reference_1_next QN eco_reference_1_n}
  spare_g21_sdff  {CLK clknet_leaf_14_clk D eco_slip_next QN eco_slip_n}
  spare_g21_xor2  {A frame_capture._0126_ B eco_reference_0_n Y eco_differs_0}
  spare_g21_nor2  {A eco_have_reference_n B eco_differs_n Y eco_have_reference_differs}
  spare_g21_nand2 {A net1706 B eco_have_reference_differs Y eco_slip_set_n}
  spare_g21_aoi21 {A1 eco_slip_n A2 eco_slip_set_n B _2205_ Y eco_slip_next}
  spare_g21_mux2  {A1 eco_have_reference A2 eco_reference_0_n B1 eco_have_reference_n B2 frame_capture._0126_ Y eco_alignment_0_n}
  spare_g21_aoi22 {A1 net1706 A2 eco_alignment_0_n B1 eco_rx_take_n B2 eco_reference_0_n Y eco_reference_0_next}
  spare_g24_sdff  {CLK clknet_leaf_21_clk D eco_reference_0_next QN eco_reference_0_n}
  spare_g24_nor2  {A sequencer._0088_ B eco_slip_n Y eco_slip_result}
  spare_g24_mux2  {A1 net284 A2 eco_slip_result B1 sequencer._0489_ B2 sequencer._0489_ Y eco_result_slip_next}
}

# register inputs that move to the new logic
set meco_moves {
  {sequencer.result_data[60]$_SDFFE_PP0P_} {D eco_result_slip_next}
}

# what each register of the change holds, for the reports
set meco_registers {
  spare_g05_sdff frame_capture.tx_took
  spare_g18_sdff frame_capture.have_reference
  spare_g24_sdff {frame_capture.reference[0]}
  spare_g15_sdff {frame_capture.reference[1]}
  spare_g21_sdff frame_capture.slip
}
