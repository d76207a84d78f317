Hand-off package
================

The hand-off views of valongo_ede are written from the leakage-recovery database
(build/valongo_ede_eco/8_leakage.odb) by ``make handoff`` into build/handoff/. For release 1.1
that is run eco-5 (source commit c87367b); its LEF equals release 1.0's, and its SS and FF
Liberty views, SDC, Vt-mix report and manifest were committed again, each written in a session
with one corner loaded. The three view checks passed on them. The rest of this record gives the
release 1.0 set of run eco-2, for which the package was first built. The view checks
run at the end of the same target. ``make handoff-update`` copies the text files into handoff/,
and sign-off's rebuilt check compares those copies with the ones just built. ``make signoff``
builds the hand-off before it runs sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - File
     - Written from
     - Committed
   * - valongo_ede.gds
     - 8_leakage.def, streamed again with the kit's cell layouts
     - no
   * - valongo_ede.lef
     - Abstract of 8_leakage.odb
     - yes
   * - valongo_ede_ss.lib, valongo_ede_ff.lib
     - Timing model of 8_leakage.odb with its SPEF, one corner a session, under the ECO's SDC
       without set_driving_cell
     - yes
   * - valongo_ede.v, valongo_ede.spef
     - The ECO's netlist and SPEF, copied
     - no
   * - valongo_ede.sdc
     - The ECO's SDC
     - yes
   * - vt_mix.rpt
     - Timer sessions at TT on both databases and their DEFs
     - yes
   * - manifest.txt
     - Bytes and SHA-256 of each file above, the database, the run and the commit
     - yes

The commit in the manifest and the Vt-mix report is the last one that changed an input of the
database or of its views, taken as the files that the stages' stamps hash. These are rtl/,
constraints/, design.json, the synthesis script and make include under tools/, the layout
stages with their settings and procs, and the GDS and view writers. Committing the hand-off
files leaves it unchanged, so the committed manifest can equal a rebuilt one. The script stops
when any of those inputs has uncommitted changes.

The first build named 7c911a0, the GDS writer's change below. Commit 81a618b then changed the
arrival procedure in flow/backend.tcl, an input of every stage from the clock tree on. ``make
handoff`` rebuilt both databases and the views from the clock tree, and every checksum in the
manifest came out unchanged. Only the commit lines of the manifest and the Vt-mix report moved,
and the copies were renewed with ``make handoff-update``.

The router's first line in the LEF, the Liberty models and the SDC names the tool and its
version, and is replaced by a line naming ``make handoff``. The SDC also loses its second line,
which lists the kit's Liberty files that the ECO session read, and the library name in each
set_driving_cell. That name is the slow corner's library, and it stopped the file from being
read at FF and TT.

Rebuild
-------

Every view was written twice into a scratch folder and compared byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - View
     - Rebuilt by
     - Result
   * - LEF, both Liberty models
     - The view stage, twice, one session each
     - Identical to each other and to the eco-2 views
   * - GDS
     - The GDS writer, twice
     - 784 bytes differed, all in the 196 date records. Identical after the fix.
   * - Netlist, SDC
     - Written again from 8_leakage.odb and its SDC
     - Identical to the ECO's files
   * - SPEF
     - Extracted again from 7_final.odb
     - Identical to 7_final.spef, which the ECO copies
   * - Whole package
     - A second ``make handoff`` into another folder
     - Every file identical

The GDS writer stamped the library and each structure with the time of writing. It now writes
no dates (flow/gds.py, commit 7c911a0). The records other than the dates were the same before
and after the change. The hand-off GDS is streamed by ``make handoff`` itself, so that sign-off's
8_leakage.gds is not written again here. That file keeps its dates until the next ``make
signoff``.

