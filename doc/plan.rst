Plan
====

The design
----------

Valongo-EDE estimates the echo delay between the transmit reference and the receive
signal of one RF port of a DOCSIS full-duplex cable node. At a programmed timestamp it
captures 1,024 complex samples of each stream, transforms both frames with one radix-4 FFT
engine and accumulates their cross-spectrum over 1 to 8 captures. The normalized sum is
transformed back and the largest magnitude of the correlation gives the bulk delay. A
parabola through the peak and its two neighbors gives the fractional delay, and a CORDIC
gives the phase of the peak. The result goes to the echo canceller's window logic on a
valid-qualified 64-bit bus.

The SoC contains two instances, one per RF port. The block is hardened once in ASAP7 as a
single flat level named valongo_ede, with about 50,000 placed cells and nine SRAM macros. It
is not partitioned, because a cut would fall across the bank buses, which are the widest and
most critical nets of the block. The leakage-recovery ECO is signed off as valongo_ede_eco
on the frozen database.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Value
   * - Core clock (clk)
     - 889 ps (1.125 GHz)
   * - Configuration clock (cfg_clk)
     - 1,778 ps, clk divided by two in the SoC, rising edges coincident with clk
   * - Corners
     - Setup at SS (0.63 V, 100 C). Hold at SS and FF, with 10 ps in hand at sign-off for
       the SoC's flat timing (the flow repairs to 12 ps). Power, static IR drop and leakage
       at TT.
   * - Uncertainty
     - 27 ps setup and 8 ps hold, with 5% OCV on extracted parasitics
   * - Modes
     - func (scan_en 0) and shift (both clocks at 5 ns, scan_en 1)
   * - Port budgets outside the block
     - 355 ps of clk for both streams and the result bus, 400 ps of clk for timestamp,
       980 ps of cfg_clk for AXI4-Lite and irq
   * - Outline
     - 5:1 rectangle, tall in y, 52% utilization at start, fixed at RTL freeze
   * - Edges
     - Transmit stream south. Receive stream and result bus north. AXI4-Lite, timestamp,
       irq, clocks, resets and scan west.
   * - Layers
     - Signals on M1 to M7. M8 and M9 carry power, and the power pins are on M9.
   * - Static IR drop
     - 3% per rail
   * - Threshold voltage mix
     - SLVT on at most 32% of cells. RVT on at least 30% of cells after leakage recovery.
   * - Throughput
     - estimate_cycles at most 16,000 for four captures with two lanes

Port delays count from the mean clock arrival at the port registers.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Function
     - Size
   * - stream_in (2)
     - Port register and transport of one stream to its frame, identical latency for both
     - 34 bits, port register and two stages
   * - capture
     - Timestamp compare, start of both frames in one sample slot, misalignment and timeout
       checks, write of sample n to frame position n
     - 32-bit compare, two sample counters
   * - frame_mem (2)
     - Four banks, read data registers and clock gates of one frame
     - 4 fakeregfile_128x64 each
   * - fft_engine
     - Address generator, twiddle ROM, read crossbar, radix-4 DIF butterfly with three
       complex multipliers, divide by four, write crossbar
     - 12 multipliers of 16 x 16 bits
   * - xspec
     - LANES lanes of receive times conjugate transmit, rounded to 29 bits and added into
       32-bit I and Q sums, largest component on the last capture
     - 4 multipliers a lane
   * - accum_mem
     - Cross-spectrum accumulator, four positions a word
     - 1 fakeram7_256x256
   * - normalize
     - Block exponent, shift, round and saturate, write into the receive frame in natural
       order
     - 4 bins a cycle
   * - peak
     - Squared magnitude and maximum, lowest lag on a tie
     - 2 lags a cycle
   * - fine
     - Parabola through the peak and its neighbors divided out to 1/256 sample, CORDIC phase
     - One divider, 16 CORDIC steps
   * - control, window
     - Estimate sequencer and re-arm count, read window onto the memories while idle
     - Ungated clk
   * - regs
     - AXI4-Lite slave, register file, result and interrupt
     - cfg_clk

LANES is 2. It is the largest count that the accumulator's single port can feed, as shown
under Memories. One lane remains the fallback if synthesis runs over, and the throughput
limit then moves to the specification's 18,000 cycles.

An estimate runs as follows:

