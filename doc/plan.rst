==========
TTU plan
==========

The ``ttu`` block is one flat ASAP7 block of about 32,000 synthesized cells
(32,066 at WINDOW_DEPTH = 14 in the first synthesis, run record "First synthesis and the window depth") and eight
128 x 64 SRAM macros, closed at 1.06 GHz on sclk. Four SIMD lanes of filter,
tokenizer and window run north from their ports and meet at one merge, and the
packer, the SRAM trace buffer and the AXI drain follow towards the north edge.
The behaviour at the ports and registers is given in the interface
specification and is not repeated here.

Data flow and pipeline
======================

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Cycle
     - Unit
     - Copies
     - Work in the cycle
   * - 1
     - ``ttu_filter``
     - 4
     - port register (valid and 48-bit event)
   * - 2
     - ``ttu_filter``
     - 4
     - type, wave mask and event mask, registered kept event
   * - 3
     - ``ttu_tokenizer`` T1
     - 4
     - keep or drop from the registered credit, ``since`` check, loss state,
       choice of token kind, TIME chain
   * - 4
     - ``ttu_tokenizer`` T2
     - 4
     - form choice compare results turned into the byte layout, window
       interface register
   * - 5
     - ``ttu_window``
     - 4
     - entry write at the tail or straight into the head register
   * - 6
     - ``ttu_merge``
     - 1
     - ranking of the four heads, pop, slot registers
   * - 7
     - ``ttu_packer`` P1
     - 1
     - slot 0 and slot 1 joined into a 16-byte field with its byte count
   * - 8
     - ``ttu_packer`` P2
     - 1
     - shift into the accumulator by the fill level, staging register
   * - 9
     - ``ttu_buffer``
     - 1
     - SRAM write, write pointer, Gray pointer to fclk
   * - fclk
     - ``ttu_drain``
     - 1
     - SRAM read, prefetch FIFO, AXI bursts
   * - tclk, sclk
     - ``ttu_timestamp``
     - 1
     - capture, synchronizer, Gray to binary, time base, TIME request
   * - pclk
     - ``ttu_regs``
     - 1
     - APB, configuration and status handshakes

The only path that cannot be pipelined is the merge loop: head registers,
compare, pop, head mux select and back into the head registers in one cycle.
Every other stage can move work into one of the two spare cycles of the
latency bound.

Rates
-----

- Merge: two tokens per sclk cycle, at most 16 bytes, so at most one word per
  cycle enters staging. This is 2,000 tokens per thousand cycles when at least
  two windows hold tokens.
- Drain: one beat of 16 bytes per fclk cycle. At 1.1 GHz against 1.06 GHz the
  drain is 3.8% faster than the fastest fill, so the trace buffer only backs
  up on AXI back-pressure, a memory-full stop or an error.
- Four bursts of 16 beats in flight cover 64 fclk cycles (58 ns) of write
  response latency before the drain waits on its outstanding limit.
- The 512-word trace buffer absorbs 507 sclk cycles (0.48 us) of a stopped
  drain at the full fill rate before the merge stalls.

Trace buffer margins
--------------------

The almost-full margin AF_WORDS must hold every word that can still reach the
SRAM after the flag is computed. The flag is computed in cycle c from the
registered write pointer, registered, and stalls the merge from cycle c + 1.

.. list-table::
   :header-rows: 1

   * - Held in cycle c and not yet counted
     - Bytes
     - Words
   * - staging register
     - 16
     - 1
   * - merge slots (popped in c - 1)
     - 16
     - 
   * - packer P1
     - 16
     - 
   * - accumulator residue
     - 15
     - 
   * - heads popped in cycle c
     - 16
     - 
   * - sum of the last four rows
     - 63
     - 3 full words, 15 bytes left
   * - flush of the residue at the stop
     - 
     - 1
   * - total
     - 
     - 5

AF_WORDS is set to exactly this total, 5. The flag was clear in cycle c - 1,
so at least 6 words were free then and at least 5 are free in cycle c, which
is enough. The margin leaves no room for another register stage on the
pointer path. Such a stage would add one word to the total. The read pointer
seen by sclk is late by its synchronizer and its sample register, which only
makes the free count smaller, so it is safe. The buffer's no-overflow
assertion checks the rule in every bench run.

The prefetch FIFO of the drain holds 8 words. Its level counts a read from
the cycle it is issued, and a read passes the address register and the SRAM
output register before it is written into the FIFO, so 3 entries are the
least that keep one beat per fclk cycle. The other 5 entries hold words read
ahead across a ``axi_wready`` stall or while the next AW waits, so that the W
channel resumes without waiting for the SRAM.

Sizes
=====

