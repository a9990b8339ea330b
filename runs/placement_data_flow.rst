Placement along the data flow
=============================

Release 1.0 closed timing with each SIMD lane split into two regions and the
merge at the west edge. We traced the split to the merge's compare and select
logic (plan, section Placement of the units), held every unit to the boxes of
the plan during global placement, ordered the scan chains by unit and clock
branch, and set each clock's test mux beside its clock pin. The function, the
outline, the pins and the constraints did not change.

Runs
----

- 1.0: ``make signoff`` in a clean checkout of 65c9b33 (run record
  "Release 1.0").
- 1.1, first build: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
  checkout of 260ae19 with an empty ``build/`` and ``HOME``, at the default 8
  threads. It ended SIGNOFF PASS, 28 checks passed. Own checks: clock_tree
  FAILED on the sclk insertion at SS (367 ps), and the floorplan check lost
  chain 6 on a deep repair tree (mended in the check at 67241ec). Not
  released.
- 1.1: the same steps in a clean checkout of bf25ed7, which adds the test mux
  placement (trial c1 below). It ended SIGNOFF PASS, 28 checks passed, and
  every own check passed (below).
- Layout trials at the placement and tree stages, judged by the stage reports
  before any routing (``build/p1`` to ``build/p5``, ``build/v1`` to
  ``build/v6`` and ``c1`` to ``c3``, from copies of the layout database with
  their stamps). p1 to v6 ran at 8 threads, c1 to c3 at 4 threads from the
  ``6_pdn`` stage of the first build; c1 then gave the same tree-stage figures
  at 8 threads in the clean build of bf25ed7.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Judged by
     - Outcome
   * - p1
     - unit regions for the lanes, merge, packer, drain, timestamp and
       registers
     - picture, slack at placement and routed
     - lanes in columns in SIMD order; sclk +58.9 ps, fclk +61.1 ps routed;
       2,896 hold buffers at the tree stage
   * - p2
     - p1 with head strips next to the merge and the scan order by unit and
       clock branch
     - as p1
     - kept: 1,989 hold buffers at the tree stage, sclk +44.0 ps, fclk
       +66.5 ps routed
   * - p3
     - p2 with the drain also in the pin channels of banks 0 and 1, the
       timestamp also in the band over lane 0, and the registers' sclk copies
       held to the south of their strip
     - tree stage latency
     - dropped: the SRAM write side went under the merge, sclk latest sink
       404 ps (p2 377 ps), HPWL 318 mm (p2 272 mm)
   * - p4
     - p2 with the timestamp band and the registers' sclk box only
     - as p3
     - dropped: sclk 401 ps, HPWL 309 mm
   * - p5, v1
     - SRAM read clocks fed two levels above the leaves (p4 and p2)
     - as p3
     - kept on p2 (v1): fclk latest sink 341.9 ps against 364.9 ps
   * - v2, v3, v4, v5
     - v1 with only large clock buffers, clusters of 30, a skew target of
       60 ps, a slew target of 60 ps
     - as p3
     - dropped: sclk 395.7, 383.6, 376.6 (no change) and 389.5 ps against
       376.6 ps
   * - v6
     - v1 with the registers' sclk copies held to the south of their strip
     - as p3
     - dropped: sclk 400.1 ps, HPWL 309 mm
   * - c1
     - v1 with each test mux set beside its clock pin and held there during
       global placement
     - tree stage latency at SS
     - kept: sclk latest sink 326.8 ps, fclk 320.6 ps (v1 376.6 / 341.9 ps)
   * - c2
     - v1 with the test muxes out of the unit regions but free to move
     - as c1
     - dropped: sclk 324.6 ps, fclk 325.3 ps, pclk 287.8 ps (c1 231.8 ps)
   * - c3
     - c2 with each test mux moved to the centre of its sinks after global
       placement
     - as c1
     - dropped: sclk 349.3 ps, fclk 303.8 ps

Trials p3 to v6 moved sinks and changed the tree builder's targets; none of
them looked at the root. The cause came from reading the clock path of the
latest sink in the first build at SS: sclk ran from its pin at
(79.6, 0) um through three buffers (72 ps) to its test mux at (143.9, 27.3) um,
and the tree started there. The unit assignment had given all four test
muxes to the registers through their ``scan_out_mode`` neighbours, so global
placement held them in the east strip; in 1.0 the sclk mux stood at
(79.6, 34.0) um. c2 leaves the placement of the mux to its nets, which pull it
towards the pin on one side and the scan clock on the other; c3 starts the
tree in the middle of its sinks, so the pin's wire is as long as in the first
build. c1 puts the pin straight onto the mux and starts each tree at its pin;
it is the plan's rule now (plan, section Unit regions).
Release 1.0 against release 1.1
-------------------------------

