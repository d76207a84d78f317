Grid at floorplan
=================

The power grid was first analysed at the floorplan, before any cell was placed, with the
macro currents of the design review (DR-8): 7.55 mW for each bank and 7.0 mW for the
accumulator, 67.4 mW in all, and 57.5 mW of standard-cell power spread evenly over the tap
cells. Sources were placed on the M9 straps every 50 um, as the SoC's bumps would feed them.

The first grid dropped 27.8% on VDD and 9.1% on VSS against the limit of 3%. Two causes were
found in the voltage map. The M7 and M8 straps were too sparse to carry the bank column's
current up to M9, and the halo of the macro grids cut the M1 and M2 rails of the rows next to
the banks, so those rows were fed from one end only.

M7 straps of 0.544 um at a 5.4 um pitch and M8 and M9 straps of 1.6 um at 10.8 um were
adopted, and the macro grids were given no halo, so the rails stay whole. The same analysis
then read the following.

.. list-table::
   :header-rows: 1

   * - Rail
     - First grid
     - Adopted grid
   * - VDD
     - 27.8%
     - 1.89% (13.2 mV)
   * - VSS
     - 9.1%
     - 2.18% (15.2 mV)

The cell power is an estimate, and the macros' timing and power views are typical-corner only,
so these figures are estimates. The sign-off IR check on the routed layout, with the
workload's activity, replaces them.
