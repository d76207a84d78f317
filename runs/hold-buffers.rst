Hold buffers
============

Release 1.1
-----------

``make hold-buffers`` on the frozen database of run full-8 (the layout of release 1.1, flow at
commit a74ecc4), with the layout's own parasitics. The classes are those of release 1.0 below.
The last line is new: it counts the hold buffers on a path that has under 50 ps of setup slack
at SS, and names each.

.. code-block:: text

    class                          buffers  area um2  power uW  cells
    transmit frame bank inputs           0      0.00      0.00
    receive frame bank inputs            0      0.00      0.00
    accumulator inputs                   0      0.00      0.00
    port registers                     375     34.51     52.02  BUFx2 129, BUFx4 246
    output ports                         0      0.00      0.00
    scan inputs                          5      0.36      3.12  BUFx2 5
    other clk registers                142     12.54    101.81  BUFx4 75, BUFx2 67
    other cfg_clk registers            167     13.87    111.81  BUFx4 58, BUFx2 109
    untimed                              0      0.00      0.00
    total                              689     61.28    268.76

    hold buffers on paths with under 50 ps of setup slack at SS: 0

Against release 1.0 (2,991 buffers), the memories' inputs lost all 714 and the scan inputs 1,645
of their 1,650. The macros' clock pins now lead the mean register arrival by 53 to 59 ps at FF
(flow's final summary), and the chains are stitched by clock branch with lock-up latches where
a chain changes branch (record Respin of the base layers for release 1.1). The port registers keep 375 buffers
(321 in release 1.0): their hold follows the locked input budgets, whose minimum of 0 lets an
input change as the edge reaches the port registers. The paths between clk and cfg_clk carry
38 ps of hold uncertainty; the buffers of the two register classes were not split further by
the clocks of their paths. Of
the 689 buffers, 0 sit on a path with under 50 ps of setup slack; the setup guard of hold repair
kept them off. The 2.0 mW power column of release 1.0 fell to 0.27 mW (default activity 0.1,
as below).

The sections below are the record of release 1.0 (run full-5), kept as it was.

Release 1.0
-----------

The plan takes the SRAM clock pins from an early point of the clock tree, so that the memories'
inputs get their hold time from the clock and not from hold buffers. Run full-5 gives the macro
clock pins only 6 to 19 ps of lead over the mean register arrival at FF, where about 50 ps was
planned. This record counts what hold repair inserted, by the endpoint that each buffer serves,
and finds where the buffers go and why.

Count
~~~~~

``make hold-buffers`` (flow/hold_buffers.tcl) reads the frozen database of full-5 (commit
73ec733) with its parasitics, takes every cell that hold repair inserted (the flow's repair after
the tree and after routing names them ``hold*``), and assigns it to the endpoint of the shortest
path through it at FF. Power is at TT with the timer's default input activity of 0.1, propagated,
so it is a rough figure. Hold repair used only BUFx2 and BUFx4, since the flow bars the delay
cells (``*xp*``).

.. code-block:: text

    class                          buffers  area um2  power uW  cells
    transmit frame bank inputs         393     33.02    252.67  BUFx2 243, BUFx4 150
    receive frame bank inputs          115      9.03     92.60  BUFx4 22, BUFx2 93
    accumulator inputs                 206     16.48    182.84  BUFx2 156, BUFx4 50
    port registers                     321     27.77     70.66  BUFx2 171, BUFx4 150
    output ports                         0      0.00      0.00
    scan inputs                       1650    138.83   1194.71  BUFx4 636, BUFx2 1014
    other clk registers                213     18.18    196.50  BUFx2 122, BUFx4 91
    other cfg_clk registers             93      7.42     51.78  BUFx4 22, BUFx2 71
    untimed                              0      0.00      0.00
    total                             2991    250.73   2041.77

The 2,991 buffers are 5.8% of the 51,985 placed cells and 3.4% of the cell area. The memories'
inputs carry 714 of them (24%). The scan inputs carry 1,650 (55%).

Memory clock lead
~~~~~~~~~~~~~~~~~

Each memory has a clock gate of its own (``frame[0].store.memory_gate``,
``frame[1].store.memory_gate``, ``accumulator.memory_gate``) that drives only the memory's
clock pins, through one BUFx16f driver and one BUFx12f beside each macro. The clock tree step
hangs each gate on the tap that best meets the planned lead, and for all three that tap is the
root buffer of clk (``clkbuf_0_clk``). The arrivals at FF along the frame banks' branch are:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival at FF
   * - root buffer output, clkbuf_0_clk at (5, 175) um
     - 17.4 ps
   * - memory gate output, frame[0] at (35, 125) um
     - 61.9 ps
   * - gate driver output
     - 77.1 ps
   * - macro buffer outputs, four banks
     - 106.3 to 112.1 ps
   * - mean register arrival, clk
     - 123.9 ps

So the branch is already taken from the earliest point of the tree. From the root to a bank's
pin it needs about 90 ps (the root net's 80 um spur to the gate and the gate itself 44 ps, the
driver 15 ps, and the bank column's wire and the macro buffer 30 ps), while the register tree
reaches its flops in 124 ps. The lead is what remains, 6 to 19 ps. A lead of 50 ps would need
the macro branch to reach the pins in about 74 ps, which needs one stage less than it has (the
gate driving the column directly) and a shorter spur, or a register tree about 35 ps deeper.
A deeper tree costs clock power and on-chip variation on every path, and the gate cell is too
weak to drive the 145 um column alone, so neither was tried.

Since the memories' inputs carry less than a quarter of the hold buffers, the clock structure
was kept as it is. No run with a changed memory branch was made.

Scan chains
~~~~~~~~~~~

The largest class is the scan inputs. A chain link joins two neighbouring flops, often of
different clock branches, through a short wire. A typical link at FF:

.. code-block:: text

    117.9  clock network delay, launch (frame[0].store.rd_sample[3], SDFHx1)
     40.7  158.6 v .../QN
     21.5  180.1 v hold7072/Y (BUFx4_ASAP7_75t_R)
    135.7  clock network delay, capture (fft.rd_addr[0], SDFHx1)
      8.0  clock uncertainty
     -2.7  clock reconvergence pessimism
     10.3  library hold time
     28.8  slack (MET)

Without the buffer this link has 7.1 ps of slack, short of the 12 ps that the flow repairs to.
The 18 ps of skew between a gated branch and the ungated tree, the 8 ps hold uncertainty and the
12 ps margin together exceed the flop's clock-to-output of about 40 ps less its hold time, so
most links that cross branches need one buffer. The buffer then overshoots the need by 15 to
20 ps, because the smallest cell that hold repair may use adds about 20 ps.

The chains are stitched by location and not by clock branch. Stitching them within each branch
would remove most of the skew from the links. That change was not made: the chains are stitched
at placement, so it means a new layout and sign-off of both databases, for buffers that cost
139 um2 (1.9% of cell area).

Not checked
~~~~~~~~~~~

The power column rests on a default activity, not on the workload, and on typical-only views
for the memories. The classes come from the shortest path at FF only, so a buffer that serves
two endpoints counts once.