Figures of the sign-off reports (``build/signoff/ttu/report.json``) and of the
own checks of the clean runs. Slack in ps. The middle column is the first 1.1
build, which was not released.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (65c9b33)
     - 1.1 first build (260ae19)
     - 1.1 (bf25ed7)
   * - setup func SS / TT / FF
     - +44.8 / +158.1 / +216.3
     - +66.0 / +168.5 / +223.8
     - +59.5 / +172.0 / +228.9
   * - setup shift SS
     - +809.2
     - +806.7
     - +780.6
   * - hold func FF / SS
     - +7.5 / +17.4
     - +7.4 / +25.0
     - +8.6 / +17.0
   * - hold shift FF / SS
     - +7.5 / +17.4
     - +7.4 / +25.0
     - +8.6 / +17.0
   * - merge loop, worst at SS (router's timer on the extracted layout, ``make merge-loop``)
     - +73.1
     - +71.5
     - +78.2
   * - routed wire (M2 to M7)
     - 288.1 mm
     - 366.5 mm
     - 366.5 mm
   * - wire capacitance at SS
     - 44.2 pF
     - 60.1 pF
     - 60.3 pF
   * - workload power at TT (switching)
     - 85.78 mW (4.81)
     - 86.21 mW (5.18)
     - 86.19 mW (5.18)
   * - hold cells (total / scan hops / staging bus)
     - 2,762 / 1,676 / 50, 2.40%
     - 2,031 / 807 / 266, 1.88%
     - 2,007 / 771 / 97, 1.89%
   * - insertion sclk / fclk at SS, own check
     - 339 / 308 ps
     - 367 / 337 ps (limit 350, sclk missed)
     - 321 / 315 ps
   * - skew sclk at SS, own check / sign-off's worst clock skew
     - 67 / 39.7 ps
     - 55 / 37.7 ps
     - 61 / 48.8 ps
   * - SLVT share of instances
     - 1.9% (739)
     - 3.6% (1,422)
     - 4.7% (1,853)
   * - static drop, worst rail
     - 1.70% (11.9 mV)
     - 1.58% (11.1 mV)
     - 1.62% (11.3 mV)
   * - placed instances, cell area
     - 39,538, 7,338.7 um2
     - 39,309, 7,326.1 um2
     - 39,148, 7,322.7 um2

The five worst paths of each clock, from the sign-off's own path reports
(``make worst-paths``):

.. code-block:: text

   1.0 sclk setup SS                                    1.1 sclk setup SS
    78.7 lane[0] head_time -> lane[3] head gate          66.5 lane[1] filter kept_event -> tokenizer t2_step_fits
    90.7 lane[2] head_time -> lane[0] head_more          70.4 lane[0] filter kept_event -> tokenizer t2_step_fits
    92.3 lane[1] head_time -> lane[2] head gate          78.7 lane[0] head_time -> lane[3] head_more
    92.7 lane[3] filter kept_event -> t2_step_fits       81.5 u_buffer wr_ptr -> almost_full
    92.8 lane[0] head_time -> lane[3] head_more          84.6 lane[1] head_time -> lane[1] head_more

   1.0 fclk setup SS                                    1.1 fclk setup SS
    44.8 axi_wready -> drain_ready[31]                   59.5 axi_wready -> drain_ready[24]
    62.5 axi_wready -> drain_ready[30]                   62.5 axi_wready -> drain_ready[23]
    66.0 axi_wready -> drain_ready[26]                   65.8 axi_wready -> drain_beats[6]
    69.3 axi_wready -> drain_beats[25]                   67.4 axi_wready -> drain_ready[26]
    71.2 axi_wready -> axi_wdata[36]                     68.6 axi_wready -> drain_ready[31]

   1.0 sclk hold FF                                     1.1 sclk hold FF
     7.5 lane[3] filter -> lane[2] filter (scan hop)      8.6 lane[0] entry 4 -> entry 8 (scan hop)
     8.0 lane[3] filter -> lane[1] filter (scan hop)      8.9 lane[1] entry 5 -> entry 1 (scan hop)
     8.2 lane[1] entry 6 -> entry 3                       9.2 lane[3] tok_time -> t2_time (scan hop)
     8.3 u_regs sstat hold -> lane[3] entry (scan hop)    9.4 lane[0] entry 2 -> entry 12 (scan hop)
     8.3 u_merge slot0_token -> u_packer p1_field         9.9 u_packer word_data[124] -> bank 2 hi SRAM

   1.0 fclk hold FF                                     1.1 fclk hold FF
     9.0 u_drain rd_addr[2] -> bank 1 hi SRAM            11.1 u_drain fifo entry 7 -> axi_wdata[24]
     9.4 u_drain rd_addr[4] -> bank 1 hi SRAM            11.3 u_drain fifo entry 7 -> axi_wdata[108]
     9.6 u_drain rd_addr[2] -> bank 3 hi SRAM            11.6 u_drain wr_seen -> read_word
     9.6 u_drain b_beats[11] -> b_beats[10]              11.7 u_drain fifo entry 1 -> axi_wdata[108]
     9.8 u_drain fifo_count -> fifo entry 6              11.9 u_regs f_base_page -> f_size_pages

The merge loop is no longer the worst sclk path. Its worst path runs from
lane 0's heads into lane 3's, the two lanes farthest apart, at +78.2 ps by the
router's timer and +78.7 ps in the sign-off. No hold path of 1.1 hops between
lanes; four of the five worst sclk hold paths are scan hops inside one lane.

What got better, and what got worse
-----------------------------------

- Hold cells on scan hops fell from 1,676 to 771, because a chain now stays
  within one lane and one clock branch. The total fell from 2,762 to 2,007.
- The worst setup path is fclk's: +44.8 ps in 1.0, +66.0 ps in the first
  build and +59.5 ps in 1.1. The gain comes from the drain under the AXI pins.
  sclk's worst path went the other way, from +78.7 ps in 1.0 to +68.5 ps in
  the first build and +66.5 ps in 1.1. It is now a lane's filter into its own
  tokenizer (``kept_event`` into ``t2_step_fits``), a path that had +92.7 ps
  in 1.0. From the sign-off's path reports at SS, the loss lies in the data
  path: 788 ps from the launch clock to D in lane 1 of 1.1 against 756 ps in
  lane 3 of 1.0, while the launch clock behind the filter's clock gate came
  35 ps after the capture clock (CRPR included) against 40 ps in 1.0. Which
  of the 25 cells of that adder path lost the 32 ps we did not read. Shift
  setup lost 29 ps against 1.0 and keeps +780 ps.
- sclk insertion fell from 339 ps in 1.0 and 367 ps in the first build to
  321 ps, and fclk's from 308 and 337 ps to 315 ps, inside the 350 ps limit.
  The first build's miss came from the test muxes in the east strip (trials
  c1 to c3 above); its seven tree-stage trials (p3 to p5, v2 to v6) had moved
  sinks and tree targets and could not reach it. fclk stays 7 ps later than
  in 1.0 because its mux stands at its pin in the north-west and the drain,
  its largest sink group, lies under the AXI pins in the north-east.