The planned size of the block is this plan's own figure, about 32,000
synthesized cells at WINDOW_DEPTH = 14 (run record "First synthesis and the
window depth"), against the requirements' estimate of about 50,000 instances.
The cell limit of the sign-off limits (100,000) is a size ceiling and not the
plan. It is set at twice the estimate, because synthesis settings alone move
the cell count of one RTL by half.

Flop groups
-----------

The counts follow from the widths of the interface specification at
WINDOW_DEPTH = 14, with 13 buffer entries and the head in each window.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Group
     - Count
     - Flops
   * - window entries
     - 4 x 13 x 115
     - 5,980
   * - window entry idle flags
     - 4 x 13
     - 52
   * - window heads (token, length, time, idle, valid)
     - 4 x 117
     - 468
   * - window pointers, counts, credit return
     - 4 x 17
     - 68
   * - filter port and kept registers
     - 4 x 2 x 49
     - 392
   * - tokenizer state (previous event, since, credit, loss, loss total)
     - 4 x 154
     - 616
   * - tokenizer T1 and T2 registers
     - 4 x 230
     - 920
   * - merge slots and counters
     - 2 x 68 + 4
     - 140
   * - packer P1, residue, staging
     - 133 + 124 + 129
     - 386
   * - trace buffer pointers, control, counters
     - 
     - 151
   * - drain FIFO
     - 8 x 128
     - 1,024
   * - drain pointers, offsets, burst queue, AW registers, latched settings,
       counters
     - 
     - 326
   * - timestamp (capture, synchronizer, global time, time base)
     - 48 + 96 + 48 + 48 + 3
     - 243
   * - APB registers and read data
     - 
     - 328
   * - configuration snapshots and shadows
     - 2 x (232 + 63) + 16
     - 606
   * - status snapshots and copies
     - 2 x (227 + 99) + 16
     - 668
   * - reset synchronizers
     - 3 x 2
     - 6
   * - total
     - 
     - about 12,400

The first synthesis counted 12,756 flops at this depth
(run record "First synthesis and the window depth"). The windows hold 6,568 of the planned flops, and
with their 13:1 read muxes and 52 entry clock gates they came to 30% of the
cells at depth 12.

Window depth
------------

Each step of WINDOW_DEPTH adds four entries of 116 flops, four clock gates and
one more input on each of 4 x 116 mux bits, about 700 cells.

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - Cells against depth 12
     - Share of 50,000
   * - 8
     - -2,800
     - -5.6%
   * - 10
     - -1,400
     - -2.8%
   * - 12
     - 0
     - 0
   * - 14
     - +1,400
     - +2.8%

The depth therefore cannot pull a distant cell count to the estimate. The
first synthesis measured about 660 cells a step and 32,066 cells at depth 14,
far below 50,000 at every depth, so WINDOW_DEPTH was set to 14, the nearest
(run record "First synthesis and the window depth"). The workload run lost 41.0% of kept events at
depth 14 against 41.3% at depth 12, because a shallower window only gives its
LOSS tokens earlier in a burst (after about 2 x WINDOW_DEPTH cycles with four
SIMDs issuing every cycle).

Cell area
---------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Derivation
     - um2
   * - flops as scan flops (SDFHx1, 0.365 um2)
     - 11,400 x 0.3645
     - 4,155
   * - clock gates (ICGx1, 0.262 um2)
     - 75 x 0.262
     - 20
   * - other cells, 0.08 um2 on average (assumed)
     - 38,534 x 0.08
     - 3,083
   * - standard cells
     - 
     - 7,258
   * - SRAM macros
     - 8 x 8.36 x 33.6
     - 2,247
   * - cells and macros
     - 
     - 9,505

The 0.08 um2 mean of the logic cells is an assumption between INVx1
(0.044 um2) and the two-input and AOI cells with their buffers. The first
synthesis replaced this estimate with the netlist's area, 7,935.9 um2 of
cells and macros at depth 14 (run record "First synthesis and the window depth").

Floorplan
=========

Outline
-------

The die is a 1.5:1 rectangle with its long edges north and south. It was
sized once, at RTL freeze, for 54% starting utilization of cells and macros
with the flops already counted as scan flops. Its figures are now fixed in the
floorplan settings, so a later netlist moves the utilization and not the
outline.

- Area at freeze: 6,662.7 um2 of standard cells with scan flops and
  2,247.2 um2 of SRAM macros, 8,909.9 um2 in all (``1_floorplan.log`` of
  the netlist at freeze).
- Core area: 8,909.9 / 0.54 = 16,500 um2.
- Height: sqrt(16,500 / 1.5) = 104.88 um, rounded to 388 rows of 0.27 um,
  104.76 um.
- Width: 1.5 x 104.76 = 157.14 um, which is exactly 2,910 sites of 0.054 um.
- Margins: eight rows (2.16 um) north and south, and 1.5 times that (3.24 um,
  60 sites) east and west, so that the die keeps the core's aspect.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 3.24, 2.16
     - 157.14
     - 104.76
     - 16,462
   * - die
     - 0, 0
     - 163.62
     - 109.08
     - 17,848

The die meets the area goal of 17,848 um2 (17,847.7 um2), and the netlist at
freeze fills 54.12% of the core. The floorplan check fails when the built die
or core differs from these figures by more than half a database unit
(0.5 nm).

The first estimate from the cell area table (9,505 um2) gave a die of about
166.5 by 112.3 um, and the synthesized area replaced it. Sized with the plain
flops instead (0.0729 um2 less for each of the 12,758), the same netlist would
need 7,979.8 / 0.54 = 14,777 um2, and after scan insertion it would read
60.3% against 54%.

Placement of the units
----------------------

.. code-block:: text

    north   tclk ts_gray  fclk        axi_aw* axi_w* axi_b*
   +---------------------------------------------------------------+
   | ts  |[b0 lo|ch|b0 hi] [b1 ...] [b2 lo|drain|b2 hi] [b3 ...]|   |
   |     |            SRAM row, 33.6 um, x 21.6 to 141.4        | r |
   |     |              packer           drain and W FIFO       | e |
   |lane 0 |h lane 1 |h merge h| lane 2 |h lane 3             | g |
   |win    |  win     |         |  win    |  win               | s |
   |tok    |  tok     |         |  tok    |  tok               |   |
   |filt   |  filt    |         |  filt   |  filt              |   |
   +---------------------------------------------------------------+
    south   simd0_* simd1_*     sclk  simd2_*      simd3_*

- The four SIMD lanes stand in columns over their pins in SIMD order, so that
  each filter, tokenizer and window lies over its own port. The pins sit at
  x 28.5, 41.0, 90.0 and 126.0 um, so the columns are cut at the midpoints
  that keep each port inside its own column and leave 10 um for the merge.
- The merge sits between windows 1 and 2. Each window's head registers are
  held to a 4.32 um strip on the column edge next to the merge (h above),
  because the merge loop goes from every head through the age compare and
  back to the pop in one cycle.
- The packer lies above the merge and drives the 128-bit staging bus north
  into the SRAM row.
- The drain lies under the AXI pins, between the lanes and the SRAM row, and
  also takes the pin channels of banks 2 and 3, where its read data leave the
  macros.
- The timestamp capture and synchronizers take the west strip beside the SRAM
  row, under ``ts_gray``. The APB registers take the east strip over the full
  height, beside the APB pins.

What split the lanes
~~~~~~~~~~~~~~~~~~~~

In release 1.0 global placement had no regions, and each lane came out in two
parts. We took the placed database of that release
(``build/flow/7_global_place.def``), gave every gate the unit of its named
neighbours and split each lane into two clusters. For every lane the clusters
hold different fields of the same registers:

.. list-table::
   :header-rows: 1

   * - Lane
     - Token side, centre (um)
     - Time side, centre (um)
   * - 0
     - 3,075 cells at (24.8, 31.8)
     - 1,604 cells at (96.1, 28.9)
   * - 1
     - 3,032 cells at (22.0, 36.4)
     - 1,658 cells at (110.8, 30.4)
   * - 2
     - 3,093 cells at (55.5, 26.3)
     - 1,660 cells at (106.3, 24.4)
   * - 3
     - 3,067 cells at (66.3, 47.0)
     - 1,758 cells at (119.3, 28.5)

The token side holds ``head_token``, ``tok_token``, ``t2_payload`` and the
token fields of the window entries. The time side holds ``head_time``,
``tok_time``, ``t2_time``, ``loss_total`` and the time fields of the entries.
The cause is the merge. Its age compare is six 47-bit comparators, one for
each pair of lanes, over ``head_time``, and its slot select is two AND-OR
trees over the four ``head_token`` buses. Each entry feeds its head field by
field. The placer therefore finds less wire in slicing the design by field
across the lanes than in keeping each lane together: between two lanes' time
sides we counted 115 to 151 nets, and between two lanes' token sides 113 to
269, while a lane's own two sides share only 47 to 134.

The merge followed the token side. Its named cells are the slot registers,
with 174 nets to the packer and 140 to lane 3's token side, and that cluster
formed in the west at x 22 to 66 um, with the packer beside the west end of
the SRAM row. Two of the five worst sclk setup paths of 1.0 were merge loop paths from
lane 0's heads into lane 3.

We ruled out the other candidates by the same database and by global
placement runs of 10 s each from its ``6_pdn`` stage:

- Timing-driven weights: placed without them, the lanes split the same way
  (lane 0 at x 25.8 and 97.6 um).
- Scan ties: before stitching, every scan input and enable sits on one tie net
  of 25,523 pins. Placed with that net taken off, the lanes split the same way
  (lane 0 at x 25.5 and 96.2 um).
- Clock gates: none of the 75 gated clock nets reaches flops of two lanes or
  of a lane and another unit.
- Timestamp fan-out: the timestamp has 35 to 57 nets to each lane side, fewer
  than the lanes have to each other, so it adds to the time cluster but does
  not make it.
- Pins of SIMD 3: the registers took x 130 to 160 um over ``simd3_*``, pulled
  by the APB pins and by their 48 to 74 nets into each lane's time side. Lane
  3's filter still sat at its pins (x 125.4 um), and the rest of the lane went
  to the clusters.

Unit regions
~~~~~~~~~~~~

The cause lies in the netlist's structure, not in a weight that can be
turned, so we hold the units in place during global placement with exclusive
regions and groups. The boxes are in ``flow/unit_regions.txt``.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Reason
   * - ``lane[0]`` to ``lane[3]``
     - columns x 3.24, 36.24, 69.24 / 79.24, 111.62, 144.0, from y 2.16 to 55.3
     - keeps each lane whole over its own port, in SIMD order
   * - ``lane[k].head``
     - 4.32 um strip of each column next to the merge, y 20 to 55.3
     - puts the heads on the merge side of their windows, for the merge loop
   * - ``u_merge``
     - x 69.24 to 79.24, y 30 to 55.3
     - between windows 1 and 2, so no head is more than one column away
   * - ``u_packer``
     - x 50 to 92, y 55.3 to 69.28
     - above the merge and under the SRAM row that the staging bus feeds
   * - ``u_drain``
     - x 92 to 144, y 55.3 to 69.28, and the pin channels of banks 2 and 3
     - under the AXI pins and beside the read data pins
   * - ``u_timestamp``
     - x 3.24 to 19.6, y 69.28 to 106.92
     - west strip under ``ts_gray``
   * - ``u_regs``
     - x 144 to 160.38, full height
     - east strip beside the APB pins

The lane columns are sized at about 60% density for the lanes' 1,060 um2
each (33 x 53 um), and the band between the lanes and the SRAM row (14 um)
holds the packer (281 um2) and the drain (856 um2). The rest of the core
(the band west of the packer, the bank channels 0 and 1 and the space under
the merge) is left free for the buffers of the SRAM write side, the reset
synchronizers and the cells that belong to no unit.

- Registers and instantiated cells give their unit by name. The numbered
  gates of synthesis take the unit of their named neighbours over nets of up
  to 32 pins, one ring at a time, and a gate between two lanes goes to the
  unit outside the lanes that it touches (timestamp, registers) or else to the
  merge, whose compare and select logic is the only logic that joins lanes
  (``flow/units.tcl``).
- The regions hold only during global placement. They are removed before
  repair, so that repair, tree and hold buffers go where they are needed and
  legalization moves cells only locally.
- Cells that fall in no region (the SRAM write side, resets, ties) may use
  only the free space, so the free space must stay larger than their area.
- The four test muxes are the roots of the clock trees and join no unit.
  Before global placement each one is set in the row segment nearest its
  clock pin and held there while the cells find their places; repair and
  legalization may move it again (``flow/global_place.tcl``). In the first
  layout of release 1.1 the neighbour vote gave all four muxes to the
  registers through their ``scan_out_mode`` neighbours, so they stood in the
  east strip. sclk then ran 91 um from its pin at x 79.6 um through three
  buffers to its mux at x 144 um, the tree began at the east edge, and the
  latest sclk sink came at 367 ps at SS against the 350 ps limit (run record
  "Placement along the data flow").

The unit placement check measures the result against these bounds, which
``flow/unit_regions.txt`` also holds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - share of a lane's cells inside its own column
     - at least 85%, and the lane centroids in SIMD order from west to east
   * - merge centroid from the midpoint of the window 1 and window 2 centroids
     - at most 15 um
   * - drain centroid from the centre of the AXI pins, in x
     - at most 20 um, and north of the lane columns
   * - register centroid from the east core edge
     - at most 12 um
   * - timestamp centroid from the west core edge
     - at most 18.4 um, the width of the strip west of the SRAM row

The windows fill their columns from south to north, so their centroids lie
near the columns' mid-height (y 28 to 30 um), while the merge box sits at the
heads' end of the window band, next to the packer, with its centre at
y 42.65 um. The merge bound therefore allows the 13.9 um that the boxes give
in y and about 1 um more. A merge that has left the gap between columns 1
and 2 lies 21 um or more from the midpoint in x alone and fails.

SRAM row
--------

The macro is 8.36 um wide and 33.6 um tall, with every signal pin on its west
edge on M4 and obstructions on M1 to M4 only. Each bank is a pair: the lo
macro is mirrored (MY), so its pins face east, and the hi macro is unmirrored,
so its pins face west, across a 10 um channel that holds the pin escapes and
the tie cells of the write masks.

- Bank width: 2 x 8.36 + 10 = 26.7 um. Four banks with 4.32 um between their
  back edges: 4 x 26.7 + 3 x 4.32 = 119.8 um, snapped to the 0.432 um grid.
- The row is centred in the core, flush with its north edge, from x 21.6 to
  141.4 um and from y 71.28 to 104.88 um. That leaves an 18.4 um strip in the
  west for the timestamp and a 19 um strip in the east for the registers.
- Each macro has 146 routed pins (wdata 64, rdata 64, addresses 14, enables 2,
  clocks 2). A pair needs 292 tracks leaving south. M5 and M7 give
  1/0.048 + 1/0.064 = 36.5 tracks per um, and the wires may also run over the
  macros on M5 to M7, so the channel is set by the escapes and tie cells, not
  by the track count.
- A 2 um halo keeps cells off the macro edges.

Pin edges
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
   * - south
     - ``simd0_*`` to ``simd3_*`` from west to east, ``sclk`` and
       ``sclk_rst_n`` between SIMD 1 and SIMD 2
     - 198
     - M5, M7
   * - north
     - ``tclk`` and ``ts_gray`` at the west end, then ``fclk``,
       ``fclk_rst_n`` and the AXI pins in AW, W, B order
     - 251
     - M5, M7
   * - east
     - APB, ``pclk``, ``pclk_rst_n``
     - 83
     - M4, M6
   * - west
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - M4, M6

At 198 pins the south edge has a mean pitch of 0.82 um, far above the 0.048 um
track pitch, so each SIMD's 49 pins fit within its own 30 um lane.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Pin
     - Sinks
   * - ``sclk``
     - 0.943 ns
     - shader tree
     - south, centre
     - lanes, merge, packer, buffer write side, SRAM write clocks, timestamp
       conversion, sclk side of the handshakes
   * - ``fclk``
     - 0.909 ns
     - data fabric
     - north
     - drain, SRAM read clocks, fclk side of the handshakes
   * - ``tclk``
     - 10 ns
     - global timestamp reference
     - north, west end
     - 48 capture flops
   * - ``pclk``
     - 10 ns
     - APB
     - east
     - registers, pclk side of the handshakes
   * - ``scan_clk``
     - 10 ns
     - tester
     - west
     - the four test muxes

- Test muxes: one ``ttu_clock_mux`` at each of the four functional roots
  selects ``scan_clk`` when ``scan_mode`` is 1, so each tree carries the shift
  clock of its own domain. Each mux stands beside its clock pin (section Unit
  regions), so the pin drives one cell over a short wire and the tree starts
  at the pin; ``scan_clk`` is carried from the west edge to all four.
- Clock gates: ``ttu_clock_gate`` (ICGx1) with ``scan_en`` on its test enable,
  one per window entry (52), one per head (4), two per filter (8), three in
  the packer (P1, residue, staging), one per drain FIFO entry (8), four in
  the registers (sclk and fclk configuration shadows, sclk and fclk status
  holds) and two per trace buffer bank (8, section Power), 87 in all. The
  pclk snapshots and the status registers on pclk are plain enabled
  registers. The two shadows take a synchronous reset, so their gates also
  open while reset is asserted. No other register behind a gate takes a
  reset.
- Trees: one per functional clock from its mux, LVT buffers, estimated wires
  on the upper layers.
- sclk and fclk: at most 350 ps insertion from pin to sink, at most 80 ps skew.
  The SRAM clock pins are sinks of both trees, behind the bank clock gates.
  Each write gate is fed from the sclk tree one buffer level above the net of
  the packer's staging gate, so that the write clocks lead the staging flops
  (section SRAM hold budget). Each read gate is fed one level above the net of
  the drain's FIFO gates (section Power).
- Clock transition: at most 60 ps on every clock pin in both modes and at
  every corner (section Clock transition).
- Scan: eight chains of equal length, stitched by location after the first
  global placement (section Scan chains).

Clock transition
----------------

The constraints of both modes set ``set_max_transition 60 -clock_path`` on
every clock, so sign-off holds every clock pin to 60 ps at SS, TT and FF.

- The tree builder is given 50 ps at SS. A BUFx16f at SS drives its leaf load
  of about 46 fF with a 45 ps output transition, and a BUFx12f with 54 ps.
- Routed wires are slower than the builder's estimate: in release 1.1 the
  worst sclk pin read 57 ps at SS on the extracted layout against the 50 ps
  target. 60 ps leaves those 10 ps for routing and no more.
- Above 60 ps a clock buffer's delay grows by about 1.5 ps for each 10 ps of
  input transition (BUFx16f at SS, 46 fF: 43.3 ps at 40 ps input, 49.6 ps at
  80 ps), and a slow edge also draws more short-circuit power. Sign-off
  also holds register clock pins to 60 ps at TT.

In release 1.1, without the limit, an fclk tree net that fed all eight read
clock buffers over long wires reached 85 ps at SS, and the scan clock, which
runs through the same net in shift mode, as well.

Scan chains
-----------

We stitch the 12,761 scan flops (sclk 9,978, fclk 1,795, pclk 940, tclk 48)
into eight chains. The longest chain sets the shift time, so every chain must
hold within 10% of the mean of 1,595.1 flops, that is 1,436 to 1,754 flops.
The floorplan check prints every chain's length and fails on a chain outside
that range.

Within each domain the flops are grouped by unit, where a lane counts as
one unit, and within a unit by the clock net that they share, which is the
branch of one clock gate. Units and branches are taken nearest first, and
each branch in a serpentine of 5 um bands, so that consecutive flops share a
branch and a lane wherever the placement allows. The domains follow one
another in the order tclk, sclk, pclk, fclk. The whole order is then cut into
eight equal slices. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and
the chains are numbered from the south by the mean height of their flops, in
the order of the scan ports on the west edge.

In release 1.0 the serpentine ran across the whole die, so a chain hopped
from lane to lane at every band, and 1,676 of the 2,762 hold cells sat on
scan hops. The order by unit and branch keeps the hops inside a lane.

.. list-table::
   :header-rows: 1

   * - Chain
     - Segments (flops)
     - Flops
   * - 0, 1, 2, 3
     - sclk
     - 1,595
   * - 4
     - sclk
     - 1,596
   * - 5
     - tclk 48, sclk 1,547
     - 1,595
   * - 6
     - sclk 455, pclk 940, fclk 200
     - 1,595
   * - 7
     - fclk
     - 1,595

The lengths are those of the release run (``make signoff`` in a clean
checkout, ``build/flow/8_scan_stitch.log``), with three lockup latches.

- Lockup latches: a DLLx1 (``scan_lockup_*``) joins two segments of a chain.
  It is clocked by the clock of the segment before it, so it holds that
  segment's last bit for half a period, which covers the skew between the two
  trees while ``scan_clk`` drives both.
- In functional mode the path through a latch runs from one clock into
  another. In the order above each one is a crossing that the functional
  constraints already bound (tclk to sclk, sclk to pclk, pclk to fclk), so the
  latches need no exception. Placing tclk after fclk, for example, would time
  fclk into tclk as a synchronous path.
- No segment ends on the first stage of a synchronizer (``*stage1*``). Such a
  flop trades places with the nearest flop before it, so that a first stage
  never drives a lockup latch or a scan output.
- Scan outputs: each chain end drives an AND2 with ``scan_mode`` in place of
  an output buffer. Under the functional case analysis (``scan_mode`` = 0)
  every ``scan_out`` is constant 0, so functional mode gives it neither an
  output delay nor a false path. In shift mode the gate passes the chain, and
  the scan outputs keep the tester's 4 ns budget.
- The gates are placed at their ``scan_out`` pins, beside the ``scan_mode``
  pin, and take ``scan_mode`` through a buffer placed there. ``scan_mode`` is
  held in both modes, so the timer gives its nets no slew and repair cannot see
  a slew violation on them. With the gates at the chain ends, the ``scan_mode`` tree spread
  over the die, and the sign-off found 7 pins on one of its nets over the
  320 ps slew limit at SS (a sign-off run of the slack, electrical, clocks
  and constrained groups on a trial layout before the gates moved).

Timing exceptions
-----------------

Every exception of the constraints sits between asynchronous clocks or on an
asynchronous reset input. None lies inside one clock, so none needs a
multicycle proof. Each crossing is bounded to one fclk period without clock
latency (909 ps in the standard grade, 802 ps in the fast one), within one
destination period, so that the bits of a Gray word or of a held
word arrive in the same destination cycle, and its hold check is dropped. The
endpoints are counted at SS by ``make exception-endpoints`` on the routed
layout of the release run (commit 65c9b33), and every lockup latch of a
scan chain adds one endpoint to the crossing it joins.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Exception (mode)
     - Endpoints
     - Reason
     - Scheme, proof or assertion
   * - reset inputs, max delay and no hold (func)
     - 5
     - asynchronous reset pins meet only the first flop of their
       synchronizer, and ``fclk_rst_n`` also the gates of the two AXI valids
     - two-flop reset synchronizer (sign-off crossing scheme reset), reset runs
       of the testbench
   * - sclk to fclk, max delay and no hold (func)
     - 12
     - write pointer and restart handshake levels into the drain
     - Gray pointer with one synchronizer per bit, assertion ``wr_gray_step``,
       own check gray_skew, and level handshake (crossing scheme synchroniser)
   * - fclk to sclk, max delay and no hold (func)
     - 12
     - read pointer and restart handshake levels into the trace control
     - Gray pointer, assertion ``rd_gray_step``, own check gray_skew, level
       handshake
   * - tclk to sclk, max delay and no hold (func)
     - 49
     - Gray capture of the global timestamp into its synchronizer
     - one synchronizer per bit of a Gray word, own check gray_skew, run
       ``config``
   * - pclk to sclk, max delay and no hold (func)
     - 234
     - sclk configuration snapshot and its request
     - held data loaded on a synchronized request (crossing scheme qualified),
       runs ``config`` and ``resets``
   * - pclk to fclk, max delay and no hold (func)
     - 66
     - fclk configuration snapshot and its request
     - held data on a synchronized request, runs ``config`` and ``memfull``
   * - sclk to pclk, max delay and no hold (func)
     - 231
     - sclk status snapshot and its request
     - held data on a synchronized request, runs ``stop`` and ``resets``
   * - fclk to pclk, max delay and no hold (func)
     - 101
     - fclk status snapshot and its request
     - held data on a synchronized request, runs ``stop`` and ``axi_errors``
   * - case analysis ``scan_mode`` = 0, ``scan_en`` = 0 (func)
     - mode
     - defines func mode at every root mux, clock gate and scan flop
     - the mode's definition in the interface specification, section Clocks
       and modes
   * - case analysis ``scan_clk`` = 0 and ``scan_in`` = 0 (func)
     - mode
     - the scan clock and scan inputs stand still in func mode. The clock is
       held as well because the root mux keeps a redundant consensus term
     - equivalence with ``scan_en`` held at 0, runs with ``scan_clk`` idle
   * - case analysis ``scan_mode`` = 1, ``scan_en`` = 1 (shift)
     - mode
     - defines shift mode
     - own check scan_shift through every chain
   * - case analysis of the four functional clocks at 0 (shift)
     - mode
     - the functional clocks are stopped while the chains shift
     - own check scan_shift, which holds them at 0
   * - case analysis of the three reset pins at 1 (shift)
     - mode
     - the tester holds the resets inactive while the chains shift, and
       ``scan_en`` selects the scan input of every flop
     - own check scan_shift, which holds them at 1

The fast grade reads the same constraint file, and ``make exception-endpoints
GRADE=fast`` counts the same endpoints on
its routed layout, row by row (710 in all). The constraints hold 24 exception commands, 16 timing exceptions and 4 case
analyses in func and 4 case analyses in shift, which is also the sign-off's
count (``exceptions`` figure), in both grades. Every one carries its reason in a comment above it.
The scan outputs need none, because their gate holds them at 0 in func mode.

Logic budgets
=============

.. list-table::
   :header-rows: 1

   * - Item
     - sclk (ps)
     - fclk (ps)
   * - period
     - 943
     - 909
   * - setup uncertainty
     - -30
     - -30
   * - flop clock-to-output and setup at SS
     - -100
     - -100
   * - skew, launch leaf late against capture leaf
     - -80
     - -80
   * - derate on the unshared clock path
     - -20
     - -20
   * - left for data
     - 713
     - 679
   * - logic after the 5% data derate (left / 1.05)
     - 679
     - 647

We plan 680 ps of logic per sclk stage and 645 ps per fclk stage. The 100 ps
for the flop follows from the kit's SS table of SDFHx1 (about 80 ps from clock
to output into a small load) and about 20 ps of setup.

