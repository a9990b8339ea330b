Release 1.3.1
=============

Release 1.3.1 puts the metal-only change of release 1.3 into the form that the requirements
give for a change asked for as an ECO, and closes the open items of 1.3 that need no new base.
Neither layout changed.

Commit: 062f2af (062f2af7fb095f1af08f955b0cfa66390880d812), in a fresh clone with an empty
``build/`` and an empty ``HOME``, at the default 8 threads. The steps ran in this order, each
from the clone's root. The layout checks of the changed layout and the report steps ran with
``CHECK_DEF=build/eco/final.def CHECK_SPEF_DIR=build/signoff/ttu-eco/parasitics``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--record`` (base synthesis from rtl/, the patched copy and
       its synthesis, base layout, metal-only change, GDS, pictures, sign-off of the base and of
       the changed layout, own checks on both)
     - 0
     - 3,004 s
   * - comparison of the built netlists, DEFs and lists of the change with release 1.3's
     - 0
     - 1 s
   * - ``make masks``
     - 0
     - 25 s
   * - ``make hold-table`` (changed layout)
     - 0
     - 12 s
   * - ``make views``
     - 0
     - 58 s
   * - ``make views-check``, ``make views-check-bad``
     - 0, 0
     - 22 s, 3 s
   * - ``make exception-endpoints`` (changed layout)
     - 0
     - 17 s
   * - ``signoff run signoff/ttu.toml --release --out build/signoff-release``
     - 0
     - 1,064 s
   * - ``make power-stopped``
     - 0
     - 523 s
   * - ``make checks-bad``
     - 0
     - 76 s
   * - ``make place-equiv``, ``make power-table``, ``make power-groups``, ``make sram-clocks``,
       ``make worst-paths``, ``make merge-loop``
     - 0
     - 53 s in all

Verdicts
--------

- ``make signoff``: base ``ttu-base`` SIGNOFF PASS, 28 checks passed, not applicable: frozen,
  antenna, rebuilt, levels, faults, record. Changed layout ``ttu-eco`` SIGNOFF PASS, 30 checks
  passed (frozen, goals and faults among them), not applicable: antenna, rebuilt, levels,
  record. Both wrote their figures to runs/signoff.csv. Lines in
  runs/excerpts/signoff_release_1_3_1_base.txt and signoff_release_1_3_1_eco.txt.
- Own checks: on the base clock_tree, clock_slew, hold_table, gray_skew, unit_placement, spares,
  slvt_share, outline, floorplan, scan_shift and xprop PASS; on the changed layout clock_tree,
  clock_slew, hold_table, gray_skew, unit_placement, spares, slvt_share, scan_shift, eco_change
  and eco_paths PASS. Every layout check first proved that the parasitics it read came from
  the sign-off run of its own layout. Lines in runs/excerpts/own_checks_release_1_3_1.txt.
- ``make masks``: changed M1, V1, M2, V2, M3, V3, M4; held V4 to V8 and M5 to M9, as in 1.3.
- ``make views-check``: CHECK views PASS, models within 5 ps of flat timing in all four corner
  and mode cases (largest -1.4 ps, setup of ``apb_paddr[10]`` in shift at SS), 551 signal pins
  on their edge, layer and region, as in 1.3; the bad inputs fail for their own faults. The
  setup of ``sclk_rst_n`` in func mode is not judged, as before.
- ``signoff run --release`` on the changed layout: SIGNOFF PASS, 31 checks passed under the
  release bars (goals 10 of 10, faults 3 of 3), the record check 20 of 20 against
  runs/signoff.csv. Lines in runs/excerpts/signoff_release_1_3_1_bars.txt.
- ``make place-equiv``: EQUIVALENT (base placed netlist against the base RTL in rtl/).
- ``make power-table``: 43.413 mW, equal to the sign-off's (doc/power_table.rst). The base's
  sign-off power is 43.425 mW, 0.014 mW above 1.3's: its workload run is release 1.2's again
  without the LOST reads, and ends at 17,287.9 ns, 20 ns earlier than 1.3's base run.

Layouts against release 1.3
---------------------------

