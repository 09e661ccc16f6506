=====================================
Taps per aggressor from the cell count
=====================================

The lane was first synthesized with TAPS = 3, the planned value, with the
project's synthesis settings (WC corner, no ABC, scan flops swapped in
afterwards). The same RTL was then synthesized with the lane default set to 2.

.. list-table::
   :header-rows: 1

   * - TAPS
     - lane cells
     - lane area, um2
     - four lanes and the top's own cells
   * - 3
     - 32,012
     - 4,200
     - about 131,600
   * - 2
     - 24,634
     - 3,245
     - about 102,100

The top's own logic synthesized to 3,539 cells (placed with the TAPS = 3
lanes). TAPS = 2 comes nearest both the 24,000 cells planned for a lane and the
107,000 planned in all, so it is the default of xtc_lane from this point on.
With two taps a lane has 24 multipliers and six adaptive taps, within the
accepted range of 2 to 4.

The channel that the reference model uses for the bench has a third coupling
term (0.03 of the aggressor two symbols back), which two taps cannot cancel; it
costs a few more corrected and uncorrectable codewords in the workload case and
nothing else.
