Release 1.1
===========

Commit: bf25ed7 (bf25ed7dcf9970e9bbedf8136c792385c387f2d6), in a fresh clone with an empty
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
     - 1,543 s
   * - ``make hold-table``
     - 0
     - 5 s
   * - ``make views``
     - 0
     - 56 s
   * - ``make views-check``
     - 0
     - 25 s
   * - ``make exception-endpoints``
     - 0
     - 19 s
   * - ``signoff run signoff/ttu.toml --release --out build/signoff-release``
     - 0
     - 1,065 s
   * - ``make place-equiv``
     - 0
     - 25 s
   * - ``signoff run signoff/ttu.toml --early build/flow/10_detail_place.def --out build/early``
     - 0
     - 223 s

Verdicts:

- ``make signoff``: SIGNOFF PASS, 28 checks passed, not applicable: frozen, antenna, rebuilt,
  levels, faults, record (the figures were written to runs/signoff.csv). Lines in
  runs/excerpts/signoff_release_1_1.txt.
- Own checks: clock_tree, clock_slew, hold_table, gray_skew, unit_placement, slvt_share, outline,
  floorplan, scan_shift and xprop all PASS. sclk's latest sink comes 321 ps after the pin at SS
  and fclk's 315 ps, against 350 ps. Lines in runs/excerpts/own_checks_release_1_1.txt.
- ``make views-check``: CHECK views PASS, models within 5 ps of flat timing in all four corner
  and mode cases (largest -1.8 ps, setup of ``apb_prdata[19]`` in shift at SS), 551 signal pins
  on their edge, layer and region.
- ``signoff run --release``: SIGNOFF PASS, 29 checks passed under the release bars, the record
  check 18 of 18 against runs/signoff.csv. Lines in runs/excerpts/signoff_release_1_1_bars.txt.
- ``make place-equiv``: EQUIVALENT. The early sign-off on the placed layout: SIGNOFF PARTIAL,
  5 passed, as that mode runs only the checks of a placed design.

First build
-----------

A first clean build of 1.1 at commit 260ae19 ran the same steps. Its sign-off and release runs
passed (SIGNOFF PASS, 28 and 29 checks), but ``make signoff`` exited 2, because two own checks
failed. clock_tree read 367 ps of sclk insertion at SS against 350 ps, and the floorplan check's
scan walk stopped at a repair tree of five cells on chain 6 (the check of 67241ec walks eight
cells deep and passed on that layout). The insertion came from the test muxes, which global
placement had held in the east strip with the registers (run record "Placement along the data
flow", trials c1 to c3). Commit bf25ed7 sets each mux beside its clock pin. That build was not
released. Its lines are kept in runs/excerpts/signoff_1_1_first_build.txt,
runs/excerpts/signoff_1_1_first_build_bars.txt and runs/excerpts/own_checks_1_1_first_build.txt.

DRC beyond the drawn windows
----------------------------

The drc check draws 38 of the die's 187 windows. On the 1.1 layout (``build/flow/final.gds`` of
the clone) we ran it again with seeds 1 to 20, two at a time at ``-j 7``, each with its own output
folder, after the release run had ended:

.. code-block:: text

   signoff run signoff/ttu.toml --only drc --seed N --out build/drc-seed-N -j 7

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Judged markers
     - Markers in the rules that stock blocks break too (not judged)
     - Time
   * - 1
     - PASS
     - 0
     - 30,185
     - 485 s
   * - 2
     - PASS
     - 0
     - 30,928
     - 490 s
   * - 3
     - PASS
     - 0
     - 29,843
     - 440 s
   * - 4
     - PASS
     - 0
     - 31,069
     - 419 s
   * - 5
     - PASS
     - 0
     - 32,791
     - 544 s
   * - 6
     - PASS
     - 0
     - 29,885
     - 532 s
   * - 7
     - PASS
     - 0
     - 32,562
     - 530 s
   * - 8
     - PASS
     - 0
     - 31,228
     - 513 s
   * - 9
     - PASS
     - 0
     - 29,743
     - 470 s
   * - 10
     - PASS
     - 0
     - 32,823
     - 421 s
   * - 11
     - PASS
     - 0
     - 32,806
     - 507 s
   * - 12
     - PASS
     - 0
     - 30,352
     - 530 s
   * - 13
     - PASS
     - 0
     - 31,459
     - 500 s
   * - 14
     - PASS
     - 0
     - 30,269
     - 496 s
   * - 15
     - PASS
     - 0
     - 30,880
     - 487 s
   * - 16
     - PASS
     - 0
     - 30,266
     - 447 s
   * - 17
     - PASS
     - 0
     - 31,309
     - 381 s
   * - 18
     - PASS
     - 0
     - 30,479
     - 377 s
   * - 19
     - PASS
     - 0
     - 29,975
     - 494 s
   * - 20
     - PASS
     - 0
     - 31,879
     - 470 s

The windows that the runs wrote were counted with
``$PYTHON_EXE scripts/drc_windows.py --die 163.62 109.08 --grid 17 11 FOLDERS``, which places each
window GDS on the 17 by 11 grid of the die by the layers that span about one tile. It fails on a
folder without windows, on a grid that maps two windows to one tile and on a grid whose tiles no
layer fits (all three tried). Its first version stopped on seed 11, because it put a window
under the SRAM row of bank 1 one row too low, and was mended at f1d4f2c.

.. list-table::
   :header-rows: 1

   * - Draws
     - Distinct windows judged
   * - the sign-off's own draw and seeds 1 to 10
     - 151 of 187
   * - the sign-off's own draw and seeds 1 to 20
     - 168 of 187

Every judged marker count is 0, so there is no marker to list with a cause and fix. The
remaining 19 windows are unchecked. On the first build's layout the own draw and seeds 1 to 10
also passed with 0 judged markers; counted again with the mended script, they judged 150 windows
(145 with the first version).