The base netlist that synthesis wrote from the restored rtl/ is byte-identical to release
1.3's, which came from the RTL with the define ``TTU_STATUS_LOST=0``. So are the netlist of the
patched copy and that of 1.3's RTL, the base's and the changed layout's ``final.def`` and
``final.v``, and the change's lists of spares and touched nets. Each was compared with ``cmp``
against the build of release 1.3's clean run. There is no difference to explain, and the
change was not rerun on a new base. The GDS files differ as bytes, since each holds the time it
was written, and the layout viewer's layout comparison (``LayoutDiff`` of its Python module,
run once by hand) found the cells and shapes of both pairs identical.

Patches and the copy
--------------------

``git diff c254f9f -- rtl model`` is empty. ``git diff c254f9f -- tb`` holds two base-only
changes, both named in the README: every STATUS read checks that bits 31:8 read 0, and the
stall release sweep of the stop run meets its fclk phase by construction (below).

.. list-table::
   :header-rows: 1

   * - Patch in eco/
     - Changes
   * - ``status_lost_model.patch``
     - the reference model and its self test give STATUS bit 8 from the loss totals
   * - ``status_lost_rtl.patch``
     - ``rtl/ttu_regs.sv``: LOST is the OR of the sclk status copy of LOSS_TOTAL0 to
       LOSS_TOTAL3, read as STATUS bit 8
   * - ``status_lost_tb.patch``
     - the LOST cases of the testbench, in place of the base's check of bits 31:8

