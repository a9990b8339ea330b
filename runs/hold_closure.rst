Hold closure on the routed layout
=================================

Runs: the flow from the clock tree onward on a copy of the layout (8 threads), judged with
``signoff run ... --only slack,electrical,clocks`` on a configuration whose files point at that
copy. Three causes were found and fixed in turn.

ECO stage. It gave each extracted hold miss one delay cell and never timed again. Its one fix, on
the write enable of one SRAM half, took a load off a net with two loads, which sped up the other
half's enable, and -0.7 ps became -11.9 ps. It now repairs in up to four rounds with a 2 ps margin
(a delay cell sized to the miss, unless setup at SS is short), resizes the driver of any net over
the slew limit, and re-extracts and times after each round. The last run needed one round.

Port reference and scan-enable slew. The flow's timer does not treat the register file as a
macro, so the procedure that sets the port budgets from the mean clock arrival could pick an SRAM
clock pin as its reference pin, which the sign-off never does. The flow then read ``scan_in[0]``
hold at -0.1 ps where the sign-off read -14.8 ps. The SRAM clock pins are now taken off their nets
while the constraints are read. ``scan_en`` is held constant in both modes, so repair never saw
the slew of its buffer tree, where the sign-off found six pins at 345 ps against 320 ps. Design
rule repair now runs with that case analysis lifted.

Scan order and the SRAM clock buffer. After the tree, the flops of each chain segment are
reordered leaf buffer by leaf buffer, keeping the last flop of each segment in place, so lockup
latches, scan outputs and the synchronizer rule stay as stitched. Hops between leaf buffers fell
from 9,154 to 2,037. The SRAM clock pins now hang on BUFx12f instead of BUFx8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ECO and reference fixes
     - Scan reorder
     - BUFx12f
   * - sign-off hold at FF (ps)
     - -11.8
     - +1.3
     - +2.1
     - +5.7
   * - sign-off setup (ps)
     - +46.3
     - +50.7
     - +63.8
     - +64.5
   * - slew pins over the limit
     - 6
     - 0
     - 0
     - 0
   * - hold cells, share of cell area
     - 6.63%
     - 6.64%
     - 2.96%
     - 2.91%
   * - sclk insertion at SS, own check (ps)
     - 351
     - 350
     - 354
     - 344 (flow parasitics)

The clocks check passed throughout (skew 25.6 ps, clock-pin slew 25.9 ps in the last run). The
scan shift check still passed after the reorder. The ECO no longer repairs setup; setup was met
in every run, so that path was not exercised.
