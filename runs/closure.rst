Closure
=======

Release 1.2
-----------

The metal-only change of release 1.2 (run meco-1) signs off with the figures of the database
it starts from: setup +16.5 ps at SS and hold +11.9 ps at FF in func mode, +890.6 ps and
+11.9 ps in shift mode, as on eco-5. The worst paths are those of eco-5. The paths into the five
new registers keep at least 96 ps of setup at SS and 56.6 ps of hold at FF in the flow's own
timing (build/valongo_ede_meco/reports/9_meco.change_paths.rpt), and the sinks of the four
touched clock leaves keep 24.2 ps of hold or more. ``make closure`` was not run on meco-1.
runs/meco-1.rst gives the maps that led there, among them one that cost a sequencer adder path
10.6 ps through the coupling of a new wire, which twice the usual spacing removed.

Release 1.1
-----------

Both databases of release 1.1 give SIGNOFF PASS: the frozen layout of run full-8 and its
leakage-recovery ECO, run eco-5. ``make closure`` ran on each with sign-off's own extraction
(the variant command below, SPEF from each sign-off run), one corner and mode a session, as for
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack, ps
     - Sign-off
     - Own run, sign-off's extraction
     - Own run, layout's extraction
   * - full-8, setup at SS, func
     - 42.1, butterfly (fft.rotate[1] multiplier)
     - 37.7, cross-spectrum lane; butterfly 42.1
     - 24.7 (flow summary)
   * - full-8, hold at FF, func and shift
     - 11.9, scan link in fft.rotate[2]
     - 11.9, same path
     - 12.0, same path
   * - eco-5, setup at SS, func
     - 16.5, peak squarer
     - 16.1, peak squarer
     - 11.3, fine squarer
   * - eco-5, hold at FF, func and shift
     - 11.9, same as full-8
     - 11.9, same path
     - 12.0, same path

On full-8 the own run finds a cross-spectrum lane path at 37.7 ps
(cross_spectrum.lane_transmit[1][27] to lanes[1].u_lane.imag_high[1][22]) under sign-off's
worst, 42.1 ps on the butterfly, which the own run reads alike; the two timers read the lane
path 4.4 ps or more apart, and the cause was not traced. The peak and fine adder arc on which
the timers disagreed in release 1.0 no longer sets any class's hold.

Worst slack of each endpoint class, func mode, sign-off's extraction, ps:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - full-8 setup SS
     - full-8 hold FF
     - eco-5 setup SS
     - eco-5 hold FF
   * - Butterfly and twiddle
     - 42.1
     - 11.9
     - 24.8
     - 11.9
   * - Read and write crossbars
     - 100.9
     - 13.5
     - 72.9
     - 15.4
   * - Frame bank inputs
     - 148.6
     - 32.4
     - 27.2
     - 32.4
   * - Frame bank outputs
     - 225.9
     - 21.2
     - 186.5
     - 21.2
   * - Accumulator inputs
     - 376.1
     - 32.8
     - 356.9
     - 40.5
   * - Accumulator outputs
     - 170.5
     - 15.3
     - 170.5
     - 15.4
   * - Cross-spectrum lanes
     - 37.7
     - 12.0
     - 25.0
     - 12.0
   * - Normalize
     - 44.9
     - 13.3
     - 23.6
     - 13.1
   * - Peak
     - 53.4
     - 13.0
     - 16.1
     - 17.2
   * - Fine
     - 46.9
     - 12.5
     - 22.0
     - 12.6
   * - Register file
     - 151.5
     - 17.1
     - 33.6
     - 17.1
   * - Stream, timestamp and result ports
     - 132.0
     - 19.4
     - 22.9
     - 19.5
   * - Reset bounds
     - 128.2
     - 20.8
     - 68.2
     - 20.8
   * - Control, capture, window and transport
     - 70.4
     - 13.1
     - 22.3
     - 14.8
   * - Clock gate enables
     - 88.6
     - 118.5
     - 45.6
     - 118.5
   * - Scan ports and lock-up latches
     - 92.0
     - 28.3
     - 23.8
     - 28.3
   * - Clk to cfg_clk
     - 205.7
     - 35.9
     - 179.2
     - 35.9
   * - Cfg_clk to clk
     - 195.5
     - 25.8
     - 88.8
     - 25.8

