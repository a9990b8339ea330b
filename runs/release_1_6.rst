Release 1.6
===========

Release 1.6 mends the reset pins in test mode. With ``scan_mode`` = 1 every reset synchronizer
held its output at 1 (``rst_n_out = scan_mode | stage2``), so in the capture state
(``scan_mode`` = 1, ``scan_en`` = 0) the three reset pins did nothing, against the interface
specification, section Clocks and modes. Every synchronous reset term behind the synchronizers,
and every clock-gate enable that a reset qualifies, could not be driven by a test pattern either.
The mend passes the pin straight through while ``scan_mode`` is 1 (``rst_n_out = scan_mode ?
rst_n_in : stage2``, ``eco/testmode_reset_rtl.patch``). Func mode and the shift constraints,
which hold the three pins at 1, do not change.

The base keeps release 1.2's function. The layout with the change (``ttu-eco``), the fast grade
and the compact derivative take the mend as metal-only changes on their released layouts.

Test
----

``capture_reset`` (``eco/testmode_reset_tb.patch``, written from the specification apart from the
RTL) enters the capture state, writes CTRL and WAVE_MASK0 on ``scan_clk``, then holds each reset
pin low for 3 or 4 ``scan_clk`` edges: ``apb_pready`` must be 0 at each edge of the pclk pulse and
CTRL and WAVE_MASK0 read their reset values after it, ``axi_awvalid``, ``axi_wvalid`` and
``axi_bready`` must be 0 at each edge of the fclk pulse (a W beat is held before it), RESTARTED
and TRACE_WORDS show each sclk and fclk reset, and a trace on ``scan_clk`` then passes the bench's
own checks. The bench's traffic and memory slave follow ``scan_clk`` in the scan phase, and its
check that PREADY stays low for the first edge after a pclk reset applies in func mode only,
since in the capture state the pin reaches PREADY directly.

.. list-table::
   :header-rows: 1

   * - Sources
     - Run
     - Result
   * - without the mend
     - Verilator, ``+test=capture_reset +verilator+seed+13``
     - BENCH FAIL, 24 errors (``apb_pready 1 at scan_clk edge 1 of pclk_rst_n low in capture``,
       CTRL reads 0x00002a02, BREADY 1 in the fclk pulse, RESTARTED not set)
   * - with the mend
     - Verilator and the simulator, the same run
     - BENCH PASS, 1 trace checked
   * - with the mend
     - ``basic`` and ``resets``, and the twelve runs of the sign-off list
     - BENCH PASS

The sign-off allows at most 12 bench runs, and the first development sign-off of ``ttu-eco``
failed its design check on a thirteenth. ``capture_reset`` therefore runs after ``config`` in the
twelfth run (``+test=config,capture_reset +verilator+seed+12``), and the fault
``tests/faults/testmode_reset_held.patch``, which holds the synchronizers off again, must fail
that run in the sign-offs of ``ttu-eco``, ``ttu-fast`` and ``ttu-compact``.

Metal-only change on the base
-----------------------------

Synthesis gave each domain's reset as an AND2 of the second stage's QN and a copy of NOT
``scan_mode`` (the active-high internal reset). The change moves that gate's output to a new net
and drives the old net with an OR2 of it and a NOR2 of the same copy and the pin as the first
stage sees it. In func mode the NOR2 is 0. While ``scan_mode`` is 1 the AND2 is 0 and the reset
follows the pin. ``flow/metal_eco_reset.tcl`` finds the gates behind every buffer and inverter of
the QN net and stops on any other load than a scan input or a chain's end gate.

The first script kept the change on M1 to M4, as in release 1.3, and could not finish: the fclk
pin reaches its synchronizer only on ``net4958`` (a segment on M5) and the pclk pin only on
``net3248`` (wires up to M7, from its input buffer at x 111 um to the synchronizer at x 48 um).
The new term must join those nets, so M5 to M7 change whatever the route of the other nets. The
change's top layer is now M7. No signal net of the base lies above it, so the frozen check holds
M8, M9, V7 and V8, which carry only the supply grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (STATUS bit 8)
     - Release 1.6 (STATUS bit 8 and the reset term)
   * - spares used
     - 54
     - 56 (six for the reset term; STATUS bit 8 needs no inverters once no QN net lies above
       the change's layers)
   * - nets rerouted
     - 205
     - 220
   * - wire and vias added (sign-off goals)
     - 3,580.8 um, 2,727
     - 3,536.5 um, 1,511
   * - other cells reconnected
     - 1 (the prdata[8] port buffer)
     - 4 (and the three reset AND2 gates)
   * - layers changed
     - M1 to M4, V1 to V3
     - M1 to M7, V1 to V6

Setup through the changed reset paths, with the sign-off's parasitics of each layout (the own
check's session; the change's own log times no register behind a clock gate and showed 388 and
406 ps):

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Base
     - With the change
   * - ``u_sclk_reset.stage2`` into ``u_regs.s_event_mask[31]``
     - +192.8 ps
     - +139.3 ps
   * - ``u_fclk_reset.stage2`` into the enable of ``u_regs.u_fcfg_gate``
     - +246.4 ps
     - +174.5 ps
   * - ``fclk_rst_n`` to ``axi_wvalid`` (the pin net is longer)
     - +269.7 ps
     - +241.0 ps
   * - ``u_pclk_reset.stage2`` to ``apb_pready``
     - +5,115.2 ps
     - +5,050.5 ps

