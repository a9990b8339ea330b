First routed layouts
====================

Runs: ``make final gds picture THREADS=8`` on the depth-14 netlist, about 7.5 minutes each to the
GDS (placement 67 s, tree 49 s, repair 77 s, global route 56 s, detailed route 61 s, fill 9 s,
ECO 34 s, views and pictures about 1 min). Six runs decided something.

Tree. Each SRAM clock pin first hung on the nearest leaf net. At 25 fF a pin the read clock
arrived at 386 ps against 238 ps at the registers, and sclk spread from 254 to 448 ps. Each SRAM
clock pin now gets its own BUFx8 fed from the net above the nearest leaf, sink clusters are at
most 20 um across, and both modes are loaded before the tree is built.

Shift constraints. Shift hold read -470 ps because the shift constraints were read before the
shift scenes existed, so the port delays had no reference pin. They are now read twice.

Hold repair. With a 10 ps margin the hold cells reached 8,039 and 8.59% of the cell area. With a
4 ps margin and the kit's hold buffers allowed for this step only, 7,877 cells and 6.81%. Hold
repair at global route added another 2,000 cells although hold was met there, so it was removed.

Global route. M6 overflowed on 30 edges around the SRAM row, where the macros block M1 to M4 and
M6 carries the wires across. Capacity cuts of 0.5 on M2, 0.3 on M3, 0.2 on M4 and M5 and 0.1 on
M6 and M7 gave no overflow.

Detailed route. The first run left 1,367 violations, all at the pin columns of the four SRAMs
that are not mirrored. Their pin columns lie exactly on M5 tracks, so the router stacked vias
from pins 48 nm apart. An M5 blockage strip over such a pin column routed clean (0 violations).

Extraction. ``extract_parasitics`` alone did not pass its results to the timer, so the first
post-route tables had no wire delay. The flow now writes the SPEF and reads it back.

.. list-table:: Last run of this series (extracted wires, ps)
   :header-rows: 1

   * - Figure
     - sclk
     - fclk
     - tclk
     - pclk
     - scan_clk
   * - setup WNS at SS
     - 18.4
     - 60.1
     - 4337
     - 840
     - 820.8
   * - hold WNS at SS
     - 7.4
     - 22.1
     - 42.1
     - 29.0
     - 7.4
   * - hold WNS at FF
     - 4.1
     - 1.4
     - 14.3
     - 9.0
     - 1.4

Hold-fix cells: 8,663 (545.2 um2, 7.10% of the standard-cell area). SLVT 1.0% of instances. No
overflow, no router violation, signals on M2 to M7.

A sign-off run of the clocks, slack and electrical groups on the run before (``--only
slack,electrical,clocks``, 17 minutes) passed clocks (clock-pin slew 30.4 ps, skew 34.8 ps, port
skew 16.4 ps), met func timing at every corner, but missed shift-mode hold by up to 14.8 ps at FF
on ``scan_in[0]`` and ``ts_gray[*]`` into their first registers, and found 55 ports without a
buffer. Ports now get buffers in the repair after the tree.
