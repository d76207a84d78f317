Release 1.0
===========

Release 1.0 is commit d787d73, tagged v1.0. A clean clone of it was built with::

    make signoff SIGNOFF_FLAGS=--release

which rebuilt both databases from the RTL, the leakage-recovery ECO, the views and the hand-off
package, ran the project's own checks, and then ran ``signoff run --release`` on both
configurations. It took 25 minutes 18 seconds on 15 cores and ended with exit status 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede_eco: 30 passed; not applicable: lock, antenna, levels, faults

Every own check printed pass, among them the Vt mix (SLVT 0.0%, RVT 83.3% after recovery), the
floorplan and outline, the clock insertion of cfg_clk against clk, the scan flush, the
four-state simulation and the three hand-off view checks.

The clone stood outside the folder that holds the locked limits, so its lock check had nothing
to compare. ``signoff run --release`` was therefore run again on both configurations from a
second clone of d787d73 beside the locked limits, on the same build (run release-1.0 in the
run table)::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS valongo_ede: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    SIGNOFF PASS valongo_ede_eco: 31 passed; not applicable: antenna, levels, faults

Both reports carry the release flag.

Figures
-------

The record check compared the main figures of both runs with runs/signoff.csv and found all
within 2%. They are equal to those of full-5 and eco-2 (figures from the second run's
report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - valongo_ede
     - valongo_ede_eco
     - runs/signoff.csv
   * - Setup slack at SS
     - +34.8 ps
     - +13.8 ps
     - 34.823 / 13.826 ps
   * - Hold slack at FF
     - +14.4 ps
     - +13.5 ps
     - 14.396 / 13.483 ps
   * - Power at TT on the workload
     - 30.978 mW
     - 30.960 mW
     - 30.9775 / 30.9595 mW
   * - Cell area
     - 7,472.5 um2
     - 7,472.5 um2
     - 7,472.45 um2
   * - Wire length
     - 385,875 um
     - 385,875 um
     - 385,875 um
   * - Synthesized cells
     - 46,064
     - 46,064
     - 46,064
   * - Estimate time, four captures
     - 14,638 cycles
     - 14,638 cycles
     - 14,638 cycles

Rebuilt views
-------------

The rebuilt check of valongo_ede_eco found the five committed text views and the manifest
equal to the ones just built. The manifest of the clean build is identical to the committed
one, so the GDS, netlist and SPEF, which are not committed, also rebuilt byte for byte::

    valongo_ede.gds            94205334  93a5456c18b53eb771821930bb6fa1f6a2352e5d8ef0f555a56a1d38f868e515  no
    valongo_ede.v              23560868  50e47080046c346980eeb18cba875fb08b4d0ecdcc4c094a0bb037445bb11fa3  no
    valongo_ede.spef           65422560  6a96c95999afe71f6f3298d5b323ede7847b35d781bd07677fd46213f4ba27b3  no

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same commit in 3 minutes 44
seconds: 7 passed, 0 failed.

Not run or not judged
---------------------

- No [[fault]] of the project's own is listed, so sign-off's faults check had nothing to plant.
- The kit has no antenna rules, and sign-off's DRC deck samples 58 of the die's 288 windows.
- The macros are black boxes with typical-only views, so their timing, power and leakage are
  estimates.
- DR-4 stays partly open, as the README and the design review list it.