The databases were not rebuilt, because their rebuild belongs to ``make signoff``. The checksums
of the GDS, netlist and SPEF in the manifest hold only while the flow rebuilds the database bit
for bit, which was not tested.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Check
     - Compares
     - Result on the hand-off
   * - LEF pins (checks/lef_check.py)
     - Pin names, count and direction with the port table of Interface, section Ports. Edge and
       layer with the floorplan script and settings. Shapes on M8 and M9 in the LEF and in the
       routed DEF.
     - Pass. 309 signal pins for 309 ports. North M5 99, south M5 34, west M4 132, west M6 44
       (beside the receive bank column, 36.72 to 171.12 um). Only VDD and VSS on M8 and M9.
   * - Liberty (checks/liberty_check.py, checks/port_timing.tcl)
     - An arc on every port of each model, the model's operating point with the kit's library
       of that corner, and 52 figures a corner against the block's own timing
     - Pass. 303 ports with arcs at each corner. The six without are s_axil_bresp, constant,
       and s_axil_awaddr[1:0] and s_axil_araddr[1:0], unread, as the sign-off configuration
       allows. rst_n and cfg_rst_n have setup arcs only, under their hold false path. 0.63 V
       and 100 C at SS, 0.77 V and 0 C at FF. Every figure within 1.74 ps.
   * - SDC (checks/sdc_check.py, checks/sdc_read.tcl)
     - Only constraint commands and object queries, and no file, path, variable or tool name.
       Read by the timer at SS, FF and TT.
     - Pass. 957 commands, read at all three corners without an unmatched query.

Each check was seen to fail on a bad input:

- LEF pins, on a copy of the LEF with irq moved to M8 and tx_tvalid removed, and a copy of the
  DEF with one segment of net _0001_ moved from M7 to M8::

      FAIL  port tx_tvalid of the port table has no pin
      FAIL  pin irq is on M8, the floorplan gives M4
      FAIL  pin irq reaches M8
      FAIL  signal net _0001_ has 1 wire or via shapes on M8 or M9

- Liberty, on a copy of the SS model without tx_tvalid's setup arc, and with the SS model given
  as the FF one (56 failures)::

      FAIL  slow: port tx_tvalid has no setup_falling or setup_rising arc
      FAIL  fast: nom_voltage is 0.63, the kit's corner has 0.77
      FAIL  fast: tx_tdata[0] setup is 11.63 ps in the model and -22.30 ps in the timer

  The timer script stops on a port it cannot read. rst_n, whose path is a max delay without a
  clock, gave ``no capture edge for rst_n``, so the resets are left out of the samples.
- SDC, on the ECO's own SDC, which fails the text check 35 times on its first two lines. At FF
  and TT the timer stops at its first set_driving_cell, because no library of the SS name is
  loaded::

      FAIL  line 2 names the file asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

  constraints/ports.sdc fails the text check on its source of the sign-off helper, its
  variables and its own procs.
- Vt mix, with the two timer summaries swapped (``7_final.def has 14052 LVT cells, the timer
  8675``), and with every RVT cell of the ECO's DEF renamed to SLVT (``FAIL  SLVT 83.3 % of cells
  after recovery, at most 32 %``). The leakage script stops when its groups miss part of the
  design. With the macros left out of a copy it gave ``groups give 13.4187 uW of the design's
  1173.5188 uW``.
- Manifest, with an input that has uncommitted changes (``inputs of the database differ from
  their commit``) and with no commit.

Liberty against the timer
-------------------------

The block's own timing comes from the routed database with its SPEF at one corner a session,
under the same SDC as the models. The models carry the 5% derate in setup and hold but no
clock uncertainty, and their clock-to-output carries no derate, which the top applies to the
block as to any cell. The timer's figures are taken the same way. Setup and hold come from the
worst path of each port less the uncertainty. Clock-to-output is the arrival at the port with
the derates taken off. The model is read at zero transition on the clock and the data, as the
SDC without driving cells gives, and at the port's load from the SDC plus its own pin
capacitance. Figures are in ps.