#. Software writes the settings and CTRL.START. The core copies the settings.
#. Capture k is armed, waits for its target timestamp and takes 1,024 samples of each
   stream into the two frames.
#. The engine transforms both frames in place, alternating passes between the frames.
#. The cross-spectrum unit reads positions 2m and 2m + 1 of both frames in each cycle and
   adds their products into the accumulator. The first capture writes without reading, and
   the last also finds the largest component. Steps 2 to 4 run once for each capture.
#. Normalization reads the accumulator once and writes four bins a cycle, in natural order,
   into the receive frame.
#. The engine inverse-transforms the receive frame, with I and Q swapped at its input and
   output.
#. The peak unit scans the correlation. The fine unit reads the neighbors d - 1 and d + 1
   in separate cycles, because they can lie in one bank (d = 16).
#. The result is registered on ungated clk and est_valid pulses. The register file records
   the result and raises irq if enabled.

What is visible at the ports and registers, the number formats and the outcome wherever
requests meet are specified in Interface (doc/interface.rst).

Pipelines
---------

The engine issues one butterfly a cycle. Its four reads and four writes each fall in four
different banks, so each bank gives one read and takes one write in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Butterfly stage
   * - 0
     - Address generator registers the four read addresses and the twiddle index
   * - 1
     - Banks sample the read address
   * - 2
     - Read data registered beside its bank column
   * - 3
     - Read crossbar (frame, bank and half-word select)
   * - 4
     - Radix-4 sums, divide by four, round
   * - 5
     - Multiplier partial products
   * - 6
     - Multiplier final addition
   * - 7
     - Round and saturate to 16 bits
   * - 8
     - Write crossbar, registered beside the bank column
   * - 9
     - Banks sample the write address, data and half-word mask

The latency from the read address register to the bank write must not exceed 11 cycles.
The transform budgets below allow 11 cycles of fill for the forward pair and 11 cycles of
drain between inverse passes, so a longer pipeline stalls passes and loses the throughput
figure. The plan uses 9 cycles and keeps two stages in reserve for fixes that placed timing
may ask for. An assertion in fft_engine checks the latency in simulation.

Cycle budget
------------

Both forward transforms take 10 passes of 256 butterflies and 11 cycles of fill, 2,571
cycles. The passes alternate between the two frames, so one frame's pass drains while the
other's runs and only the last pass adds its fill. The cross-spectrum takes 1,024 positions
over two lanes and 13 cycles of fill, 525 cycles. One capture's processing is therefore
3,096 cycles. Normalization takes 256 reads and 10 cycles of fill (266), the inverse
transform 5 passes of 256 with a drain of 11 after each (1,335), the peak 512 cycles and 8
of fill (520), and the fine unit 60.

The re-arm distance of 3,136 cycles is 3,096 plus 40 for the stream transport, the
capture's last write and the sequencer's starts. It is counted from the cycle of a capture's
last sample to the arming of the next capture. The control unit waits exactly this distance,
so that the capture timing seen at the pins does not move when a unit's latency changes.

For the throughput figure, capture 0 is armed in cycle 6 after the start command, all
targets have been reached and both streams are valid in every cycle. Capture 0 takes its
samples in cycles 6 to 1,029 and each later capture starts 3,136 cycles after the last
sample of the one before. The last sample of capture 3 is therefore taken in cycle
6 + 4 x 1,024 + 3 x 3,135 - 1 = 13,506, which is 9,410 cycles beyond capture time.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Four captures, two lanes
     - Cycles
   * - Last sample of capture 3, beyond capture time
     - 9,410
   * - Transport, capture and sequencer latency
     - 40
   * - Transforms and cross-spectrum of capture 3
     - 3,096
   * - Normalization
     - 266
   * - Inverse transform
     - 1,335
   * - Peak
     - 520
   * - Fine
     - 60
   * - Result register and hand-offs between units, allowed
     - 10
   * - estimate_cycles
     - 14,737
   * - Margin to the limit of 16,000
     - 1,263 (7.9%)

With one lane the cross-spectrum takes 1,037 cycles, the re-arm distance 3,648, and the same
sum gives 16,785 against the specification's 18,000. The measured figure comes from the
testbench's workload run and is recorded in the README.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Instances
     - Macro
     - Size
     - Use
   * - 4 a frame
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6 um
     - Transmit frame and receive frame
   * - 1
     - fakeram7_256x256 (single port)
     - 33.25 x 84.0 um
     - Cross-spectrum accumulator

