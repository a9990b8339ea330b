Release 1.2
===========

Commit: c254f9f (c254f9fc2875da26cfd6ab8756890f762459ba3d), in a fresh clone with an empty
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
     - 1,691 s
   * - ``make hold-table``
     - 0
     - 7 s
   * - ``make views``
     - 0
     - 76 s
   * - ``make views-check``
     - 0
     - 27 s
   * - ``make exception-endpoints``
     - 0
     - 16 s
   * - ``signoff run signoff/ttu.toml --release --out build/signoff-release``
     - 0
     - 918 s
   * - ``make place-equiv``
     - 0
     - 12 s
   * - ``make power-table``, ``make power-groups``, ``make sram-clocks``, ``make worst-paths``,
       ``make merge-loop``
     - 0
     - 14 s in all
   * - ``make power-stopped``
     - 0
     - 433 s

Verdicts:

- ``make signoff``: SIGNOFF PASS, 28 checks passed, not applicable: frozen, antenna, rebuilt,
  levels, faults, record (the figures were written to runs/signoff.csv). Lines in
  runs/excerpts/signoff_release_1_2.txt.
- Own checks: clock_tree, clock_slew, hold_table, gray_skew, unit_placement, slvt_share, outline,
  floorplan, scan_shift and xprop all PASS. sclk's latest sink comes 313 ps after the pin at SS
  and fclk's 323 ps, against 350 ps, and the worst clock pin's transition is 55 ps against the
  new 60 ps limit. Lines in runs/excerpts/own_checks_release_1_2.txt.
- ``make views-check``: CHECK views PASS, models within 5 ps of flat timing in all four corner
  and mode cases (largest -1.8 ps, setup of ``apb_prdata[28]`` in shift at SS), 551 signal pins
  on their edge, layer and region. As in 1.1, the setup of ``sclk_rst_n`` in func mode is not
  judged, as the models read it 236 ps (SS) and 142 ps (FF) off flat timing.
- ``signoff run --release``: SIGNOFF PASS, 29 checks passed under the release bars, the record
  check 18 of 18 against runs/signoff.csv. Lines in runs/excerpts/signoff_release_1_2_bars.txt.
- ``make place-equiv``: EQUIVALENT. The early sign-off was not run for this release.
- ``make power-stopped``: the observer found the stretch after the stop, 16,716.08 to 17,287.9 ns,
  as signoff/ttu_stopped.toml holds it, and the windowed power run counted that window: 31.80 mW
  (run record "Power recovery"). The observer line names the RTL "c254f9f-dirty", because the
  sign-off step had rewritten generated files (hold table, pictures, recorded figures) in the
  clone; the RTL was that of c254f9f.
- The report steps ran with the scripts of c254f9f. doc/power_table.rst was written again from
  the same sign-off folder after its script learned to name the gates' feed buffers and trunks as
  SRAM clock buffers, and the SRAM clock figures of run record "Power recovery" come from
  ``make sram-clocks`` at a later commit, which adds the gate enables' slack.

Workload power is 43.47 mW at TT against 86.19 mW in 1.1 (run record "Power recovery", which
compares the two releases figure by figure).

First build
-----------

A first clean build of 1.2 at commit bef8410 ran the same steps through the release run and the
placed-netlist equivalence (EQUIVALENT), after which the rest was stopped. Its
``make signoff`` ended SIGNOFF PASS (28 checks) with every own check PASS, its release run SIGNOFF
PASS (29 checks, record 18 of 18), with the same power, setup and hold figures as the second
development build ``build/so_p12b`` (43.25 mW, +68.3 ps, +8.2 ps). Its abstract then showed 451 of the 551 signal
pins moved by up to 4.5 um within their groups against release 1.1 (simd0 +4.512 um, simd1
+4.128 um, AXI +0.384 um, APB -0.576 um, scan +2.688 um and others), as the pin placer follows the
netlist and the netlist had changed. The pins must stay as released, so that build was not
released. Commit 6fd6363 places every pin at its 1.1 position from
a table, and the pin stage of the 1.2 netlist then gives the 1.1 positions exactly. The first
build's lines are in runs/excerpts/signoff_1_2_first_build.txt and
runs/excerpts/signoff_1_2_first_build_bars.txt, and its own check lines in runs/excerpts/own_checks_1_2_first_build.txt.

Second build
------------

A second clean build at commit 6fd6363, with the pins at their 1.1 positions, ended SIGNOFF PASS
(28 checks, setup +59.7 ps, hold +7.3 ps, 43.33 mW), but ``make signoff`` exited 2: the own
check clock_slew read 62.5 ps at SS against the new 60 ps limit at the input of the shared sclk
trunk buffer. In that build the four write gates shared the sclk root net, and the trunk at the
centre of the banks took a 90 um wire from the root buffer. The flow's own extraction had read
that pin under 60 ps, so the ECO did not act on it. Its release run was stopped, and the build was
not released. Commit c254f9f sets a shared trunk half way from its tap to the banks. Lines in
runs/excerpts/signoff_1_2_second_build.txt and runs/excerpts/own_checks_1_2_second_build.txt.

DRC beyond the drawn windows
----------------------------

The drc check draws 38 of the die's 187 windows. On the 1.2 layout (``build/flow/final.gds`` of
the clone) we ran it again with seeds 1 to 16, two at a time at ``-j 7``, each with its own output
folder, after the other steps had ended:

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
     - 30,130
     - 539 s
   * - 2
     - PASS
     - 0
     - 31,438
     - 548 s
   * - 3
     - PASS
     - 0
     - 29,848
     - 553 s
   * - 4
     - PASS
     - 0
     - 31,008
     - 548 s
   * - 5
     - PASS
     - 0
     - 33,386
     - 523 s
   * - 6
     - PASS
     - 0
     - 30,311
     - 510 s
   * - 7
     - PASS
     - 0
     - 33,240
     - 494 s
   * - 8
     - PASS
     - 0
     - 31,876
     - 451 s
   * - 9
     - PASS
     - 0
     - 30,785
     - 412 s
   * - 10
     - PASS
     - 0
     - 33,780
     - 373 s
   * - 11
     - PASS
     - 0
     - 33,579
     - 443 s
   * - 12
     - PASS
     - 0
     - 30,708
     - 459 s
   * - 13
     - PASS
     - 0
     - 31,690
     - 500 s
   * - 14
     - PASS
     - 0
     - 30,012
     - 502 s
   * - 15
     - PASS
     - 0
     - 30,920
     - 519 s
   * - 16
     - PASS
     - 0
     - 30,776
     - 523 s

The windows that the runs wrote were counted with
``$PYTHON_EXE scripts/drc_windows.py --die 163.62 109.08 --grid 17 11 FOLDERS``.

.. list-table::
   :header-rows: 1

   * - Draws
     - Distinct windows judged
   * - the sign-off's own draw and seeds 1 to 10
     - 155 of 187
   * - the sign-off's own draw and seeds 1 to 16
     - 168 of 187

Every judged marker count is 0, so there is no marker to list with a cause and fix. The
remaining 19 windows are unchecked. Seeds 17 and 18 were started and stopped before their end, and seeds 17 to 20 have no result, because they would have ended after the time set for landing this release. The sign-off's own draw found 30,310 markers in
the rules that stock blocks break too, not judged.

Continuous integration
----------------------

``bash .ci/run`` in a fresh clone of c254f9f with an empty ``HOME`` exited 0 in 678 s, while the
DRC seeds of this release ran beside it.
