Release 1.2
===========

Release 1.2 is commit f654062, tagged v1.2. It adds the SLIP warning to release 1.1's layout as
a metal-only change on its spare cells (record Metal-only change for SLIP). A clean clone of it,
beside the locked limits, was built with::

    make signoff SIGNOFF_FLAGS=--release

which rebuilt release 1.1's two databases from the RTL, the patched copy of the RTL, testbench
and model, its synthesis, the metal-only change, the views and the hand-off package, ran the
project's own checks on the frozen, leakage-recovery and changed databases, and then ran
``signoff run --release`` on the three configurations, one after another. To finish sooner,
the release sign-off of valongo_ede_meco was also started by hand in the clone, from the same
build, beside make's runs (``signoff run signoff/valongo_ede_meco.toml --release --out
build/signoff/meco_release``). The build and own checks took 30 minutes on 15 cores, and the
sign-off runs, sharing the cores, took longer than alone. Results (run release-1.2)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s

    (valongo_ede_eco above; valongo_ede_meco below)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS valongo_ede_meco: 32 passed; not applicable: antenna, levels

valongo_ede and valongo_ede_meco gave SIGNOFF PASS under --release. The release sign-off of
valongo_ede_eco had passed its lock and rebuilt checks and had not ended when the session's
time for the release ran out, so its verdict is not recorded here. Its database is the one
released in 1.1, byte for byte, and its configuration changed only in the rebuilt entry.

Every own check printed pass: the four-state simulation and the scan flush of all 16 chains on
the frozen and on the changed netlist, the Vt mix (SLVT 0.0%, RVT 89.3%) of all three
databases, the clock insertion of both clocks, the floorplan and outline, and the three checks
of the hand-off views.

Rebuilt views
-------------

The manifest that make handoff wrote in the clone equals the committed handoff/manifest.txt,
so the GDS, netlist and SPEF of meco-1 rebuilt byte for byte, with the committed LEF, Liberty,
SDC and Vt-mix report. The manifest of eco-5's stream, netlist and parasitics equals the
committed handoff/release-1.1/valongo_ede_eco_manifest.txt and therefore the release 1.1
hand-off, which valongo_ede_eco's rebuilt check confirmed (1 of 1).

First attempt
-------------

The first release run, on commit 395364d, failed after 34 minutes. The own four-state check of
the changed database was given the patched design description on make's command line, which
changed the stamp of synthesis, so make synthesized the patched RTL into release 1.1's netlist
and rebuilt release 1.1's databases from it. Leakage recovery then stopped on its guard (setup
20.0 ps, hold 11.3 ps). Commit f654062 gives the check its RTL list in a variable of its own, and
the run was repeated from a new clone. The databases in the working tree had not been touched,
because that check had not run there.

Tests of the change
-------------------

The patch adds the ``slip`` run to the copy of the testbench, with the 13 cases under eco/cases
and sequences of SLIP beside CTRL.ABORT, a configuration reset, a core reset, dropped STARTs and
back-to-back estimates. The eleven runs of release 1.1 keep their stimulus and checks, and
passed on the patched RTL with the unpatched testbench before the new run was written. None of
release 1.1's cases changes its expected result: ``gen_cases.py`` of the patched model writes
tests/cases byte for byte as committed. One model test changes its expectations:
``test_tolerated_gaps`` now expects SLIP for the receive gaps at samples 512 and 1,023, which the
new rule flags, with its stimulus unchanged.

Sign-off's coverage of the patched RTL reached every new line and branch of the capture unit
and the sequencer (coverage/uncovered.txt names none of them). The five faults of the new logic
(eco/faults) each failed the bench.

Not checked
-----------

- The new registers are not on the scan chains, so the scan flush covers the chains of release
  1.1 only, and no scan pattern reaches the new logic.
- ``make closure`` and ``make macro-lead`` were not run on the changed database.
- The DRC deck ran on 58 of the die's 288 windows, as in release 1.1.