Each macro stands behind a wrapper (frame_bank, accum_ram), and
the project's own simulation models carry the Liberty pin names.

A frame holds 1,024 samples in four banks of 128 words, two samples a word. Sample n, with
base-4 digits d4 to d0, lies in bank (d0 + d1 + d2 + d3 + d4) mod 4, at word n[9:3] and in
the half selected by n[2]. The four inputs of a radix-4 butterfly differ in one digit only,
by 0 to 3, so they fall in four different banks in each pass. The same holds for the four
consecutive bins that normalization writes and for the pair 2m and 2m + 1 that the lanes and
the peak unit read. A write touches one half of a word through the write mask. A read of a
word in the cycle that writes it returns unknown data in the written half, and the schedules
never read that half.

The accumulator word w holds positions 4w to 4w + 3. Position 4w + j occupies bits
64j + 63 to 64j, with I in the low 32 bits and Q in the high 32 bits. The macro has no write
mask, so each update is a read and a write of a whole word. The single port therefore
updates four positions in two cycles, which is two positions a cycle and keeps the port
busy. Each lane takes one position a cycle, so two lanes fit and a third would need
a second port. Reads fall on one parity of cycles and writes on the other.

The macros have timing views at the typical corner only (clock to output 218 ps, setup and
hold 50 ps). These are used at SS and FF with a derate of 10% in place of the 5% OCV, and
figures on paths through a macro are estimates.

Clocks and resets
-----------------

All datapath, memory and control logic runs on clk. The AXI4-Lite slave and the register
file run on cfg_clk. The clocks are synchronous and the paths between them are timed without
synchronizers. The SoC must bring both clocks to the pins within 30 ps of each other, which
is an integration requirement (Interface, section Clocks). The constraints apply it as
inter-clock uncertainty on top of the ordinary figures, 57 ps for setup and 38 ps for hold.

Each domain has a reset synchronizer (reset_sync) of two flip-flops with an asynchronous
clear, followed by two plain flip-flops. The cleared outputs fall at an untimed moment, so
only the first plain flip-flop reads them. Every synchronous reset, ready output, clock gate
enable and the core_in_reset status read by the register file come from the last plain
flip-flop. No other flip-flop has an asynchronous reset, since the kit's scan flip-flops
have none.

The minimum reset lengths in Interface, section Resets, are derived from the logic they must
clear. The core reset needs 4 clk edges for the synchronizer and plain flip-flops, 1 for the
clock gate latch that the reset opens, and 11 for the butterfly pipeline at its bound, 16
clk cycles in all. The butterfly is the longest pipeline that the reset must run empty. Its
planned 9 cycles leave two cycles of margin within the bound. The configuration reset needs
4 edges for its synchronizer and up to 4 cfg_clk cycles for a window read in flight to be
answered by the core, so that no handshake is left half done. This gives 8 cfg_clk cycles,
which also equal the 16 clk cycles of the core reset.

Every memory has a clock gate for its macros and one for its read data register, each open
only in the cycles that use it. The engine, the lanes, normalize, peak and fine each run on
a gated clock that is open from their start until they are idle. Every gate enable is ORed
with its domain's reset, so the gated flip-flops see the edges that clear them. All gates
take scan_en as their test enable. Port registers, stream transports and the result register
are on ungated leaves, so a capture can start in any cycle and the port registers stay
within sign-off's port skew.

The clk pin is on the west edge near the middle of the height. The tree is a trunk along the
strip with branches into each band. The macro clock pins are taken from an earlier point of
the clock than the registers that drive them, so that the SRAM inputs get their 50 ps of hold
from the clock. The read paths gain the same time and the macro input setup loses it. Each
memory's clock gate clocks its macros alone (where it also clocks the frames' read_half
registers, a copy with the same enable takes the macros) and stands beside the tree's root,
hung on the clock port's own net, the earliest point there is. It drives a buffer at the middle
of its bank column through repeaters, and each macro has a buffer beside its clock pins. Since
that branch still needs about 100 ps at FF from the port to the pins, the register tree starts
later: two buffers between the port and the tree's root, which the memory gates do not pass,
give the macros 53 to 59 ps of lead at FF (record Respin of the base layers for release 1.1).
Gated and ungated branches are tapped at the same trunk level, with the delay of the gate
allowed for. cfg_clk drives a small tree over the register file, and its insertion delay is
matched to that of clk by a chain of buffers at its root.