The merge loop is planned at 340 ps of logic, half the stage. The other half
covers the wires from windows 0 and 3 to the centre and back (up to about
120 um with repeaters), the final select of the head mux, and the hold buffers
that the FF corner adds on the short paths between window entries near the
loop, each of which costs setup. The loop logic is six 48-bit modular compares
in parallel, the class bits, a rank count and the pop decode. The trial
netlist must show it within 340 ps, and the measured value is recorded in the
run records.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Cumulative
   * - port register
     - 1
     - 1
   * - filter
     - 1
     - 2
   * - tokenizer T1
     - 1
     - 3
   * - tokenizer T2
     - 1
     - 4
   * - window or head
     - 1
     - 5
   * - merge slot
     - 1
     - 6
   * - packer P1
     - 1
     - 7
   * - accumulator and staging
     - 1
     - 8
   * - spare against the bound
     - 2
     - 10

The top level carries an assertion of this bound for an event that finds its
window empty and no older head. A stage that does not fit 680 ps takes one of
the two spare cycles, and this table and the interface specification change
with it.

SRAM hold budget
================

The staging register drives the write data of all eight macros, one bit to
four macro pins. The SRAM model gives 50 ps of hold at its pins at one typical
corner only, so every figure here is an estimate.

We schedule the SRAM write clocks early rather than the registers late,
because the register band must stay within the 350 ps insertion limit. In
release 1.0 each write clock pin had a BUFx12f of its own, fed from the sclk
tree two levels above the leaf nets, so the pin arrived about one buffer stage
ahead of the registers. The figures below are those of release 1.0 on the
routed layout at FF, where hold is tightest, with the sign-off parasitics (run
record "Timing paths and margins on the routed layout"). From release 1.2 each
bank's write clock passes its bank gate (section Power), and the later
paragraphs give the figures of each release.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value at FF
   * - macro hold at the pins (typical-only model)
     - 50 ps
   * - hold uncertainty
     - 8 ps
   * - register sinks of sclk
     - 0 to 19 ps after the earliest register sink
   * - staging register clocks
     - 8 to 11 ps
   * - SRAM write clock pins
     - -14 to -5 ps
   * - worst macro clock against staging clock
     - -13 ps
   * - data path needed
     - 50 + 8 - 13 = 45 ps
   * - SDFHx1 clock to output into a BUFx4 (1.44 fF)
     - about 40 ps (kit table)

