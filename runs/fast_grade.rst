Fast speed grade
================

The fast grade, ``ttu-fast``, is the released function (rtl/, tb/ and model/ with the patches of
eco/) at sclk 0.832 ns and fclk 0.802 ns on the standard grade's outline, pins, macro row, unit
regions and eight scan chains (plan, section Fast speed grade). ``make GRADE=fast`` synthesizes it
at its own periods into ``build/fast/synth`` and lays it out in ``build/fast/flow``, from the same
constraint files and layout scripts as the standard grade, with ``flow/settings_fast.tcl`` read
after ``flow/settings.tcl``. Every run below used 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - trial
     - the standard grade's settings (spare plan, spare flops off the chains, read gates one
       level above the drain's FIFO gates) at the fast periods. It ran while the plan's
       section was being written, before it was committed.
     - routed, flow timing sclk +61.5, fclk +16.5 ps, 22 hold cells on the staging bus
   * - run 3
     - the grade's own settings: the fast spare plan, scan spare flops, the read gates on the
       net of the drain's FIFO gates
     - routed; the ECO's hold cells broke fclk setup, -21.7 ps in sign-off timing
   * - run 5 (commit 4b909f6)
     - the ECO weighs a delay cell at its own SS delay and otherwise gives a cell its slower
       Vt twin
     - ``signoff run signoff/ttu_fast.toml``: 28 checks passed, only record failed (no row yet);
       every own check PASS; 177 hold cells on the staging bus
   * - run 6 (trial in its own folder)
     - a BUFx4f behind the staging gate
     - 47 hold cells on the staging bus; the ECO's swaps of misses above zero cost setup (+6.9 ps)
   * - run 7 (commit 5c8448f)
     - the staging buffer, and the ECO swaps only for hold below zero
     - setup repair took the buffer of ``axi_bresp[0]`` out, and sign-off's electrical check
       failed the port (``port_buffers``)
   * - run 8 (commit a6b5e18)
     - the nets between the signal ports and their buffers dont_touch
     - the release candidate (below)

Synthesis
---------

``make synth-fast``: 32,241 cells, 12,761 of them registers, area 7,959.2 um2. Synthesis's own
layout estimate misses 802 ps by 37 ps on ``u_drain.axi_wvalid`` into its port, a path that counts
from the clock source there and from the mean clock arrival in the constraints; it closes after
layout with +100 ps.

Trial at placement
------------------

Placement timing at SS in func mode, ideal clocks, scan flops and clock gates in, with OCV and
uncertainty (``10_detail_place.slack.rpt``), and the plan's path classes on the placed DEF
(``CHECK_IDEAL_CLOCKS=1 make path-classes GRADE=fast CHECK_DEF=build/fast/flow/10_detail_place.def``,
placement estimates):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - trial
     - runs 3 to 8
   * - sclk WNS
     - +44.4
     - +51.9
   * - fclk WNS
     - +66.0
     - +59.9
   * - merge loop
     - not run
     - +51.8
   * - filter into tokenizer
     - not run
     - +57.7
   * - merge busy counter into the statistics
     - not run
     - +162.4
   * - Gray synchronizer into the TIME request
     - not run
     - +75.9
   * - time base counter
     - not run
     - +86.4
   * - AXI inputs into the drain (bare clock)
     - not run
     - +59.8

Every class and both clocks were within 5% of their period (42 and 40 ps) at placement with
positive slack, so both were routed. Global routing ended with 1 track of overflow on 1 gcell
edge (3 on 3 in release 1.3.1), which the detailed router cleared with 0 violations.

Routed timing
-------------

The flow's own timing at SS after each stage of run 8 (``*.slack.rpt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - sclk setup
     - fclk setup
     - worst hold
   * - repair after the tree
     - +31.5
     - +0.2
     - above the margin
   * - global route
     - +22.4
     - +4.7
     - above the margin
   * - detailed route
     - +50.0
     - +9.7
     - above the margin
   * - ECO
     - +50.0
     - +11.9
     - +4.3 (shift, FF)