The tree as built is measured on the frozen database of run full-8 by ``make clock-tree``
(flow/clock_tree.tcl), in func mode with the layout's extracted parasitics
and one corner loaded at a time. An arrival is the rising edge at a clock pin, counted from the
clock port and taken midway between the early and late arrival, and skew is the spread of the
arrivals in a row. The ECO database of run eco-5 gives the same figures within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Clock and branch
     - Pins
     - SS, ps (skew)
     - FF, ps (skew)
   * - clk, all registers (and the ten scan lock-up latches)
     - 6,969
     - 257.4 to 276.1 (18.7)
     - 145.9 to 163.5 (17.7)
   * - clk, ungated registers
     - 822
     - 257.4 to 276.1 (18.7)
     - 145.9 to 163.0 (17.1)
   * - clk, port registers
     - 193
     - 257.4 to 276.1 (18.7)
     - 146.7 to 163.0 (16.2)
   * - clk, fft_gate
     - 2,024
     - 258.4 to 266.0 (7.5)
     - 155.0 to 162.0 (7.1)
   * - clk, xspec_gate
     - 1,526
     - 259.0 to 269.8 (10.8)
     - 152.3 to 162.0 (9.7)
   * - clk, normalize_gate
     - 814
     - 262.8 to 275.6 (12.7)
     - 150.6 to 159.3 (8.6)
   * - clk, peak_gate
     - 707
     - 264.1 to 272.2 (8.1)
     - 156.0 to 163.5 (7.5)
   * - clk, fine_gate
     - 551
     - 258.9 to 270.8 (11.9)
     - 155.9 to 162.9 (7.0)
   * - clk, frame[0] read_gate, read data registers
     - 129
     - 261.1 to 263.6 (2.5)
     - 148.6 to 150.6 (2.0)
   * - clk, frame[1] read_gate, read data registers
     - 129
     - 262.4 to 265.7 (3.3)
     - 153.8 to 156.8 (3.1)
   * - clk, accumulator read_gate, read data registers
     - 257
     - 262.0 to 265.5 (3.5)
     - 149.3 to 153.2 (3.9)
   * - clk, frame[0] memory_gate, read_half registers
     - 5
     - 257.9 to 258.4 (0.5)
     - 149.4 to 150.0 (0.6)
   * - clk, frame[1] memory_gate, read_half registers
     - 5
     - 265.9 to 266.9 (1.0)
     - 154.9 to 156.0 (1.1)
   * - clk, frame[0] macros' gate, macro clock pins
     - 8
     - 173.1 to 177.3 (4.1)
     - 99.7 to 103.6 (3.8)
   * - clk, frame[1] macros' gate, macro clock pins
     - 8
     - 174.2 to 178.0 (3.8)
     - 99.8 to 103.4 (3.6)
   * - clk, accumulator memory_gate, macro clock pin
     - 1
     - 166.8
     - 97.8
   * - cfg_clk, all registers (none gated)
     - 254
     - 264.6 to 269.9 (5.2)
     - 158.8 to 165.2 (6.4)
   * - cfg_clk, port registers
     - 38
     - 264.7 to 269.0 (4.3)
     - 160.1 to 165.0 (4.9)

The registers' counts include the ten scan lock-up latches, one on each of ten branches. The clk tree holds 249 buffers, no inverters and
13 clock gates, and the cfg_clk tree 22 buffers and no gate. All clk registers arrive within
257.4 to 276.1 ps at SS and 145.9 to 163.5 ps at FF, so gated and ungated branches are balanced
to under 20 ps; the read_half registers no longer arrive early, since their gate stays on the
tree. The macro clock pins arrive 86 to 97 ps ahead of the clk mean of 264.0 ps at SS and 53 to
59 ps ahead of the mean of 156.8 ps at FF, as intended for SRAM hold. The cfg_clk registers
arrive 1.9 ps after the clk mean at SS (265.9 against 264.0 ps).