Without hold buffers the bus would need a lead of 28 ps over the staging
clock (50 + 8 ps, plus the repair's 10 ps margin, less the 40 ps clock to
output). The tree nets two levels up stand 45 to 90 um from the SRAM pins,
and the wire into the 25 fF clock pin takes back part of the buffer stage, so
the worst lead is 13 ps. The hold repair therefore adds about one small delay cell
per bit, 128 cells and 7.7 um2 in all, against 587 cells and 49.7 um2 when the
SRAM clocks hung at register depth. The worst hold at the write pins is then
+14 ps.

At SS the write clocks lead the earliest register by 30 to 41 ps, and the
sclk tree spreads over 66 ps with the SRAM pins, within 80. The latest
register sets the insertion at 340 ps. The early capture clock costs the
staging-to-SRAM setup path nothing that matters. That path keeps +469 ps at
SS, more than before, because the bus lost most of its hold cells.

In release 1.0 the read clocks stayed at register depth, with their buffer at
the pin, because the fclk tree had no net above its leaves near the SRAM row.
In release 1.1 the drain stands under the AXI pins, east of banks 0 and 1, and
bank 0's read clock at register depth hung on a far leaf and became the latest
fclk sink, 350.4 ps at SS against the 350 ps limit. The read clocks are now
fed like the write clocks, two levels above the leaves with the buffer half
way. With the read clocks so fed and the test muxes at their pins, fclk's
latest sink is 315 ps and sclk's 321 ps at SS (own clock-tree check of the
release 1.1 run). The read data then launch earlier, which only adds to their
setup margin into the drain FIFO, and the release 1.1 sign-off passed hold on
every path. In that release the staging bus took 97 hold cells.

In release 1.2 each bank's write pins hang on its bank gate, which adds an ICG
and a BUFx12f to the path. The gate is fed one buffer level above the net of
the packer's staging gate, ahead of the staging flops. In the release layout
that net is the sclk root net, shared by the four gates through a trunk, and
the write clocks lead the staging flops by 2.8 to 11.7 ps at FF (``make
sram-clocks`` on the release 1.2 layout). The staging bus takes 267 hold cells,
and the worst hold at the write data pins is +15.0 ps. The read clocks pass
the bank read gates and arrive 185 to 191 ps at FF and 310 to 317 ps at SS,
within the fclk registers' spread. They now come 30 ps after the drain's read
address flops at FF, and the read address pins of bank 3 carry the block's
worst hold, +6.6 ps.

The small lead of the write clocks and the late read clocks have one cause,
the shared trunk. The four write gates share the sclk root net, and in release
1.2 their trunk hung on that net and put a stage in front of every feed
buffer. A write pin then sat four stages below the root
(trunk, feed buffer, bank gate, pin buffer), as many as the staging flops
(leaf buffer, staging gate and two buffer levels), so the level gained by the
tap was lost. The read trunk did the same to the read pins against the
drain's address flops. The tree script now places a shared trunk beside the
driver of its tap and connects it to that driver's input, so the trunk stands
in for the driver and adds no stage. Each gated branch is again one stage
shorter than the registers that it must lead. On sclk the trunk's input is
the test mux output, and the mux then drives two root-size buffers at 47 ps
of transition at SS. We also tried a trunk half way to the banks that drove
the gates itself without feed buffers, but its long wires took as long as the
feed buffers had, and the write pins came no earlier.