================== ======== ================= ========= ========= ========= =========
Port               Clock    Figure            SS model  SS timer  FF model  FF timer
================== ======== ================= ========= ========= ========= =========
tx_tdata[0]        clk      setup                 11.63     11.63    -22.30    -22.30
tx_tdata[0]        clk      hold                  64.56     64.56     68.63     68.63
tx_tdata[15]       clk      setup                -15.87    -15.87    -33.82    -33.82
tx_tdata[15]       clk      hold                  87.87     87.87     79.06     79.06
tx_tdata[31]       clk      setup                -34.25    -34.25    -40.38    -40.38
tx_tdata[31]       clk      hold                 106.16    106.16     84.96     84.96
tx_tvalid          clk      setup                -18.28    -18.28    -28.56    -28.56
tx_tvalid          clk      hold                  98.03     98.03     75.66     75.66
tx_tready          clk      clock-to-out max     463.78    463.26    245.34    245.24
tx_tready          clk      clock-to-out min     432.88    432.90    233.45    233.47
rx_tdata[0]        clk      setup                -44.87    -44.87    -31.12    -31.12
rx_tdata[0]        clk      hold                 129.99    129.99     76.55     76.55
rx_tdata[16]       clk      setup                -12.67    -12.67    -22.89    -22.89
rx_tdata[16]       clk      hold                 102.33    102.33     69.98     69.98
rx_tdata[31]       clk      setup                -41.11    -41.11    -33.89    -33.89
rx_tdata[31]       clk      hold                 135.87    135.87     80.47     80.47
rx_tvalid          clk      setup                 37.11     37.11      5.10      5.10
rx_tvalid          clk      hold                  58.02     58.02     46.38     46.38
rx_tready          clk      clock-to-out max     399.21    398.71    211.43    211.34
rx_tready          clk      clock-to-out min     361.80    361.86    199.31    199.32
est_valid          clk      clock-to-out max     570.99    570.42    298.99    298.63
est_valid          clk      clock-to-out min     531.90    532.12    283.57    283.73
est_data[0]        clk      clock-to-out max     520.90    520.34    278.21    277.85
est_data[0]        clk      clock-to-out min     484.55    484.76    262.57    262.69
est_data[24]       clk      clock-to-out max     416.38    415.86    220.64    220.55
est_data[24]       clk      clock-to-out min     379.95    379.97    208.63    208.65
est_data[47]       clk      clock-to-out max     416.14    415.60    223.79    223.69
est_data[47]       clk      clock-to-out min     393.80    393.82    212.60    212.62
est_data[63]       clk      clock-to-out max     598.29    597.72    303.78    303.42
est_data[63]       clk      clock-to-out min     547.53    547.75    290.32    290.48
timestamp[0]       clk      setup                -17.39    -17.39    -28.86    -28.86
timestamp[0]       clk      hold                 104.33    104.33     75.46     75.46
timestamp[8]       clk      setup                -17.82    -17.82    -33.37    -33.37
timestamp[8]       clk      hold                  86.99     86.99     76.35     76.35
timestamp[16]      clk      setup                -17.38    -17.38    -32.89    -32.89
timestamp[16]      clk      hold                  86.48     86.48     75.50     75.50
timestamp[24]      clk      setup                 10.64     10.64    -19.43    -19.43
timestamp[24]      clk      hold                  74.90     74.90     66.11     66.11
timestamp[31]      clk      setup                 -0.98     -0.98    -21.80    -21.80
timestamp[31]      clk      hold                  83.14     83.14     69.31     69.31
s_axil_awaddr[11]  cfg_clk  setup                428.66    428.64    197.44    197.43
s_axil_awaddr[11]  cfg_clk  hold                 -27.88    -27.88      3.64      3.64
s_axil_wdata[0]    cfg_clk  setup                344.40    344.40    177.96    177.96
s_axil_wdata[0]    cfg_clk  hold                  49.64     49.58     27.60     25.86
s_axil_arvalid     cfg_clk  setup                161.23    161.23     69.93     69.93
s_axil_arvalid     cfg_clk  hold                  59.42     59.42     43.41     43.41
s_axil_rdata[0]    cfg_clk  clock-to-out max     604.16    603.92    324.90    324.57
s_axil_rdata[0]    cfg_clk  clock-to-out min     566.65    566.92    314.10    314.24
s_axil_rvalid      cfg_clk  clock-to-out max     604.34    604.13    313.85    313.58
s_axil_rvalid      cfg_clk  clock-to-out min     442.56    442.89    244.37    244.59
irq                cfg_clk  clock-to-out max     576.11    575.84    301.48    301.22
irq                cfg_clk  clock-to-out min     429.15    429.70    235.71    235.74
================== ======== ================= ========= ========= ========= =========

