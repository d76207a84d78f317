Respin of the base layers for release 1.1
=========================================

Release 1.0 paid for hold with buffers where the clock could have paid: 2,991 hold buffers, of
which 1,650 sat on scan inputs and 714 on the memories' inputs (runs/baseline-1.0.rst and the
hold-buffer record). This record gives the trials that led to the layout of release 1.1, what
each changed and what it gave, and what was kept. The RTL is unchanged (frozen at 5c56006), and
so are the outline, the pins and the synthesized netlist.

Every trial below started from the same placement, which already held the spare cells, and ran
the clock tree, routing, the repair rounds and the final stage. Figures marked *flow* are the
flow's own timer on the layout's own extraction (the final stage summary and
``make hold-buffers``), which reads setup about 8 ps lower than sign-off on the adder paths.
The trials ran in scratch copies of the working tree that were not committed; the changes that
were kept went into the commits named at the end.

Memory clock lead
-----------------

In release 1.0 each memory's clock gate hung on the root buffer of clk from wherever the placer
had put it, 56 to 110 um away, and the register tree reached its flops 124 ps after the clock
pin at FF. The macros' pins led the mean register arrival by only 6 to 19 ps, so hold repair
padded the memories' inputs against their 50 ps hold time.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Lead at FF, clock tree stage (flow)
     - Lead at FF, routed (flow)
     - Hold buffers on memory inputs (flow)
   * - 1: gate (ICGx8DC) beside the root buffer, hung on its output, driving the bank column
       alone
     - -38.0 to 37.9 ps
     - not routed
     -
   * - 2: as 1 with a BUFx16f at the middle of the column, any tap including the clock port
     - 5.4 to 33.3 ps
     - not routed
     -
   * - 3: as 2 with repeaters every 60 um from the gate to that driver
     - 8.0 to 28.2 ps
     - 30.3 to 35.2 ps
     - 554
   * - 4: as 3 with the branch's nets marked as clock nets
     - 29.0 to 38.3 ps
     - 29.6 to 37.1 ps
     - 84
   * - 4a: as 4 with repeaters every 40 um
     - not read
     - 19.4 to 35.7 ps
     - 386
   * - 5: as 4 with BUFx16f stages between the clock port and the register tree's root until
       the lead is within 3 ps of 50 ps (two were needed)
     - not read
     - 54.5 to 59.3 ps
     - 0

Trial 1 showed that the gate alone cannot drive 160 um of column: the far banks were clocked up
to 38 ps after the register mean. Trial 3 read 20 ps less lead at the clock tree stage than
after routing, because the nets that the flow inserted were estimated and routed as signal
nets; hold repair at that stage then padded the memory inputs for a lead that routing did not
confirm. Marking them as clock nets (trial 4) made the estimate agree with the routed figure
within 3 ps. Shorter repeater spacing (trial 4a) only added stages. In trial 4 the gates
already hung on the clock port's own net, the earliest point there is, and the branch still
needed about 100 ps at FF from the port to the pins, so the register tree was made later
instead: two BUFx16f between the port and the tree's root buffer moved every register 23 ps
later at FF. That costs two cells, not a stage at every leaf. The macros' gates do not pass
them, and the cfg_clk tree's delay chain follows, since it matches the mean arrival of the two
trees.

Each macro's lead and the slack left on its input paths, on the kept layout with sign-off's
own extraction (``make macro-lead-final macro-lead-eco VARIANT=_signoff_extraction
SPEF_final=build/signoff/valongo_ede/parasitics/SS.spef
SPEF_eco=build/signoff/valongo_ede_eco/parasitics/SS.spef``, flow/macro_lead.tcl). Lead is the
mean clk register arrival at FF (157.5 ps) less each clock pin's arrival; the frame banks have
a read and a write clock pin. Setup is the worst path into the macro's data inputs at SS and
hold the worst at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 12 12 12

   * - Macro
     - Lead at FF, ps
     - Setup, full-8
     - Hold, full-8
     - Setup, eco-5
     - Hold, eco-5
   * - accumulator.store.macro
     - 58.8
     - 376.1
     - 32.8
     - 356.9
     - 40.5
   * - frame[0] bank 0
     - 52.9, 53.4
     - 175.9
     - 42.4
     - 103.1
     - 42.3
   * - frame[0] bank 1
     - 55.9, 56.5
     - 155.3
     - 37.6
     - 107.3
     - 37.6
   * - frame[0] bank 2
     - 56.8, 57.3
     - 150.7
     - 32.4
     - 27.2
     - 32.4
   * - frame[0] bank 3
     - 55.1, 55.0
     - 179.2
     - 35.7
     - 98.4
     - 38.2
   * - frame[1] bank 0
     - 51.9, 51.4
     - 171.1
     - 56.2
     - 50.6
     - 56.2
   * - frame[1] bank 1
     - 55.9, 55.4
     - 148.6
     - 54.8
     - 44.5
     - 54.8
   * - frame[1] bank 2
     - 56.7, 56.1
     - 173.8
     - 36.3
     - 48.2
     - 41.9
   * - frame[1] bank 3
     - 53.2, 53.7
     - 290.8
     - 47.9
     - 216.7
     - 47.9