- Skew in the sign-off's worst clock rose from 39.7 to 48.8 ps, inside 80 ps.
  The trees now start at the die's edges, and each spreads over a longer
  first wire than from 1.0's muxes inside the core.
- Wire grew by 27% (288 to 367 mm), and with it switching power by 0.37 mW
  (workload power +0.41 mW, 0.5%). The cause is the cost that the plan accepts
  to keep each lane whole: the merge's six 47-bit age compares and two 64-bit
  selects now span four columns 33 um wide, where 1.0 had sliced the lanes so
  that each compare was local. By placement HPWL the lane-to-lane nets grew
  from 27 to 46 mm, and the registers' own nets from 22 to 40 mm, as the
  register strip is 16 um wide over the full 105 um height (figures of the
  first build, whose placement differs from 1.1 only in the four muxes).
  Trials p3, p4 and v6 tried to shorten the register strip's sclk part and the
  timestamp, and each gave more wire, not less.
- Hold cells on the staging bus were 50 in 1.0, 266 in the first build and
  97 in 1.1. They follow how far the SRAM write clocks lead the 128 staging
  flops (``u_packer.word_data``). Clock arrivals at FF on the extracted
  layouts, read with the router's timer from each build's sign-off
  parasitics:

  .. list-table::
     :header-rows: 1

     * - Build
       - Staging flops
       - Write clock pins
       - Lead of the write clocks
       - Worst hold at the write data pins
     * - 1.0
       - 162.3 to 164.6 ps
       - 138.5 to 144.8 ps
       - 18 to 26 ps
       - +15.9 ps
     * - 1.1 first build
       - 173.4 to 174.9 ps
       - 165.6 to 178.4 ps
       - -3.5 to +9.3 ps
       - +9.4 ps
     * - 1.1
       - 152.2 to 155.0 ps
       - 132.6 to 145.3 ps
       - 7 to 22 ps
       - +9.9 ps

  In the first build two write clocks (bank 0 hi and bank 2 lo) came after
  the staging flops, as their taps two levels above the leaves hung on the
  tree that started at the east edge. In 1.1 the lead is 19 to 22 ps at
  bank 1, whose pins need no hold cell, 15 to 17 ps at bank 0 and 7 to 10 ps
  at bank 2 hi. Walked back from each write data pin through hold cells
  alone, 82 of the 97 cells sit in front of bank 0 (52), bank 2 hi (23) and
  bank 3 (7). The walk stops at the first cell that is not a hold cell, so
  it misses the other 15.
