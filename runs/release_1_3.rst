Release 1.3
===========

Commit: dc90309 (dc90309dae48eabd99d6321790786b948c5630b1), in a fresh clone with an empty
``build/`` and an empty ``HOME``, at the default 8 threads. The steps ran in this order, each
from the clone's root. The layout checks of the changed layout and the report steps ran with
``CHECK_DEF=build/eco/final.def CHECK_SPEF_DIR=build/signoff/ttu-eco/parasitics``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` (both syntheses, base layout, metal-only change,
       GDS, pictures, sign-off of the base and of the changed layout, own checks on both)
     - 0
     - 3,396 s
   * - ``make masks``
     - 0
     - 22 s
   * - ``make hold-table`` (changed layout)
     - 0
     - 5 s
   * - ``make views``
     - 0
     - 73 s
   * - ``make views-check``, ``make views-check-bad``
     - 0, 0
     - 26 s, 3 s
   * - ``make exception-endpoints`` (changed layout)
     - 0
     - 22 s
   * - ``signoff run signoff/ttu.toml --release --out build/signoff-release``
     - 0
     - 1,156 s
   * - ``make place-equiv``, ``make power-table``, ``make power-groups``, ``make sram-clocks``,
       ``make worst-paths``, ``make merge-loop``
     - 0
     - 42 s in all
   * - ``make power-stopped``, ``make checks-bad``
     - not recorded
     - still running when these records were written

Verdicts:

- ``make signoff``: base ``ttu-base`` SIGNOFF PASS, 28 checks passed, not applicable: frozen,
  antenna, rebuilt, levels, faults, record (16 figures written to runs/signoff.csv). Changed
  layout ``ttu-eco`` SIGNOFF PASS, 29 checks passed (frozen among them), not applicable:
  antenna, rebuilt, levels, faults, record (16 figures written). Lines in
  runs/excerpts/signoff_release_1_3_base.txt and signoff_release_1_3_eco.txt.
- Own checks: on the base clock_tree, clock_slew, hold_table, gray_skew, unit_placement, spares,
  slvt_share, outline, floorplan, scan_shift and xprop PASS; on the changed layout clock_tree,
  clock_slew, hold_table, gray_skew, unit_placement, spares (679 unused, 54 used, as the change
  lists them), slvt_share and scan_shift PASS. Lines in runs/excerpts/own_checks_release_1_3.txt.
- frozen (changed layout against the base's ``final.def``): base_layers, pins, outline and the
  layers M5 to M9 and V4 to V8 unchanged; cells added 0, removed 0, moved 0, resized 0, nets
  rerouted 205.
- ``make masks``: changed M1, V1, M2, V2, M3, V3, M4; held V4, M5, V5, M6, V6, M7, V7, M8, V8,
  M9. Lines in runs/excerpts/masks_release_1_3.txt.
- ``make views-check``: CHECK views PASS, models within 5 ps of flat timing in all four corner
  and mode cases (largest -1.4 ps, setup of ``apb_paddr[10]`` in shift at SS), 551 signal pins
  on their edge, layer and region; the bad inputs fail for their own faults. As before, the
  setup of ``sclk_rst_n`` in func mode is not judged (+242.9 ps at SS, +146.5 ps at FF off flat).
- The LEF of the views holds the same 553 pins and obstructions as that of release 1.2, in
  another order (supply pins first).
- ``signoff run --release`` on the changed layout: SIGNOFF PASS, 30 checks passed under the
  release bars, the record check 18 of 18 against runs/signoff.csv. Lines in
  runs/excerpts/signoff_release_1_3_bars.txt.
- ``make place-equiv``: EQUIVALENT (base placed netlist against the base RTL).
- ``make power-table``: 43.413 mW, equal to the sign-off's (doc/power_table.rst).
- ``make sram-clocks``: the write clocks lead the staging flops by 29 to 36 ps at SS.
- ``make power-stopped`` and ``make checks-bad`` had no result when these records were
  written, so the stopped-trace power of 1.3 is not measured here.

First build
-----------

A first clean build of 1.3 at commit 309adef ran ``make signoff SIGNOFF_FLAGS=--record``. Its
base ended SIGNOFF PASS (28 checks) with every own check PASS, with the same base layout as
dc90309 (the same ``final.def``). The layout with the change failed the electrical check
(``port_buffers: 9 ports meet logic with no buffer or pad between``), because the change read
the address ports' own nets. The 18 other checks that had ended by then passed, frozen, equiv,
rtl and lvs among them, and the build was stopped there.
Commit dc90309 takes every input behind its input buffer, and an ``--only electrical,frozen``
run on that change passed both before the clean build started.
