Integration
===========

Valongo-EDE is hardened as one flat block, valongo_ede, and the SoC contains two instances of
it, one for each RF port. Each instance takes the transmit and receive streams of its own port
and drives its own echo canceller's window logic. Both take the SoC's clocks, resets, timestamp,
register bus and test controls. What the ports and registers do is specified in Interface. This
document gives what the SoC's floorplan, clock trees, timing, test and power grid need.

The views of release 1.2 are handed off from the database of its metal-only change (run
meco-1), which adds the SLIP warning (Interface, section Stream alignment) to release 1.1 on 22
of its spare cells. Its base layers are those of release 1.1's leakage-recovery database (run
eco-5) and only M1 to M5 and the vias V1 to V4 changed (see Metal-only change of release 1.2).
The LEF is that of release 1.1. The eco-5 database keeps the logic, placement, clock tree, pins
and outline of the frozen database (run full-8) and differs from it only in the threshold
voltage of 11,098 cells. Release 1.1 is a respin of the base layers of release 1.0 with the
same RTL, outline and pins. Figures of the layout below come from eco-5 or full-8 where they
name them, and hold for meco-1 within the changes given under Metal-only change of release
1.2.

Abstract
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (LEF of eco-5, identical to that of full-8 and of release 1.0)
   * - Die
     - 70.308 x 351.540 um (24,716 um2), 5:1 and tall in y
   * - Core
     - 65.988 x 347.220 um, inset 2.16 um from every die edge
   * - Origin
     - Lower-left corner of the die, which is also the FOREIGN point
   * - Class and symmetry
     - CLASS BLOCK, with no SYMMETRY statement
   * - Signal pins
     - 309, on the west, south and north edges. The east edge has none.
   * - Power pins
     - VDD and VSS, six straps each on M9

Use the LEF size for the area of the block. The Liberty views state an area of 12,334 um2,
which is not the outline's.

Orientation
~~~~~~~~~~~

Both instances are placed in the N orientation (R0). With no SYMMETRY statement in the LEF a
placer allows no other, and the fixed interface edges allow none either. A mirror about the y
axis (FN) would move the configuration, timestamp, interrupt, clock, reset and scan pins to
the east edge. A mirror about the x axis (FS) or a half turn (S) would exchange the transmit
stream with the receive stream and the result bus, and a quarter turn would move every
interface to another edge. The second instance is therefore a translated copy of the first.
If the two stand side by side, the west pins of the eastern instance face the empty east edge
of the other, and the channel between them carries the eastern instance's west-edge nets.

Every signal pin is centred on a track of the kit's pattern: M4 at y = 0.012 + 0.048n um, M6 at
y = 0.016 + 0.064n um and M5 at x = 0.012 + 0.048n um from the origin. If the SoC uses the same
pattern, an instance origin at a multiple of 0.048 um in x and of 0.192 um in y keeps every
pin on a track.

Signal pins
~~~~~~~~~~~

Offsets are pin centres measured from the origin, along the edge. Each pin is snapped to its
nearest track, so the pitch is an average and neighbouring pins stand one track closer or
further apart (0.624 or 0.672 um in the streams, for example). Pins on M4 and M5 are
0.084 um deep and 0.024 um wide, and pins on M6 are 0.070 um deep and 0.032 um wide. Each
touches the die edge.

South edge, offsets in x:

.. list-table::
   :header-rows: 1
   :widths: 18 38 8 14 14 8

   * - Group
     - Pins, in order of offset
     - Layer
     - First (um)
     - Last (um)
     - Pitch
   * - Transmit stream
     - tx_tdata[0] to tx_tdata[31], tx_tready, tx_tvalid (34)
     - M5
     - 37.500
     - 59.436
     - 0.665

North edge, offsets in x:

.. list-table::
   :header-rows: 1
   :widths: 18 38 8 14 14 8

   * - Group
     - Pins, in order of offset
     - Layer
     - First (um)
     - Last (um)
     - Pitch
   * - Receive stream
     - rx_tdata[0] to rx_tdata[31], rx_tready, rx_tvalid (34)
     - M5
     - 10.860
     - 32.844
     - 0.666
   * - Result bus
     - est_valid, est_data[0] to est_data[63] (65)
     - M5
     - 37.356
     - 65.916
     - 0.446

West edge, offsets in y:

