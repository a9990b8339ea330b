Release 1.4
===========

Release 1.4 adds the fast speed grade ``ttu-fast``, the released function at sclk 0.832 ns and
fclk 0.802 ns on the standard grade's outline and pins (plan, section Fast speed grade). The
standard grade's layouts ``ttu-base`` and ``ttu-eco`` are rebuilt unchanged.

Commit: 5414f4c (5414f4c9a875fb3b66e846782f22d17a1976c884). The release commit ran twice, each
time in a fresh clone with an empty ``build/`` and an empty ``HOME``, at the default 8 threads.
In the first clean run the changed layout's sign-off ended SIGNOFF ERROR on a folder left by an
earlier attempt (below). The second clean run, in a new clone whose build folder no earlier run
had used, ended SIGNOFF PASS for all three layouts in one ``make signoff`` and repeated every
other release step with the same results (section Second clean run). The steps of the first
clean run ran in this order, each from the clone's root; the fast grade's release bars ran
beside the report steps that follow them.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` (synthesis of the base, of the change and of the
       fast grade, both standard layouts, the metal-only change, the fast layout, GDS and
       pictures, the three sign-offs, own checks on each)
     - 2 (the changed layout's sign-off, see below)
     - 4,603 s
   * - comparison of the built netlists, DEFs and lists with release 1.3.1's, and of the fast
       layout with the development layout
     - 0
     - 1 s
   * - ``signoff run signoff/ttu.toml`` again, after the folder ``build/signoff/ttu-eco`` was
       moved aside, and ``make checks-eco``
     - 1 (record only), 0
     - 1,868 s, 139 s
   * - ``signoff run signoff/ttu.toml --record``, ``make checks-eco``, ``make checks-bad``
     - 0, 0, 0
     - 1,811 s, 122 s, 69 s
   * - ``signoff run signoff/ttu_fast.toml --release --out build/signoff-release-fast -j 8``
     - 0
     - 2,432 s
   * - ``make GRADE=fast views``, ``views-check``, ``hold-table``, ``exception-endpoints``,
       ``power-table``, ``merge-loop``, ``path-classes``, ``sram-clocks``, ``make worst-paths
       SIGNOFF_DIR=build/signoff/ttu-fast``
     - 0
     - 90 s, 34 s, 15 s, 26 s and 48 s for the rest
   * - ``make checks-bad``, ``make place-equiv`` (first pass, before the changed layout's
       sign-off folder existed)
     - 2, 0
     - 90 s, 20 s
   * - ``make GRADE=fast power-stopped``
     - 0
     - 494 s

Verdicts
--------

- ``make signoff``: base ``ttu-base`` SIGNOFF PASS, 28 checks passed, not applicable: frozen,
  antenna, rebuilt, levels, faults, record. Fast grade ``ttu-fast`` SIGNOFF PASS, 29 checks
  passed (goals 4 of 4, faults 3 of 3), not applicable: frozen, antenna, rebuilt, levels, record
  (its first figures, written to runs/signoff.csv). Every own check PASS on both (lines in
  runs/excerpts/own_checks_release_1_4.txt, verdicts in signoff_release_1_4_base.txt and
  signoff_release_1_4_fast.txt).
- The changed layout ``ttu-eco`` ended SIGNOFF ERROR in that pass (``build/signoff/ttu-eco holds
  files that signoff did not write``). The folder held tracebacks and a report of a sign-off of
  an earlier release attempt, killed at 15:41 while this clone's build folder was being made
  anew under the same path; the run empties only folders that it wrote itself. Its own checks
  then ran on placement estimates and failed clock_tree and clock_slew. The folder was moved
  aside and the sign-off run again at the same commit: 30 checks passed (frozen, goals and
  faults among them), record FAIL only, because the errored pass had rewritten the layout's
  rows of runs/signoff.csv without 5 of its figures; every own check of the changed layout PASS
  on that run's parasitics (clock_tree fclk 304/79 ps, eco_change 205 nets and 54 spares,
  eco_paths setup 686.1 ps and hold 18.9 ps). With ``--record`` it then ran once more: SIGNOFF PASS, 30 checks passed, not applicable: antenna, rebuilt, levels, record, and every own check of the changed layout PASS on its parasitics (runs/excerpts/signoff_release_1_4_eco.txt and own_checks_release_1_4_eco.txt). Its layout was the same throughout, the one built by the clean ``make signoff``.
- Comparison: the base netlist, the change's netlist, ``final.def`` and ``final.v`` of both
  standard layouts, and the change's spares and nets are byte-identical to release 1.3.1's. The
  fast layout's ``final.def`` and ``final.v`` equal the development layout's (run 8, commit
  a6b5e18); their GDS files differ as bytes and hold the same shapes.
- ``signoff run signoff/ttu_fast.toml --release``: SIGNOFF PASS, 30 checks passed under the release bars (goals 4 of 4, faults 3 of 3), the record check 18 of 18 against runs/signoff.csv. Its drc draw judged the same 38 windows as the sign-off's. Lines in runs/excerpts/signoff_release_1_4_fast_bars.txt.
- ``make views-check GRADE=fast``: CHECK views PASS, models within 5 ps of flat timing in all
  four corner and mode cases (largest -1.6 ps, setup of ``apb_prdata[9]`` in shift at SS), 551
  signal pins on their edge, layer and region. The setup of ``sclk_rst_n`` in func mode is not
  judged, as in the standard grade.
- ``make exception-endpoints GRADE=fast``: 5, 12, 12, 49, 234, 66, 231 and 101 endpoints, 710 in
  all, the counts of the plan's exception table.
- ``make checks-bad``: in the first pass every case failed with its own message but
  ``eco-paths``, whose bad case times the changed layout on its sign-off's parasitics, which
  did not exist yet. Run again once it existed: exit 0, every one of the 22 cases failed with its own message, the two new ones among them (``check-floorplan fails on spare flops off the chains``, ``check-scan-shift fails on spare flops off the chains``).
- ``make GRADE=fast power-stopped``: 36.03 mW over 14,915.048 to 15,517.9 ns of the fast grade's workload run, the stretch with the trace stopped and both clocks running, 28.25 mW of it in the SRAMs (27.2 mW fixed by the limits) and 3.02 mW of clock power; the observer found the same window as ``signoff/ttu_fast_stopped.toml`` holds (``STRETCH PASS``). The standard grade's changed layout takes 31.85 mW with the trace stopped (release 1.3.1).

Second clean run
----------------

Commit 5414f4c again, in a new clone under a path that no earlier run had used, with its
``build/`` linked to a new, empty folder and an empty ``HOME``, at the default 8 threads. The
steps ran in the order of the first clean run, without the reruns of the changed layout; the
fast grade's release bars ran beside the report steps. Lines in
runs/excerpts/signoff_release_1_4_second_run.txt.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 0
     - 6,376 s
   * - comparison with release 1.3.1's clean build and with the fast development layout
     - 0
     - 1 s
   * - ``signoff run signoff/ttu_fast.toml --release --out build/signoff-release-fast -j 8``
     - 0
     - 2,147 s
   * - ``make GRADE=fast views``, ``views-check``, ``hold-table``, ``exception-endpoints``,
       ``power-table``, ``merge-loop``, ``path-classes``, ``sram-clocks``, ``make worst-paths
       SIGNOFF_DIR=build/signoff/ttu-fast``
     - 0
     - 95 s, 43 s, 15 s, 30 s and 60 s for the rest
   * - ``make checks-bad``, ``make place-equiv``
     - 0, 0
     - 103 s, 19 s
   * - ``make GRADE=fast power-stopped``
     - 0
     - 652 s

- ``make signoff``: ``ttu-base`` SIGNOFF PASS, 28 checks passed (goals 3 of 3); ``ttu-eco``
  SIGNOFF PASS, 30 checks passed (frozen, goals 10 of 10, faults 3 of 3); ``ttu-fast`` SIGNOFF
  PASS, 29 checks passed (goals 4 of 4, faults 3 of 3). Every own check passed on each layout,
  32 result lines in all: on the base clock tree, clock slew, hold table, Gray skew, unit
  placement, spares, SLVT share, outline, floorplan, scan shift and xprop; on the changed layout
  clock tree, clock slew, hold table, Gray skew, unit placement, spares, SLVT share and scan
  shift, with eco_change (205 nets, 54 spares, 1 other cell) and eco_paths (setup 686.1 ps, hold
  18.9 ps); on the fast grade the base's eleven, with clock tree sclk 326/50 and fclk 295/17 ps
  at SS, hold fixes 1.88% with 47 on the staging bus, and chains of 1,600 to 1,601 with the
  spare flops on them.
- The runs/signoff.csv written by the three ``--record`` runs equals the committed file byte for
  byte, and so do the generated doc/ files (hold and power tables, layout pictures of both grades).
- Comparison: the base netlist, the change's netlist, ``final.def`` and ``final.v`` of both
  standard layouts and the change's spares and nets are byte-identical to release 1.3.1's; the
  fast layout's ``final.def`` and ``final.v`` equal the development layout's, as in the first run.
- ``signoff run signoff/ttu_fast.toml --release``: SIGNOFF PASS, 30 checks passed, record 18 of 18.
- ``make views-check GRADE=fast``: CHECK views PASS, largest -1.6 ps (setup of ``apb_prdata[9]``,
  shift at SS), as in the first run. ``make exception-endpoints GRADE=fast``: 710 endpoints, the
  plan's table. ``make checks-bad``: exit 0, 22 cases, each failed with its own message.
  ``make place-equiv``: EQUIVALENT. The worst-path and merge-loop reports equal the first run's.
- ``make GRADE=fast power-stopped``: 36.034 mW over 14,915.048 to 15,517.9 ns, ``STRETCH PASS``.

The standard grade against release 1.3.1
----------------------------------------

The base netlist (``build/synth/ttu.v``), the change's netlist (``build/synth_lost/ttu.v``), the
``final.def`` and ``final.v`` of the base and of the changed layout, and the change's lists of
spares and nets are byte-identical to those of the release 1.3.1 run
(``cmp`` against its clean build). Both grades now read the same constraint file, whose
periods, crossing bound and port budgets come from ``constraints/grade_standard.sdc`` for this
grade, and the layout scripts changed only behind settings that the standard grade leaves at
their old values, so nothing in its layouts moved.

The fast grade against the standard grade
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ttu-fast``
     - ``ttu-eco`` (1.3.1, rebuilt)
   * - sclk, fclk
     - 0.832 ns, 0.802 ns
     - 0.943 ns, 0.909 ns
   * - Setup slack at SS
     - +13.0 ps (fclk), sclk +55.6 ps
     - +60.7 ps (fclk), sclk +85.1 ps
   * - Hold slack
     - +6.6 ps (shift, FF)
     - +8.7 ps (FF)
   * - Workload power at TT
     - 48.86 mW
     - 43.41 mW
   * - Static drop, worst rail
     - 1.06% (7.4 mV)
     - 0.90% (6.3 mV)
   * - Synthesized cells
     - 32,233
     - 32,203
   * - Cell area
     - 7,445.1 um2
     - 7,389.6 um2
   * - Routed wire
     - 361.7 mm
     - 367.2 mm
   * - SLVT share
     - 5.3% (2,081 of 39,624)
     - 4.0%
   * - Insertion / skew at SS, sclk
     - 326 / 50 ps
     - 317 / 46 ps
   * - Insertion / skew at SS, fclk
     - 295 / 17 ps
     - 304 / 79 ps
   * - Worst clock-path transition
     - 56 ps
     - 52 ps
   * - Hold-fix instances
     - 1.88% (2,064), 47 on the staging bus
     - 1.92% (2,076), 195 on the staging bus
   * - Spares
     - 781 cells in 41 groups, spare flops on the chains
     - 733 cells in 41 groups, 54 used by the change
   * - Scan chains
     - 8 of 1,600 to 1,601 flops
     - 8 of 1,595 to 1,596 flops
   * - Gray bus spread at SS
     - 256 ps against 832
     - 210 ps against 943
   * - Outline
     - 163.62 x 109.08 um
     - the same

Worst paths and the merge loop
------------------------------

Worst setup paths at SS of the fast grade (``make worst-paths SIGNOFF_DIR=build/signoff/ttu-fast``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ps)
     - Path
   * - sclk
     - +55.6
     - ``lane[1].u_filter.kept_event[33]`` to ``lane[1].u_tokenizer.t2_step_fits``
   * - sclk
     - +65.1
     - ``lane[2].u_filter.kept_event[21]`` to ``lane[2].u_tokenizer.t2_step_fits``
   * - sclk
     - +65.8
     - ``u_timestamp.gray_bit[34].u_sync.q`` to ``u_timestamp.time_request``
   * - sclk
     - +66.1
     - ``lane[3].u_window.head_time[16]`` to ``lane[1].u_window.head_more`` (merge loop)
   * - fclk
     - +13.0
     - ``axi_bvalid`` to ``u_drain.outstanding[2]``
   * - fclk
     - +15.6
     - ``axi_bresp[0]`` to ``u_drain.write_offset[24]``
   * - fclk
     - +16.5
     - ``axi_wready`` to ``u_drain.drain_ready[8]``

Hold is +6.6 ps at FF in shift mode, the worst of every scene.

The merge loop keeps +62.9 ps at SS (``make merge-loop GRADE=fast``, sign-off parasitics), against
+105.9 ps at 0.943 ns in 1.3.1. On the routed layout the plan's path classes read
(``make path-classes GRADE=fast``, the AXI class on the bare clock, so its sign-off figure is
the fclk row above):

- merge loop +62.9 ps (``lane[3].u_window.head_time[16]`` to ``lane[1].u_window.head_more``)
- a lane's filter into its tokenizer +55.1 ps
- merge busy counter into the buffer's statistics +189.3 ps
- Gray synchronizer into the TIME request +61.8 ps
- time base counter +127.7 ps
- AXI inputs into the drain: +13.0 ps in sign-off (the worst fclk path above)

What each closure step gained
-----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Gain
     - Run
   * - Synthesis at the fast periods
     - every path class positive at placement (merge loop +51.8, filter +57.7, AXI +59.8 ps,
       ideal clocks), where the released netlist timed at the fast periods missed by 5 to 46 ps
     - trial at placement, run record "Fast speed grade"
   * - Read gates on the net of the drain's FIFO gates
     - fclk skew 79 to 17 ps in the own check
     - run 3 against 1.3.1
   * - ECO guard by the delay cell's own SS delay, Vt swap for hold below zero
     - fclk setup -21.7 to +20.8 ps in sign-off
     - run 3 against run 5
   * - Buffer behind the staging gate
     - staging bus 177 to 47 hold cells, insertion and skew unchanged
     - run 5 against runs 6 and 8
   * - Port nets dont_touch
     - the port buffer of ``axi_bresp[0]`` kept (electrical PASS), no delay cell on a port trunk
     - run 7 against run 8
   * - Vt choice
     - SLVT 5.3% of instances, chosen by synthesis and repair, 0.01 mW more leakage than 1.3.1
     - run 8

Power by kind
-------------

``make power-table GRADE=fast`` (``doc/power_table_fast.rst``) against ``doc/power_table.rst``
of the standard grade, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Fast
     - Standard
     - Difference
   * - SRAM fixed part
     - 28.337
     - 25.126
     - +3.211
   * - SRAM clock pins
     - 5.814
     - 5.227
     - +0.587
   * - Flops
     - 7.552
     - 6.730
     - +0.822
   * - Clock buffers and gates
     - 3.950
     - 3.451
     - +0.499
   * - Logic
     - 3.204
     - 2.878
     - +0.326
   * - Total
     - 48.857
     - 43.413
     - +5.444

Leakage is 1.101 mW against 1.092 mW: 5.3% SLVT adds 0.009 mW. The total is 6.1 mW under the
55 mW goal, and 0.2 mW under the plan's estimate of 49.1 mW.

The differences over 0.5 mW:

- SRAM fixed part, +3.21 mW: the limits take each SRAM at 3.4 mW instead of 3.0 (+3.2 mW);
  the macros' own signal-pin power adds 0.01 mW.
- SRAM clock pins, +0.59 mW: the same toggles per cycle at 1.13 times the rate.
- Flops, +0.82 mW: 1.13 times the clock on the same registers (6.730 x 1.13 = 7.60 mW), a
  little less because the workload run at the fast periods takes 15,517.9 ns of the same
  cycles.
- Clock buffers and gates, +0.499 mW, just under 0.5 mW: the clock rate, with the staging
  buffer and the read gates' new tap.

DRC windows
-----------

The drc check judges 38 windows of 10 um a run, drawn by its seed. The seeds ran on the
development layout of commit a6b5e18, whose ``final.def`` and ``final.v`` equal both clean
release runs' byte for byte. Its GDS holds the same shapes as the second clean run's:
``$PYTHON_EXE scripts/gds_same.py`` printed ``GDS SAME``, 0 polygons in the XOR on every layer;
on the fast layout against the standard base layout, its bad case, it printed ``GDS
DIFFERENT`` and exited 1. Each seed ran ``signoff run signoff/ttu_fast.toml --only drc --seed N
-j 2`` with its own ``--out``, from 19 to 34 minutes, up to seven side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Stock markers (not judged)
   * - sign-off draws (development run, both clean release runs, both release bars)
     - PASS, 0 judged
     - as in each run's report
   * - seed 1
     - PASS, 0 judged
     - 29,600
   * - seed 2
     - PASS, 0 judged
     - 30,686
   * - seed 3
     - PASS, 0 judged
     - 29,472
   * - seed 4
     - PASS, 0 judged
     - 30,424
   * - seed 5
     - PASS, 0 judged
     - 32,555
   * - seed 6
     - PASS, 0 judged
     - 29,450
   * - seed 7
     - PASS, 0 judged
     - 32,404
   * - seed 8
     - PASS, 0 judged
     - 31,472
   * - seed 9
     - PASS, 0 judged
     - 29,792
   * - seed 10
     - PASS, 0 judged
     - 32,991
   * - seed 11
     - PASS, 0 judged
     - 32,634
   * - seed 12
     - PASS, 0 judged
     - 30,145
   * - seed 13
     - PASS, 0 judged
     - 31,370
   * - seed 14
     - PASS, 0 judged
     - 29,730
   * - seed 15
     - PASS, 0 judged
     - 30,120
   * - seed 16
     - PASS, 0 judged
     - 30,415
   * - seed 17
     - PASS, 0 judged
     - 31,142
   * - seed 18
     - PASS, 0 judged
     - 30,357
   * - seed 19
     - PASS, 0 judged
     - 29,850
   * - seed 20
     - PASS, 0 judged
     - 32,152
   * - seed 21
     - PASS, 0 judged
     - 30,561
   * - seed 22
     - PASS, 0 judged
     - 32,221
   * - seed 23
     - PASS, 0 judged
     - 29,976
   * - seed 24
     - PASS, 0 judged
     - 31,378
   * - seed 25
     - PASS, 0 judged
     - 32,833
   * - seed 26
     - PASS, 0 judged
     - 30,681
   * - seed 27
     - PASS, 0 judged
     - 30,373
   * - seed 31
     - PASS, 0 judged
     - 32,393
   * - seed 32
     - PASS, 0 judged
     - 30,849
   * - seed 33
     - PASS, 0 judged
     - 30,093
   * - seed 34
     - PASS, 0 judged
     - 32,337
   * - seed 41
     - PASS, 0 judged
     - 31,526
   * - seed 43
     - PASS, 0 judged
     - 30,261
   * - seed 44
     - PASS, 0 judged
     - 29,959
   * - seed 45
     - PASS, 0 judged
     - 31,119
   * - seed 46
     - PASS, 0 judged
     - 31,116
   * - seed 51
     - PASS, 0 judged
     - 29,050
   * - seed 52
     - PASS, 0 judged
     - 29,156
   * - seed 53
     - PASS, 0 judged
     - 30,730
   * - seed 54
     - PASS, 0 judged
     - 31,336
   * - seed 59
     - PASS, 0 judged
     - 31,958
   * - seed 60
     - PASS, 0 judged
     - 31,821
   * - seed 61
     - PASS, 0 judged
     - 31,453
   * - seed 62
     - PASS, 0 judged
     - 30,871
   * - seed 67
     - PASS, 0 judged
     - 32,441
   * - seed 68
     - PASS, 0 judged
     - 30,877
   * - seed 69
     - PASS, 0 judged
     - 31,624
   * - seed 70
     - PASS, 0 judged
     - 30,561
   * - seed 71
     - PASS, 0 judged
     - 30,888
   * - seed 72
     - PASS, 0 judged
     - 31,555
   * - seed 73
     - PASS, 0 judged
     - 31,209
   * - seed 74
     - PASS, 0 judged
     - 29,542
   * - seed 75
     - PASS, 0 judged
     - 30,564

The sign-off draws and 53 seeds (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 31, 32, 33, 34, 41, 43, 44, 45, 46, 51, 52, 53, 54, 59, 60, 61, 62, 67, 68, 69, 70, 71, 72, 73, 74, 75), every one PASS with 0 judged markers, judged
181 of the 187 windows (``scripts/drc_windows.py --die 163.62 109.08 --grid 17 11 --unjudged``
on their drc folders). The other 6 were never drawn: 0,7; 11,7; 0,8; 0,9; 2,9; 4,10
(column, row; column 0 at the die's left edge, row 0 at its bottom).

Why they are unjudged: the draw is not uniform. Times each window was drawn in the 53 seeds
(``scripts/drc_windows.py --die 163.62 109.08 --grid 17 11 --counts --cells final.def`` on the
53 seed folders, whose CELLS lines count each window's placed cells; rows 7 to 10 hold the SRAM
row):

.. code-block:: text

   row    0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
    10    1   8   1   3   0   2   6   3   1   4   9   6   3   7   2  18   7
     9    0  12   0   4   1   1   5   7   1   5  13   4   2   6   3  17   6
     8    0   7   1   2   5   4  11   8   2   7   8   2   2  11   6  20   8
     7    0  10   1   3   2   3   7   3   3  11  14   0   2  12   3  13   9
     6    2   2   1   2   5  16  11  21  16  26  22  26  18  17  22  20  11
     5    5   7   7   5  11  15  14  13  15  21  21  17  15  16  15   8  13
     4    7  12  16  13  17  14  19  16  10  18  19  17  14  19  16  15  11
     3   10  15  16  12  17  17  19   8  21  17  15  16  18  10  18  12  15
     2   11  22  15  10  20  21  14   6   7  14  19  15  18  18  14  20  10
     1   15  12  11  23  14  20  15   4  10  22  11  18  13  15  11  13  13
     0    8  11  18  16  13  10   8   1  14  14  11  12  15  10  13   7   6

Windows with 100 or more placed cells were drawn 4 to 26 times each; windows with fewer than 10 cells,
over the SRAM macros, between them and at the die's left edge beside bank 0, 0 to 5 times. The
6 unjudged windows are of that kind. A uniform draw of 38 of 187 windows would leave a given
window undrawn after 53 runs with a chance of 0.001%. At the rate of the sparse windows
that were drawn, about one draw in 34 runs each, drawing the last 6 would take of the order of a hundred more
runs of about 25 minutes; the seeds were stopped so that the session could end with this record
written.