The ECO of run 3 gave five endpoints under its 9 ps hold margin a delay cell each, guarded by
twice the miss at FF. On ``axi_bvalid`` to ``u_drain.outstanding[2]`` an HB2xp67 took 52.8 ps at
SS against 21.2 ps at FF, and fclk setup fell from +22.8 to -24.9 ps (sign-off: -21.7 ps, the
only failing check of ``--only parasitics,slack,clocks,electrical``). The miss is a shift-mode
hold from the AXI inputs: in shift mode the port budgets count from the mean scan clock arrival,
which the sclk registers set, and the drain's registers hang 51 ps later on the fclk tree, while
in func mode the same registers are clocked 53 ps ahead of the fclk reference register. The ECO
of the fast grade therefore takes each delay cell at its own SS delay (42 to 115 ps, as the cells
were seen once legalized) with 15 ps of setup left, and where no cell fits a hold slack below
zero it gives a cell on the hold path its slower Vt twin. A miss that is only under the margin
stays, because a swap there cost 15 ps of setup in run 6.

Run 7 had the staging buffer in, and its setup repair after the tree took the input buffer of
``axi_bresp[0]`` out, so the port met logic directly and sign-off's electrical check failed
(``port_buffers``). In run 8 the nets between the signal ports and their buffers are dont_touch
from the port buffers on (546 nets), which also keeps hold repair's delay cells off the port
trunks.

Sign-off of run 8
-----------------

``signoff run signoff/ttu_fast.toml -j 4`` in ``build/signoff/ttu-fast``: 29 checks PASS (the
three faults of the LOST logic caught), record ERROR (``runs/signoff.csv has no row for
ttu-fast``, which a run with ``--record`` adds), frozen, antenna, rebuilt and levels N/A. Figures:
setup +13.0 ps, hold +6.6 ps, power 48.86 mW against 55, die 17,848 um2, 32,233 synthesized cells,
cell area 7,445.1 um2, wire 361.7 mm. Run 5 had read setup +20.8 and hold +4.1 ps, with 177 hold
cells on the staging bus.

Worst setup paths at SS (``make worst-paths SIGNOFF_DIR=build/signoff/ttu-fast``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ps)
     - Path
   * - sclk
     - +55.6
     - ``lane[1].u_filter.kept_event[33]`` to ``lane[1].u_tokenizer.t2_step_fits``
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

Own checks of run 8
-------------------

``make checks GRADE=fast``, on the sign-off's parasitics, every one PASS:

- clock_tree: insertion/skew sclk 326/50 ps at SS and 196/31 ps at FF, fclk 295/17 and 186/17.
  fclk skew was 79 ps in release 1.3.1; the read pins now arrive with the drain's flops.
- clock_slew: worst 56 ps (fclk and scan_clk at SS) against 60.
- hold_table: 1.88% of the cell area (2,064 instances), 47 on the staging bus, 756 on scan paths.
- gray_skew: spread at most 256 ps (rd_ptr at SS) against 832 ps.
- spares: 781 of 781 in 41 groups, 96 AND4 in the register groups.
- slvt_share: 5.3% (2,081 of 39,624).
- outline, floorplan, unit_placement, xprop: as in the standard grade.
- scan_shift: 8 chains of 1,600 to 1,601 flops, the 41 spare flops on them, 256 bits intact
  through each. Its line "0 spare flops hold their tie" counts spare flops off the chains, of
  which the grade has none.

Staging bus
-----------

The trial took 22 hold cells on the staging bus and run 5 took 177 (195 in 1.3.1, 97 in 1.1). In
run 5 the write clocks led the staging flops by 16 to 24 ps at FF on banks 0, 1 and 3 (placement
estimate) against 23 to 35 ps in the trial, and banks 0 and 1 took 108 of the 142 cells in front of
the write pins. The SRAM write pins are the earliest sclk sinks and set its skew, so a write tap
one level higher, about 25 ps earlier, would have taken the skew past the 60 ps aim. The BUFx4f
behind the staging gate delays the staging flops instead, which are not the latest sclk sinks:
the staging bus takes 47 hold cells in runs 6 and 8, and sclk insertion and skew stayed at 326 and
50 ps.