.. list-table::
   :header-rows: 1
   :widths: 18 38 8 14 14 8

   * - Group
     - Pins, in order of offset
     - Layer
     - First (um)
     - Last (um)
     - Pitch
   * - Configuration
     - cfg_clk, cfg_rst_n, the AXI4-Lite channels in the order aw, w, b, ar, r, then irq,
       scan_in[0], scan_out[0] (111)
     - M4
     - 3.276
     - 31.020
     - 0.252
   * - Timestamp
     - timestamp[0] to timestamp[31] (32)
     - M6
     - 72.784
     - 111.504
     - 1.249
   * - Core clock and reset
     - clk, rst_n, scan_en (3)
     - M4
     - 175.116
     - 176.460
     - 0.672
   * - Scan inputs of chains 1 to 15
     - scan_in[1] to scan_in[15] (15)
     - M4, M6
     - 32.652
     - 328.716
     - 21.147
   * - Scan outputs of chains 1 to 15
     - scan_out[1] to scan_out[15] (15)
     - M4, M6
     - 52.816
     - 348.876
     - 21.147

Within each AXI4-Lite channel the bus bits come first from bit 0 upward, followed by the
channel's other pins in alphabetical order (s_axil_awaddr[0] to [11], s_axil_awready,
s_axil_awvalid, and so on). West pins beside the receive bank column, from y = 35.7 to 172.1 um,
are on M6 and the others on M4, so all timestamp pins and scan_out[1] to scan_in[7] are on M6.
The pins scan_out[2], scan_in[3], scan_out[3] and scan_in[4] lie between timestamp pins.

The clock pins are declared USE SIGNAL in the LEF. The Liberty views mark clk and cfg_clk as
clocks.

Power pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 15 25

   * - Net
     - Layer
     - Strap centres in x (um)
     - Width
     - Extent in y
   * - VDD
     - M9
     - 4.16, then every 10.8 um to 58.16
     - 1.6 um
     - 0 to 351.54 um
   * - VSS
     - M9
     - 9.56, then every 10.8 um to 63.56
     - 1.6 um
     - 0 to 351.54 um

Each strap runs the full height and reaches the north and south edges, so SoC straps on M9 at
the same x can continue it. Below M9 the block has its own grid: rails on M1 and M2, straps on
M5, M6 and M7 at a 5.4 um pitch and on M8 at 10.8 um, with denser straps over the macros. It
stays inside the core.

The block's IR drop (see Power) was computed with ideal sources at 42 points on each net, one on
every strap at y = 25, 75, 125, 175, 225, 275 and 325 um. These points follow the SoC's bump
pitch of 50 um. The SoC must feed every strap at these points, or more densely, for that figure
to hold.

Obstructions and halo
~~~~~~~~~~~~~~~~~~~~~

The abstract is written with its occupied layers bloated. It blocks the whole die on M1 to M9
and on the LVT and RVT implant layers, so the SoC reaches the block only through its pins and
cannot route across it on any metal layer. The LEF gives no halo. Inside the die, the margin of
2.16 um around the core holds no cells, only the pin wires and the M9 straps. The spacing
between the block and the SoC's cells beside it was not checked, because sign-off checked the
block alone, so the placement halo around each instance follows the SoC's own rules.

Clocks
------

The core clock clk runs at 889 ps (1.125 GHz) and the configuration clock cfg_clk at 1,778 ps
(562.5 MHz). The SoC divides clk by two with a synchronous divider and defines its output there
as a generated clock of clk, so every rising edge of cfg_clk coincides with a rising edge of
clk. The block times the paths between the two clocks as synchronous paths, without
synchronizers (Interface, section Clocks).

The rising edges of clk and cfg_clk must reach the two pins of an instance within 30 ps of each
other, in either direction, at every corner (Design review, DR-19). The block's constraints add
these 30 ps to the ordinary uncertainty of the paths between the clocks, which gives 57 ps for
setup and 38 ps for hold. The Liberty views hold no path between the two clocks, so timing the
SoC with them cannot detect a violation. The skew at the pins must be reported and checked as
a figure of its own.

Inside the block the cfg_clk tree is matched to the clk tree by a chain of buffers at its root.
The mean cfg_clk arrival is 1.9 ps after the mean clk arrival at SS and 4.3 ps after it at FF
(full-8, clock tree report). The ECO left the clock tree unchanged, so eco-5 has the same
figures.