Sign-off extracts the same layout itself, and its clock arrivals put the clk mean at 264.3 ps
and the cfg_clk mean at 272.3 ps at SS (157.5 and 166.5 ps at FF, run full-8). With them
cfg_clk arrives about 8 ps after the clk mean at SS, well inside the 30 ps allowed at the
register file.

The clock network draws 4.83 mW at TT with every gate open (clk 4.69 mW, cfg_clk 0.14 mW),
counting the tree cells and the switching of the nets they drive. Of this, 0.67 mW on clk
and all 0.14 mW on cfg_clk are ungated and toggle in every cycle. The figure does not change
between data activities of 0.1 and 0.3 at the inputs. The clock pins' own internal power
belongs to the registers and macros. Sign-off's workload run gives the clock network
1.10 mW (full-8), since the gated branches toggle only while their units run.

Floorplan
---------

The core area is the standard-cell area after the scan swap plus the macro area, divided by
the starting utilization of 0.52. The die is a 5:1 rectangle and the core sits 2.16 um
inside it, so the die width w solves (w - 4.32)(5w - 4.32) = core area. Widths snap to 0.108
um and heights to whole rows. With 6,878 um2 of cells and 5,040 um2 of macros the core is
22,912 um2, in a die of 70.308 x 351.540 um. The outline is given under RTL freeze.

The block is divided into four bands from south to north.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Height
     - Contents
   * - South
     - 30 um
     - Transmit stream port and transport, register file beside the west pins
   * - Frames
     - 145 um
     - Receive banks stacked on the west edge and transmit banks stacked on the east edge,
       each column 134.4 um tall. The engine and capture lie between the columns.
   * - Accumulator
     - 120 um
     - Accumulator on the east edge, cross-spectrum lanes to its west, normalize at its
       north end
   * - North
     - remainder
     - Receive stream port and transport, peak, fine, control and the result register

The wide butterfly buses stay inside the frames band. The stream buses (34 bits) run the
length of the block through their transport stages. The start decision reaches both frames
through pipelines matched to the transports, so both frames start in the same sample slot.
No band may start above about 60% cell density, measured beside its macros.

.. figure:: valongo_ede_units.png
   :alt: placed cells of valongo_ede coloured by unit, with the macros and pin groups named

   Placed cells of the leakage-recovery ECO database (run eco-5, the placement of run full-8)
   coloured by unit. Buffers added by the flow take the colour of the unit they drive, and the
   clock tree, clock gates and reset synchronizers are grey. Made by make picture.

The placement follows the data flow from south to north. Transmit samples enter at the south
edge and are registered in the south-east corner. The engine's multipliers and twiddle ROMs
fill the south band and the lower half of the space between the bank columns, and the
butterfly and both crossbars lie at the height of banks 1 and 2, so the butterfly buses stay
between the columns. The cross-spectrum lanes sit at the north end of the frames band and
along the accumulator, normalize lies on the west edge beside them, and peak and fine fill the
north band next to the result pins.

Two units lie far from their pins. The register file is placed beside clk and rst_n, about
150 um north of the AXI4-Lite pins, and the receive stream's port registers are placed on the
west edge of the accumulator band, about 135 um south of the receive pins. The band table puts
them in the south and north bands.

The macro pins are all on the left edge in M4. The transmit banks and the accumulator stand
on the east edge in R0, and the receive banks on the west edge mirrored (MY), so all pin
edges face the logic. A strip at half density in front of each pin edge keeps room for the
pin escapes.

The stream and result pins are placed on M5, the transmit stream in the east half of the
south edge, the receive stream in the west half of the north edge and the result bus in its
east half. On the west edge, the AXI4-Lite pins, irq and cfg_clk sit beside the south band,
clk, rst_n and scan_en at the middle of the height, and timestamp beside the frames band.
West pins use M4, or M6 where they pass a bank column.

Rails on M1 and M2 connect through straps on M5, M6 and M7 to a mesh on M8 and M9, with the
power pins on M9. The macros get denser M5 and M6 straps and multi-cut vias up to M8.

The grid is sized for the macro power with the macro clocks ungated, as the worst case
(Design review, DR-8). The Liberty energy of 1.345 pJ on each rising and falling clock edge
gives 3.03 mW a clock pin at 1.125 GHz, and sign-off adds the specification's 1.5 mW a bank
and 4 mW for the accumulator. A bank with its two clock pins draws 7.55 mW and the
accumulator 7.0 mW, about 67 mW for the nine macros.