Against release 1.0, the frame bank inputs keep 148.6 ps of setup on full-8 (120.1 ps in
release 1.0) and 27.2 ps after recovery, with the macros clocked 53 to 59 ps ahead of the
registers at FF, and their hold rose from 26.1 to 32.4 ps at FF with no hold buffer on them.
The control class, which held release 1.0's worst setup path through the two hold buffers on
sequencer.capture_target, now keeps 70.4 ps. Setup on full-8 is set by the datapath adders
(butterfly, lanes, normalize, fine and peak at 37.7 to 53.4 ps). Hold in the datapath classes
lies between 11.9 and 13.5 ps, the worst being a scan link inside one leaf; the other hold
classes were not traced path by path. After recovery the worst class is peak at 16.1 ps, and
nine classes lie between 16 and 28 ps. The sections below are the record of release 1.0 (runs full-5 and eco-2), kept as it
was.

Release 1.0
-----------

Both databases give SIGNOFF PASS: the frozen layout of run full-5 (commit 73ec733) and its
leakage-recovery ECO, run eco-2. This record gives their worst paths, from sign-off's own
reports, and the worst path of every endpoint class, from ``make closure`` (flow/closure.tcl
at commit b3ae43a). The script times the final netlist with func.sdc and shift.sdc, one corner
loaded a session, propagated clocks and the 5% OCV derate of the constraints, as sign-off
does. The clock tree figures are in the plan, section Clocks and resets.

The script reads the layout's own extraction by default. Sign-off extracts the layout again,
and its SS, FF and TT files are identical. The same targets read them with::

    make closure-final closure-eco VARIANT=_signoff_extraction \
        SPEF_final=build/signoff/valongo_ede/parasitics/SS.spef \
        SPEF_eco=build/signoff/valongo_ede_eco/parasitics/SS.spef