The clock pin of clk drives the register tree's root, through two BUFx16f that delay every
register by about 23 ps at FF, and the three memory clock gates (ICGx8DC) that stand beside it
and clock only the macros. Each gate drives a BUFx16f at the middle of its bank column through
one repeater, and each macro has a BUFx12f beside its clock pins. The macros'
clock pins so lead the mean register arrival by 53 to 59 ps at FF, which gives the memories'
inputs the 50 ps of hold that they need. The SoC's clock driver sees the pin capacitance of the
root path and of the three gates.

The insertion delays below run from the clock pin to the registers' clock pins, for the rising
edge, midway between early and late arrival (full-8, ``make clock-tree`` in func mode with the
routed parasitics). The ECO database gives the same figures within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 16 16 16 16

   * - Clock
     - Corner
     - Registers, min
     - Registers, mean
     - Registers, max
     - Port registers
     - Macro clock pins
   * - clk
     - SS
     - 257.4 ps
     - 264.0 ps
     - 276.1 ps
     - 257.4 to 276.1 ps
     - 166.8 to 178.0 ps
   * - clk
     - FF
     - 145.9 ps
     - 156.8 ps
     - 163.5 ps
     - 146.7 to 163.0 ps
     - 97.8 to 103.6 ps
   * - cfg_clk
     - SS
     - 264.6 ps
     - 265.9 ps
     - 269.9 ps
     - 264.7 to 269.0 ps
     -
   * - cfg_clk
     - FF
     - 158.8 ps
     - 161.1 ps
     - 165.2 ps
     - 160.1 to 165.0 ps
     -

The registers count the ten scan lock-up latches. Sign-off's own extraction reads the means at
264.3 ps for clk and 272.3 ps for cfg_clk at SS, and 157.5 and 166.5 ps at FF (full-8). The
Liberty views carry the insertion as minimum and maximum clock tree path arcs, which include
the 5% derates and depend on the input transition. At a transition of 20 ps they span 127.6 to
241.8 ps for clk and 260.5 to 273.8 ps for cfg_clk at SS, and 80.0 to 150.3 ps for clk and
159.0 to 170.0 ps for cfg_clk at FF (eco-5 views). The insertion grew by about 66 ps at SS and
33 ps at FF from release 1.0, because of the register tree's delay stages and the cfg_clk chain
that follows them.

Port budgets count from the mean clock arrival at the port registers. The SoC's tree should
therefore reach each clock pin earlier than the SoC's own registers on the block's interfaces,
by the mean insertion delay above, so that both sides of an interface see one edge. The 30 ps
rule applies at the pins, with the two trees inside the block as they are.

Shift is timed at 200 MHz on both clocks, with scan_en at 1. In shift, cfg_clk runs at the same
5 ns period as clk, so the SoC bypasses its divider or drives both pins from its test clock. The
rising edges must still meet the 30 ps rule, because the shift constraints keep the same
uncertainty between the clocks. With scan_en at 1 every clock gate is open, so both trees reach
every flip-flop through the same cells as in functional mode.

Resets
------

Each clock has its own active-low reset. Both are asserted asynchronously and released inside
the block through a synchronizer in their own domain, so the SoC can drive them from any source
without timing them to a clock. The block bounds the path from each reset pin to its
synchronizer by one period of its clock. Interface, section Resets, gives the complete rules,
summarized here.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Asserted alone
   * - rst_n
     - 16 clk cycles (14.2 ns)
     - The core stops any capture or estimate without a result and returns to idle. tx_tready
       and rx_tready fall within three clk cycles. The register file keeps its contents, sets
       STATUS.CORE_RESET and records a pending estimate as lost (IRQ_STATUS.LOST).
   * - cfg_rst_n
     - 8 cfg_clk cycles (14.2 ns)
     - The register file returns to its reset values and holds the AXI4-Lite ready and valid
       outputs and irq low. A running estimate ends at once with the ABORT flag, so est_valid
       pulses on the result bus during the reset.

The minimum lengths count clock cycles, and the logic behind each synchronizer is reset
synchronously, so each clock must run while its reset is asserted. No order is required between
the two resets. They can be asserted and released together or alone, and the testbench's
reset_sweep run applies them both ways in each cycle around a start, a result and a window
read. Neither reset clears the frame memories or the accumulator. Note that the echo canceller
sees a result with the ABORT flag whenever cfg_rst_n is asserted during an estimate.

Port timing
-----------

