Release 1.1
===========

Commit: 260ae19 (260ae19d3ef4e489c67998489ec1f88723e71348), in a fresh clone with an empty
``build/`` and an empty ``HOME``, at the default 8 threads. The steps ran in this order, each
from the clone's root:

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` (synthesis, layout, GDS, pictures, sign-off, own
       checks)
     - 2 (own checks clock_tree and floorplan failed, sign-off passed)
     - 1,671 s
   * - ``make hold-table``
     - 0
     - 5 s
   * - ``make views``
     - 0
     - 10 s (a first start was stopped after 62 s and the second one reused its outputs)
   * - ``make views-check``
     - 0
     - 32 s
   * - ``make exception-endpoints``
     - 0
     - 27 s
   * - ``signoff run signoff/ttu.toml --release --out build/signoff-release``
     - 0
     - 1,265 s

Verdicts:

- ``make signoff``: SIGNOFF PASS, 28 checks passed, not applicable: frozen, antenna, rebuilt,
  levels, faults, record (the figures were written to runs/signoff.csv). Lines in
  runs/excerpts/signoff_release_1_1.txt.
- Own checks: clock_tree FAIL on the sclk insertion at SS (367 ps, limit 350). The floorplan
  check FAILED in this run, because its scan walk stopped at a repair tree of five cells on
  chain 6; the check of commit 67241ec walks eight cells deep and passes on the same layout
  (8 chains of 1,595 to 1,596 flops, all 12,761 flops on chains). clock_slew, hold_table,
  gray_skew, unit_placement, slvt_share, outline, scan_shift and xprop PASS. Lines in
  runs/excerpts/own_checks_release_1_1.txt.
- ``make views-check``: CHECK views PASS, models within 5 ps of flat timing in all four corner
  and mode cases (largest -2.1 ps, setup of ``apb_prdata[11]`` in shift at SS), 551 signal pins
  on their edge, layer and region.
- ``signoff run --release``: SIGNOFF PASS, 29 checks passed under the release bars, the record
  check 18 of 18 against runs/signoff.csv. Lines in runs/excerpts/signoff_release_1_1_bars.txt.

The same clone also ran the placed-netlist equivalence (``make place-equiv``: EQUIVALENT, exit
0) and the early sign-off on the placed layout (SIGNOFF PARTIAL, 5 passed, exit 0).

DRC beyond the drawn windows
----------------------------

The drc check draws 38 of the die's 187 windows. On the 1.1 layout (``build/flow/final.gds`` of
the clone) we ran it again with seeds 1 to 10, two at a time, each with its own output folder:

.. code-block:: text

   signoff run signoff/ttu.toml --only drc --seed N --out build/drc-seed-N -j J

Seeds 1 and 2 ran at ``-j 2`` beside the sign-off. Seeds 3 and 4 were started at ``-j 2`` as
well, stopped before they ended and started again at ``-j 7`` once the release run had ended.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Judged markers
     - Markers in the rules that stock blocks break too (not judged)
   * - 1
     - PASS
     - 0
     - 29915
   * - 2
     - PASS
     - 0
     - 30826
   * - 3
     - PASS
     - 0
     - 30129
   * - 4
     - PASS
     - 0
     - 30958
   * - 5
     - PASS
     - 0
     - 32870
   * - 6
     - PASS
     - 0
     - 30129
   * - 7
     - PASS
     - 0
     - 32801
   * - 8
     - PASS
     - 0
     - 31225
   * - 9
     - PASS
     - 0
     - 29985
   * - 10
     - PASS
     - 0
     - 32697

The windows that the runs wrote were counted with
``$PYTHON_EXE scripts/drc_windows.py --die 163.62 109.08 --grid 17 11 FOLDERS``, which places each
window GDS on the 17 by 11 grid of the die by the layers that it clips. It fails on a folder
without windows and on a grid that maps two windows to one tile (both tried). Together with the 38 windows of the sign-off's own draw, the 10 seeded draws that ended judged 145 distinct windows of the die's 187. Every judged marker count is 0, so there is no marker to list with a cause and fix. The remaining 42 windows are unchecked.