The IR budget is 3% of 0.7 V, 21 mV per rail from the M9 pins. One bank draws 10.8 mA, which
through 12 single-cut via stacks of about 28 ohm would drop 25 mV on the vias alone. The
macro grids therefore use many parallel multi-cut stacks.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Sizes from the first synthesis
     - Estimate
     - First synthesis and placement
   * - Standard cells synthesized
     - 50,000
     - 46,073
   * - Standard-cell area after the scan swap
     - 6,000 um2
     - 6,878 um2 (6,353 synthesized, 526 added by the scan swap)
   * - Flip-flops on clk and on cfg_clk
     - 5,400 and 300
     - 6,957 and 252 on the chains, and two synchronizer flip-flops in each domain
   * - Longest scan chain on clk
     - 360
     - 464
   * - Accumulator band height
     - 105 um
     - 120 um
   * - South band cell area and density
     - 350 um2, 18%
     - 402 um2, 20.1%
   * - Frames band cell area and density
     - 3,050 um2, 44%
     - 3,484 um2, 49.9%
   * - Accumulator band cell area and density
     - 1,700 um2, 44%
     - 2,646 um2, 53.5%
   * - North band height
     - 54.8 um
     - 52.2 um
   * - North band cell area and density
     - 900 um2, 26%
     - 754 um2, 21.9%

The figures in the last column come from the placement of the first full netlist (make place
at the commit that adds setup repair at placement), after repair and legalization. With the
lanes and normalization at about 59% in a 105 um band, the accumulator band was raised to
120 um, which leaves 52.2 um for the north band.

Scan
----

Every flip-flop but the two asynchronously cleared stages of each reset synchronizer becomes
a muxed scan flip-flop of the same drive and threshold. Those stages stay off the
chains, so that the domain resets follow the reset pins in test. There are 16 chains, chain
0 on cfg_clk and chains 1 to 15 on clk, and none is longer than 500 flip-flops. The chains
are stitched by location after the first global placement. Shift is timed at 200 MHz on both
clocks, and scan_en reaches the flip-flops and clock gates through a buffer tree.

The flow repairs timing with scan_en left free. With scan_en held at 1, the timer passes no
edge through the clock gates and most flip-flops would be unclocked, so their shift hold
would never be repaired. Only sign-off's shift mode holds scan_en at 1.

Threshold voltage and leakage
-----------------------------

Synthesis maps to RVT and LVT. SLVT is used only by repair and never on more than 32% of the
cells. Once the design closes and is frozen, a leakage-recovery ECO on the frozen database
swaps cells with slack to RVT until RVT holds at least 30% of the cells, with every mode and
corner still met. The Vt shares and the leakage at TT are reported before and after the ECO.

The ECO (flow/leakage.tcl, make leakage) reads the final database with its extracted
parasitics at SS and FF. Every LVT cell outside the clock tree whose worst setup slack at SS
exceeds 40 ps is swapped to its RVT twin, which has the same footprint and pins, so no cell
moves and no wire changes. The swaps on every path that then falls under 15 ps of setup
slack are taken back, most critical paths first, until every path meets it. Clock-tree cells
keep their flavour, so the tree's insertion delay and skew stay as signed off. The result
has its own sign-off configuration (valongo_ede_eco), which holds the frozen layout's logic,
placement, clock tree, pins and outline. Release 1.1's hand-off views were written from it.

Functional change in metal
--------------------------

Release 1.2 adds the SLIP warning (DR-4). A functional change after the base layers exist is
made as follows. The RTL, testbench and model of release 1.1 stay as they are, so that make
rebuilds release 1.1's databases, and the change is a patch (eco/slip.patch) that make applies
to a copy under build/valongo_ede_meco/src. The patched RTL is synthesized, and its netlist is
the equivalence reference of the changed layout. The copy's testbench adds the run ``slip``,
whose cases the patched model writes under eco/cases.

