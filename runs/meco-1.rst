Metal-only change for SLIP (run meco-1)
=======================================

Release 1.2 adds the SLIP warning (DR-4) to release 1.1's leakage-recovery database (run eco-5)
on its spare cells, with the base layers unchanged. The stage is flow/meco.tcl with the table
eco/slip_map.tcl, then flow/meco_route.tcl, flow/meco_splice.py and flow/meco_final.tcl
(``make meco``). The figures marked *flow* are the final stage's own timer on its own
extraction of the spliced DEF. The same scripts on eco-5's DEF read setup +19.7 ps at SS and
hold +12.0 ps at FF, which is the baseline of the table. The four maps below ran in the build
folder, and only the last was committed.

Maps
----

The logic was mapped by hand onto the spare kinds (INV, BUF, NAND2, NOR2, AOI21, OAI21, AOI22,
OAI22, XOR2, AO22, SDFH). The taps were found by simulating the release 1.1 netlist with random
register states and comparing every net's values with the functions of the RTL's transmit take,
receive take, transmit lead, busy state, normal end and core reset. Each map's next-state
functions were checked against the RTL's for every input combination before it ran.

1. The first map tapped the receive take where it is strongest (frame_capture._0385_ and its
   inverse frame_capture._0384_), the transmit take at net1643 and the normal end at
   sequencer._0230_. These four nets have wire on M6 and M7, and routing them again on M2 to M5
   would have changed those masks. The stage now stops on any net of the change with wire above
   the change's top layer.
2. The second map took copies routed on M5 and below (the transmit take inverted at
   frame_capture._0381_, the receive take at net1705 and net1706). Setup at SS fell to -130.7 ps
   *flow*: the receive take arrives at 801 ps and went through a NAND2x1 and an INVx1 driving
   15 fF across groups before each reference register, and the tap on the OR3x1 of
   frame_capture._0381_ slowed the capture unit's own worst path (rx_count[9], -9.2 ps).
3. The third map let the receive take enter only the last gate before each register, made its
   inverse with a spare inverter, and took the transmit take from net1644 (164 ps of slack) in
   group 5, with a spare BUFx4 driving the registered take to group 18. Setup rose to -79.8 ps
   *flow*, on the compare chain of SLIP, which crossed four groups on x1 gates.
4. The fourth map kept the compare chain in groups 18 and 21 and moved SLIP's register into
   group 21. Setup at SS was +9.1 ps *flow*. The worst path was now the sequencer's
   capture_target adder, 10.6 ps below its baseline: a wire of the change ran beside
   capture_target[9]'s output and added 1.5 fF of coupling.
5. Routing the nets of the change at twice the usual spacing (a non-default rule in the scratch
   session, dropped in the splice since the width is the usual one) gave +19.7 ps at SS and
   +12.0 ps at FF *flow*, the baseline's figures. This is run meco-1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Map
     - Setup SS (flow)
     - Hold FF (flow)
     - Router, antenna, wiring faults
     - Layers changed
   * - eco-5 (baseline)
     - +19.7
     - +12.0
     - 0, 0, 0
     -
   * - 1
     - not run
     -
     -
     - M6, M7 as well
   * - 2
     - -130.7
     - +12.0
     - 0, 0, 0
     - M1 to M5
   * - 3
     - -79.8
     - +12.0
     - 0, 0, 0
     - M1 to M5
   * - 4
     - +9.1
     - +12.0
     - 0, 0, 0
     - M1 to M5
   * - meco-1
     - +19.7
     - +12.0
     - 0, 0, 0
     - M1 to M5, V1 to V4

Result
------

``make meco-report`` gives 22 spare cells used (5 SDFHx1, 17 gates and a buffer among them) in
groups 5, 15, 18, 21 and 24, and 485 of the 507 spare logic cells left. 39 nets were routed: 22
new, 12 tapped or touched signal and clock nets and five tie nets. Components, placement, fill
and supply wiring are unchanged. The routing took 28 s on 8 threads with no violation left.

The paths into the new registers keep at least 96 ps of setup at SS and 56.6 ps of hold at FF
(9_meco.change_paths.rpt). The 93 sinks of the four touched clk leaves moved by -0.1 to +3.4 ps
at SS and -0.1 to +2.1 ps at FF, and their worst hold at FF stays at 24.2 ps or more.
