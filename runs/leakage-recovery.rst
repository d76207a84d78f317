Leakage recovery
================

The leakage-recovery ECO (flow/leakage.tcl) first ran on the frozen, signed-off database of
the first full pass (eco-1). It swapped 13,377 LVT cells with more than 40 ps of setup slack to RVT, then
took back 7,758 of them over 15 passes, on every path that fell under 15 ps of setup slack
at SS.

Two trials failed first. One stopped on a port buffer that the placement stage marks
dont_touch, so those cells are now left out. In the next, sign-off's frozen check found one
clock buffer swapped (gate_drive_15003, which drives the accumulator's gated clock): the
flow's own gate drivers sit on nets that are not marked as clock nets. The script now asks
the timer whether a clock reaches a cell's output, and leaves every such cell alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - After recovery
   * - RVT share of cells
     - 72.2%
     - 83.1%
   * - LVT share of cells
     - 27.8%
     - 16.9%
   * - SLVT share of cells
     - 0%
     - 0%
   * - Standard-cell leakage at TT
     - 29.4 uW
     - 21.8 uW
   * - Macro leakage at TT (typical-only model, estimate)
     - 1,160.1 uW
     - 1,160.1 uW
   * - Setup slack at SS, flow
     - +23.2 ps
     - +15.2 ps
   * - Hold slack at FF, flow
     - +10.2 ps
     - +10.4 ps

The RVT share already met its target of 30% before the ECO, because synthesis maps to RVT
first and no repair used SLVT. The ECO cut the cells' leakage by a quarter. The macros'
leakage dominates the block's, and the ECO cannot change it.

Sign-off of the ECO database (eco-1) passed, with the frozen check holding the logic,
placement, clock tree, pins and outline of the first full pass::

    PASS  frozen       7 of 7 items passed, 188 s
    figures: power_mw=30.943 setup_slack_ns=0.016461 hold_slack_ns=0.008816
    SIGNOFF PASS valongo_ede_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's own leakage at TT, which includes the macros, went from 1.186 mW to 1.179 mW.

After the hold margin was raised (see Hold margin), the ECO ran again on the new frozen
database (eco-2). It swapped 13,244 cells and took back 7,867. RVT went from 73.0% to 83.3%
of cells and the cells' leakage at TT from 29.1 to 21.9 uW, with setup at +15.1 ps at SS and
hold at +14.1 ps at FF in the flow. In the first sign-off of eco-2 the GDS was older than the
ECO's DEF, because the GDS rule followed file dates through a rule without a recipe, and
DRC and LVS found the two different. The ECO's GDS and views now follow content stamps like
the other stages.
Sign-off of eco-2 then passed::

    figures: power_mw=30.96 setup_slack_ns=0.013826 hold_slack_ns=0.013483
    SIGNOFF PASS valongo_ede_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1
-----------

For release 1.1 the recovery runs on the respun frozen database (full-8) and has a second
pass: after the bulk swap and the revert of whole failing paths, every low-Vt cell left outside
the clock tree is swapped alone, the cells with most slack first, and kept where the worst
setup and hold still meet their guards. The setup guard went from 15 to 20 ps after sign-off
read the first such recovery (eco-4) at +9.9 ps. Run eco-5 kept 11,098 swaps, 4,077 of them from
the second pass; RVT went from 67.4% to 89.3% of cells and the cells' leakage at TT, as the sum
of their Liberty leakage, from 33.5 to 18.1 uW, with +16.5 ps of setup at SS and +11.9 ps of
hold at FF at sign-off. The record Respin of the base layers for release 1.1 gives the trials.