The block was closed to the budgets below, in constraints that count from the mean clock
arrival at the block's port registers. An input budget is the time after that edge in which the
SoC's data reaches the pin. An output budget is the part of the next period that the SoC keeps
for its own path. Every minimum is 0, so an input must not change before the edge reaches the
port registers. The SoC times its own side with the Liberty views, which hold the block's share
of each path, and its paths must fit in these budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 20 22

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
     - Load on outputs
   * - Transmit stream
     - tx_tdata, tx_tvalid in, tx_tready out
     - clk
     - 355 ps
     - 4 fF
   * - Receive stream
     - rx_tdata, rx_tvalid in, rx_tready out
     - clk
     - 355 ps
     - 4 fF
   * - Result bus
     - est_valid, est_data out
     - clk
     - 355 ps
     - 4 fF
   * - Timestamp
     - timestamp in
     - clk
     - 400 ps
     -
   * - AXI4-Lite
     - s_axil_* in and out
     - cfg_clk
     - 980 ps
     - 18 fF
   * - Interrupt
     - irq out
     - cfg_clk
     - 980 ps
     - 18 fF
   * - Scan on clk
     - scan_en, scan_in[15:1] in, scan_out[15:1] out
     - clk
     - half the period, 444.5 ps in func and 2,500 ps in shift
     - 18 fF
   * - Scan on cfg_clk
     - scan_in[0] in, scan_out[0] out
     - cfg_clk
     - half the period, 889 ps in func and 2,500 ps in shift
     - 18 fF
   * - Resets
     - rst_n, cfg_rst_n in
     - none
     - asynchronous
     -

The SoC must provide the following on each interface:

- Every input, the clocks included, is driven by a BUFx4_ASAP7_75t_R of the kit or a stronger
  driver. The Liberty views were written without the driving cells, so the SoC's timer counts
  its own drivers.
- The streams and the result bus connect to neighbours that abut the block. The 4 fF allow about
  20 um of wire (0.17 fF/um) and a 0.5 fF port buffer.
