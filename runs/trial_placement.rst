Trial placement at SS
=====================

Run: ``make place`` on the depth-12 netlist of the first synthesis (30,579 cells then), 4
threads, 1 min 13 s from a clean folder. Timing is the placer's estimate at SS in func mode with
ideal clocks, the scan flops swapped in and the chains stitched.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Target WNS
   * - sclk
     - +80.3
     - 0
     - at least -47
   * - fclk
     - +55.9
     - 0
     - at least -45
   * - tclk
     - +4388.5
     - 0
     -
   * - pclk
     - +1029.8
     - 0
     -

The merge loop's worst path runs from ``lane[1].u_window.head_time[2]`` through the age compare
and the pop to ``lane[3].u_window.head_more`` and arrives at 717.5 ps with 167 ps of slack. That
is about twice the 340 ps that the plan assigned to the loop, but the loop has no stage to give
and it closes with margin, so no RTL change followed. A trial synthesis of the windows and the
merge alone, with the loop constrained harder, brought its logic to about 331 ps (ideal clocks,
no wires), so the figure above is set by the placement's wires, not by the logic depth.

The worst fclk path runs from ``axi_awready`` into the drain's FIFO level, and the worst sclk path
from the filter's event register into the tokenizer's STEP compare. Both close.

Floorplan: core 153.5 x 102.3 um at 54% with scan flops, 1.5:1, eight SRAMs in the north row with
each bank's pin edges facing a 10 um channel and a 2 um halo. The floorplan check passed
(53.97%, aspect 1.500, 11,811 flops on eight chains) and failed as it should on a planted bad DEF
(a SIMD pin on the west edge, a macro turned, a halo removed, a macro moved, a scan input cut).