Setup and hold agree within 0.06 ps, except the hold of s_axil_wdata[0] at FF. There the model
asks 1.74 ps more than the timer for falling data (0.15 ps for rising data). The cause was not
found. The model is the more pessimistic of the two. The clock-to-output of the model is up to
0.57 ps above the timer's maximum and 0.56 ps below its minimum, which comes from reading the
load tables linearly between their points. The check allows 3 ps.

Vt mix
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen (full-5)
     - After recovery (eco-2)
   * - SLVT, LVT, RVT by count
     - 0%, 27.0%, 73.0% of 51,985
     - 0%, 16.7%, 83.3% of 51,985
   * - SLVT, LVT, RVT by area
     - 0%, 24.6%, 75.4% of 7,472.5 um2
     - 0%, 16.6%, 83.4% of 7,472.5 um2
   * - Standard-cell leakage at TT, timer
     - 17.535 uW
     - 13.419 uW
   * - Standard-cell leakage at TT, sum without conditions
     - 29.094 uW
     - 21.885 uW
   * - Macro leakage at TT, estimate
     - 1,160.100 uW
     - 1,160.100 uW

Counts include the 34 tie cells and leave out taps and fill. The timer's report_power weighs
each leakage state by the product of its pins' probabilities, as if a cell's output were
independent of its inputs. An INVx1 with its input high three quarters of the time was given
313 pW where its states give 494 pW. The report therefore also gives the sum of each cell's
leakage without conditions, the figure of the flow's own Vt check. The macros have typical-only
Liberty models, so their leakage is an estimate.

Open items
----------

- The first build was checked by ``signoff validate`` and ``signoff run
  signoff/valongo_ede_eco.toml --only rebuilt`` (6 of 6 items). After the rebuild, full sign-off
  of the ECO database (run eco-3, commit 8db13d0) passed, its rebuilt check with 6 of 6 items.
- The model turns the resets' max delay without clock latency into a setup arc against their
  clock (rst_n -182.6 ps at SS), which the top will time as a synchronous check. These arcs were
  not compared with the timer, nor were the models' minimum period and clock tree arcs.
- The SDC binds the port budgets to a register clock pin inside the block (-reference_pin), so
  the top can read it only with the block's netlist.
- A commit that changes an input of the database changes the manifest's commit. The committed
  copies must then be renewed with ``make handoff-update`` once the database is rebuilt.

Release 1.2
-----------

From release 1.2 the hand-off comes from the database of the metal-only change (run meco-1),
and its manifest lists the change's scripts among the inputs. The LEF of meco-1 first put VDD
and VSS ahead of the signal pins, because the spliced DEF lists pins by name and the reader
makes them in that order. The splice now keeps the start database's pin order, and the LEF
equals release 1.1's but for its first line, which names the database. The Liberty models and
the SDC differ from release 1.1's: the port budgets take the register nearest the mean clock
arrival as reference, and the mean moved with the five new registers on clk. Sign-off of
valongo_ede_meco compared the six committed files with the rebuilt ones (rebuilt, 6 of 6).

valongo_ede_eco now checks release 1.1's eco-5 database itself, through a manifest of its
stream, netlist and parasitics (handoff/release-1.1/valongo_ede_eco_manifest.txt, ``make
base-manifest``). Its checksums equal those of the release 1.1 hand-off.