- The AXI4-Lite outputs, irq and scan_out go into the SoC's routed fabric, which places a
  repeater within 100 um of each pin (17 fF of wire and the repeater's pin).
- The timestamp is a bus of clk at each instance and arrives within 400 ps of the edge.
- Paths on the AXI4-Lite bus and irq use cfg_clk at the SoC, and paths on the streams, result
  bus and timestamp use clk.

Larger loads are covered by the views' tables, which reach 92 fF, but sign-off assumed the loads
above. At sign-off of eco-5 the worst output keeps 51.4 ps of setup slack at SS (est_data[26];
in full-8 every output keeps at least 120.5 ps) and 73.2 ps of hold slack at FF (rx_tready), so
the result bus has little room beyond its 355 ps.

Scan
----

Every flip-flop but the two asynchronously cleared stages of each reset synchronizer is a muxed
scan flip-flop, 7,209 in all, besides the 39 spare scan flip-flops, which are on no chain (see
Spare cells). Five of the spare flip-flops hold SLIP's state in release 1.2 and stay off the
chains too (see Metal-only change of release 1.2). They form 16 chains, each on one clock and each between its own pair of pins on
the west edge (flow/scan_stitch.tcl, build/valongo_ede/reports/scan_chains.rpt, run full-8,
unchanged in eco-5).

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Chain
     - Clock
     - Length
     - Flip-flops
   * - 0
     - cfg_clk
     - 252
     - The register file and the AXI4-Lite slave
   * - 1 to 15
     - clk
     - 463 or 464
     - The clk flip-flops by clock branch, from the engine (chains 1 to 5) through the frames'
       read registers, the transports, control and capture, the cross-spectrum lanes,
       normalize and the accumulator's read registers to peak and fine (chain 15)

Chain k runs from scan_in[k] to scan_out[k]. The chains are stitched after the clock tree, so
that each link joins two flip-flops of one clock branch, the branch being the clock gate or the
ungated tree that a flip-flop hangs on. A clock's flip-flops run branch by branch, the branches
ordered from south to north by their centre. Within a branch they follow the tree's leaf
clusters, the latest cluster at FF first, so that a link between two clusters never launches
from the earlier one, and within a cluster the shortest walk from its latest flip-flop. The
sequence is then cut into chains of equal length, 15 for clk and one for cfg_clk. The order of
the flip-flops in each chain is given by the netlist; no separate chain description is handed
off.

A link that changes branch gets a lock-up latch (DLLx1, named scan_lockup_N), transparent while
the launching flip-flop's clock is low, on the launching flip-flop's leaf clock. The latch holds
the shifted bit for half a period, so the link's hold does not depend on the skew between the
branches. The latch adds no cycle to the chain. There are ten such links
(build/valongo_ede/reports/scan_crossings.rpt, full-8):

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Chain
     - Position
     - From (branch)
     - To (branch)
   * - 5
     - 168
     - fft.rotate[2].cmul.y[26] (fft_gate)
     - frame[1].store.rd_sample[96] (frame[1] read gate)
   * - 5
     - 296
     - frame[1].store.rd_sample[7] (frame[1] read gate)
     - frame[0].store.read_half[0] (frame[0] memory gate)
   * - 5
     - 300
     - frame[0].store.read_half[3] (frame[0] memory gate)
     - frame[1].store.read_half[3] (frame[1] memory gate)
   * - 5
     - 304
     - frame[1].store.read_half[1] (frame[1] memory gate)
     - frame[0].store.rd_sample[25] (frame[0] read gate)
   * - 5
     - 432
     - frame[0].store.rd_sample[79] (frame[0] read gate)
     - tx_stream.data_stage[50] (ungated clk)
   * - 7
     - 324
     - sequencer.fft_start (ungated clk)
     - cross_spectrum.accum_wdata[145] (xspec_gate)
   * - 10
     - 457
     - cross_spectrum.stage_valid[2] (xspec_gate)
     - normalizer.scaled[7][14] (normalize_gate)
   * - 12
     - 343
     - normalizer.stage_word[4][3] (normalize_gate)
     - accumulator.rdata[119] (accumulator read gate)
   * - 13
     - 135
     - accumulator.rdata[153] (accumulator read gate)
     - peak_search.lanes[0].u_magnitude.magnitude[29] (peak_gate)
   * - 14
     - 377
     - peak_search.sample[0][15] (peak_gate)
     - fine_estimate.sample[28] (fine_gate)

Position counts the flip-flops of the chain before the capturing one. The four read_half
registers of each frame hang on their memory's clock gate, which keeps them on the register
tree, so they form a branch of their own.

scan_en is active high and is 0 in functional mode. It selects the scan input of every
flip-flop and is the test enable of every clock gate, through a buffer tree of its own. In
functional mode scan_en, scan_in and scan_out are timed against clk or cfg_clk with half the
period outside the block, as the table under Port timing gives. The cleared synchronizer stages
are left off the chains, so each domain's reset follows its reset pin in test as it does in
functional mode.

A pattern shifted through each of the 16 chains of the full-8 netlist in the simulator, at the
5 ns shift period, came out intact after the length of its chain (``make check-scan``). In
release 1.0 the chains were stitched by height across the branches, and hold repair put 1,650
buffers on their links. In release 1.1 it put 5 there (runs, Hold buffers).

Spare cells
-----------

Spare cells for later metal-only changes stand in 39 groups over the core, placed after global
placement (flow/place.tcl, build/valongo_ede/reports/spare_cells.rpt). The groups sit on a grid
of three columns and rows 25 um apart along the strip, moved along their row to clear the
macros by 3 um; three points on the accumulator were left out, so the accumulator has groups on
its west side only, and the bank columns have groups on their inner side, the die edge being on
the other. Each group holds 14 RVT cells: INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1,
OAI21x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 (with the group's inverter, the 2:1 multiplexer that
the library lacks), an SDFHx1 scan flip-flop and the TIELOx1 that ties every input of the
group, the flip-flop's clock included. Outputs are open. The cells are named
spare_gNN_KIND, with KIND one of inv1, inv2, buf2, buf4, nand2, nor2, aoi21, oai21, aoi22,
oai22, xor2, mux2, sdff and tielo. All but the flip-flops are dont_touch, and leakage recovery
leaves them as they are.

The 546 spare cells (1.1% of the 50,518 placed cells) cover 65.96 um2 (0.9% of the cell area), which the placed
cells, the cell area and the utilization include. The table gives each group's centre and the
span of its cells' origins in the final layout (full-8, written by ``python3
flow/spare_table.py build/valongo_ede/7_final.def``).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Centre x, um
     - Centre y, um
     - Span x by y, um
     - Cells
   * - spare_g00
     - 12.0
     - 14.6
     - 4.9 x 0.0
     - 14
   * - spare_g01
     - 34.0
     - 14.6
     - 4.9 x 0.0
     - 14
   * - spare_g02
     - 56.0
     - 14.6
     - 4.9 x 0.0
     - 14
   * - spare_g03
     - 14.3
     - 39.3
     - 4.3 x 3.8
     - 14
   * - spare_g04
     - 34.0
     - 39.7
     - 4.4 x 0.8
     - 14
   * - spare_g05
     - 54.2
     - 39.4
     - 4.0 x 4.3
     - 14
   * - spare_g06
     - 14.7
     - 64.8
     - 3.1 x 2.2
     - 14
   * - spare_g07
     - 34.0
     - 64.6
     - 5.0 x 1.1
     - 14
   * - spare_g08
     - 54.1
     - 64.6
     - 3.3 x 2.7
     - 14
   * - spare_g09
     - 15.0
     - 90.0
     - 2.6 x 1.1
     - 14
   * - spare_g10
     - 34.0
     - 89.7
     - 5.1 x 0.5
     - 14
   * - spare_g11
     - 54.5
     - 90.0
     - 2.9 x 4.0
     - 14
   * - spare_g12
     - 14.4
     - 114.8
     - 1.4 x 1.4
     - 14
   * - spare_g13
     - 34.1
     - 114.6
     - 5.0 x 0.3
     - 14
   * - spare_g14
     - 54.4
     - 114.6
     - 2.9 x 2.2
     - 14
   * - spare_g15
     - 14.7
     - 139.5
     - 2.2 x 1.4
     - 14
   * - spare_g16
     - 33.9
     - 139.6
     - 4.8 x 0.5
     - 14
   * - spare_g17
     - 54.4
     - 139.9
     - 2.9 x 3.2
     - 14
   * - spare_g18
     - 13.9
     - 166.2
     - 4.3 x 8.1
     - 14
   * - spare_g19
     - 34.0
     - 164.7
     - 5.3 x 0.5
     - 14
   * - spare_g20
     - 54.7
     - 165.2
     - 4.4 x 7.6
     - 14
   * - spare_g21
     - 12.0
     - 189.7
     - 5.0 x 0.3
     - 14
   * - spare_g22
     - 33.9
     - 189.7
     - 4.6 x 0.8
     - 14
   * - spare_g23
     - 56.1
     - 189.8
     - 4.9 x 0.5
     - 14
   * - spare_g24
     - 11.8
     - 214.7
     - 4.4 x 0.5
     - 14
   * - spare_g25
     - 29.3
     - 214.6
     - 3.3 x 0.8
     - 14
   * - spare_g26
     - 12.0
     - 239.6
     - 5.1 x 0.8
     - 14
   * - spare_g27
     - 29.0
     - 239.8
     - 3.5 x 1.1
     - 14
   * - spare_g28
     - 12.0
     - 264.7
     - 5.1 x 0.5
     - 14
   * - spare_g29
     - 28.6
     - 264.7
     - 4.1 x 1.6
     - 14
   * - spare_g30
     - 12.1
     - 289.7
     - 5.0 x 0.5
     - 14
   * - spare_g31
     - 34.0
     - 289.7
     - 5.3 x 0.5
     - 14
   * - spare_g32
     - 56.0
     - 289.7
     - 4.9 x 0.3
     - 14
   * - spare_g33
     - 11.8
     - 314.7
     - 5.1 x 0.5
     - 14
   * - spare_g34
     - 34.0
     - 314.6
     - 4.9 x 0.0
     - 14
   * - spare_g35
     - 55.8
     - 314.7
     - 4.6 x 0.3
     - 14
   * - spare_g36
     - 12.0
     - 339.7
     - 4.9 x 0.0
     - 14
   * - spare_g37
     - 34.0
     - 339.7
     - 4.9 x 0.0
     - 14
   * - spare_g38
     - 56.0
     - 339.7
     - 4.9 x 0.0
     - 14

