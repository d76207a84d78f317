Release 1.1
===========

Release 1.1 is commit fe0932b, tagged v1.1. It is a respin of the base layers of release 1.0
with the same RTL, outline and pins (record Respin of the base layers for release 1.1). A clean
clone of it, beside the locked limits, was built with::

    make signoff SIGNOFF_FLAGS=--release

which rebuilt both databases from the RTL, the leakage-recovery ECO, the views and the hand-off
package, ran the project's own checks, and then ran ``signoff run --release`` on both
configurations with the locked testbench, its cell and macro models and the locked limits. It
took 27 minutes 24 seconds on 15 cores and ended with exit status 0 (run release-1.1)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede_eco: 31 passed; not applicable: antenna, levels, faults

Both reports carry the release flag. Every own check printed pass and none failed, among them
the Vt mix (SLVT 0.0%, RVT 89.3% after recovery), the floorplan and outline, with the spare scan
flops off the chains and tied, the clock insertion of cfg_clk against clk, the scan flush of all
16 chains, the four-state simulation and the three hand-off view checks.

Figures
-------

The record check compared the main figures of both runs with runs/signoff.csv, written with
``--record`` from runs full-8 and eco-5, and found all within 2%. They are equal to those of
full-8 and eco-5 (figures from the runs' report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - valongo_ede
     - valongo_ede_eco
     - runs/signoff.csv
   * - Setup slack at SS
     - +42.1 ps
     - +16.5 ps
     - 42.137 / 16.460 ps
   * - Hold slack at FF
     - +11.9 ps
     - +11.9 ps
     - 11.902 / 11.867 ps
   * - Power at TT on the workload
     - 30.961 mW
     - 30.916 mW
     - 30.9613 / 30.9162 mW
   * - Cell area
     - 7,380.5 um2
     - 7,380.5 um2
     - 7,380.5 um2
   * - Placed cells
     - 50,518
     - 50,518
     -
   * - Wire length
     - 387,269 um
     - 387,269 um
     - 387,269 um
   * - Synthesized cells
     - 46,064
     - 46,064
     - 46,064
   * - Estimate time, four captures
     - 14,638 cycles
     - 14,638 cycles
     - 14,638 cycles

The README's table sets these and the other figures of release 1.1 against release 1.0.

Rebuilt views
-------------

The rebuilt check of valongo_ede_eco found the five committed text views and the manifest
equal to the ones just built. The manifest of the clean build is identical to the committed
one, so the GDS, netlist and SPEF, which are not committed, also rebuilt byte for byte::

    valongo_ede.gds            93267916  b6d439e546bb9129ee4f7bf71a94a3ff0054fdd02daa96fbea2fc0eb89d6191b  no
    valongo_ede.v              23556443  c627d4f762f5ba5edb32c0d99bc914057fe7600fe136322da13d040a4d9331d7  no
    valongo_ede.spef           65790067  15dfaf487f15015bdd6b517c87be841e6afddbc33cf9a8b6966ca2265263d5a0  no

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same commit in 3 minutes 33
seconds: 7 passed, 0 failed.

Targets of the respin
---------------------

Every target was met; none needed to be recorded as missed. Against release 1.0: 689 hold
buffers in total (at most 1,200), 5 on scan inputs (at most 200), 0 on the memories' inputs (at
most 150); cell area without the spare cells 7,314.5 um2 against 7,472.5 um2, with the spare
cells' 66.0 um2 stated; power at TT on the workload 30.961 mW frozen and 30.916 mW after
recovery, against 30.978 and 30.960 mW; cell leakage at TT after recovery 18.1 uW against
21.9 uW; setup at SS +42.1 ps frozen (at least +30) and +16.5 ps after recovery (at least +10);
hold at FF +11.9 ps on both (at least +10); outline, pins and estimate cycles unchanged.

Not run or not judged
---------------------

- No [[fault]] of the project's own is listed, so sign-off's faults check had nothing to plant.
- The kit has no antenna rules, and sign-off's DRC deck samples 58 of the die's 288 windows.
- The macros are black boxes with typical-only views, so their timing, power and leakage are
  estimates.
- DR-4 stays partly open, as the README and the design review list it.
- The commits after fe0932b change only records and the README.
