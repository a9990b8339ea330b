Release 1.0
===========

Commit: 65c9b33 (65c9b339c4b30523cfc89812f681d2cc1524d7f8), in a fresh clone with an empty
``build/`` and an empty ``HOME``, at the default 8 threads. The steps ran in this order, each
from the clone's root:

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` (synthesis, layout, GDS, pictures, sign-off, own
       checks)
     - 0
     - 1,461 s (layout stages 272 s, sign-off about 1,060 s)
   * - ``make hold-table``
     - 0
     - 4 s
   * - ``make views``
     - 0
     - 56 s
   * - ``make views-check``
     - 0
     - 26 s
   * - ``make exception-endpoints``
     - 0
     - 21 s
   * - ``signoff run signoff/ttu.toml --release --out build/signoff-release``
     - 0
     - 1,083 s

Verdicts:

- ``make signoff``: SIGNOFF PASS, 28 checks passed, not applicable: frozen, antenna, rebuilt,
  levels, faults, record (the figures were written to runs/signoff.csv). Lines in
  runs/excerpts/signoff_release.txt.
- Own checks: clock_tree, clock_slew, hold_table, gray_skew, slvt_share, outline, floorplan,
  scan_shift and xprop all PASS. Lines in runs/excerpts/own_checks_release.txt.
- ``make views-check``: CHECK views PASS, the models within 5 ps of flat timing in all four
  corner and mode cases (largest 2.0 ps), 551 signal pins on their edge, layer and region
  (run record "Hand-off views against the routed layout").
- ``signoff run --release``: SIGNOFF PASS, 29 checks passed under the release bars, the record
  check 18 of 18 against runs/signoff.csv. Lines in runs/excerpts/signoff_release_bars.txt.

Report lines of the release run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 337 s
   PASS  drc          3 of 3 items passed, 810 s
           note: the deck ran on 38 of the die's 187 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ttu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures: setup +44.8 ps (func, SS), hold +7.5 ps (FF), 31,950 synthesized cells and
39,538 placed instances, cell area 7,338.7 um2, die 163.62 x 109.08 um, static drop 1.70%,
workload power 85.8 mW at TT, mutants 27 of 30 and 18 of 20, coverage 100% of lines and 99.8%
of branches.

Views delivered in ``build/views`` (not committed): ``ttu.gds``, ``ttu.lef``, ``ttu.v`` and
``ttu_physical.v``, ``ttu_ss.spef`` and ``ttu_ff.spef``, ``ttu_ss_func.lib``,
``ttu_ss_shift.lib``, ``ttu_ff_func.lib``, ``ttu_ff_shift.lib``, ``ttu_func.sdc`` and
``ttu_shift.sdc``.

Not checked: DRC outside the 38 windows drawn, and every figure on an SRAM path rests on the
typical-only view of the register file. The timing models' reset arcs are not judged by the views
check, because a bound that ignores clock latency has no Liberty form (integration notes).
