First placement
===============

The first full netlist (46,073 cells, 7,213 registers) was placed on the planned floorplan.
Timing at SS with ideal clocks, 27 ps of uncertainty and 5% derates missed setup by 65 ps on
five endpoints, all in the second cross-spectrum lane::

    Startpoint: cross_spectrum.lanes[1].u_lane.imag_high[0][8]
    Endpoint: cross_spectrum.lanes[1].u_lane.sum_im[31]
      173.6  imag_high[0][8]/QN (SDFHx1)   slew 295.4 ps, 23.2 fF
      ...
      884.0  data arrival time
      818.9  data required time
      -65.2  slack (VIOLATED)

The path is the final addition of the lane's multiplier, a four-operand 33-bit sum. A third of
the delay is the 295 ps output slew of a minimum-size scan flip-flop that drives 23 fF, so
the stage itself fits once its start is sized. The placement stage did not repair setup, only
slew and capacitance.

Setup repair was added after repair_design in the placement stage. It fixed the five
endpoints by sizing, and changed the threshold voltage of cells along near-critical paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS
     - -65.2 ps
     - +21.4 ps
   * - Setup TNS at SS
     - -381.0 ps
     - 0
   * - Hold WNS at SS, ideal clocks
     - -5.3 ps
     - -7.6 ps
   * - Shift setup WNS
     - +895 ps
     - +902 ps
   * - Global placement overflow
     - 0.0998
     - 0.0987

Hold is not repaired before the clock tree, so the hold figure is only a reading. The
equivalence check of the placed netlist with the RTL passed, and the early sign-off run on
the placed DEF passed its constraint, exception and tap checks.
