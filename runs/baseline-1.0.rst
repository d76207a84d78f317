Baseline of release 1.0
=======================

The figures of release 1.0 that the respin of the base layers sets out to move, recorded before
any change to the flow. They are read from the databases of runs full-7 and eco-3 (commit
8db13d0), which are byte-identical to those of full-5 and eco-2 (commit 73ec733), the layouts of
release 1.0, and from sign-off's reports of those two runs.

The table was written by ``flow/figures.py`` (``make figures`` runs it on the current build),
called on copies of the release 1.0 build::

    python3 flow/figures.py --final SIGNOFF/valongo_ede/report.json \
        --eco SIGNOFF/valongo_ede_eco/report.json \
        --hold-buffers BUILD/valongo_ede/reports/hold_buffers.rpt --vt-mix handoff/vt_mix.rpt \
        --summary BUILD/valongo_ede/reports/7_final.summary.rpt --def BUILD/valongo_ede/7_final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef

where BUILD and SIGNOFF are the saved release 1.0 build and sign-off folders, and
handoff/vt_mix.rpt is the committed report of release 1.0.

.. code-block:: text

    hold buffers: transmit frame bank inputs                                     393  hold-buffer report
    hold buffers: receive frame bank inputs                                      115  hold-buffer report
    hold buffers: accumulator inputs                                             206  hold-buffer report
    hold buffers: port registers                                                 321  hold-buffer report
    hold buffers: output ports                                                     0  hold-buffer report
    hold buffers: scan inputs                                                   1650  hold-buffer report
    hold buffers: other clk registers                                            213  hold-buffer report
    hold buffers: other cfg_clk registers                                         93  hold-buffer report
    hold buffers: untimed                                                          0  hold-buffer report
    hold buffers: total                                                         2991  hold-buffer report
    placed cells                                                               51985  sign-off, frozen
    spare cells                                                                    0  final DEF
    cell area, um2                                                           7472.45  sign-off, frozen
    spare cell area, um2                                                        0.00  final DEF and cell LEFs
    cell area without spare cells, um2                                       7472.45  difference of the two
    utilization, %                                                             55.11  sign-off, frozen
    wire length, um                                                           385875  sign-off, frozen
    power at TT on the workload, mW, frozen                                   30.978  sign-off, frozen
    clock network power, mW, frozen                                    1.103 (3.6 %)  sign-off, frozen
    power at TT on the workload, mW, recovery                                 30.960  sign-off, recovery
    clock network power, mW, recovery                                  1.103 (3.6 %)  sign-off, recovery
    TT cell leakage, Liberty sum, uW, frozen                                  29.094  Vt mix report
    TT cell leakage, Liberty sum, uW, after recovery                          21.885  Vt mix report
    TT cell leakage, timer, uW, frozen                                        17.535  Vt mix report
    TT cell leakage, timer, uW, after recovery                                13.419  Vt mix report
    worst setup at SS, func, ps, frozen                                         34.8  sign-off, frozen
    worst hold at FF, func, ps, frozen                                          14.4  sign-off, frozen
    worst setup at SS, shift, ps, frozen                                       890.2  sign-off, frozen
    worst hold at FF, shift, ps, frozen                                         14.4  sign-off, frozen
    worst setup at SS, func, ps, recovery                                       13.8  sign-off, recovery
    worst hold at FF, func, ps, recovery                                        13.5  sign-off, recovery
    worst setup at SS, shift, ps, recovery                                     890.2  sign-off, recovery
    worst hold at FF, shift, ps, recovery                                       13.5  sign-off, recovery
    macro clock lead over the mean register arrival at FF, ps  5.8 to 19.3 (17 pins)  flow's final summary

What the figures are
--------------------

- Hold buffers are the cells that the flow's hold repair inserted (named ``hold*``), each in the
  class of the endpoint of the shortest path through it at FF (``make hold-buffers``, see the
  hold-buffer record). The release 1.0 report has no line for buffers near the setup limit; it
  was added for release 1.1.
- Placed cells, cell area, utilization, wire length and power come from sign-off's report of
  each database. Cell area and utilization count the standard cells, taps excluded, over the
  core's free rows. Power is sign-off's figure at TT over the workload's activity, with the
  memories' typical-only views, so the memories' share (25.9 mW) is an estimate. The clock
  network's share is sign-off's clock power.
- Cell leakage at TT after recovery is given two ways, as in the Vt mix report: the sum of each
  cell's Liberty leakage without conditions (21.9 uW, the figure that the targets of release 1.1
  use) and the timer's state-weighted figure (13.4 uW).
- Setup at SS and hold at FF are sign-off's worst slacks in each mode. Shift setup is bounded by
  the reset input (rst_n), which both modes time alike.
- The macro clock lead is the mean register arrival of clk at FF less each macro clock pin's
  arrival, from the flow's summary of the final stage on the layout's own extraction. The
  hold-buffer record measured 6 to 19 ps on the same database with the clock tree report.

Not recorded
------------

The area and power of the hold buffers alone are in the hold-buffer record, with the timer's
default activity; they are not sign-off figures. Power was not read at SS or FF.