In the RTL the change is five registers in the capture unit (the transmit take of the last
cycle, a reference-taken bit, two reference bits and SLIP) and one bit of the sequencer's
result. Synthesis of the patched RTL gives 7,218 registers against release 1.1's
7,213, and 46,180 cells against 46,064. The capture unit grows from 716 to 719 cells and the
sequencer from 660 to 674, and the other units move by up to 150 cells, because synthesis
restructures the whole netlist (build/valongo_ede_meco/1_synth.units.rpt). The layout
carries the change on 17 spare gates and 5 spare scan flip-flops, with taps on eight existing
nets (Integration, Metal-only change of release 1.2).

The metal-only stage (make meco) edits the leakage-recovery database of release 1.1 in four
steps: the spare cells' pins are moved onto the nets of the change; every other net is made
special wiring in a scratch session, so that the router can move none of them; the nets of the
change are routed on M2 to M5 at twice the usual spacing; and their wiring is spliced into the
edited DEF. The last step extracts, times and checks the result. Hold and setup are repaired,
where needed, only with spare buffers and wiring. valongo_ede_meco signs the database off
against the patched RTL and testbench, with a frozen table on release 1.1's base layers and on
M6 to M9, and the hand-off views are written from it.

Verification
------------

The reference model (model/ede_model.py) fixes all widths and the order of operations, and
the RTL and the netlists match it bit for bit. The self-checking testbench
(tb/valongo_ede_tb.sv) is written from the specification and reads the cases that the model
writes under tests/cases. Each run is selected by name.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - Four captures with both streams valid in every cycle and all targets reached,
       compared bit for bit with clock gating active. Prints FIGURE estimate_cycles and
       gives the activity for power.
   * - captures
     - One and eight captures, and a second estimate after idle time
   * - loopback
     - Receive equal to transmit at delays 0 and 37, expecting exactly those delays with
       fraction 0
   * - wrap
     - Targets across the wrap of the timestamp
   * - streams
     - Gaps on one stream, a stuck stream with a timeout, and streams valid on alternate
       cycles
   * - edges
     - Zero signal, a plateau of equal magnitudes, and peaks at lags 15, 16 and 96
   * - abort
     - ABORT during a capture, during processing and while idle
   * - core_reset
     - rst_n alone in mid-traffic at its minimum length, and an access in the first cycle
       after it ends
   * - cfg_reset
     - cfg_rst_n alone in mid-traffic at its minimum length, and an access in the first
       cycle after it ends
   * - reset_sweep
     - Resets alone and together in each cycle around a start, a result and a window read,
       which covers each cycle of a transfer between the clocks, and the races of the
       register file
   * - random_start
     - Both resets at their minimum lengths from a random state, then an estimate

The sign-off command, configured in signoff/valongo_ede.limits.toml, checks the testbench on
the RTL and the netlists, coverage and mutants, equivalence, clock-domain crossings, timing
in both modes at SS and FF, port budgets and skew, electrical rules, placement and routing,
the power grid and static IR drop, DRC and LVS. The project's own checks cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Passes when
   * - Scan shift
     - A pattern shifted through each chain of the netlist in the simulator comes out
       intact after the length of the chain
   * - Four-state after reset
     - From an unknown start and both resets at their minimum lengths, no control output is
       unknown after reset
   * - Floorplan and scan
     - The placed design has 52% utilization to the nearest percent, the pin sides, macro
       orientations and keep-outs above, chains of one clock and at most 500 flip-flops,
       and signals on M1 to M7 only
   * - Clock skew and insertion
     - Skew and insertion delay of both trees are reported at SS and FF, with the
       port register arrivals and the cfg_clk insertion against clk at the register file
   * - Vt shares and leakage
     - SLVT is at most 32% of cells, RVT at least 30% on the ECO database, and the TT
       leakage is reported before and after

RTL freeze
----------

The RTL is frozen at commit 5c56006, the last commit that changes rtl/. The first full pass
(floorplan to GDS and sign-off) ran on it, and the outline's figures below are fixed with
it. Sign-off holds the die and core width and height to these figures as goals. A later RTL
change needs a reason from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Estimate
     - Frozen
   * - Die width x height, area
     - 67.824 x 339.12 um, 23,000 um2
     - 70.308 x 351.540 um, 24,716 um2
   * - Core width x height, area
     - 63.504 x 334.8 um, 21,261 um2
     - 65.988 x 347.220 um, 22,912 um2
   * - Utilization at start
     - 51.9%
     - 52.52% (cells, taps and macros over the core)
