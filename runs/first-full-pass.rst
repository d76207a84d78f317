First full pass
===============

The frozen RTL (5c56006) was taken from synthesis to GDS by make signoff, which then ran
the project's own checks and the sign-off command. Floorplan to GDS takes under two minutes
on eight threads, and a whole sign-off about eight.

Three attempts
--------------

The first sign-off (full-1, on the flow of 271bd6e) failed three checks::

    FAIL  structure    fail constant_output: s_axil_bresp[0], s_axil_bresp[1]
                       fail unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
    ERROR record       runs/signoff.csv has no row for valongo_ede

The write response is always OKAY and the byte offset of a word address is ignored, both as
the interface specifies, so these were listed under [[allow]] with their reasons.
buffer_ports passes over cfg_rst_n, which reaches only asynchronous clears. The placement
stage now buffers every input left without a buffer and marks the port buffers
dont_touch, because the repair after the clock tree had removed the one on cfg_rst_n as
useless. An earlier back-end trial had also shown 16 V6 spacing markers where M7 straps
straddled the macro column edges. The M7 strap offset moved from 1.0 to 2.0 um, which keeps
every strap clear of the edges, and no V6 marker has appeared since.

The second attempt failed DRC and LVS because the GDS did not match the DEF. A flow script
was edited while make signoff was running, and the own checks' sub-make rebuilt the
database after the GDS had been streamed. Nothing was wrong with the layout, and the run was
repeated without edits.

The third attempt (full-3) passed::

    SIGNOFF PASS valongo_ede: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.033091 hold_slack_ns=0.00846 power_mw=30.962 cell_area_um2=7422.2

A fourth run (full-4) repeated make signoff from a clean checkout. It took 25 minutes for
both databases, gave SIGNOFF PASS for valongo_ede and valongo_ede_eco, and its record check
found every recorded figure within 2% of runs/signoff.csv::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS valongo_ede_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (SS, FF)
     - Sign-off
   * - Setup slack at SS, func
     - +23.2 ps
     - +33.1 ps
   * - Hold slack at FF, func
     - +10.2 ps
     - +8.5 ps
   * - Hold slack at SS, func
     - +29.3 ps
     - +29.6 ps
   * - Port register skew, clk at SS
     - 9.7 ps
     - 9.7 ps (limit 44.5)
   * - Clock-pin slew at TT
     -
     - 37.6 ps (limit 60)
   * - Static IR drop, VDD and VSS
     - 1.89% and 2.18% at floorplan
     - 0.97% and 0.78% (limit 3%)
   * - Power at TT on the workload
     -
     - 30.96 mW, of which 25.93 mW in the macros
   * - Placed cells, cell area
     - 51,339
     - 7,422 um2, utilization 54.9%
   * - Router violations
     - 0
     - 0 rule violations, opens or shorts

The hold slack at FF reads 8.5 ps at sign-off against the flow's 10.2 ps. The flow repairs
hold to 10 ps (DR-16), and the difference comes from sign-off's own extraction. The SoC's
flat timing of two copies therefore keeps a little less margin than planned.

The SRAM clock pins are tapped early, but lead the register mean by only 8 to 26 ps at SS,
against an aim of about 50 ps, because each frame's clock gate and its buffers sit between
the tap and the banks. Hold into the SRAMs is met at every corner all the same, with hold
buffers that the flow inserts.

Own checks
----------

Every own check passed on this build, and each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failing run on a bad input
   * - Floorplan and scan targets
     - pass
     - accumulator turned to FN and tx_tdata[0] moved to the west edge
   * - Four-state simulation after reset, RTL and final netlist
     - control outputs known from cycle 24 on
     - write_response flop fed from its own output: s_axil_bvalid unknown
   * - Scan shift through all 16 chains, final netlist
     - pass, lengths 252, 14 x 464 and 461
     - chain 7's scan input tied to 0
   * - Vt mix and TT leakage
     - SLVT 0%, LVT 27.8%, RVT 72.2%, cells 29.4 uW
     - LVT renamed to SLVT: 35.1%, fail
   * - Utilization and outline
     - 52.52% at start, 54.89% final, 5.000:1
     - a DEF of another outline
   * - Clock insertion and skew
     - cfg_clk 5.4 ps later than clk at the register file (limit 30)
     - the placed DEF before the clock tree

Not checked: the DRC deck ran on 58 of the die's 288 windows, as sign-off samples them, so
the other windows were not checked in this run. The macros are black boxes with their LEF
pins, and their timing and power views are typical-corner only, so macro figures are
estimates.