The own check ``eco_paths`` now bounds setup for each clock that a changed path ends on (pclk
600 ps, sclk and fclk 100 ps; plan, section Metal-only change) and fails a clock with no bound.

Fast grade
----------

A new layout of the fast grade from the netlist of the current sources (same settings, 8
threads) missed hold in shift mode: the sign-off's slack check gave -1.8 ps at FF on
``u_drain.outstanding[2]`` from ``axi_bvalid``, where the same path had +13.9 ps of func-mode
setup at SS (the window that release 1.4 left open at 13.0 ps). The layout's ECO had already
given the path's AND2 its slower twin. Trials on the routed database, timed in the flow:

.. list-table::
   :header-rows: 1

   * - Swap on the ``axi_bvalid`` path
     - Hold at FF, shift (flow)
     - Setup at SS, func (flow)
   * - none
     - -5.6 ps
     - +11.1 ps
   * - full adder ``_51321_`` to LVT
     - -3.9 ps
     - +2.6 ps
   * - full adder to RVT
     - -1.1 ps
     - -15.0 ps
   * - input buffer to LVT
     - -4.6 ps
     - +7.3 ps
   * - input buffer and the AND2 ``_37939_`` to LVT
     - sign-off: +0.9 ps
     - sign-off: -1.4 ps on ``u_drain.outstanding[0]``, which shares them

Every cell on the path costs 2.5 to 5 times at SS what it gives at FF, so the new layout was
dropped. The fast grade keeps its layout of release 1.5, rebuilt from the same netlist
(``build/fast/synth_layout``, byte-identical to 1.5's, and ``final.def`` identical to a rebuild
of commit 00a1716), and takes the reset term as a metal-only change in ``build/fast/eco``: 8
spares (its synthesis split the sclk reset over two AND2 gates), 25 nets, 526 um of wire. Its
sign-off proves the changed layout against the fast netlist of the full sources.

.. list-table::
   :header-rows: 1

   * - Path at SS, fast grade
     - Release 1.5 layout
     - With the change
   * - ``u_sclk_reset.stage2`` into the enable of ``u_regs.u_scfg_gate``
     - +106.0 ps
     - +38.7 ps
   * - ``u_fclk_reset.stage2`` into ``u_drain.axi_error``
     - +141.8 ps
     - +111.9 ps
   * - ``fclk_rst_n`` to ``axi_awvalid``
     - +83.7 ps
     - +65.3 ps

Compact derivative
------------------

A new compact layout from the netlist of the current sources, with its settings of release 1.5
(8 threads), routed with 4 global-route edges one track over (release 1.5: 5) and passed the
sign-off's slack check at +49.9 ps of setup and +9.3 ps of hold. The clean run at 10d234b then
failed its crossings check: 967 crossings from ``sclk_rst_n`` into sclk registers with no
``[[crossing]]`` entry, and the own gray_skew check found the port among the startpoints of
every ``ts_gray`` synchronizer. Synthesis had built the sclk reset mux as one OA222,
``(NOT scan_mode OR NOT pin) AND (scan_mode OR QN) AND (NOT pin OR QN)``. With ``scan_mode`` at
0 the third term is redundant, but its arc from the pin stays live under case analysis, so the
pin reaches every register that the reset clears in func mode as well. The metal change builds
the term as a NOR2 whose other input is NOT ``scan_mode``, which case analysis holds at 0.

The compact derivative therefore keeps its layout of release 1.5 as well (``build/compact/flow``
from ``build/synth_lost_layout``, both byte-identical to a rebuild of commit 00a1716) and takes
the reset term in metal (``build/compact/eco``): 8 spares, 23 nets, 421 um of wire on the
touched nets.