Cells of each group: aoi21 (AOI21x1_ASAP7_75t_R), aoi22 (AOI22x1_ASAP7_75t_R), buf2 (BUFx2_ASAP7_75t_R), buf4 (BUFx4_ASAP7_75t_R), inv1 (INVx1_ASAP7_75t_R), inv2 (INVx2_ASAP7_75t_R), mux2 (AO22x1_ASAP7_75t_R), nand2 (NAND2x1_ASAP7_75t_R), nor2 (NOR2x1_ASAP7_75t_R), oai21 (OAI21x1_ASAP7_75t_R), oai22 (OAI22x1_ASAP7_75t_R), sdff (SDFHx1_ASAP7_75t_R), tielo (TIELOx1_ASAP7_75t_R), xor2 (XOR2x1_ASAP7_75t_R).


Metal-only change of release 1.2
--------------------------------

Release 1.2 adds SLIP in metal on release 1.1's spare cells (flow/meco.tcl with the table
eco/slip_map.tcl, run meco-1, ``make meco-report`` writes
build/valongo_ede_meco/reports/9_meco.change.rpt). No cell is added, removed, moved or
resized, and the fill and supply wiring are unchanged. Five registers and 17 gates are taken
from five groups next to the capture and sequencer logic.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Group
     - Cells used
     - Function
   * - spare_g05
     - sdff, buf4
     - frame_capture.tx_took (transmit sample taken in the last cycle), and its drive to g18
   * - spare_g15
     - sdff
     - frame_capture.reference[1]
   * - spare_g18
     - sdff, inv1, inv2, aoi21, mux2, aoi22, nand2, xor2, nor2
     - frame_capture.have_reference and its next state, the receive take inverted, the
       far bit of the alignment, the next state of reference[1], and the compare of both
       alignment bits
   * - spare_g21
     - sdff, aoi21, aoi22, mux2, nand2, nor2, xor2
     - frame_capture.slip and its next state, the next state of reference[0], and the compare
       of the near alignment bit
   * - spare_g24
     - sdff, nor2, mux2
     - frame_capture.reference[0], and SLIP into the result register (bit 60)