``make eco-src`` copies rtl/, tb/ and model/ to ``build/eco/src`` and applies the patches with
``patch -p1`` in name order, again only when the content of a source or a patch changes. The
change's synthesis (``make synth-lost``), its equivalence, the changed layout's design file
(``designs/ttu_eco.json``) and the stopped-trace observer read that copy. The sign-off took its
sources from the copy without a complaint (design 14 of 14, bench 19 of 19, coverage and
mutants on the copy's files).

Goals
-----

The plan's section Metal-only change gives the bounds. The first seven are [[goal]]s of the
changed layout's configuration, the others the own checks eco_change and eco_paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.3.1
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 240
     - 205
   * - wire added (``wire_length_um`` less the base's 363,655.044 um)
     - at most 5,000 um
     - 3,580.8 um
   * - vias added (``vias`` less the base's 445,126)
     - at most 4,000
     - 2,727
   * - spares used
     - at most 60
     - 54
   * - cells other than spares reconnected
     - at most 1
     - 1 (the ``apb_prdata[8]`` port buffer)
   * - setup through the changed nets, SS
     - at least 600 ps
     - 686.1 ps (``apb_paddr[4]`` to ``apb_prdata[3]``; 745.3 ps through the same nets in the
       base)
   * - hold through the changed nets, FF
     - at least 10 ps
     - 18.9 ps (a scan hop into ``u_regs.status_loss_total[25]``; 14.5 ps in the base)

The eco_paths figures time the layout with the port delays on the mean clock arrival, as the
sign-off does, on the sign-off's parasitics of each layout. The base figures come from the
same script on the base with the 151 changed nets that exist there (a development run, not a
check).

Faults
------

The mutant draw holds no mutant of the LOST logic, so the changed layout's configuration lists
three faults. Each patches ``build/eco/src/rtl/ttu_regs.sv`` in the sign-off's copy of the
project, and the overload run, which holds the single-SIMD loss and trace-start cases, must
fail. All three were caught (faults 3 of 3):

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure of the overload run
   * - LOST stuck at 0
     - ``STATUS 0x00000086 drops LOST after a loss of the trace was read``
   * - LOST from LOSS_TOTAL0 alone
     - ``STATUS 0x00000081 drops LOST after a loss of the trace was read``
   * - LOST not cleared at the trace start
     - ``start poll: LOST in STATUS 0x00000181 with STARTED and no traffic``

Outside the sign-off, the three patches were also run against all twelve bench runs of the
copy: stuck at 0 fails 7 of them, LOSS_TOTAL0 alone 3, not cleared 7, so no fault survived.

Stall release sweep
-------------------

Each release of the stopped drain now waits for the falling sclk edge that puts the W beat
that takes the buffer below almost-full at a quarter or three quarters of an sclk cycle,
computed from the backlog read before it and the bench's measured clock periods. The two
phases are crossed with four event offsets, eight steps as before. A step fails when its first
W beat or that beat lands more than 2 ps from plan, or when no edge meets the phase. The final
check, at least one event lost beside a re-anchor, is unchanged.

.. list-table::
   :header-rows: 1

   * - Stop run seed
     - Base
     - Change
   * - 11 (the sign-off's)
     - PASS, 2 steps meet the cycle
     - PASS, 2
   * - 21, 31, 41
     - PASS, 2 each
     - PASS, 2 each
   * - 51 to 101
     - PASS, 2 each
     - PASS, 2 each

Before the change the sweep met the cycle in 1 or 2 of 8 steps at the seeds it passed. These
runs were made outside the sign-off with the sign-off's simulator and options on both
variants. The offsets start at 11 sclk cycles, a figure measured on the RTL and not derived
from the specification, which does not give the drain's extra W register word. The landing
check expects one W beat per fclk cycle after a release, which the RTL does and the
specification states while data waits, but a drain that paused between bursts would fail it.

Parasitics of the own checks
----------------------------

Each layout check proves, before it reads a SPEF, that the sign-off run whose folder holds
the SPEF read a layout with the timed DEF's content (its report lists the hash of every input)
and that every extracted net holds exactly the layout net's connections, with every net of
two or more connections extracted. ``make checks-bad`` times each layout on the other's
folder, and both fail:

- base DEF on the change's parasitics: ``SPEF MISMATCH ... 205 differences against the layout``;
- changed DEF on the base's parasitics: ``the run of .../ttu-base/report.json read no layout
  with the content of build/eco/final.def``.

Records left open in 1.3
------------------------

- ``make power-stopped`` on the changed layout: 31.848 mW over 16,716.08 to 17,307.9 ns of the workload run, 25.045 mW of it in the SRAMs (24 mW fixed by the limits), 2.586 mW of clock power; the observer found the same window as the configuration holds (``STRETCH PASS``). In release 1.3 it had failed
  (``STRETCH FAIL``), because ``signoff/ttu_stopped.toml`` still held release 1.2's end of the
  workload run, 17,287.9 ns, and the change's testbench ends it 20 ns later.
- ``make checks-bad``: exit 0, every bad case failed with its own message, the new parasitics, eco_change and eco_paths cases among them (``check-parasitics-base fails on its bad input: ... 205 differences against the layout``). In release 1.3 it had stopped at ``check-clock-tree-bad``,
  the first case that fails by its exit status, so the cases after it had not run. Each case
  now runs and must fail with its own message.
- DRC on the changed layout: seeds 5 to 10 ran on release 1.3's changed layout (the same
  ``final.def`` as this release's) with ``signoff run signoff/ttu.toml --only drc --seed N``.
  Every one ended PASS with 0 judged markers. Together with the sign-off and release draws of
  1.3 and seeds 2 to 4, every one of the 19 windows that the change's nets cross has been judged,
  and 144 of the 187 windows of the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Stock markers
     - Windows of the change judged (column, row)
   * - sign-off draw of 1.3 and of 1.3.1, release draw
     - PASS, 0 judged
     - 30,009
     - 15,4; 15,5; 15,6; 15,7; 15,8; 16,2; 16,7
   * - seed 2
     - PASS, 0 judged
     - 31,487
     - 15,4; 15,5; 15,6; 15,7; 16,2; 16,6; 16,8
   * - seed 3
     - PASS, 0 judged
     - 29,947
     - 15,2; 15,4; 15,6; 15,9; 16,2; 16,7; 16,8; 16,9
   * - seed 4
     - PASS, 0 judged
     - 31,606
     - 15,2; 15,5; 15,8; 16,3; 16,9
   * - seed 5
     - PASS, 0 judged
     - 33,315
     - 15,2; 15,10; 16,5
   * - seed 6
     - PASS, 0 judged
     - 29,851
     - 15,1; 15,3; 15,4; 15,8; 16,4; 16,5; 16,9
   * - seed 7
     - PASS, 0 judged
     - 33,113
     - 15,2; 15,9; 16,3; 16,7
   * - seed 8
     - PASS, 0 judged
     - 31,438
     - 15,2; 15,10; 16,2; 16,4; 16,7
   * - seed 9
     - PASS, 0 judged
     - 30,092
     - 15,7; 15,8; 15,9; 15,10; 16,10
   * - seed 10
     - PASS, 0 judged
     - 33,522
     - 15,2; 15,8; 16,5; 16,10

Windows 15,1, 15,3 and 16,6 were each judged by one run only. A seed 11 was started and
stopped once seeds 9 and 10 had judged the last window. The table comes from
``scripts/drc_windows.py --die 163.62 109.08 --grid 17 11 --def build/eco/final.def --nets
build/eco/nets_touched.txt`` on each run's drc folder.
