Mutants
=======

Sign-off's mutant check on the RTL and the top-level testbench (d42150e) caught 28 of the 30
mutants drawn over all modules and 17 of the 20 drawn in control logic, against bars of 26
and 14. Coverage was 99.6% of lines and 97.6% of branches. Each of the five survivors was
read in the RTL and run on a mutated netlist with an extra sweep of CTRL.ABORT around the
cross-spectrum start and the fine unit's result. In every case the ports, the result
registers and the read window showed exactly what they show without the mutant, so no added
test can fail on it. The bench was left as it is.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port sees it
   * - 9
     - fine_cordic: phase[14] inverted at the register output
     - The bit toggles on every clock after the load, and the result register always copies
       the phase exactly four clocks after the load, when it has toggled back.
   * - 26
     - accum_mem: read_pending also set after writes
     - The RAM holds rd_out on a write, so the extra reload copies the word already held.
   * - 92
     - fine: the CORDIC's done stuck at 1
     - The CORDIC always finishes two cycles before the divider, so the done already waits
       on the divider alone.
   * - 100
     - fine: start accepted while busy
     - The sequencer starts the fine unit only after the peak search, when it is idle or
       has been cleared. A START while busy is dropped by the register file.
   * - 101
     - xspec: start accepted while busy
     - As for mutant 100, after the forward transform.

Coverage leaves out one line: the forced phase of 0 for a peak value of 0 + 0j
(rtl/fine_cordic.sv), which needs a correlation peak of exactly zero while the
cross-spectrum is not zero. No case reaches it.

The bench's own comparisons were seen to fail on bad expectations: with one bit of the
result word flipped in a copy of case loopback0 and one receive-frame word changed in a copy
of case loopback37, it printed ``MISMATCH loopback0 est_data[31:0] [0] got 00000000 expected
00000001`` and ``MISMATCH loopback37 rx frame [500] got fff5fffc expected fff5ffec``, then
BENCH FAIL.