Figures of release 1.2 and of its placed database routed again with the new
tree (stages 11 to 16 and the final views, then the own checks, ``make
sram-clocks`` and ``signoff run signoff/ttu.toml -D variant=base --only
slack,clocks,electrical`` on that layout, with the sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - New tree
   * - staging-bus hold cells (own check hold_table)
     - 267
     - 131
   * - hold-fix cells in all
     - 2,120 (2.00%)
     - 1,937 (1.74%)
   * - write clocks' lead on the staging flops at FF
     - 2.8 to 11.7 ps
     - 18.1 to 25.8 ps
   * - read pins at SS
     - 310 to 317 ps
     - 286 to 295 ps
   * - hold at the read address pins of bank 3, FF
     - +6.6 ps
     - +14.5 ps
   * - worst hold of the block, FF (sign-off)
     - +6.6 ps
     - +8.0 ps
   * - worst setup, SS (sign-off)
     - +65.3 ps
     - +55.2 ps
   * - worst clock-pin transition at SS (own check clock_slew)
     - 55 ps
     - 53 ps
   * - sclk insertion / skew at SS, SRAM pins included (own check)
     - 313 / 35 ps
     - 317 / 63 ps
   * - fclk insertion / skew at SS (own check)
     - 323 / 23 ps
     - 323 / 37 ps
   * - sign-off clock latency / skew
     - 324.7 / 30.5 ps
     - 325.4 / 27.1 ps

The staging bus still takes more hold cells than the 97 of release 1.1.
Before hold repair only 10 of the 512 write data pins lie under the repair's
10 ps margin at FF (248 in release 1.2), but the repair also pads bits that
meet the margin, on pins with up to 35 ps of slack before repair. The tree has no
more lead to give, because the write pins are already the earliest sclk sinks
and take the sclk skew at SS to 63 of the 80 ps allowed. The worst hold of the
block is now a scan hop between two drain FIFO entries
(``u_drain.g_fifo[5].entry_data[117]`` into ``u_drain.g_fifo[2].entry_data[110]``),
which the ECO repaired to its 8 ps target and which read +9.6 ps in release
1.2. The ECO's target is now 9 ps. The worst setup path is still a lane's filter into its tokenizer, now in
lane 2.

The base of release 1.3 carries the spare cells as well, and its tree came
out different: the staging bus took 195 hold cells, the block's worst hold
is +8.7 ps at FF on a scan hop inside lane 3's window, and fclk's skew in the
own check is 79 ps, because the read gates then take the root-level fclk tap
beside bank 0 (run record "Metal-only ECO"). The staging bus therefore still
takes twice release 1.1's 97 cells.

Port drivers and loads
======================

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - Interface
     - Driving cell
     - Output load
     - Reason
   * - SIMD events
     - BUFx2
     - none
     - the SIMDs abut the block, so a small buffer behind a short wire
   * - AXI
     - BUFx4
     - 10 fF
     - the L2 sits across a channel, about 50 um of wire at 0.17 fF/um and a
       receiver
   * - APB
     - BUFx2
     - 5 fF
     - slow interface near the east edge
   * - ``ts_gray``
     - BUFx2
     - 
     - slow, captured on tclk only
   * - resets
     - BUFx2
     - 
     - asynchronous, go straight into the synchronizers
   * - scan
     - BUFx2
     - 5 fF
     - tester pins at 100 MHz

Clock pins get no driving cell, because the insertion limits are counted from
the pin. These figures are planning values that chip integration should
confirm.

Power
=====

The sign-off measures power at TT on the workload run of the testbench, with
the activity of the final netlist and extracted parasitics, and adds the fixed
3 mW that the limits give each register file. We split that figure by unit
and by kind of cell with ``make power-table`` (generated table in
doc/power_table.rst, the split of release 1.1 in the run record "Power
recovery").

Release 1.1
-----------

Figures of the release 1.1 run (commit bf25ed7, run record "Release 1.1"),
in mW, workload power 86.19 mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM clock pins
     - SRAM fixed part
     - Clock buffers and gates
     - Flops
     - Logic
     - Total
   * - lanes 0 to 3
     - 0
     - 0
     - 0.047
     - 3.981
     - 1.106
     - 5.133
   * - merge
     - 0
     - 0
     - 0
     - 0.261
     - 0.248
     - 0.509
   * - packer
     - 0
     - 0
     - 0.006
     - 0.589
     - 0.792
     - 1.387
   * - buffer
     - 0
     - 0
     - 0
     - 0.254
     - 0.101
     - 0.355
   * - drain
     - 0
     - 0
     - 0.005
     - 1.161
     - 0.669
     - 1.835
   * - registers
     - 0
     - 0
     - 0
     - 0.960
     - 0.070
     - 1.030
   * - timestamp
     - 0
     - 0
     - 0
     - 0.268
     - 0.026
     - 0.293
   * - clock tree
     - 0
     - 0
     - 3.831
     - 0
     - 0
     - 3.831
   * - top
     - 0
     - 0
     - 0
     - 0.006
     - 0.041
     - 0.047
   * - register files
     - 46.443
     - 25.327
     - 0
     - 0
     - 0
     - 71.770
   * - total
     - 46.443
     - 25.327
     - 3.889
     - 7.480
     - 3.053
     - 86.192

- Each register file clock pin draws 1.345 pJ on each edge, with no
  condition on ``wen_in`` or ``ren_in``, so each write pin takes 2.850 mW at
  sclk and each read pin 2.956 mW at fclk, 5.80 mW a macro and 46.4 mW for
  the eight. That is 54% of the block.
- The fixed part is the 24 mW of the limits, about 1 mW of leakage and the
  signal pins. No design change moves it.
- Outside the register files the block draws 14.4 mW: 7.5 mW in flops,
  3.9 mW in the clock tree and 3.1 mW in logic.

The largest recoverable items besides the SRAM clocks are registers clocked in
every cycle while they hold their value (register groups of the power table,
output toggles against clock toggles):

- The sclk configuration shadow (233 flops, 0.310 mW) and the sclk status
  holds (228 flops, 0.293 mW) in the registers. Both load only at a
  handshake, and their outputs toggle at under 0.1% of their clock
  (``u_regs.s_wave_mask`` 2.7e-05, ``u_regs.sstat_loss_total_hold`` 6.1e-04).
  The fclk shadow and holds add 0.220 mW.
- The AXI write data register (``u_drain.axi_wdata``, 128 flops, 0.233 mW)
  loads on each beat, about one cycle in five. It is left as it is, because
  a gate on it would save about 0.1 mW and put a gate in the path of the AXI
  outputs' budget.
- The packer's P1 and residue registers and the filters' port and kept
  registers are already gated, and their gates are open 86% to 90% of the
  time, as they load with the event traffic.
- The 16 SRAM clock buffers (0.364 mW) toggle at the full clock rate with the
  pins behind them.

Bank clock gates
----------------

A word goes into one bank (two macros) and a beat comes out of one bank, so
at most one bank in four needs its write clock in a cycle, and one in four its
read clock. Each bank has a ``ttu_clock_gate`` on its write clock, enabled by
``word_valid`` and the bank's one-hot enable (the macros' ``wen``), and one on
its read clock, enabled by ``rd_en`` and the bank's select from ``rd_addr``,
which now also drives that bank's ``ren``. Both enables come from registers
of their own domain (``word_valid``, ``bank_enable``, ``rd_en``,
``rd_addr``), through one AND gate, and meet the gate's setup with more than
400 ps (write) and 200 ps (read) on the routed layout.

- Placement: each gate stands beside its bank, between the bank's two clock
  pins in the pin channel, and drives one BUFx12f for each pin. A BUFx12f
  half way from the tap carries the clock to the gate. A gate at the tap was
  tried first: the ICG then drove the two long wires itself, 66 ps.
- Taps: the tree builder hangs the units' gates on its upper nets, and the
  staging flops sit behind the packer's staging gate. A write gate is fed
  from a tree net one buffer level above the net of that gate, nearest the
  bank, so that the write clocks keep their lead on the staging flops. A
  read gate is fed from one level above the net of the drain's FIFO gates.
  Where more than two gates share a tap, as the four read gates do on fclk,
  one root-size buffer carries them. From release 1.3 it stands beside the
  tap's driver and takes that driver's input (section SRAM hold budget); in
  release 1.2 it stood half way from the tap to the centre of their banks.
- Balance: the tree builder does not see the bank gates, which are taken off
  before the tree is built and hung on it afterwards, so the gated branches
  are balanced by the choice of tap. The insertion and skew limits hold with
  the SRAM pins included (section Clocking).
- Staging-bus hold: the gate adds an ICG and a buffer to each write clock
  path. The tap one level higher makes up for them, and the write clocks
  lead the staging flops by 2.8 to 11.7 ps at FF, against 7 to 22 ps in
  1.1. In the release layout the net one level above the staging gate's is
  the sclk root net, so the four write gates share it through a trunk,
  which takes back most of the level gained, and the staging bus takes 267
  hold cells against 97 (run record "Power recovery"). Release 1.3 removes
  that stage (section SRAM hold budget).
- Shift mode: ``scan_en`` on the test enable opens every bank gate, as it
  opens every other gate of the block, so the register files see the scan
  clock of their domain exactly as in 1.1, and their pins keep their
  shift-mode timing. Their contents are not defined after a shift, as before.
  Held off, the gates would have saved the register files' clock power during
  shift only, and the pins would have had no clock in that mode.
- Function: a macro whose enable is low neither writes nor changes its read
  data, so gating its clock changes nothing at the ports or in the registers.
  The read data of a bank is taken only in the cycle after its own read.

Register clock gates
--------------------

The sclk and fclk configuration shadows and status holds get one gate each,
enabled by their load (``scfg_load``, ``sstat_begin``, ``fcfg_load``,
``fstat_begin``). The shadows take a synchronous reset, so their gates also
open while the domain's reset is asserted. The registers keep their own load
condition behind the gate.

Result
------

Release 1.2 draws 43.47 mW on the workload at TT, against 86.19 mW in 1.1
(run record "Release 1.2"):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.1 (mW)
     - 1.2 (mW)
   * - SRAM clock pins
     - 46.443
     - 5.233
   * - SRAM fixed part
     - 25.327
     - 25.128
   * - clock buffers and gates
     - 3.889
     - 3.435
   * - flops
     - 7.480
     - 6.689
   * - logic
     - 3.053
     - 2.990
   * - total
     - 86.192
     - 43.474

- Each bank's write pins draw 0.64 to 0.68 mW and its read pins the same,
  against 5.70 and 5.91 mW, because each bank is written and read in about
  12% of the cycles of the workload.
- Outside the register files the block draws 13.11 mW against 14.42 mW. The
  eight bank gates take 0.008 mW and the four register gates 0.002 mW. The
  SRAM clock buffers fall from 0.364 to 0.149 mW, and the register shadows
  and holds from 0.823 to 0.019 mW (``make power-groups``).
- The fixed 24 mW of the limits is now more than half of the block's power.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - M1, M2
     - followpin rails on every row, 0.018 um
     - cell supply
   * - M5
     - vertical straps 0.12 um wide, every 5.4 um over logic and every
       1.08 um over the SRAM row
     - rails to M6 and the SRAM M4 supply pins
   * - M6
     - horizontal straps 0.288 um wide, every 10.8 um over logic and every
       2.7 um over the SRAM row
     - straps to the mesh
   * - M8, M9
     - mesh
     - block supply pins

The limit is 3% of 0.63 V, 18.9 mV per rail. Each SRAM draws 3 mW, 4.8 mA,
through the straps over it, and the SRAMs draw 38 mA of the block's current.

- Over logic, a VDD rail pair carries about 0.56 uA per um (an estimate of
  10 mW over 15,300 um2). Fed from straps 5.4 um apart, its drop is
  i r L^2 / 8 = 0.56 uA/um x 28 ohm/um x 5.4^2 um^2 / 8, under 0.1 mV.
- Over the SRAMs, the logic pitch would put 2.4 mA on one M5 strap of
  3.9 ohm/um, about 25 mV over half a strap pitch, which breaks the limit.
  At 1.08 um pitch (7 straps per macro) and M6 at 2.7 um, each strap carries
  0.7 mA over 1.35 um, about 3.5 mV.
- We keep about 6 mV for the M8 and M9 mesh, 8 mV for the straps, 4 mV for the
  vias and rails, and the rest as margin.

The sign-off analysis measures the drop with the workload's activity, and the
measured value is recorded in the run records.

Spare cells
===========

From release 1.3 the base layout carries groups of unused cells, so that a
late logic change costs metal masks only. A group sits at one place in its
unit's region. Its inputs are tied low by its own tie cell, its outputs stay
open, and its flop is clocked by the domain of the logic around it.

Mix
---

ASAP7 has no mux cell, so a 2:1 mux is an AO22 with an inverter on the select.
The mix covers what a late change in this block is made of: a term added to
an enable or a condition (two-input gates, AOI and OAI), an inverted or
buffered signal, a select between two values, a bit compare (XOR), a wide
reduction over a status field (four-input OR and AND), and one register.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells of one group
     - Cells
     - Area (um2)
   * - logic
     - TIELOx1, 2 INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1,
       AO22x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, OR4x1, AND4x1,
       DFFHQNx1
     - 17
     - 1.88
   * - status
     - logic with three more AND4x1
     - 20
     - 2.19

Every spare is LVT, the flavour of the block's flops, and the flop is the
plain DFFHQNx1.

Count
-----

We size the spares from the typical late change of each unit and keep the
total near 1% of the cell area (7,357 um2 in release 1.2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - Typical late change
     - Groups
     - Flops
   * - each lane
     - 1,104 to 1,122
     - a condition term in the filter or tokenizer, a saturation or count
       fix, a flag flop
     - 5 logic
     - 5 sclk
   * - merge
     - 135
     - a term in the compare and select
     - 1 logic
     - 1 sclk
   * - packer
     - 317
     - a byte-lane or flush condition
     - 2 logic
     - 2 sclk
   * - drain
     - 918
     - an AXI handshake or burst condition, a pipeline flop
     - 4 logic
     - 4 fclk
   * - registers
     - 985
     - a new status bit over a counter field, or a new control bit with its
       decode and read path
     - 12 status
     - 8 pclk, 2 sclk, 2 fclk
   * - timestamp
     - 178
     - a capture or conversion fix
     - 2 logic
     - 1 tclk, 1 sclk

The buffer's write side is covered by the packer's groups and its read side
by the drain's. The register groups are sized for the widest status change of
the register map, a summary bit over the 128 bits of LOSS_TOTAL0 to
LOSS_TOTAL3 in one status copy. ASAP7's flops give QN alone, so such a tree
sees every bit inverted, and "some bit set" is a NAND of the QN outputs: a tree
of 32, 8 and 2 AND4 with a NAND2 at the root, and an AND2 and an OR2 into the
read data, 45 cells, with up to five more for an address decode. Twelve status
groups hold 48 AND4x1 and 12 OR4x1. The plan comes to 41 groups, 733 cells and 80.8 um2, 1.1% of
the cell area and 1.8% of the cells.

Spread
------

The groups of a unit are spread evenly over its region (section Unit
regions), each group's cells in a few neighbouring rows around its anchor.
The flops follow the units' domains, so the register groups carry the pclk
flops and also sclk and fclk flops for changes on the shadow and hold side.

Connections
-----------

- Every input of a group, the flop's D included, is tied low by the group's
  own TIELOx1.
- Outputs stay open.
- The flop's clock pin is on its domain's net at the clock root before the
  tree is built, so the tree builder hangs it on that domain's tree like any
  register. No spare hangs behind a clock gate.
- Spare flops are not scan flops and stay out of the scan chains. The chains
  keep their length and balance, and the spare flops' own faults are not
  counted, since they drive nothing. A later change that uses a spare flop
  for a register leaves that one register unscanned, and its run record must
  say so.

Keeping the spares
------------------

The spares are created after global placement and legalized with the rest.
Every spare gate, tie cell and tie net is marked don't touch, so repair does
not remove, resize, buffer or use them. Spare flops cannot be marked, because
the tree builder stops on a don't-touch sink, so the own spares check
(``make check-spares``) proves after the layout that every planned spare is
there with its planned cell, inside its region, tied and open, and that every
flop is on its domain's tree. The other own checks count the spares as
spares, apart from the units' cells.

Use in release 1.3
------------------

The change of release 1.3 took 54 spares, all from the register groups: 43
AND4, 2 OR4, 5 inverters, a NAND2, a NOR2, an AND2 and an OR2. The tree took
the AND4 as planned, but five inverters were needed where a bit or an input
had to be taken from a copy on M4 and below (section Metal-only change). Five
AND4 of 48 are left there, so the next base should give the register groups
more AND4 if another summary over a wide field is likely.

Next base
---------

The base is released, so its clock tree stays as it is. Its fclk skew in the
own check is 79 ps against 80 ps, because the four bank read gates take the
root-level fclk tap beside bank 0, and bank 0's read pins then come 79 ps
before the latest drain flop. The next base should feed the read gates from a
tap one level below the root, as the drain's FIFO gates are fed, so that the
read pins arrive with the drain's flops. The level is to be judged on the
tree at placement, before routing, with the spares in place.

Frozen sources
--------------

rtl/, tb/ and model/ hold the base's sources, release 1.2's function, in
which STATUS bit 8 reads 0, and ``make`` builds the base's database from them
alone. The testbench differs from release 1.2's in two places: every STATUS
read checks that bits 31:8 read 0, and the stall release sweep of the stop
run aligns each release to a planned phase of fclk against sclk. The change's
RTL, testbench cases and model are patches in eco/, which ``make eco-src``
applies in name order to a copy under ``build/eco/src``. The change's
synthesis, its sign-off design file and the stopped-trace observer read that
copy. The change itself is a script on the base's routed database that only
connects spares (section Metal-only change).

Metal-only change
=================

Release 1.3 adds STATUS bit 8, LOST, on the base layout of release 1.2's
function, with the base's cells, fill and places unchanged. LOST is the OR of
the 128 bits of the sclk status copy of LOSS_TOTAL0 to LOSS_TOTAL3 in pclk,
read through the STATUS word of the APB read data. It needs no register and
no new crossing, so it follows the copy's freshness exactly as the counters
do, and it runs at pclk, where wire costs no timing.

The change is a script on the base's routed database (``make metal-eco``),
which connects spares of the register groups:

- The flops give QN alone, so "some bit set" is the NAND of the 128 QN
  nets, a tree of 32, 8 and 2 AND4 closed by a NAND2. Each AND4 takes the
  four nearest bits or gates of the level below.
- STATUS is word 1, so the select is psel AND paddr[2] AND NOT paddr[11:3],
  two OR4, a NOR2, an inverter and an AND4.
- An AND2 of the select and LOST and an OR2 with the old bit 8 join the read
  data ahead of the prdata[8] port buffer, so the port's own net keeps its
  wires.

Release 1.6 adds the reset pins in test mode to the same change (below).

The touched nets are routed again in a scratch design in which every other
net is a fixed special net, on M2 up to the change's top layer, and their
wiring is spliced back into the layout. A routed database cannot take a lower
top layer, since the router then routes every net above it anew. A touched
net whose base wiring reaches above the top layer would change those layers as
well, so such an input is taken from the nearest copy behind its buffers and
inverters that stays within the change's layers, through a spare inverter
where the copy is inverted.

The top layer is M7. In release 1.3 it was M4, but the pclk reset pin reaches
its synchronizer only on a net with wires up to M7 (and the fclk pin on one
with a segment on M5), and the new reset term must join that net, so M5 to M7
change in any case. With M7 no signal net of the base lies above the change's
layers. The change therefore alters M1 to M7 and V1 to V6, and the sign-off's
frozen check holds V7, V8, M8 and M9, which carry only the supply grid, with
the base's cells, pins and outline.

Reset pins in test mode
-----------------------

While ``scan_mode`` is 1 each reset pin must act directly on its domain. On
the base each synchronizer's QN and a copy of NOT ``scan_mode`` meet in an AND2,
whose output is the active-high internal reset. The change moves that output
to a new net and drives the old net with an OR2 of it and a NOR2 of the same
copy of NOT ``scan_mode`` and the pin, taken where the synchronizer's first
stage sees it. In func mode the NOR2 is 0 and the reset is the synchronizer's
as before. While ``scan_mode`` is 1 the AND2 is 0 and the reset follows the
pin. The three domains take six spares of the lane, merge and packer groups
(``build/eco/spares_used.txt``), since the synchronizers sit outside the
register region.

The fast grade and the compact derivative take the same reset term as
metal-only changes of their own, on their layouts of release 1.5. A new
layout of the fast grade missed hold in shift mode on an AXI input path whose
func-mode setup left no room to trade, and in a new compact layout synthesis
built the reset mux with a consensus term through which the pin reaches every
register of its domain in func mode as well, which the sign-off's crossings
check fails (run record "Release 1.6").

Bounds
------

The change must stay a small patch on the base. We bound it in the sign-off's
goals of the changed layout and in two own checks of it (``make check-eco-change``
and ``make check-eco-paths``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - cells added, removed, resized or moved
     - 0
     - a change in metal only
   * - nets rerouted
     - at most 240
     - the 128 status bits, the tree and the decode, about 15 nets of the reset
       term, with room for a few inputs taken behind buffers
   * - wire added
     - at most 5,000 um
     - 1.4% of the base's 363,655 um, so that the wire and its coupling stay
       within what the base's timing margins were sized for
   * - vias added
     - at most 4,000
     - about 30 for each rerouted net at most
   * - spares used
     - at most 70
     - the register groups' AND4 and a decode of a dozen gates for STATUS bit 8,
       six gates of the reset term, and room for a few inverters
   * - other cells reconnected
     - at most 4
     - the prdata[8] port buffer, and the three reset AND2 gates, whose outputs
       move to new nets
   * - setup through the changed nets at SS
     - pclk at least 600 ps, sclk and fclk at least 100 ps
     - the APB read path keeps most of its 745 ps in the base. The reset paths
       behind the synchronizers keep 193 ps (sclk) and 246 ps (fclk) in the base,
       into gated configuration registers, and the OR2 on a spare 15 to 25 um
       away with its wires takes 50 to 75 ps of that
   * - hold through the changed nets at FF
     - at least 10 ps
     - the block's hold margin of 9 ps in its own ECO, plus a picosecond

The changes of the fast grade and the compact derivative carry the reset term
alone, so their own checks bound each at 40 nets, 12 spares and 4 other cells
(the reset AND2 gates). The fast layout of release 1.5 keeps 106 ps of setup
at SS from the sclk synchronizer into the enable of the sclk configuration
gate, 142 ps from the fclk synchronizer and 84 ps from the fclk pin to the AXI
valids. The OR2s and the longer pin net take 18 to 67 ps of these, and the
bound of 30 ps in sclk and fclk (600 ps in pclk) keeps each changed path at
twice the fast layout's worst setup slack of 15 ps or more. The compact layout of release 1.5 keeps 176 ps
(sclk) and 158 ps (fclk) on its reset paths, and 132 and 96 ps with its
change, under the same bounds. The sign-off's goals hold the cells of both as
they are.

Reference model
===============

The reference model encodes per-SIMD event lists with the configuration and
gives the tokens of each SIMD, the merge output for a merge that never stalls,
and the memory image. The decoder rebuilds each SIMD's events and times from a
memory image. Both follow the interface specification and are exact for the
token table, the form rules, the credit and loss rules, the window writes and
replacements, the merge ranking and the TIME request and take.

The model leaves out:

- stalls of the merge, so the trace buffer, drain and AXI are not modelled. A
  memory-full image is a prefix of the model's image only until the trace
  buffer backs up,
- resets, restarts and the configuration and status crossings. Masks stay
  constant through a trace, and the stop is given as the first cycle with
  ``run`` = 0,
- the synchronizer delay of the global time, which it takes as a function of
  the sclk cycle, and any TIME request pending before the start,
- the performance counters.

The self-test (``python3 model/selftest.py``) runs random traffic through the
model and the decoder and checks that every kept event returns with its exact
time, that lost events match LOSS_TOTALn and the LOSS counts, and that every
form appears. Its cases are mixed traffic with masks, a start 300 cycles
before the 2^48 wrap, four SIMDs issuing every cycle (losses), two busy and
two idle SIMDs for 30,000 cycles (no loss, two pops every cycle), a window
depth of 8 and an image cut in mid-token. ``--plant`` corrupts one delta in the
image and must make it fail.

Fast speed grade
================

The fast speed grade, level ``ttu-fast``, is a second layout of the released
function at sclk 0.832 ns (1.202 GHz) and fclk 0.802 ns (1.247 GHz). It is
built from the frozen sources with the patches of eco/ applied, so STATUS bit
8 (LOST) is in its RTL, and it makes no RTL change. Its synthesis, Vt choice,
placement, clock trees and repair are its own, in a build folder of its own,
and the standard grade's layouts ``ttu-base`` and ``ttu-eco`` stay as
released. tclk, pclk and ``scan_clk`` stay at 100 MHz, and the limits are in
``signoff/ttu_fast.limits.toml``. Every fast-grade figure in this section is
a plan value or an estimate from the standard grade's release 1.3.1 layout,
and the grade's own runs stand in its run record.

What the grade keeps
--------------------

The outline (163.62 x 109.08 um), the pin positions, the SRAM row, the unit
regions and the eight scan chains stay, so that either grade fits the same
place on the chip.

=========================================  ====================  ====================
Figure                                     Standard grade        Fast grade
=========================================  ====================  ====================
sclk period                                0.943 ns (1.060 GHz)  0.832 ns (1.202 GHz)
fclk period                                0.909 ns (1.100 GHz)  0.802 ns (1.247 GHz)
crossing bound, one fclk period            0.909 ns              0.802 ns
setup / hold uncertainty, sclk and fclk    30 / 8 ps             30 / 8 ps
SIMD inputs, AXI inputs, AXI outputs       420, 450, 500 ps      420, 450, 500 ps
APB inputs and outputs, ``ts_gray``        4.0 ns, 4.5 ns        4.0 ns, 4.5 ns
power of each SRAM in the limits           3.0 mW                3.4 mW
workload power at TT                       at most 55 mW         at most 55 mW
=========================================  ====================  ====================

The port budgets are the delays of the SIMDs, the L2 and the channel outside
the block, which do not shrink with this block's clock, so scaled budgets
would pass a path in the block and fail it in the chip. A register file's
power is mostly switching, so its 3 mW becomes 3.4 mW at 1.13 times the
clock. Every other target holds: insertion at most 350 ps and skew at most
80 ps on sclk and fclk, 60 ps clock-path transition, hold fixes under 8% of
the standard-cell area, SLVT at most 32% of the instances, static drop at most
3% per rail, signals on M1 to M7 with M8 and M9 for power, and every scan chain
within 10% of the mean.

fclk keeps the standard grade's ratio to sclk (0.832 x 0.909 / 0.943 =
0.802 ns). The drain writes one 128-bit beat per fclk cycle and the merge
stages up to 128 bits per sclk cycle, so the data fabric must run at least as
fast as sclk, or the trace buffer backs up under a sustained stream of
full-size tokens. Chip integration must therefore provide a data fabric at
1.247 GHz or faster. The block's fclk port is timed at 0.802 ns only, so fclk
itself runs at 1.202 to 1.247 GHz, and a faster fabric crosses into it at the
chip (review FG1). Four bursts of 16 beats in flight then cover 51.3 ns of
write-response latency against 58.2 ns, so the chip must answer a write within
64 fclk cycles (review FG2), and the buffer absorbs 0.42 us of a stopped drain
against 0.48 us.

Logic budgets at the fast periods
---------------------------------

The budget is derived as in the section Logic budgets, with the same
uncertainty, flop timing, skew and derates.

===============================================  ===========  ===========  ===========  ===========
Item (ps)                                        sclk, 0.943  fclk, 0.909  sclk, 0.832  fclk, 0.802
===============================================  ===========  ===========  ===========  ===========
period                                           943          909          832          802
setup uncertainty                                -30          -30          -30          -30
flop clock-to-output and setup at SS             -100         -100         -100         -100
skew, launch leaf late against capture leaf      -80          -80          -80          -80
derate on the unshared clock path                -20          -20          -20          -20
left for data                                    713          679          602          572
logic after the 5% data derate (left / 1.05)     679          647          573          545
planned logic per stage                          680          645          570          540
===============================================  ===========  ===========  ===========  ===========

Every stage loses the whole 111 ps (sclk) or 107 ps (fclk) of the shorter
period, because the other items are fixed. The trees' aim of 60 ps of skew
would give 592 and 564 ps, but the budget keeps the limit's 80 ps and treats
the aim as margin.

Paths at risk
-------------

A path class with less than 111 ps of sclk slack or 107 ps of fclk slack in a
standard-grade layout fails at the fast periods unless the layout changes.
The table gives each class in the release 1.3.1 sign-off of the changed
layout (``build/signoff/ttu-eco``, func mode, SS, the base within 0.02 ps),
with the slack less the shrink in parentheses, and its lowest slack in an
earlier sign-off. "Before" and "after" name the sign-offs around the changes
of the run record "Timing paths and margins on the routed layout"
(``build/signoff``, ``build/h5/so-slack``). In 1.3.1 only 4 sclk endpoints
lie under the bound, and 184 fclk endpoints, all from AXI inputs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 22

   * - Class
     - Worst path in release 1.3.1
     - 1.3.1 (ps)
     - Lowest earlier (ps)
   * - merge loop
     - ``lane[2].u_window.head_time[1]`` to ``lane[1].u_window.head_more``
     - +105.9 (-5.1)
     - +66.2, before
   * - a lane's filter into its tokenizer
     - ``lane[0].u_filter.kept_event[16]`` to ``lane[0].u_tokenizer.t2_step_fits``
     - +85.1 (-25.9)
     - +66.5, release 1.1
   * - merge busy counter into the buffer's statistics
     - ``u_buffer.merge_busy_cycles[0]`` to ``merge_busy_cycles[31]``
     - +124.1 (+13.1)
     - +52.9, after, from ``u_merge.busy``
   * - Gray synchronizer into the TIME request
     - ``u_timestamp.gray_bit[39].u_sync.q`` to ``u_timestamp.time_request``
     - +118.3 (+7.3)
     - +64.5, before
   * - time base counter
     - ``u_buffer.start`` to ``u_timestamp.time_count[41]``
     - +144.4 (+33.4)
     - +70.0 or less, after
   * - AXI inputs into the drain (ready and response)
     - ``axi_wready`` to ``u_drain.bursts_due[0]``
     - +60.7 (-46.3)
     - +41.6, after

Three classes pass the bounds in 1.3.1, but each was more than 50 ps lower
in another standard-grade layout, so all six are closed by implementation alone:

- Synthesis at 0.832 and 0.802 ns, where the released netlist was only asked
  for the standard periods.
- SLVT on the critical cones. The kit's SS tables make an SLVT cell 15 to 18%
  faster than its LVT twin (INVx1 and AO21x1). The filter-to-tokenizer path
  has 2 SLVT cells of 20 and 662 ps in LVT cells, so SLVT alone gives it about
  100 ps against the 46 ps it needs with the repair's 20 ps margin. The merge
  loop (20 SLVT cells of 24) and the AXI ready path (6 of 8) are mostly SLVT
  already and need the other means.
- Sizing of the drivers of long nets, the loop's head bits first, then
  ``u_buffer.start``, which runs from the buffer's control to the 48 time base
  flops in the timestamp strip.
- A tighter clock tree. The launch flops of the loop and filter paths hang
  behind clock gates and come 21 to 28 ps after their capture flops, after
  reconvergence, so the gated branches are held to the 60 ps aim as well.

Merge loop
~~~~~~~~~~

At 0.832 ns half the stage is 285 ps of loop logic, and the other half covers
the wires from windows 0 and 3 and back, the head select and the hold buffers
near the loop. The released loop does not follow that split. Its worst path
(release 1.3.1 sign-off, ``ttu-eco``, SS, read to 0.01 ps by a timing session
on the same layout and parasitics in ``build/h30``) spends its time so:

===========================================================  =====  =====
Part of the path                                             Cells  ps
===========================================================  =====  =====
launch clock after the capture clock, less reconvergence            21.4
head flop clock to output                                    1      59.7
fan-out of the head bit to the compares                      4      92.1
age compare and rank                                         13     397.8
pop and ``head_more``                                        7      219.0
setup and uncertainty                                               47.2
slack                                                               105.9
===========================================================  =====  =====

- Logic. The compare, rank and pop take 617 ps against the 340 ps planned for
  the standard grade. Pressed harder, the trial synthesis of the windows and
  the merge reached about 331 ps (run record "Trial placement at SS").
- Wires to windows 0 and 3. From lane 3 the head flop drives 9.1 fF and an
  INVx1 then 13.4 fF, two stages of 186 ps at 120 to 131 ps of transition
  against 70 ps on the path above. From lane 0 an INVx1 drives 12.9 fF in
  64 ps. The wires' own delay is only 6 to 25 ps, so the far heads cost drive
  strength. Their logic is shorter, and they keep +114.3 (lane 0) and
  +118.2 ps (lane 3).
- Head select. The pop reaches the heads through the head gate enables
  (+121.9 ps) and ``head_more``, and the head data inputs keep +163 ps or
  more, so the select is not on the worst paths.

With today's skew and setup and the repair's 20 ps margin, the loop must
arrive within 743 ps of its launch clock at 0.832 ns, against 769 ps today.
Synthesis at the fast period, SLVT on the four LVT cells of the pop (139 ps,
about 20 ps to gain) and larger head bit drivers give that. The loop's logic
after the fan-out takes 709 ps against the 570 ps of a stage, so it closes
only while the head flops launch at most about 41 ps after their capture
(review FG5). The loop is therefore judged on its placed and routed path, with
that skew read beside it, and not on the stage budget or the 285 ps split.

AXI input paths
~~~~~~~~~~~~~~~

With 450 ps outside the block and 30 ps of uncertainty, 322 ps remain inside
at 0.802 ns, against 429 ps at 0.909 ns. The worst path of release 1.3.1 uses
368 ps, and the layout before the changes of the run record "Timing paths and
margins on the routed layout" used about 356 ps.

=============================================================  =====
``axi_wready`` to ``u_drain.bursts_due[0]``, 1.3.1, SS         ps
=============================================================  =====
port, port buffer and fan-out (four cells)                     82.1
logic (AND3, full adder, NOR2)                                 107.4
hold delay cell at the D pin (HB4xp67)                         110.4
library setup                                                  18.5
capture clock ahead of the port budget's reference register    49.8
used in all                                                    368.3
=============================================================  =====

Each of the five worst fclk paths carries one or two hold delay cells of 28
to 110 ps at SS, on the ready fan-out (an HB1 of 39 ps from ``axi_wready``, an
HB2 of about 60 ps from ``axi_awready``) or at the D pins of the drain's
counters. After the changes of that run record a delay cell of about 31 ps sat
on the ``axi_wready`` trunk. Hold at the five D pins reads +57 to +60 ps in
func mode and +35 to +38 ps in shift mode at FF, so the cells hold more than
the 10 ps margin asks. The class needs 66 ps with the repair's margin. The
write-response cone (``axi_bresp`` and ``axi_bvalid`` into ``write_offset``
and ``outstanding``) is in the class as well, with +73.4 ps in 1.3.1 (review
FG4). About 27 ps of the capture clock's lead over the reference register is
the 5% early and late derate over some 270 ps of tree, which no branch can
recover (review FG7), so the means are:

- Hold repair keeps delay cells off the AXI input trunks and sizes the delay
  on the cone's D pins to its margin in both modes. The net between each
  signal port and its buffer is dont_touch once the port buffers are in, so
  repair can neither put a delay cell there nor take the buffer out. In shift mode the ports'
  hold counts from the mean scan clock arrival, which the sclk registers set,
  so a drain register late on the fclk tree needs delay there that costs setup
  in func mode. The ECO of the grade therefore weighs a delay cell at its own
  SS delay, and where none fits it gives a cell on the hold path its slower
  Vt twin instead.
- The cone's logic takes SLVT, which synthesis at the fast period chooses.
- The cone's capture registers hang on an fclk branch near the mean arrival,
  to which the port budget refers, for the part of the lead that is not derate.

Vt plan
-------

SLVT goes to the logic of the AXI input cones, the filter-to-tokenizer
compares, the loop's pop and head bit drivers, the busy counter, the TIME
request and the time base counter. Synthesis mixes every Vt it is given and
chooses it by path, so the cones are not fenced. Every flop and every spare
stays LVT, because synthesis takes flops from LVT alone and the scan swap then
meets one flavour (review FG3). Against RVT, which holds about half the cells,
SLVT is 34 to 38% faster at SS (BUFx2, AO21x1), against LVT 15 to 18%.
In release 1.3.1, 1,571 of 39,432 instances are SLVT (4.0%, own check
slvt_share). The fan-in cones of the 310 endpoints within 20 ps of the shrink
(sclk slack under 131 ps, fclk under 127 ps, same sign-off) hold 3,809 logic
cells, 901 of them SLVT already, and 2,312 flops (timing session in
``build/h30``). All of that logic in SLVT gives 4,479 SLVT instances (11.4%),
an upper bound, since a cone holds more than its critical paths and the flops
stay LVT. We plan for 5 to 12% against the 32% limit.

SLVT leakage is small in this kit, so the 32% rule, not power, bounds the
share. The kit's TT view of ``SDFHx1_ASAP7_75t_SL``
(``asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib``) gives 21.5 to 32.6 nW over its
33 input states, 26.4 nW on average, against 2.6 nW for the LVT flop. Note
that the view also lists each state on VSS at 0 nW, and a mean over all 66
entries halves the figure to 13.2 nW. In the 1.3.1 sign-off at TT an LVT
instance leaks 2.50 nW and an SLVT instance 10.43 nW on average, and all cells
0.061 mW against 1.031 mW for the eight SRAMs. A share of 11.4% adds about
0.03 mW, and even 32% at most 0.26 mW.

Clock trees of the fast grade
-----------------------------

Both trees aim at 60 ps of skew or less at SS and FF, SRAM pins included,
with insertion at most 350 ps, while the limits stay 80 and 350 ps. In
release 1.3.1 the own check reads insertion/skew sclk 317/46 ps at SS and
188/27 ps at FF, and fclk 304/79 ps and 186/57 ps. The standard grade's open
items are fixed in this layout:

- fclk read gates. In 1.3.1 they take the root-level fclk tap beside bank 0,
  and the read pins arrive at 225 to 246 ps at SS (``make sram-clocks``), up
  to 79 ps before the latest drain flop (section Spare cells, subsection Next
  base). They are fed from the net that feeds the drain's FIFO gates, one
  level below the root, so that the read pins arrive with the drain's flops.
  The later gate clock also adds to the read gate enables, whose worst setup
  of +129.8 ps in 1.3.1 becomes about +23 ps at 0.802 ns on the old tap. The
  own check clock_tree judges the aim on each layout (review FG6).
- Staging bus hold cells. In 1.3.1 the write clocks lead the staging flops by
  10.6 to 20.1 ps at FF and the bus takes 195 hold cells (own check
  hold_table), against 97 in release 1.1. The write gates keep their tap one
  level above the staging gate's net, each shared trunk beside its tap's
  driver (section SRAM hold budget). The SRAM write pins are the earliest
  sclk sinks and set its skew, so a tap one level higher, about 25 ps earlier,
  would cost the 60 ps aim. Instead a BUFx4f behind the staging gate delays the
  staging flops by about 10 ps at FF, which are not the latest sclk sinks, so
  insertion and skew stay where they are. The bus is to take at most the 97
  cells of release 1.1.

Spares and scan
---------------

The plan of the section Spare cells holds, with two changes:

- The status recipe takes seven more AND4x1 instead of three, eight in each
  of the twelve register groups. The change of release 1.3 used 43 of the 48
  AND4 there, and one summary over a 128-bit field takes 42, so 96 hold two.
  The plan then comes to 41 groups, 781 cells and 85.7 um2, about 1.2% of the
  cell area.
- The 41 spare flops are scan flops on the chains of their domain, with D tied
  low, so a register made later from one of them is tested. They are created
  before the chains are stitched, and a metal-only change that takes one must
  keep its scan input, scan enable and output to the next scan input. With
  the standard grade's 12,761 scan flops the chains hold 12,802, a mean of
  1,600.3, so every chain must hold 1,441 to 1,760 flops.

Power estimate
--------------

We estimate the workload power at TT from the generated power table of
release 1.3.1 ("Power by unit and kind", sign-off of ``ttu-eco``, 43.413 mW).
The fixed SRAM power follows the limits, the dynamic power scales with the
clock (0.943 / 0.832 = 0.909 / 0.802 = 1.133) at the same activity per cycle,
and the leakage takes the SLVT cells above.

=========================================  ==========  ==============  ===============
Kind (mW)                                  1.3.1       Fast, estimate  Rule
=========================================  ==========  ==============  ===============
fixed SRAM power of the limits             24.000      27.200          8 x 3.4 mW
dynamic power (internal and switching)     18.320      20.764          x 1.133
leakage                                    1.092       1.13            SLVT at 11.4%
total                                      43.413      49.1            at most 55
=========================================  ==========  ==============  ===============

The dynamic power lies mostly in the flops (6.73 mW), the SRAM clock pins
(5.23 mW) and the clock tree (3.45 mW). The 5.9 mW left to the goal covers a
growth of the dynamic power by more than a quarter from the fast synthesis,
SLVT and repair. Static drop scales with the power, and from the 6.33 mV of
the 1.3.1 sign-off on the worst rail (0.90% of 0.70 V, 1.00% of the 0.63 V of
the section Power grid) we expect about 7.2 mV, 1.0% or 1.1% on either basis,
against 3% (review FG8). The 55 mW goal is the fast limits'. For the standard
grade it is the project's own target, which its sign-off does not judge
(review FG10).

Compact outline
===============

The compact derivative, level ``ttu-compact``, is a third layout of the
released function (the frozen sources with the patches of eco/, STATUS bit 8
included) for a smaller slot on the chip. It runs at the standard grade's
clocks, ports, port budgets, modes, uncertainty and crossing bound, and it
makes no RTL change. Its limits are in ``signoff/ttu_compact.limits.toml``,
and it is built by ``make GRADE=compact`` in build/compact/ from the change's
netlist (the patched RTL synthesized at the standard periods, build/synth_lost/).
The released layouts ``ttu-base``, ``ttu-eco`` and ``ttu-fast`` stay as
released. The figures of the standard layout in this section come from the
clean build of release 1.4 (commit 5414f4c), and the compact figures marked
as measured come from the floorplan stages of ``make GRADE=compact
floorplan``.

Outline
-------

The slot is a 1.5:1 rectangle with the long edges north and south. The core
keeps the standard margins of 60 sites east and west and eight rows north and
south, and every edge is 94.6% of the standard one.

=====================  ==============================  ==============================
Box                    Standard grade                  Compact
=====================  ==============================  ==============================
core                   157.14 x 104.76 um              148.23 x 98.82 um
sites x rows           2,910 x 388                     2,745 x 366
die                    163.62 x 109.08 um, 17,847.7    154.71 x 103.14 um, 15,956.8
                       um2                             um2 (89.4%)
utilization at         54%                             60.9% (measured 60.88%)
floorplan
=====================  ==============================  ==============================

The released netlist holds 6,670.5 um2 of cells with scan flops and 2,247.2
um2 of SRAMs, 8,917.7 um2, which fills 60.88% of the compact core
(floorplan log). At the requirements' 54% the core would need 16,514 um2, more
than the whole slot, so the slot and not that rule sizes this derivative. The
rule stays the standard grade's, the compact settings and the floorplan check
carry 60.9%, and the README lists it as the one target that this level is not
held to (review DR17). The outline check judges the compact floorplan against
its own settings.

SRAM row
--------

In the standard outline the row is 119.84 um long (four bank pairs of 2 x
8.36 um around a 10 um pin channel, 4.32 um between pairs). In the compact
core it would leave 24.4 um beside it after the 2 um halos, against 32.8 um
for the timestamp and register columns. The bank pairs therefore stand back to
back at a pitch of 26.784 um with their channels kept, and the row is 107.07
um long. Each macro snaps to the 0.432 um grid, so neighbouring pairs end 0.28
um apart.

=======  ==================  ==================  =================
Bank     lo macro x (MY)     hi macro x (R0)     pin channel
=======  ==================  ==================  =================
0        23.760              41.904              32.120 to 41.904
1        50.544              68.688              58.904 to 68.688
2        77.328              95.472              85.688 to 95.472
3        104.112             122.256             112.472 to 122.256
=======  ==================  ==================  =================

The row stands at y 66.96 to 100.56 um, the highest row boundary under the
core top. West of it 18.52 um remain for the timestamp (3.24 to 21.76 um) and
east of it 18.85 um (132.62 to 151.47 um) for the registers and the east end
of the drain, 37.2 um in all. The macros' VDD and VSS pins are M4 rails 0.048
um inside each edge at the same heights in every macro, so at the 0.28 um gap
the rails of neighbouring macros are 0.376 um apart and carry the same net at
the same height. The SRAM grid straps each macro on M5 every 1.08 um over its
pins and its 2 um halo. Where two halos overlap at a gap, the grid leaves out
the straps that would fall in the neighbour's halo, so six of the eight
macros keep 12 of their 15 M5 straps (review CR3). The rail ends at the gap
then reach a strap about 1 um further, which adds about 0.12 mV to a drop of
about 7 mV. The sign-off's static drop judges it, and the run record counts
the straps.

Pins
----

Every pin group keeps its edge, its order and its pitch, and its centre moves
along its edge in proportion to the edge (154.71 / 163.62 and 103.14 /
109.08, both 0.9455), snapped to the 0.048 um track of its layer.
``scripts/pin_positions_scaled.py`` generates ``flow/pin_positions_compact.txt``
from the released table. A group that stood at the end of its region can
overhang the scaled region by up to 0.15 um, so the compact floorplan widens
each region by 0.2 um at both ends.

==================================  ======  ================  ===============
Group                               Edge    Centre, standard  Centre, compact
==================================  ======  ================  ===============
``simd0_*`` (49 pins)               south   30.780            29.100
``simd1_*``                         south   43.260            40.908
``sclk``, ``sclk_rst_n``            south   79.692            75.372
``simd2_*``                         south   92.316            87.276
``simd3_*``                         south   128.316           121.308
``tclk``, ``ts_gray*`` (49 pins)    north   20.604            19.500
``fclk``, ``fclk_rst_n``            north   29.388            27.804
AXI (200 pins)                      north   105.036           99.324
APB, ``pclk`` (83 pins)             east    37.020            35.004
scan (19 pins)                      west    63.516            60.060
==================================  ======  ================  ===============

The SIMD groups stay under their lane columns and the AXI group over the
drain, between banks 2 and 3.

Unit regions
------------

The regions of ``flow/unit_regions_compact.txt`` are the standard regions
scaled by the core (0.9433) about its lower left corner, with these changes:

- The drain's channel boxes follow the channels of banks 2 and 3, and the
  timestamp column runs to the halo of bank 0 (21.76 um).
- The drain takes the top 0.79 um of the lanes, 3 um of the packer's width
  and the strip between the row and the register column, because the scaled
  drain band would run at 0.90.
- Lane 2 carries the wires of lane 3's window heads and of the merge's slot
  select to the merge, and the sclk root trunks. Scaled, it overflowed at
  global route at a density of 0.76 (review CR1). The register column gives
  2.05 um, 1.35 um of it to lane 2 and 0.70 um to lane 3, and runs at 0.74.

The densities below are the cell area in each region over its area outside
the SRAMs and halos (``scripts/region_density.py``), at 10_detail_place of
the release 1.4 build and of the compact trial with these regions (run
record "Release 1.5", section Trial).

=================  =========  =========  ===========  ==========
Region             Standard   Compact    Standard     Compact
                   um2        um2        density      density
=================  =========  =========  ===========  ==========
lane 0             1,601.1    1,403.4    0.65         0.74
lane 1             1,601.1    1,403.4    0.65         0.74
lane 2             1,568.2    1,441.2    0.67         0.73
lane 3             1,568.2    1,409.1    0.67         0.76
window heads       152.5      132.5      0.34-0.37    0.37-0.40
merge              253.0      217.7      0.43         0.49
packer             587.2      493.3      0.52         0.61
drain              1,115.6    1,310.6    0.81         0.70
timestamp          615.8      667.1      0.25         0.23
registers          1,716.0    1,324.2    0.56         0.74
=================  =========  =========  ===========  ==========

The lanes run about three quarters full, against two thirds. Global
placement takes a target density of 0.76 against 0.62, above the fill of
every lane, since the placer otherwise raises the target for a lane of its
own accord. The merge box and the window heads keep their low density.

Power grid
----------

The grid keeps every layer, width, pitch and offset of the standard grid
(section Power grid) and the SRAM grid, so the straps fall at the same pitch
over a smaller core. The same 34 mA of the SRAMs and the cells' current then
flows through 94.6% as many straps in each direction, with each strap 94.6% as
long. The sign-off of release 1.4 read 6.33 mV on the worst rail, 0.90% of
0.70 V, which sits under the SRAM row. The drop in a strap grows with its
length and its current per strap, which balance here, and the SRAM row now
draws its current through the M7 to M9 straps over 107 um instead of 120 um,
about 12% more per strap. We therefore expect about 7 mV, 1.0%, against 3%.

Cell area
---------

The cell area of the sign-off counts every standard cell except taps and
end cells. ``scripts/cell_area.py`` splits it by class, and it gives the
sign-off's figure exactly for the release 1.4 layouts (base and changed
layouts alike, since the change is metal only).

===========================================  ==================  ==================
Class (um2)                                  Standard, 1.4       Fast, 1.4
===========================================  ==================  ==================
synthesized logic, as synthesized            5,663.41            5,661.37
scan swap of the flops (12,761)              930.28              930.28
resizing in the layout                       15.16               12.41
timing repair and port buffers               305.35              353.61
clock trees                                  206.22              208.26
hold cells                                   136.59              136.16
scan cells added (enable buffers, lockups)   29.38               31.87
tie cells                                    22.44               22.44
spares                                       80.79               88.68
total                                        7,389.61            7,445.07
===========================================  ==================  ==================

The goal is at most 7,477 um2, 1% over the 7,402.8 um2 of the released
function with the fast grade's spare plan like for like (the LOST logic as
cells, 48 more AND4, the spare flops as scan flops and the staging buffer, 13.2
um2 in all), and we aim below 7,402.8 um2 (review DR18). The compact layout
recovers area where its shorter wires allow:

The netlist with scan flops and the spare plan are fixed: the standard
netlist held 6,691.6 um2 (6,616.1 um2 left as synthesized and 75.5 um2 that
repair removed) and its spares 80.8 um2, so its layout added 617.2 um2 net.
The compact netlist holds 6,670.5 um2 (floorplan log) and the fast spare plan
88.7 um2, 6,759.2 um2, which leaves the layout 717.8 um2 net for the goal and
643.6 um2 for the aim. Growth like the standard layout's would end at about
7,376 um2 without the tie cells and 7,398.8 um2 with them, 4 um2 under
the aim, so the aim rests on the area recovery (review CR4).

- Repair buffers and port buffers. Wires are 5.7% shorter on average, and
  the long nets to the SRAM row and across the lanes are shorter still, so
  fewer nets need a buffer for slew, capacitance or length.
- Resizing. Cells that repair upsized on paths that keep their slack in the
  smaller outline are sized down again within the setup margin, never by a
  change of Vt, in a recovery step after the post-tree repair.
- Hold cells. On the staging bus the count follows the lead of the write
  clocks over the staging flops more than the wire length (review CR2). The
  buffer behind the staging gate gives the lead, and the bus is held to the
  97 cells of release 1.1, as in the fast grade (own check hold_table).
- The clock trees have 11% less area to cover, so fewer and smaller buffers.

Spares, tie cells and the scan cells are fixed by the plan and do not move.

Clock trees and spares
----------------------

They follow the fast grade (section Fast speed grade): the fclk read gates
fed at the level of the drain's FIFO gates, a BUFx4f behind the staging gate,
96 AND4 in the register groups and every spare flop a scan flop on the
chains, which stay within 10% of their mean. The trees aim at 60 ps of skew
or less on sclk and fclk, inside the 80 ps limit.

Trial and routing gate
----------------------

The risks are routing beside the SRAM pins and in the lane columns, and the
merge, whose compares across the four lanes drive most of the wire. The
released netlist is taken through global placement, the trees and global
route before any detailed routing, with scan flops, clock gates, OCV and
uncertainty in. We read the overflow, the congestion map around the row and
the merge, the density of each unit region and the worst paths of each clock,
and we fix what they show at its cause. Detailed routing starts when global
routing leaves no more overflow than the released layouts did and the placed
timing is within about 5% of each period. Release 1.4 ended global route with
three edges one track over, two at the SRAM pins and one in lane 2 (review
CR1), and detailed routing cleared them. The slot is fixed. A target that three well-founded attempts miss
stays open with its best figure, its cause and the attempts.