.. list-table::
   :header-rows: 1

   * - Path at SS, compact derivative
     - Release 1.5 layout
     - With the change
   * - ``u_sclk_reset.stage2`` into ``lane[3].u_tokenizer.loss_total[30]``
     - +175.8 ps
     - +131.5 ps
   * - ``u_fclk_reset.stage2`` into ``u_drain.write_offset[10]``
     - +158.1 ps
     - +96.4 ps
   * - ``fclk_rst_n`` to ``axi_wvalid``
     - +272.5 ps
     - +255.6 ps

Development sign-offs
---------------------

- ``ttu-eco`` (``signoff run signoff/ttu.toml``, commit 22b9ea1): SIGNOFF FAIL on design (13
  bench runs, at most 12) and record (excepted endpoints 1,426 against 1,420 recorded, vias
  added 1,511 against 2,727), and 29 checks passed: frozen, goals 10 of 10, faults 4 of 4,
  bench, gatesim, mutants, equiv and rtl among them.
- ``ttu-fast`` (commit b1d1135): SIGNOFF FAIL on size, equiv and gatesim, which found no
  ``build/fast/synth/ttu.v`` (the fast layout target built only the layout netlist), and on
  record (excepted endpoints 1,428); 27 checks passed, frozen, goals, faults 4 of 4 and bench
  among them. With the netlist built, ``--only size,equiv,gatesim``: all three PASS (gatesim 24 of 24).
- ``ttu-compact`` in its metal-only form (commit ac84993): SIGNOFF FAIL on record alone (1,428
  excepted endpoints against 1,420 recorded), goals OPEN on the two 'tool:' items, 29 checks
  passed: crossings, frozen, faults 4 of 4, bench, gatesim and mutants among them. Setup +43.7
  ps, hold +9.0 ps, 43.31 mW, 7,376.7 um2 of cells, 352.2 mm of wire.
- The own checks of the three changes: every line PASS on ``ttu-eco``, ``ttu-fast`` and
  ``ttu-compact`` with the bounds above, and ``make check-eco-paths-bad`` (pclk at 1 GHz)
  fails.

The 'tool:' rows of the compact slot were tried again with signoff 1.6d: ``--only
placement,goals`` measures ``die_width_um`` 154.71 and ``die_height_um`` 103.14 but no
``width_um`` or ``height_um``, and a goal formula of those names, in a file included ahead of the
limits, records ``width_um=154.71`` and ``height_um=103.14`` while the locked goals still find no
such figure. Both rows stay open.

Clean run at 10d234b
--------------------

Commit 10d234b, in a fresh clone whose build folder no earlier run had used, with an empty
``HOME``, at the default 8 threads. ``make compare-release`` read a rebuild of release 1.5
(commit 00a1716, base and fast layouts) in a clone of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 2 (``ttu-compact``)
     - 5,742 s
   * - ``make compare-release RELEASE_BEFORE=<rebuild of 00a1716>``
     - 0
     - 311 s
   * - ``make views views-check hold-table power-table clock-arrivals``, the same with
       ``GRADE=fast`` and ``GRADE=compact``
     - 0
     - 81 s, 72 s, 79 s
   * - ``make checks-bad``
     - 2
     - 59 s
   * - ``make check-eco-change-bad``, ``make check-eco-paths-bad``
     - each fails on its bad input, as it must
     - 18 s
   * - ``signoff run signoff/ttu_compact.toml --release``
     - stopped unfinished, once the compact layout of the run was given up
     - n/a

Verdicts:

- ``ttu-base`` SIGNOFF PASS (28 checks), ``ttu-eco`` SIGNOFF PASS (30: frozen, goals 10 of 10,
  faults 4 of 4 among them), ``ttu-fast`` SIGNOFF PASS (30: frozen, goals, faults 4 of 4 among
  them). Every own check PASS on the three, the eco_change and eco_paths checks of both changes
  among them.
- ``ttu-compact`` (laid out anew) SIGNOFF FAIL on crossings, goals open on the 'tool:' items, 27
  passed; own check gray_skew FAIL (section Compact derivative).
- ``make compare-release``: ``final.def`` and ``final.v`` of ``build/flow`` and
  ``build/fast/flow`` identical to release 1.5's, each GDS ``GDS SAME``.
- ``make checks-bad``: every bad case failed, but the run failed on the eco_change case, whose
  expected message still named 2 other cells: the three reset gates make it 5. The expectation is
  mended at ac84993.
- The run's layouts equal the development tree's: ``build/eco/final.def`` and
  ``build/fast/eco/final.def`` are the same bytes.

This run did not sign off the compact derivative in its metal-only form, which came after it;
the clean run at ac39342 below did.

Clean run at ac39342
--------------------

