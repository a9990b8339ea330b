Release 1.5
===========

Release 1.5 adds the compact derivative ``ttu-compact``: the released function (rtl/, tb/ and
model/ with the patches of eco/, STATUS bit 8 included) at the standard grade's clocks, ports and
port budgets, in a slot of 154.71 x 103.14 um, 89.4% of the standard area (plan, section Compact
outline). ``make GRADE=compact`` builds it in ``build/compact/`` from the change's netlist, and
``signoff/ttu_compact.toml`` signs it off on the locked compact limits. The released layouts
``ttu-base``, ``ttu-eco`` and ``ttu-fast`` are rebuilt unchanged.

Commit: 00a1716 (00a1716c2a3bc2b8ccfe20d180f2d837d29c9e3f), in a fresh clone whose build folder
no earlier run had used, with an empty ``HOME``, at the default 8 threads. The steps ran in this
order from the clone's root; the compact release bars ran beside the report steps that follow
them.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` (synthesis of the base, of the change and of the
       fast grade, both standard layouts, the metal-only change, the fast and compact layouts,
       GDS and pictures, the four sign-offs, own checks on each)
     - 0
     - 9,288 s
   * - ``make compare-release RELEASE_BEFORE=<release 1.4 clean build>``
     - 0
     - 799 s
   * - comparison of the netlists and the change's lists with release 1.4's, and of the compact
       layout with the development layout
     - 0
     - 231 s
   * - ``signoff run signoff/ttu_compact.toml --release --out build/signoff-release-compact -j 8``
     - 1 (goals, the two 'tool:' items)
     - 1,937 s
   * - ``make GRADE=compact views``, ``views-check``, ``hold-table``, ``power-table``,
       ``clock-arrivals``, ``merge-loop``, ``sram-clocks``, ``exception-endpoints``, ``make
       worst-paths SIGNOFF_DIR=build/signoff/ttu-compact``
     - 0
     - 92 s, 35 s and 87 s for the rest
   * - ``make views``, ``make clock-arrivals``, ``make GRADE=fast views``, ``make GRADE=fast
       clock-arrivals``
     - 0
     - 93 s, 6 s, 97 s, 4 s
   * - ``make checks-bad``
     - 0
     - 105 s
   * - ``make GRADE=compact power-stopped``
     - 0
     - 589 s

Verdicts:

- ``make signoff``: ``ttu-base`` SIGNOFF PASS (28 checks passed), ``ttu-eco`` SIGNOFF PASS (30,
  frozen, goals and faults among them), ``ttu-fast`` SIGNOFF PASS (29), ``ttu-compact`` SIGNOFF
  OPEN (28 passed, open: goals on the two 'tool:' items ``width_um`` and ``height_um``, section
  Sign-off of the development layout). Every own check passed on every layout: 40 result lines,
  each PASS, and three floorplan checks passed. Excerpt: runs/excerpts/signoff_release_1_5.txt.
- ``make compare-release``: ``final.def`` and ``final.v`` of ``build/flow``, ``build/eco`` and
  ``build/fast/flow`` identical to release 1.4's clean build, and each GDS ``GDS SAME``.
  The base, change and fast netlists and the change's lists are the same bytes, and the compact
  ``final.def`` and ``final.v`` equal the development layout's, its GDS the same shapes.
- The generated documents of the run (clock arrival tables, the compact hold and power tables,
  runs/signoff.csv) equal the committed ones apart from the commit they name, and the compact
  rows of runs/signoff.csv lose the two figures ``width_um`` and ``height_um`` that a goal formula
  of the development configuration had recorded.
- ``signoff run signoff/ttu_compact.toml --release``: SIGNOFF FAIL, 29 checks passed (record 18
  of 18, faults 3 of 3), goals failed on ``width_um`` and ``height_um`` alone: the release bars
  admit no open item, so the 'tool:' rows that make the plain sign-off OPEN fail them here.
- ``make GRADE=compact views-check``: ``CHECK views PASS models within 5 ps of flat in 4 cases
  (largest -1.8 ps, setup of apb_prdata[7], ss_shift); 551 signal pins of the abstract on their
  edge, layer and region, M1 to M7 obstructed``.
- ``make GRADE=compact exception-endpoints``: 710 endpoints, as in the other layouts.
- ``make checks-bad``: 22 bad cases, each failing with its own message.
- ``make GRADE=compact power-stopped``: 31.733 mW over 16,716.08 to 17,307.9 ns, ``STRETCH
  PASS``, the same as the development run of section Power.
- CI (``bash .ci/run`` in a clean clone with an empty ``HOME``, commit 85e923a): exit 0 in 900 s,
  with the compact derivative and the fast grade placed and judged early beside the standard
  flow (``make -j3``, 4 threads each).

Trial at placement and global route
-----------------------------------

The released netlist went through the layout stages to global route in the compact outline, with
scan flops, clock gates, OCV and uncertainty in (``make GRADE=compact
build/compact/flow/13_global_route.odb``, 8 threads, each trial about 5 minutes). Every trial
was judged on the overflow of the global router (GRT-9010 and the congestion report), the
congestion picture, the density of each unit region (``scripts/region_density.py`` on
``10_detail_place.def``) and the worst slack of each clock, before any detailed routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Lanes 0 to 3, density
     - Overflow edges at global route
     - Wire at global route
     - Slack after repair at placement; at global route, sclk / fclk at SS
   * - 1
     - regions of the plan, target density 0.74
     - 0.740, 0.743, 0.761, 0.775
     - 7: 5 in lane 2 (x 83.8 to 87.2 um), 2 at bank 3's pin edge
     - 461.1 mm
     - +54.0 ps; +45.1 / +48.7 ps
   * - 2
     - register column 1.17 um narrower, meant for lanes 2 and 3 alike; a slip gave lane 2 only
       0.12 um of it
     - 0.74, 0.74, 0.76, 0.75
     - 3, all in lane 2 at x 83.8 um
     - 445.0 mm
     - +54.8 ps; +40.0 / +38.8 ps
   * - 3
     - trial 2 with the space under the merge given to lanes 1 and 2, and the area recovery
     - not measured
     - 18: 13 at SRAM pin edges, 3 in lane 2, 2 in the drain band
     - 443.1 mm
     - +74.5 ps; +45.8 / +23.0 ps
   * - 4
     - trial 2 with the area recovery alone
     - as trial 2
     - 7: 5 in lane 2, 2 at bank 3's pin edge
     - 444.5 mm
     - +54.8 ps; +54.5 / +46.3 ps
   * - 5
     - register column 2.05 um narrower, 1.35 um to lane 2 and 0.70 um to lane 3 (review CR1),
       target density 0.76, area recovery
     - 0.742, 0.741, 0.727, 0.756
     - 5, one track each: 2 in lane 2, 3 at SRAM pin edges and in the drain band below them
     - 446.0 mm
     - +73.8 ps; +44.2 / +36.1 ps

Release 1.4's standard layout ended global route with 3 edges, one track each (two at the SRAM
pins and one in lane 2 at x 88.9 um), 458.8 mm of wire and +2.1 ps of sclk setup at SS.

What the trials showed:

- The lane columns fill as the plan estimated (0.74 to 0.78). Lane 2 overflows first, at the
  same gcell column (x 83.8 um) in every trial. The nets there are lane 3's window head buses, the
  merge's slot select and the root nets of the sclk tree, which carry a double-spacing rule, on
  their way west to the merge from a root beside the sclk pin (x 75.4 um). Lane 1 carries lane 0's
  wires the same way and did not overflow at 0.74.
- Trial 2's widening was meant to give lanes 2 and 3 the width of lanes 0 and 1, but lane 2's east
  edge moved by 0.116 um only. The review (design review, CR1) found the slip, and trial 5 gives
  lane 2 1.35 um.
- The space under the merge (trial 3) lies south of the band where the edges are, and moving
  cells there moved the congestion to the SRAM pin edges, so it was taken back.
- The area recovery (trial 4 against trial 2) moved the overflow from 3 to 7 edges on the same
  placement, through the legalization after it, and saved 26.4 um2. It stays, since the 5-edge
  trial carries it and detailed routing cleared that.
- Trial 5 left 5 edges, two more than release 1.4, each one track over with free tracks beside
  it, and placed timing at +73.8 ps, well within 5% of each period. The lane 2 edges are down
  from 3 to 2 and the others sit at the SRAM pin edges and in the drain band below bank 3, where
  the released layouts had theirs. Detailed routing started from it: it ended with 0 violations
  in 46 s (``14_detail_route.log``, DRT-0199), and the ECO stage found nothing to mend (setup
  +36.8 ps, hold +9.1 ps, 0 router violations, 0 delay cells).

The congestion picture of trial 5 (``make GRADE=compact congestion-picture``) is
``doc/ttu_compact_congestion.png``, the placed picture ``doc/ttu_compact_placed.png``. Region
densities at 10_detail_place of trial 5:

.. code-block:: text

   region          area um2  cells um2  density
   lane[0]           1403.4     1041.2    0.742
   lane[0].head       132.5       51.1    0.386
   lane[1]           1403.4     1040.2    0.741
   lane[1].head       132.5       52.3    0.395
   u_merge            217.7      107.5    0.494
   lane[2].head       132.5       49.0    0.370
   lane[2]           1441.2     1048.0    0.727
   lane[3].head       132.5       52.9    0.400
   lane[3]           1409.1     1065.5    0.756
   u_packer           493.3      302.8    0.614
   u_drain           1310.6      918.0    0.700
   u_timestamp        667.1      152.9    0.229
   u_regs            1324.2      975.9    0.737

Area recovery
-------------

After the repair of the tree, cells with more than 60 ps of setup slack are sized down one step
at a time within their own Vt, and a step is taken back where the setup slack through the cell
falls under 60 ps, its hold slack under 10 ps or its output slew over 120 ps
(``flow/recover_area.tcl``). In trial 5 it took 1,407 steps down and 1,591 back, and saved
23.9 um2, with the worst slack of every scene where it was. The cell area by class
(``scripts/cell_area.py``, each layout against its own netlist):

.. code-block:: text

   Class                                   standard, ttu-eco      compact
                                            cells      um2      cells      um2
   Synthesized logic, as synthesized       31,432  5,663.41    31,275  5,660.79
   Scan swap of synthesized flops          12,761    930.28    12,761    930.28
   Resizing of synthesized cells              720     15.16       591     12.96
   Clock tree cells                         1,234    206.22     1,161    195.46
   Hold cells                               2,016    136.59     1,954    132.31
   Repair and port buffers                  3,915    305.35     4,112    304.53
   Scan cells added by the layout             322     29.38       324     29.23
   Tie cells                                  513     22.44       513     22.44
   Spare cells                                733     80.79       781     88.68
   Standard cells without taps             40,165  7,389.61    40,120  7,376.68
   Tap and end cells                        3,206     93.49     2,657     77.48
   Netlist cells not in the layout            866     75.45       926     79.32

The compact layout holds 7,376.7 um2, 100.3 um2 under the goal of 7,477 um2 and 26.1 um2 under the
aim of 7,402.8 um2, 12.9 um2 less than the standard layout although its spare plan is 7.9 um2
larger. The smaller outline takes 10.8 um2 off the clock trees (73 fewer buffers), 4.3 um2 off
the hold cells and 2.2 um2 off the resizing; the repair buffers are level (4,112 smaller buffers
against 3,915).

Sign-off of the development layout
----------------------------------

``make signoff-compact`` ran on the layout of trial 5 twice, the second time with
``SIGNOFF_FLAGS=--record`` to write the compact rows of runs/signoff.csv. Both ended with 28
checks passed and goals failed on two items, ``width_um`` and ``height_um``: the locked limits
bound the slot by those figures, and the sign-off measures the die as ``die_width_um`` (154.71
um) and ``die_height_um`` (103.14 um). A goal formula of the same name in the configuration
computed the figures (the record wrote ``width_um`` 154.71 and ``height_um`` 103.14) but the
locked goals still read "this run measured no figure width_um", and a copy of the formulas in a
file included ahead of the limits gave the same (``--only placement,goals``). The two items
stand as 'tool:' rows in tb/pending, which the locked row ``*`` admits (``signoff lock``: 0
pending rows not on the locked list), so the verdict is SIGNOFF OPEN, and the own outline check
holds the die to 154.72 x 103.15 um in their place (it fails on a slot of 154.69 x 103.12 um,
``make GRADE=compact check-outline-slot-bad``). Every own check passed on the compact layout in the first run. The second gave the same lines,
except that its hold-table log was garbled by a ``make hold-table`` that wrote the same log at
the same moment; the clean release run repeats the check.

.. code-block:: text

   CHECK clock_tree PASS insertion/skew ps sclk/ss 325/70, sclk/ff 189/40, fclk/ss 305/28, fclk/ff 186/18, tclk/ss 142/2, tclk/ff 86/2, pclk/ss 217/5, pclk/ff 129/5 (extracted parasitics)
   CHECK clock_slew PASS func: limits * 60 ps, worst ps sclk/ss 55, sclk/ff 38, fclk/ss 54, fclk/ff 51, tclk/ss 27, tclk/ff 16, pclk/ss 47, pclk/ff 31 (extracted parasitics); shift: limits * 60 ps, worst ps scan_clk/ss 55, scan_clk/ff 51 (extracted parasitics)
   CHECK hold_table PASS 1.85 % of standard-cell area (1992 instances, 134.5 of 7288.0 um2, limit 8 %), staging bus 17, scan 730, 781 spare cells apart
   CHECK gray_skew PASS spread ps ts_gray/ss 143, ts_gray/ff 76, wr_ptr/ss 176, wr_ptr/ff 101, rd_ptr/ss 253, rd_ptr/ff 125 (extracted parasitics)
   CHECK unit_placement PASS least lane share 0.973, merge 11.5 um, drain 12.9 um, registers 7.3 um, timestamp 16.2 um, 781 spares apart
   CHECK spares PASS 781 of 781 planned spares in 41 groups, 88.7 um2, 781 unused, 0 used, dont_touch not in a DEF
   CHECK slvt_share PASS 3.5 % SLVT (1360 of 39339, limit 32 %)
   CHECK outline PASS utilization 60.88 %, aspect 1.500, die 154.710 x 103.140 um = 15956.8 um2, slot 154.72 x 103.15 um
   FLOORPLAN CHECK PASSED
   CHECK scan_shift PASS 8 chains of 1600 to 1601 flops shift 256 bits intact, 41 spare flops shift on the chains
   CHECK xprop PASS 0 unknown control outputs in 9021 samples over 4000 ns (76 bursts)

The scan-shift line now counts the spare flops that the layout has on its chains; on the
standard layouts, whose spare flops are off the chains, it still counts those that hold their
tie.

The compact derivative against the standard grade
-------------------------------------------------

Figures of the compact layout from its sign-off and own checks; the standard grade's are those of
its changed layout ``ttu-eco`` in the second clean run of release 1.4, which rebuilt release
1.3.1's layout byte for byte. Worst paths come from ``make worst-paths`` on each sign-off folder,
the merge loop from ``make merge-loop`` on the routed layout and its sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard (``ttu-eco``)
     - Compact (``ttu-compact``)
   * - Die
     - 163.62 x 109.08 um, 17,847.7 um2
     - 154.71 x 103.14 um, 15,956.8 um2 (89.4%)
   * - Core
     - 157.14 x 104.76 um (2,910 sites, 388 rows)
     - 148.23 x 98.82 um (2,745 sites, 366 rows)
   * - Utilization at floorplan; after layout (sign-off)
     - 54%; 59.1%
     - 60.88%; 66.2%
   * - Cell area (sign-off)
     - 7,389.6 um2
     - 7,376.7 um2 (by class: section Area recovery)
   * - Signal wire (sign-off)
     - 367.2 mm (363.7 mm of the base and 3.6 mm of the change)
     - 351.7 mm (-4.2%)
   * - Overflow at global route
     - 3 edges, one track each (2 at the SRAM pins, 1 in lane 2)
     - 5 edges, one track each (2 in lane 2, 3 at and below the SRAM pins); detailed routing 0
       violations
   * - Worst setup at SS, sclk
     - +85.1 ps, lane 0's filter into its tokenizer
     - +70.8 ps, lane 2's filter into its tokenizer
   * - Worst setup at SS, fclk
     - +60.7 ps, ``axi_wready`` into ``u_drain.bursts_due[0]``
     - +41.7 ps, ``axi_bvalid`` into ``u_drain.write_offset[10]``
   * - Worst hold at FF, sclk / fclk / pclk / tclk
     - +8.7 / +11.0 / +10.3 / +15.1 ps
     - +9.6 / +9.1 / +9.9 / +15.9 ps
   * - Merge loop at SS
     - +105.9 ps
     - +89.7 ps (``lane[1].u_window.head_time[13]`` to ``lane[0].u_window.head_more``)
   * - Hold cells (own check hold_table)
     - 2,076, 1.92% of the cell area, 195 on the staging bus
     - 1,992, 1.85%, 17 on the staging bus
   * - Insertion / skew at SS, sclk
     - 317 / 46 ps
     - 325 / 70 ps
   * - Insertion / skew at SS, fclk
     - 304 / 79 ps
     - 305 / 28 ps
   * - Clock-path transition, worst
     - 52 ps
     - 55 ps
   * - Workload power at TT
     - 43.41 mW
     - 43.31 mW
   * - Static drop, worst rail
     - 0.90%, 6.33 mV
     - 0.96%, 6.73 mV
   * - SLVT share
     - 4.0%
     - 3.5%

Notes on the differences:

- The wire is 15.5 mm (4.2%) shorter. The edges are 5.5% shorter; how much of the difference the
  denser lanes take back was not traced.
- sclk setup lost 14 ps on the filter-to-tokenizer path, whose cells now sit at 0.73 to 0.76
  density. The worst fclk path moved from ``axi_wready`` to ``axi_bvalid`` into the drain's write
  offset and lost 19 ps. The mean fclk arrival that the port budget counts from is the same (267
  against 268 ps at SS, section Clocks of the integration notes), and the path itself was not
  traced further. Both keep more than 40 ps.
- The merge loop lost 16 ps to the denser lanes and heads, and keeps 89.7 ps.
- fclk skew fell from 79 to 28 ps with the read gates on the drain's FIFO-gate net, and the
  staging bus from 195 to 17 hold cells with the buffer behind the staging gate, as in the fast
  grade. sclk skew rose from 46 to 70 ps, because the write clocks that the staging buffer sets
  ahead are the earliest sclk sinks (``u_buffer.g_bank[1].g_half[1].u_sram.u_macro/wclk``) and
  lane 3's filter flops the latest at 324.7 ps. It meets the limit of 80 ps and misses the aim
  of 60 ps.
- The static drop rose by 0.40 mV, with about the same current in a grid of 89% of the area,
  near the plan's estimate of about 7 mV.

Power
-----

The power table by unit and kind (``make GRADE=compact power-table``, doc/power_table_compact.rst)
beside the standard grade's (doc/power_table.rst, release 1.3.1's changed layout, which 1.4 and
1.5 rebuild), in mW at TT on the workload run:

.. code-block:: text

   Unit          standard  compact  difference
   lane[0]          1.439    1.433      -0.006
   lane[1]          1.394    1.389      -0.005
   lane[2]          1.211    1.193      -0.018
   lane[3]          1.046    1.078      +0.032
   merge            0.447    0.465      +0.018
   packer           1.397    1.346      -0.051
   buffer           0.354    0.344      -0.010
   drain            1.777    1.824      +0.047
   registers        0.227    0.236      +0.009
   timestamp        0.298    0.304      +0.006
   clock tree       3.383    3.256      -0.127
   top              0.043    0.044      +0.001
   spare cells      0.044    0.045      +0.001
   SRAM macros     30.353   30.349      -0.004
   total           43.413   43.306      -0.107

   Kind                        standard  compact
   SRAM clock pins                5.227    5.227
   SRAM fixed part               25.126   25.122
   clock buffers and gates        3.451    3.325
   flops                          6.730    6.700
   logic                          2.878    2.932

No unit and no kind differs by more than 0.5 mW. The largest difference is the clock tree,
0.127 mW less, with 73 fewer buffers over a smaller core. The workload power is 43.31 mW against
the goal of 55 mW, 0.11 mW under the standard grade's.

With the trace stopped and both clocks running (``make GRADE=compact power-stopped``, window
16,716.08 to 17,307.9 ns, the same as the standard grade's, ``STRETCH PASS``), the compact layout
takes 31.73 mW, 25.05 mW of it in the SRAMs (24.0 mW fixed by the limits) and 2.47 mW of clock
power, against 31.85 mW for the standard grade's changed layout.

DRC windows
-----------

The drc check judges 36 windows of the die's 176 (16 columns by 11 rows of about 9.7 by 9.4 um)
in each run, drawn by its seed. Beside the layout runs, seeds ran on the compact layout in a
separate clone holding copies of its final DEF, netlist and GDS (the GDS identical to the release
build's, ``scripts/gds_same.py``), each as ``signoff run signoff/ttu_compact.toml --only drc --seed
N -j 2``, two or three at a time, on the cores that the layout runs left, 20 to 32 minutes each.
Seeds 1 to 17 and 25 ended PASS with 0 judged markers, as did the draws of the development
sign-off and of the release run. Together they judged 155 of the 176 windows
(``scripts/drc_windows.py --die 154.71 103.14 --grid 16 11 --unjudged``). The 21 never drawn,
with their placed cells (``--cells`` on the compact ``final.def``; column, row, row 0 at the
bottom, rows 7 to 10 holding the SRAM row):

.. code-block:: text

   window  cells      window  cells      window  cells
   13,3      291      0,8         0      3,10       42
   4,5       158      2,8        40      4,10       31
   0,6        25      3,8        35      6,10       80
   1,6        11      7,8         0      7,10        0
   3,6         5      10,8        0      8,10        0
   0,7         0      0,9         0      10,10       0
   1,7       132      5,9         0
   10,7        1

Eleven of them hold no cell or one (over the SRAMs, whose cells have no layout in the kit, and
the empty space west of bank 0), and the draw favours windows with many cells, as on the fast
layout: over the 18 seeds, windows of 300 cells or more were drawn 1 to 11 times each, windows
of under 10 cells 0 to 2 times. Two dense windows (13,3 with 291 cells and 4,5 with 158) were
not drawn either.

What each step gained
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Gain
   * - Outline 154.71 x 103.14 um, bank pairs back to back (DR15, DR17)
     - the row fits with 37.2 um beside it; 60.88% at floorplan; floorplan check PASS
   * - Scaled pins and regions (trial 1)
     - every lane column at 0.74 to 0.78 as estimated; placed +54.0 ps; 7 overflow edges
   * - Register column narrower, lanes wider (trials 2 and 5, review CR1)
     - lane 2 from 0.76 to 0.73; edges in lane 2 from 5 to 2
   * - Placement target 0.76 (trial 5)
     - the placer no longer raises the target for lane 3 by itself
   * - Space under the merge to lanes 1 and 2 (trial 3)
     - none: 18 edges at the SRAM pins; taken back
   * - Area recovery after the tree repair
     - 23.9 um2 in trial 5, every slack kept; with it the cell area ends at 7,376.7 um2, 26.1 um2
       under the aim
   * - Fast grade's clock trees and spares
     - fclk skew 28 ps (79 in the standard grade), 17 staging hold cells (195), spare flops on the
       chains, 96 AND4
   * - Detailed routing and ECO
     - the 5 edges cleared with 0 violations; the ECO added nothing; setup +41.7 ps, hold
       +9.1 ps at sign-off