Every figure below comes from that run unless it says otherwise, because it agrees with
sign-off.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack, ps
     - Sign-off
     - Own run, sign-off's extraction
     - Own run, layout's extraction
   * - full-5, setup at SS, func
     - 34.8
     - 34.6, same path
     - 26.9, lane multiplier
   * - full-5, hold at FF, func
     - 14.4
     - 11.9, peak adder (14.4 on sign-off's path)
     - 12.8, peak adder
   * - full-5, hold at FF, shift
     - 14.4
     - 14.4, same path
     - 14.5, same path
   * - full-5, setup at SS, shift
     - 2,047.8
     - 2,041.3, same path
     - 2,038.8, same path
   * - eco-2, setup at SS, func
     - 13.8
     - 13.8, same path
     - 11.5, fine adder
   * - eco-2, hold at FF, func and shift
     - 13.5
     - 13.5, same path
     - 14.1
   * - eco-2, setup at SS, shift
     - 2,047.8
     - 2,041.3, same path
     - 2,038.8, same path

The layout's own extraction reads setup about 8 ps worse than sign-off's on the adder paths of
the lanes and the butterfly. Sign-off's figures are the ones that count. The shift setup
differs by 6.5 ps because the router's timer takes the early arrival at the output delay's
reference register and sign-off the late one.

One func hold path disagrees. From peak_search.lanes[1].u_magnitude.square_low[0][1] through a
full adder (FAx1, B to SN) to magnitude[1], the router's timer gives the adder arc -6.3 ps and
the path 11.9 ps at FF. The open timer, on sign-off's own database and parasitics, gives the
same arc +9.7 ps and the path 28.5 ps, and the router's timer also gives 28.5 ps once scan_en
is left free. The same happens on the fine unit's magnitude adder (12.5 ps). The cause was not found.
The flow repairs with scan_en free and is not affected.

Worst paths
~~~~~~~~~~~

Sign-off's worst func setup path at SS on full-5 runs through the capture target adder of the
sequencer and ends in two hold buffers::

     2    2.3206    0.0519    0.1029    0.3194 ^ sequencer.interval[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     2    2.5701    0.0233    0.0177    0.3371 v sequencer._0602_/Y (INVx2_ASAP7_75t_L)
     1    1.5423    0.0650    0.0390    0.3761 ^ sequencer._0636_/CON (FAx1_ASAP7_75t_L)
     1    0.6132    0.0203    0.0596    0.9367 v sequencer._0968_/Y (AO332x1_ASAP7_75t_R)
     1    0.6086    0.0150    0.0427    0.9794 v hold6368/Y (BUFx4_ASAP7_75t_R)
     1    0.5490    0.0105    0.0297    1.0092 v hold8539/Y (BUFx2_ASAP7_75t_R)
                    0.0299    0.0009    1.0715 ^ sequencer.capture_target[15]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0270    1.0445   clock uncertainty
                              0.0163    1.0609   clock reconvergence pessimism
                             -0.0168    1.0440   library setup time
                                        0.0348   slack (MET)

The launch clock arrives at 216.5 ps and the capture clock at 182.5 ps after its edge. The
derate is 5% on cells and wires, late on the launch clock and data and early on the capture
clock. The own run splits the 793 ps of data path into 791.1 ps of cells in 19 stages and 1.9 ps of wire,
none over 0.3 ps a stage. Without the derate the path has 82.7 ps, so OCV takes 48.1 ps of
it. The two hold buffers add 72 ps, and they serve the cfg_clk to clk hold check from
registers.cfg_start_time[15], where the inter-clock hold uncertainty is 38 ps.

Sign-off's worst hold path at FF, the same in func and shift, is a scan hop inside one leaf of
the engine's gated tree::

                    0.0234    0.0018    0.1131 ^ fft.twiddle[1].rom.w_re[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     4    4.1100    0.0128    0.0302    0.1433 v fft.twiddle[1].rom.w_re[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
                    0.0128    0.0003    0.1436 v fft.twiddle[1].rom.w_re[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    0.0276    0.0022    0.1349 ^ fft.twiddle[1].rom.w_re[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.1429   clock uncertainty
                             -0.0214    0.1215   clock reconvergence pessimism
                              0.0077    0.1292   library hold time
                                        0.0144   slack (MET)

It is clock-to-output (30.2 ps) and 0.3 ps of wire against 8 ps of uncertainty and the hold
time. The derate takes 1.8 ps of it.

Sign-off's worst clocked setup path in shift at SS goes from registers.result_high[22] to
scan_out[0] through three load buffers and the output buffer (380.1 ps of cells, 43.0 ps of
wire in the own run). It leaves 2,047.8 ps against an output budget of half the 5 ns period,
and the derate takes 24.0 ps. The rst_n bound reads 890.2 ps in both modes.

On eco-2 the worst func setup path at SS lies in the peak unit. The ECO moved the limit from
the sequencer to the squarers, which recovery left near its 15 ps floor::

     2   13.6250    0.0646    0.1082    0.3325 v peak_search.sample[0][27]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
    12   22.7355    0.0458    0.0529    0.3853 v rebuffer7230/Y (BUFx6f_ASAP7_75t_L)
     1    0.5917    0.0254    0.0407    1.0333 v peak_search.lanes[0].u_magnitude._2719_/Y (XOR2x1_ASAP7_75t_R)
                    0.0325    0.0022    1.0727 ^ peak_search.lanes[0].u_magnitude.square_high[1][17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0270    1.0457   clock uncertainty
                              0.0215    1.0672   clock reconvergence pessimism
                             -0.0200    1.0472   library setup time
                                        0.0138   slack (MET)

It has 779.1 ps of cells and 30.0 ps of wire, and the derate takes 46.6 ps. Its worst hold
path at FF, 13.5 ps, is again a scan hop (fft.rotate[2].cmul.re_re_low[0] to im_im_low[0]),
with 30.9 ps of clock-to-output and 1.9 ps of derate. Shift setup is unchanged by the ECO.

Endpoint classes
~~~~~~~~~~~~~~~~

A path belongs to the class of its endpoint, found from the flat cell name by the patterns in
the script. The reset class and the port classes also take every path that starts at their
ports or registers, and the two clock classes take the paths between the clocks. Every timed
endpoint falls in a class, and the script fails otherwise. Figures are worst slack in ps, func
mode, with sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 9 9 46

   * - Class
     - full-5 setup SS
     - full-5 hold FF
     - eco-2 setup SS
     - eco-2 hold FF
     - What limits it on full-5
   * - Butterfly and twiddle
     - 36.6
     - 14.4
     - 21.1
     - 13.5
     - Setup from fft.read_crossbar.a through the full-adder chain of the radix-4 sum. Hold is
       the twiddle ROM scan hop.
   * - Read and write crossbars
     - 135.0
     - 15.6
     - 135.1
     - 15.6
     - Setup is the core reset's fan-out to the write crossbar address. Hold is a scan hop.
   * - Frame bank inputs
     - 120.1
     - 26.1
     - 93.7
     - 26.1
     - frame_capture.write_address and write_bank to the bank write mask, with 55 ps of wire
       across the frames band. Hold is the macro's 50 ps, helped by its early clock.
   * - Frame bank outputs
     - 256.3
     - 19.2
     - 258.6
     - 19.2
     - Setup from read_pending through the read data select. Hold is a scan hop.
   * - Accumulator inputs
     - 457.9
     - 22.8
     - 457.9
     - 22.8
     - Setup from normalizer.accum_en to the macro enable. Hold is the macro's 50 ps on the
       lanes' write data.
   * - Accumulator outputs
     - 399.3
     - 18.7
     - 399.1
     - 18.7
     - Setup from read_pending to the read data registers. Hold is a scan hop.
   * - Cross-spectrum lanes
     - 36.1
     - 15.0
     - 22.3
     - 15.2
     - Setup from lane_transmit through the multiplier's partial-product adders. Hold is a scan
       hop.
   * - Normalize
     - 37.8
     - 15.2
     - 19.6
     - 15.2
     - Setup from accumulator.rdata through the rounding adder into normalizer.biased. Hold is
       a scan hop.
   * - Peak
     - 35.3
     - 11.9 (timer)
     - 13.8
     - 14.5
     - Setup is the squarer's final adder into magnitude. Hold is the adder arc on which the
       timers disagree.
   * - Fine
     - 45.7
     - 12.5 (timer)
     - 15.6
     - 16.0
     - Setup is the squarer's final adder into magnitude. Hold as for peak.
   * - Register file
     - 164.7
     - 17.2
     - 55.3
     - 17.2
     - Setup from s_axil_awaddr through the address decode into s_axil_rdata, against the
       980 ps input budget. Hold from s_axil_araddr with two hold buffers.
   * - Stream, timestamp and result ports
     - 115.5
     - 16.7
     - 53.5
     - 17.0
     - Setup is est_data to its port against the 355 ps budget. Hold is tx_tdata to its port
       register with three hold buffers.
   * - Reset bounds
     - 135.0
     - 21.1
     - 80.4
     - 21.1
     - Setup is core_reset.release_stage[1] to the synchronous resets. Hold is the cfg_reset
       synchronizer's first to second stage.
   * - Control, capture, window and transport
     - 34.6
     - 15.2
     - 33.9
     - 15.2
     - Setup is the sequencer path above with its two hold buffers. Hold is a scan hop.
   * - Clock gate enables
     - 147.1
     - 112.1
     - 147.1
     - 112.1
     - Setup is the write bank decode into the frame memory gate.
   * - Scan ports
     - 130.2
     - 18.2
     - 131.3
     - 18.2
     - Setup is a read data register to scan_out. Hold is scan_in[0] with three hold buffers.
   * - clk to cfg_clk
     - 263.7
     - 22.9
     - 263.7
     - 22.9
     - Result and window registers into the register file, with 57 ps setup and 38 ps hold
       inter-clock uncertainty.
   * - cfg_clk to clk
     - 173.8
     - 33.4
     - 100.8
     - 33.4
     - registers.win_index to the read window address. Hold from the settings with one hold
       buffer.

Hold is set by the hold buffers' count where the worst path carries them and rests 4 to 7 ps
above the flow's 12 ps margin: the register file (17.2 ps, also sign-off's worst cfg_clk hold),
the stream ports (16.7 ps) and scan_in[0] (18.2 ps). The repair stopped adding buffers once
those paths cleared the margin. ``make hold-buffers`` counts 2,991 hold buffers, 1,650 of them
on scan inputs, 508 on frame bank inputs, 206 on accumulator inputs and 321 on port
registers (see Hold buffers). Most other classes are limited by scan hops without a buffer.

A clock 5% faster
~~~~~~~~~~~~~~~~~

At 845 ps every clk path loses 44 ps, cfg_clk paths lose 88 ps, and the port budgets stay.
On full-5 five classes then fall below zero: control (-9.4 ps), peak (-8.7 ps), lanes
(-7.9 ps), butterfly (-7.4 ps) and normalize (-6.2 ps). Fine keeps 1.7 ps with sign-off's
extraction and falls to -3.6 ps with the layout's. Every other class keeps at least 71 ps.
For control the first change is to take the two hold buffers off capture_target's data pins
and leave the cfg_clk hold to the branch from the register file. In a trial session, without
them the path above had 104.2 ps of setup and the cfg_clk to clk hold check 14.4 ps at FF. For
the four datapath classes the first change is SLVT on the failing paths, which the flow's setup
repair already offers once slack is negative. The design has none against a limit of 32%, and a
trial that swapped the 12 to 24 cells of each worst path to SLVT raised it by 57 to 103 ps.
The butterfly's two pipeline stages in reserve are the fallback. The ECO database is no base
for 845 ps, since recovery left six classes between 14 and 34 ps and the register file at
55 ps, so leakage recovery would be run again on the new frozen layout.

Not checked
~~~~~~~~~~~

The classes were timed at SS and FF only, not at TT. The 845 ps judgement subtracts from the
889 ps paths and was not timed with a faster clock, and the paths behind each class's worst
were not examined. The trials with SLVT and without the two hold buffers ran in sessions that
wrote nothing, with the removed buffers' nets left as extracted. The adder arc on which the two
timers disagree was not traced to its cause. Paths through the macros rest on their typical
views, as in the plan.

``make closure-final SPEF_final=build/valongo_ede/7_missing.spef`` stopped with ``cannot read
build/valongo_ede/7_missing.spef``, and a copy of the script whose accumulator pattern misses
the macro stopped with ``endpoint accumulator.store.macro belongs to no class``.