- The worst clock-path slew of fclk at SS rose from 64 ps in the first build
  to 85 ps, at the input of a third-level fclk tree buffer
  (``clkbuf_3_0__f__13838_``), over the tree builder's 50 ps target. The
  constraints set no clock-path slew limit and the sign-off's electrical
  check passed; we did not route that net again.
- The SLVT share rose from 1.9% to 4.7%, from repair of the longer nets, far
  inside the 32% limit.

Own checks on the 1.1 layout
----------------------------

Lines of the clean run at bf25ed7 (``make signoff``, which runs ``make -k
checks`` after the sign-off):

.. code-block:: text

   CHECK clock_tree PASS insertion/skew ps sclk/ss 321/61, sclk/ff 186/29, fclk/ss 315/56, fclk/ff 203/41, tclk/ss 147/1, tclk/ff 88/1, pclk/ss 224/4, pclk/ff 135/6 (extracted parasitics)
   CHECK clock_slew PASS func: no clock-path slew limit in ttu_func.sdc, worst ps sclk/ss 57, sclk/ff 45, fclk/ss 85, fclk/ff 76, tclk/ss 26, tclk/ff 15, pclk/ss 46, pclk/ff 33 (extracted parasitics); shift: no clock-path slew limit in ttu_shift.sdc, worst ps scan_clk/ss 85, scan_clk/ff 76 (extracted parasitics)
   CHECK hold_table PASS 1.89 % of standard-cell area (2007 instances, 138.0 of 7322.7 um2, limit 8 %), staging bus 97, scan 771, table build/checks/hold_table.rst
   CHECK gray_skew PASS spread ps ts_gray/ss 138, ts_gray/ff 75, wr_ptr/ss 181, wr_ptr/ff 94, rd_ptr/ss 191, rd_ptr/ff 104 (extracted parasitics)
   CHECK unit_placement PASS least lane share 0.969, merge 10.9 um, drain 10.5 um, registers 8.9 um, timestamp 14.1 um
   CHECK slvt_share PASS 4.7 % SLVT (1853 of 39148, limit 32 %)
   CHECK outline PASS utilization 54.15 %, aspect 1.500, die 163.620 x 109.080 um = 17847.7 um2
   FLOORPLAN CHECK PASSED
   CHECK scan_shift PASS 8 chains of 1595 to 1596 flops shift 256 bits intact
   CHECK xprop PASS 0 unknown control outputs in 9021 samples over 4000 ns (76 bursts)

The first build's clock_tree line read ``sclk/ss 367/55 ... over the limit:
sclk/ss insertion``, and its floorplan check failed on chain 6 (run record
"Release 1.1", section First build).

Global routing of 1.1 ended with 2 gcell edges one track over their adjusted
capacity, on M2 and M4 at (86.6, 35.3) um in lane 2's column next to the
merge (first build: 7 edges in the drain's box in the pin channel of bank 2;
1.0: one edge). The flow went on to detailed routing, which finished with 0
violations, and the sign-off's routing and drc checks passed.

Not checked: the staging bus hold cells bank by bank beyond the walk above;
the cell-by-cell loss of the filter-to-tokenizer path; DRC beyond the windows
that the sign-off and its seeded draws judged (run record "Release 1.1").
