Integration
===========

Valongo-EDE is hardened as one flat block, valongo_ede, and the SoC contains two instances of
it, one for each RF port. Each instance takes the transmit and receive streams of its own port
and drives its own echo canceller's window logic. Both take the SoC's clocks, resets, timestamp,
register bus and test controls. What the ports and registers do is specified in Interface. This
document gives what the SoC's floorplan, clock trees, timing, test and power grid need.

The views are handed off from the leakage-recovery database (run eco-2). It keeps the logic,
placement, clock tree, pins and outline of the frozen database (run full-5) and differs from it
only in the threshold voltage of 5,377 cells. Every figure below names the run that gave it.

Abstract
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (LEF of eco-2, identical to that of full-5)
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

Use the LEF size for the area of the block. The Liberty views state an area of 12,426 um2,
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

Inside the block the cfg_clk tree is matched to the clk tree at the register file. There cfg_clk
arrives 6.4 ps after clk at SS and 5.6 ps after it at FF (full-5, flow clock report). The ECO
left the clock tree unchanged, so eco-2 has the same figures.

The insertion delays below run from the clock pin to the registers' clock pins, for the rising
edge, midway between early and late arrival (full-5, clock tree report in func mode with the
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
     - 134.7 ps
     - 198.5 ps
     - 210.1 ps
     - 193.0 to 209.4 ps
     - 173.7 to 192.1 ps
   * - clk
     - FF
     - 82.2 ps
     - 123.9 ps
     - 133.2 ps
     - 117.3 to 130.9 ps
     - 104.6 to 118.1 ps
   * - cfg_clk
     - SS
     - 203.8 ps
     - 206.3 ps
     - 216.8 ps
     - 204.6 to 215.8 ps
     -
   * - cfg_clk
     - FF
     - 124.0 ps
     - 126.6 ps
     - 133.3 ps
     - 125.4 to 132.4 ps
     -

The low end of clk is set by the 8 read-half registers behind the two frame memory gates. Every
other clk register lies within 190.8 to 210.1 ps at SS and 117.1 to 133.2 ps at FF. Sign-off's
own extraction reads about 1 ps later on clk and 5.5 ps later on cfg_clk, with means of 199.5 and
211.7 ps at SS and 125.2 and 131.5 ps at FF (full-5 and eco-2). The Liberty views carry the insertion as
minimum and maximum clock tree path arcs, which include the 5% derates and depend on the input
transition. At a transition of 20 ps they span 125.3 to 212.2 ps for clk and 200.1 to 220.3 ps
for cfg_clk at SS, and 78.9 to 136.1 ps for clk and 124.4 to 137.4 ps for cfg_clk at FF.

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
above. At sign-off of eco-2 the worst output keeps 56.2 ps of setup slack at SS (est_data[28],
145.6 ps in full-5) and 72.3 ps of hold slack at FF (rx_tready), so the result bus has little
room beyond its 355 ps.

Scan
----

Every flip-flop but the two asynchronously cleared stages of each reset synchronizer is a muxed
scan flip-flop, 7,209 in all. They form 16 chains, each on one clock and each between its own
pair of pins on the west edge (flow/place.tcl, build/valongo_ede/reports/scan_chains.rpt, run
full-5, unchanged in eco-2).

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
     - The register file and the AXI4-Lite slave, beside the configuration pins
   * - 1 to 14
     - clk
     - 464 each
     - Slices of the clk flip-flops by height, chain 1 the southernmost and each later chain
       further north
   * - 15
     - clk
     - 461
     - The northernmost slice, up to the north edge

Chain k runs from scan_in[k] to scan_out[k]. The clk flip-flops are cut into 15 slices of
equal count by their height, and each slice is read in 5 um strips west to east and back, so
that every chain starts and ends on the west edge. The order of the flip-flops in each chain is
given by the netlist. No separate chain description is handed off.

scan_en is active high and is 0 in functional mode. It selects the scan input of every
flip-flop and is the test enable of every clock gate, through a buffer tree of its own. In
functional mode scan_en, scan_in and scan_out are timed against clk or cfg_clk with half the
period outside the block, as the table under Port timing gives. The cleared synchronizer stages
are left off the chains, so each domain's reset follows its reset pin in test as it does in
functional mode.

A pattern shifted through each of the 16 chains of the full-5 netlist in the simulator, at the
5 ns shift period, came out intact after the length of its chain.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure at TT
     - full-5
     - eco-2
   * - Power on the workload
     - 30.98 mW
     - 30.96 mW
   * - Of which macros (estimate)
     - 25.93 mW
     - 25.93 mW
   * - Of which clock tree
     - 1.10 mW
     - 1.10 mW
   * - Leakage of the standard cells
     - 29.1 uW
     - 21.9 uW
   * - Leakage with the macros
     - 1.186 mW
     - 1.179 mW
   * - Static IR drop, VDD
     - 0.97% (6.79 mV)
     - 0.97% (6.79 mV)
   * - Static IR drop, VSS
     - 0.78% (5.44 mV)
     - 0.78% (5.44 mV)

Power, total leakage and IR drop come from sign-off. The standard cells' leakage is the sum of
each cell's leakage without conditions, from the flow's threshold voltage reports (vt_mix.rpt
for full-5, vt_mix_eco.rpt for eco-2). The hand-off's Vt-mix report also gives the timer's
figure, 17.5 uW before and 13.4 uW after recovery, which weighs each leakage state by the
probabilities of the cell's pins and reads low. The workload
is the testbench's run of four captures with both streams valid in every cycle, 67.8 us long.
Its activity comes from a simulation without cell delays, so glitch power is left out. The
macro figure holds the macros' Liberty power plus the specification's fixed 1.5 mW for each
frame bank and 4 mW for the accumulator. The largest drops lie at frame[0] bank 2 on VDD and
frame[1] bank 3 on VSS. One instance draws about 44 mA from 0.7 V on the workload. The
leakage-recovery ECO cut the standard cells' leakage by a quarter, and the macros' 1.160 mW of
leakage, which it cannot change, dominates the block's.

The IR drop is the block's own, from ideal sources at the M9 points given under Abstract. It
adds to the drop of the SoC's grid up to those points. The specification's limit of 3% per rail
(21 mV) is shared between the two levels, which leaves the SoC's grid at most 2.03% (14.2 mV)
on VDD and 2.22% (15.6 mV) on VSS at the M9 points of each instance, on this workload.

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
     - full-5
     - eco-2
   * - FF
     - +14.4 ps
     - +13.5 ps
   * - TT
     - +23.3 ps
     - +23.3 ps
   * - SS
     - +37.7 ps
     - +36.8 ps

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

The hand-off set is built by ``make handoff`` from the ECO database of run eco-2. The text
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
eco-2 database only, so a rebuild that changes it calls for a new set.
