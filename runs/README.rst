Runs
====

One row for each run that reached a stage worth recording. Slacks are at SS in func mode,
with ideal clocks before the clock tree and propagated clocks after it. Cell area counts
standard cells without taps and fill. A record of each run that decided something is linked
in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 10 11 9 9 9 9 8 11 14

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - grid-1
     - 5c56006
     - power grid
     -
     -
     -
     -
     -
     -
     - `Grid at floorplan <grid-at-floorplan.rst>`_
   * - place-1
     - 5c56006
     - placement
     - -65.2
     - -381.0
     - -5.3
     - 0.0998
     -
     - not recorded
     - `First placement <first-placement.rst>`_
   * - place-2
     - d42150e
     - placement
     - +21.4
     - 0.0
     - -7.6
     - 0.0987
     -
     - 7,171
     - `First placement <first-placement.rst>`_
   * - full-1
     - 271bd6e
     - sign-off
     - +24.7
     - 0.0
     - +12.7
     - 0
     - 0
     - 7,447
     - `First full pass <first-full-pass.rst>`_
   * - full-2
     - b68b11a
     - sign-off
     - +33.1
     - 0.0
     - +8.5
     - 0
     - GDS stale
     - 7,422
     - `First full pass <first-full-pass.rst>`_
   * - full-3
     - 64f2d33
     - sign-off, PASS
     - +33.1
     - 0.0
     - +8.5
     - 0
     - 0
     - 7,422
     - `First full pass <first-full-pass.rst>`_
   * - eco-1
     - 5da5410
     - sign-off, PASS
     - +16.5
     - 0.0
     - +8.8
     - 0
     -
     - 7,422
     - `Leakage recovery <leakage-recovery.rst>`_
   * - full-4
     - 3c7ecee
     - make signoff, clean checkout, PASS
     - +33.1
     - 0.0
     - +8.5
     - 0
     - 0
     - 7,422
     - `First full pass <first-full-pass.rst>`_
   * - full-5
     - 73ec733
     - sign-off, PASS
     - +34.8
     - 0.0
     - +14.4
     - 0
     - 0
     - 7,472
     - `Hold margin <hold-margin.rst>`_
   * - eco-2
     - 73ec733
     - sign-off, PASS
     - +13.8
     - 0.0
     - +13.5
     - 0
     - 0
     - 7,472
     - `Leakage recovery <leakage-recovery.rst>`_
   * - full-6
     - f8f3157
     - make signoff, clean checkout, PASS
     - +34.8
     - 0.0
     - +14.4
     - 0
     - 0
     - 7,472
     - `Hold margin <hold-margin.rst>`_
   * - full-7
     - 8db13d0
     - sign-off, PASS, DEF identical to full-5
     - +34.8
     - 0.0
     - +14.4
     - 0
     - 0
     - 7,472
     - `Hand-off package <handoff.rst>`_
   * - eco-3
     - 8db13d0
     - sign-off, PASS, views equal to the committed ones
     - +13.8
     - 0.0
     - +13.5
     - 0
     - 0
     - 7,472
     - `Hand-off package <handoff.rst>`_
   * - release-1.0
     - d787d73
     - make signoff, clean checkout, signoff run --release, PASS
     - +34.8
     - 0.0
     - +14.4
     - 0
     - 0
     - 7,472
     - `Release 1.0 <release-1.0.rst>`_
   * - trials 1 to 7
     - uncommitted
     - final stage, flow
     - see record
     -
     -
     -
     -
     -
     - `Respin of the base layers for release 1.1 <respin-1.1.rst>`_
   * - full-8
     - a74ecc4
     - sign-off, PASS, respin of the base layers
     - +42.1
     - 0.0
     - +11.9
     - 0
     - 0
     - 7,381
     - `Respin of the base layers for release 1.1 <respin-1.1.rst>`_
   * - eco-4
     - 7588e2c
     - sign-off, PASS, setup under the 10 ps kept for the SoC
     - +9.9
     - 0.0
     - +11.9
     - 0
     - 0
     - 7,381
     - `Respin of the base layers for release 1.1 <respin-1.1.rst>`_
   * - eco-5
     - c87367b
     - sign-off, PASS, views committed
     - +16.5
     - 0.0
     - +11.9
     - 0
     - 0
     - 7,381
     - `Respin of the base layers for release 1.1 <respin-1.1.rst>`_
   * - release-1.1
     - fe0932b
     - make signoff, clean checkout, signoff run --release, PASS
     - +42.1
     - 0.0
     - +11.9
     - 0
     - 0
     - 7,381
     - `Release 1.1 <release-1.1.rst>`_

   * - meco-1
     - 88f454f
     - metal-only change, sign-off, PASS but record (no row yet; recorded after), views committed
     - +16.5
     - 0.0
     - +11.9
     - 0
     - 0
     - 7,381
     - `Metal-only change for SLIP <meco-1.rst>`_

   * - release-1.2
     - f654062
     - make signoff, clean checkout, signoff run --release
     - +16.5
     - 0.0
     - +11.9
     - 0
     - 0
     - 7,381
     - `Release 1.2 <release-1.2.rst>`_

From full-1 on, slack is sign-off's (setup at SS, hold at FF, func mode) except where the row
says flow. Overflow counts global-route overflow, and DRC the sign-off deck's markers.

Other records: `Mutants <mutants.rst>`_, `Hold buffers <hold-buffers.rst>`_, `Closure <closure.rst>`_,
`Hand-off package <handoff.rst>`_, `Release 1.0 <release-1.0.rst>`_, `Baseline of release 1.0
<baseline-1.0.rst>`_, `Respin of the base layers for release 1.1 <respin-1.1.rst>`_, `Release 1.1 <release-1.1.rst>`_, `Metal-only change for SLIP <meco-1.rst>`_, `Release 1.2 <release-1.2.rst>`_.