Of the 507 spare logic cells, 485 are left: all 13 in each of the 34 untouched groups, and 11 in
spare_g05, 12 in spare_g15, 4 in spare_g18 (buf2, buf4, oai21, oai22), 6 in spare_g21 (buf2,
buf4, inv1, inv2, oai21, oai22) and 10 in spare_g24. Every input of a used cell was taken off
its group's tie cell. The 39 tie cells stay.

The change taps existing nets where they are routed on M5 and below, with the most setup slack
of the copies that synthesis left: the transmit take (net1644), the receive take (net1706), the
transmit lead (tx_ahead's output and its inverse), the core's busy state, the normal end of an
estimate (the sequencer's FINE state with the fine unit's done) and the synchronized core reset.
Each new register hangs on a leaf of clk next to its group (clknet_leaf_35, 6, 14 and 21), whose
sinks had 20 ps of hold or more at FF. The registers have no reset pin, so their clear is part
of their next-state logic.

Only the 39 nets whose pins changed were routed: the 22 new nets, 12 tapped or touched signal
and clock nets, and the tie nets of the five groups. The router saw every other net as fixed
special wiring, and routed the change on M2 to M5 at twice the usual spacing. The masks that
change are M1 to M5 and V1 to V4. The base layers, M6 to M9 and V5 to V8 are unchanged, as
sign-off's frozen check of valongo_ede_meco confirms. The clock arrival at the 93 sinks of the
four touched leaves moved by -0.1 to +3.4 ps at SS and -0.1 to +2.1 ps at FF, and their worst
hold slack at FF fell by at most 4 ps, to 24.2 ps or more
(build/valongo_ede_meco/reports/9_meco.leaves_before.rpt and 9_meco.leaves_after.rpt).

The five new registers stay off the scan chains. Joining them would change the length and
inversion of two chains and the shift patterns that the SoC's test program holds for release
1.1, for five registers that hold only a warning. Stuck-at faults in the new logic are
therefore not covered by scan test. The scan enable and scan input of
each stays on its tie cell, so in shift mode they take their functional next state.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure at TT
     - full-8
     - eco-5
   * - Power on the workload
     - 30.96 mW
     - 30.92 mW
   * - Of which macros (estimate)
     - 25.93 mW
     - 25.93 mW
   * - Of which clock tree
     - 1.10 mW
     - 1.10 mW
   * - Leakage of the standard cells
     - 33.5 uW
     - 18.1 uW
   * - Leakage with the macros
     - 1.190 mW
     - 1.176 mW
   * - Static IR drop, VDD
     - 0.97% (6.78 mV)
     - 0.97% (6.78 mV)
   * - Static IR drop, VSS
     - 0.97% (6.78 mV)
     - 0.97% (6.78 mV)

Power, total leakage and IR drop come from sign-off. The standard cells' leakage is the sum of
each cell's leakage without conditions, from the flow's threshold voltage reports (vt_mix.rpt
for full-8, vt_mix_eco.rpt for eco-5). The hand-off's Vt-mix report also gives the timer's
figure, 20.9 uW before and 11.5 uW after recovery, which weighs each leakage state by the
probabilities of the cell's pins and reads low. The workload
is the testbench's run of four captures with both streams valid in every cycle, 67.8 us long.
Its activity comes from a simulation without cell delays, so glitch power is left out. The
macro figure holds the macros' Liberty power plus the specification's fixed 1.5 mW for each
frame bank and 4 mW for the accumulator. The largest drops lie at frame[0] bank 2 on VDD and
on VSS at the root of clk (clkbuf_0_clk, beside the west edge at 182.5 um), where the clock
root buffer, the two register tree delay buffers and the three memory clock gates stand
together; in release 1.0 the VSS drop was 0.78%. One instance draws about 44 mA from 0.7 V on
the workload. The leakage-recovery ECO cut the standard cells' leakage by almost half, and the
macros' 1.160 mW of leakage, which it cannot change, dominates the block's.

The IR drop is the block's own, from ideal sources at the M9 points given under Abstract. It
adds to the drop of the SoC's grid up to those points. The specification's limit of 3% per rail
(21 mV) is shared between the two levels, which leaves the SoC's grid at most 2.03% (14.2 mV)
on each rail at the M9 points of each instance, on this workload.

Hold margin and limits of the views
-----------------------------------

The SoC's flat timing of two copies of the block reads a few picoseconds worse than the block
alone, so sign-off of the block kept at least 10 ps of hold slack at every corner (Design
review, DR-16). The flow repairs hold to 12 ps, because sign-off's own extraction reads about
2 ps less than the flow's. That margin is left for the SoC.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off hold slack, func
     - full-8
     - eco-5
   * - FF
     - +11.9 ps
     - +11.9 ps
   * - TT
     - +20.4 ps
     - +20.4 ps
   * - SS
     - +27.2 ps
     - +27.3 ps

The FF figure is a scan link inside one leaf of the engine's gated tree
(fft.twiddle[2].rom.w_re[4] to fft.rotate[2].cmul.im_im_low[5]). Release 1.0 kept 14.4 ps; the
hold repair of release 1.1 stops at the same 12 ps in the flow, and sign-off reads the new
layout's worst link 0.2 ps below it.

The views and the sign-off figures do not model the following:

- The macros have timing and power views at the typical corner only. They are used at SS and FF
  with a derate of 10%, so the timing of every path through a macro and the macros' power and
  IR drop are estimates.
- Sign-off's DRC deck ran on 58 of the die's 288 windows, so the other windows were not checked.
  The deck's 57,031 markers in 17 rules that the kit's stock blocks also break were not judged,
  and the SoC's own DRC will report them.
- The macros have no layout. They are empty cells in the GDS and black boxes taken as their LEF
  pins in DRC and LVS.
- The kit has no antenna rules, so antennas were not checked.
- One set of RC rules serves the slow and the fast corners, so the SPEF is a single extraction
  with the same wire capacitance at SS and FF.
- The Liberty views carry timing only, written from the functional constraints with scan_en
  free. They hold no power or leakage and no path between the two clocks, and there is no TT
  view.

Hand-off files
--------------

The hand-off set is built by ``make handoff`` from the database of the metal-only change, run
meco-1. The text
views are committed under handoff/. Its manifest (manifest.txt) names the database, the run and
the commit of the inputs, and gives the size and SHA-256 checksum of every file, including the
files that are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - File
     - Contents
     - Committed
   * - valongo_ede.gds
     - Layout of the block with the kit's cell layouts. The macros (fakeregfile_128x64,
       fakeram7_256x256) are empty cells.
     - no
   * - valongo_ede.lef
     - Abstract, as described under Abstract
     - yes
   * - valongo_ede_ss.lib, valongo_ede_ff.lib
     - Timing models of the cell valongo_ede in the libraries valongo_ede_ss (0.63 V, 100 C)
       and valongo_ede_ff (0.77 V, 0 C)
     - yes
   * - valongo_ede.v
     - Flat netlist with the stitched scan chains and the nine macros
     - no
   * - valongo_ede.spef
     - Parasitics of the routed block
     - no
   * - valongo_ede.sdc
     - The block's functional constraints, with the port budgets bound to reference pins inside
       the block
     - yes
   * - vt_mix.rpt
     - Threshold voltage shares and leakage at TT, before and after recovery
     - yes
   * - manifest.txt
     - Database, run, commit, sizes and checksums
     - yes

The netlist, SPEF and SDC serve to time the block flat within the SoC. The checksums hold for the
meco-1 database only, so a rebuild that changes it calls for a new set. Release 1.1's eco-5
database, from which meco-1 starts, has a manifest of its stream, netlist and parasitics of its
own (handoff/release-1.1/valongo_ede_eco_manifest.txt), which equals the release 1.1 hand-off.
