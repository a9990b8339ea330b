Own checks on the first signed-off layout
=========================================

Run: ``make -k checks THREADS=4`` on the layout of the first whole sign-off (built from commit
a9dd336), with the sign-off's extracted parasitics. Each check was also seen to fail on its bad
input (``make checks-bad``; the inputs are under tests/cases).

.. code-block:: text

   CHECK clock_tree FAIL insertion/skew ps sclk/ss 351/42, sclk/ff 206/29, fclk/ss 306/33,
         fclk/ff 183/26, tclk/ss 146/1, tclk/ff 87/1, pclk/ss 223/4, pclk/ff 132/4
   CHECK clock_slew PASS no clock-path slew limit in either mode; worst sclk/ss 77 ps
   CHECK hold_table PASS 6.63 % of standard-cell area (8192 instances, 511.2 of 7710.2 um2)
   CHECK gray_skew  PASS spread ps ts_gray/ss 122, wr_ptr/ss 164, rd_ptr/ss 137
   CHECK slvt_share PASS 0.8 % SLVT (377 of 45409)
   CHECK outline    PASS utilization 54.12 %, aspect 1.500, die 163.620 x 109.080 um = 17847.7 um2
   CHECK scan_shift PASS 8 chains of 987 to 1795 flops shift 256 bits intact
   CHECK xprop      PASS 0 unknown control outputs in 9021 samples over 4000 ns

The sclk insertion at SS is 351 ps against 350, measured to the latest sink (an SRAM write clock
pin) with the 5% late derate of the constraints. Without the derate it reads about 334 ps, so the
tree meets the target as a nominal figure; we keep the derated figure as the measure and list the
miss.

Hold-fix table (instances and area per mode and domain):

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Instances
     - Area (um2)
     - Share of cell area
   * - func
     - fclk
     - 25
     - 1.65
     - 0.02%
   * - func
     - pclk
     - 292
     - 18.31
     - 0.24%
   * - func
     - sclk
     - 1,143
     - 91.39
     - 1.19%
   * - func
     - tclk
     - 96
     - 8.40
     - 0.11%
   * - func
     - unclocked
     - 3
     - 0.25
     - 0.00%
   * - shift
     - fclk
     - 736
     - 43.05
     - 0.56%
   * - shift
     - sclk
     - 5,897
     - 348.17
     - 4.52%
   * - all
     - all
     - 8,192
     - 511.22
     - 6.63% (budget 8%)

Most hold fixes sit on sclk scan paths in shift mode, where neighbouring flops of a chain hang on
different branches of the tree and the shift clock runs through the same tree. This is the second
of the hold risks that the plan names.