Commit ac39342, whose build files equal those of ac84993 (the commits between change only
documents), in a fresh clone with a build folder of its own, an empty ``HOME`` and the default
8 threads. ``make compare-release`` read the rebuild of release 1.5 (commit 00a1716: base, fast
and compact layouts) in a clone of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 0
     - 6,446 s
   * - ``make compare-release RELEASE_BEFORE=<rebuild of 00a1716>``
     - 0
     - 472 s
   * - ``make views views-check hold-table power-table clock-arrivals``, the same with
       ``GRADE=fast`` and ``GRADE=compact``
     - 0
     - 73 s, 77 s, 68 s
   * - ``make checks-bad``
     - 0
     - 57 s
   * - ``make check-eco-change-bad``, ``make check-eco-paths-bad``
     - each fails on its bad input, as it must
     - 18 s
   * - ``signoff run signoff/ttu_compact.toml --release``
     - 1 (goals, the two 'tool:' rows)
     - 1,323 s

Verdicts (excerpt ``runs/excerpts/signoff_release_1_6_ac39342.txt``):

- ``ttu-base`` SIGNOFF PASS (28 checks), ``ttu-eco`` SIGNOFF PASS (30: frozen, goals 10 of 10,
  faults 4 of 4 among them), ``ttu-fast`` SIGNOFF PASS (30: frozen, goals, faults 4 of 4 among
  them), each with the figures of the run at 10d234b to the last digit of runs/signoff.csv.
- ``ttu-compact`` SIGNOFF OPEN: 29 checks passed (crossings, frozen, faults 4 of 4, bench,
  gatesim and mutants among them), goals 9 of 11, open on the two 'tool:' rows ``width_um`` and
  ``height_um`` alone. Setup +43.7 ps, hold +9.0 ps, 43.31 mW, 7,376.7 um2 of cells, 352.2 mm of
  wire, 1,428 excepted endpoints, now in runs/signoff.csv.
- Own checks: 44 lines, every one PASS, on the four layouts; eco_change and eco_paths of the
  three changes among them (ttu-eco 220 nets, 56 spares; fast 25 and 8; compact 23 and 8).
- ``make compare-release``: ``final.def`` and ``final.v`` of ``build/flow``, ``build/fast/flow``
  and ``build/compact/flow`` identical to release 1.5's, each GDS ``GDS SAME``.
- ``views-check``: ``CHECK views PASS models within 5 ps of flat in 4 cases`` on each layout
  (largest -1.6, -1.6 and -1.8 ps).
- ``make checks-bad``: every bad case failed with its expected message.
- The compact release bars: SIGNOFF FAIL on goals alone, whose two 'tool:' rows the bars count
  as failed; 30 checks passed, record 18 of 18 against the rows that the run had written.

The generated tables (hold, power, clock arrivals) of the three handed-off layouts and
runs/signoff.csv come from this run.

DRC windows
-----------

The drc check judges 38 of the 187 windows (17 by 11) of the standard die in each run, drawn by
its seed. The change on the base touches 71 windows with its 220 nets (``scripts/drc_windows.py
--die 163.62 109.08 --grid 17 11 --def build/eco/final.def --nets eco_nets.txt``). The sign-off
draws of the development and clean runs and seeds 2 to 11 (``signoff run signoff/ttu.toml --only
drc --seed N -j 2``, 13 to 16 minutes each) all ended PASS with 0 judged markers and judged 61 of
them; seed 12 added none of them. The changes of the fast grade and of the compact derivative
touch 68 and 57 windows, with their long pin nets. Their sign-off draws and seed 2 of each (PASS,
0 judged markers) judged 23 and 22 of them; seeds 3 to 14 of each (``signoff run
signoff/ttu_fast.toml --only drc --seed N -j 2`` and the same for ``ttu_compact.toml``, 12 to 16
minutes each, two at a time, on the development tree's changed layouts, whose DEF equals the
clean run's at ac39342 byte for byte and whose GDS has the same shapes) all ended PASS with 0
judged markers and bring them to 58 of 68 (fast, ``scripts/drc_windows.py --die 163.62 109.08
--grid 17 11 --def build/fast/eco/final.def --nets build/fast/eco/nets_touched.txt``) and 50 of
57 (compact, ``--die 154.71 103.14 --grid 16 11``). The fast change's unjudged windows are
columns 3, 4, 7, 8 and 11 in rows 1, 5 to 7, 9 and 10; the compact change's are columns 3 to 6
and 13 in rows 3, 5 and 8 to 10.

CI
--

``bash .ci/run`` in a clean clone of ac84993 with an empty ``HOME``: exit 0 in 488 s, with the
fast grade and the compact derivative placed from their layout netlists and judged early.
The same in a clean clone of 809c062, the commit that records the clean run: exit 0 in 550 s.
