Hold margin
===========

The first full pass met hold at FF with 8.5 ps at sign-off, while the flow had repaired it
to 10.2 ps. Hold must keep 10 ps in hand at sign-off, because the SoC's flat timing of two
copies of the block reads a few picoseconds worse than the block alone (DR-16). The 1.7 ps
between the two figures comes from sign-off's own extraction, so the flow's hold margin was
raised from 10 to 12 ps, and the whole flow from the clock tree on, the leakage recovery and
both sign-off runs were repeated (full-5, eco-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-3 (10 ps margin)
     - full-5 (12 ps margin)
   * - Hold slack at FF, flow
     - +10.2 ps
     - +14.5 ps
   * - Hold slack at FF, sign-off
     - +8.5 ps
     - +14.4 ps
   * - Setup slack at SS, sign-off
     - +33.1 ps
     - +34.8 ps
   * - Placed cells
     - 51,339
     - 51,985
   * - Cell area
     - 7,422 um2
     - 7,472 um2
   * - Utilization, final
     - 54.9%
     - 55.1%
   * - Port register skew, clk at SS
     - 9.7 ps
     - 12.4 ps

The extra margin cost 646 cells, most of them hold buffers, and 50 um2. Both runs gave
SIGNOFF PASS.

.. code-block:: text

    SIGNOFF PASS valongo_ede: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.034823 hold_slack_ns=0.014396 power_mw=30.978 cell_area_um2=7472.5

make signoff from a clean checkout of f8f3157 (full-6) then took 24 minutes and reproduced every
recorded figure of both databases within 2%::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS valongo_ede_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