The eco-5 leads equal full-8's within 0.1 ps, since recovery leaves the clock tree alone. The
lead costs the macros' inputs setup, and leakage recovery then spends most of what is left on
the frame banks (frame[0] bank 2 at 27.2 ps), while no macro input needs a hold buffer.

Scan chains by clock branch
---------------------------

Release 1.0 stitched each chain by height across clock branches. Here the chains are taken apart
after the clock tree and stitched again by branch, leaf cluster and walk (flow/scan_stitch.tcl),
with a DLLx1 lock-up latch at each of the ten links that change branch. From trial 3 on the
scan inputs carried 5 to 61 hold buffers in every trial (38 in trial 3, 9 in trial 4, 5 in the
kept layout), against 1,650 in release 1.0.

Hold repair and setup
---------------------

The trials below add two settings to trial 4: a setup guard on hold repair (hold repair keeps
50 ps of setup slack on each path it pads) and a setup target for setup repair.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Trial
     - Setup at SS, flow
     - Hold at FF, flow
     - Hold buffers, total (flow)
     - Sign-off setup at SS
   * - 4: neither
     - +16.2 ps
     - +12.6 ps
     - 663
     - not run
   * - 4b: setup guard of 50 ps
     - +21.7 ps
     - +12.6 ps
     - 720
     - +29.4 ps (hold +12.5 ps)
   * - 4c: setup target of 20 ps
     - +20.4 ps
     - +12.4 ps
     - 683
     - not run
   * - 4d: both
     - +28.5 ps
     - +12.7 ps
     - 848
     - not run
   * - 5: register tree delay, neither
     - +11.1 ps
     - +14.4 ps
     - 793
     - not run
   * - 6: register tree delay and both (kept)
     - +24.7 ps
     - +12.1 ps
     - 689
     - +42.1 ps (hold +11.9 ps), run full-8

Trial 4b was the only one checked by sign-off before the kept layout (``signoff run --only
slack``): +29.4 ps of setup was short of the 30 ps target, so the setup target of 20 ps went in
as well.

Configuration registers read by the core
----------------------------------------

In release 1.0 two hold buffers on sequencer.capture_target served the cfg_clk to clk hold
check from registers.cfg_start_time[15] and lay on the worst func setup path. In the kept layout
hold repair put buffers on no path with under 50 ps of setup slack, and the worst setup path
through sequencer.capture_target[15] keeps 101.3 ps at SS (flow). Its cfg_clk to clk hold check
is still met with one buffer (hold7578, 16.3 ps): without it the path would have about 12 ps at FF, just at
the flow's repair margin, for the launch register's clock comes 11 ps before the capture's and
the constraints add 38 ps of inter-clock hold uncertainty.

A trial (trial 7) met that check at the clock instead. After the tree, each cfg_clk register
with under 17 ps of hold slack to clk at FF got its clock through one BUFx4 more, where its
setup slack allowed. It moved only 8 registers (4 buffers), since at the clock tree stage most
of these paths still met the margin. The layout was worse: hold at FF +5.8 ps (flow), because
hold repair then kept off paths into the delayed registers, cfg_clk port registers 28.4 ps off
the mean at SS, and 777 hold buffers. It was not kept, and the buffers on these paths stay
where their setup slack is above 50 ps.

Leakage recovery
----------------

The setup target of 20 ps left more low-Vt cells in the frozen layout (32.6 % against 27.0 % in
release 1.0), and the recovery of release 1.0 brought the cell leakage at TT only to 23.0 uW as
the sum of the cells' Liberty leakage, over the 21.9 uW of release 1.0. The bulk swap reverts
every cell of a failing path, so a second pass now tries each low-Vt cell left outside the clock
tree again alone, the cells with most slack first, and keeps it where the worst setup and hold
still meet the guards. On the kept frozen layout that raised regular Vt from 81.7 % to 89.8 % of
cells and took the leakage to 17.7 uW, with the same 15.0 ps of setup guard (run eco-4).

Kept
----

The layout of runs full-8 and eco-4 has the spare cells (commit dd7845b), the memory branch of
trial 5 (b8a42e0), the scan chains by branch (8beb673), the setup guard on hold repair and the
setup target of 20 ps (a74ecc4), and the second pass of leakage recovery (7588e2c). Its figures
are in the release 1.1 record.

Not done
--------

The trials varied one setting at a time from trial 4, except 4d and 6, which joined two. The
register tree delay was not tried with one buffer or three; the loop stops at the first count
that gives the lead within 3 ps. The hold buffers between the two clocks (port registers 375,
cfg_clk registers 167 in the kept layout) were not attacked further.
