Hand-off views against the routed layout
========================================

Run: release 1.1, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout at commit 260ae19,
followed in the same checkout by ``make views`` and ``make views-check`` at the default 8 threads.
The views were written into an empty ``build/views`` from the final stage of ``build/flow``, the
layout that the sign-off of that run checked, with the constraints of the same commit. The
targets come from ``tools/views.mk``, read through a make include of the flow's variables.

The first start of ``make views`` was stopped while it wrote the FF shift model, and the second
start wrote only that model. The step times of the first start are taken from the times of its
output files, to the second.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - abstract, both netlists, extraction and SPEF
     - 5 s
   * - SDC views, func and shift
     - 8 s and 6 s
   * - timing models, SS func, SS shift, FF func, FF shift
     - 13, 9, 13 and 10 s
   * - all views
     - 56 s up to the FF shift model, then 10 s
   * - ``views-check``, twelve timing sessions and the pin check
     - 32 s

Every case (corner and mode) is timed three times on one corner's libraries. The flat side is
the routed layout with the views' SPEF. The model side is the timing model of that corner and
mode in a wrapper of one instance, each port taken straight to a port of the same name. Both
read the signed-off constraints, drivers and loads included, with the port delays on the clock
edge, because the wrapper has no registers to take a mean clock arrival from. The third
session is the flat layout again with the port delays on the mean arrival, as sign-off counts
them (the ref-pin columns). The check takes the worst setup and hold slack at every port and
fails where a model port is more than 5 ps off its flat value.

Result: the check passes.

.. code-block:: text

   note: ss_func: not judged, model setup of sclk_rst_n is +278.6 ps off flat
   note: ff_func: not judged, model setup of sclk_rst_n is +171.2 ps off flat
   CHECK views PASS models within 5 ps of flat in 4 cases (largest -2.1 ps, setup of apb_prdata[11],
         ss_shift); 551 signal pins of the abstract on their edge, layer and region, M1 to M7
         obstructed

The largest difference in func mode is the same -2.1 ps at the same port, the setup of
``apb_prdata[11]`` at SS. Slacks in ps, worst port of each group:

.. list-table::
   :header-rows: 1

   * - Case
     - Ports
     - Setup flat
     - Setup model
     - Diff
     - Hold flat
     - Hold model
     - Diff
     - Ref-pin setup
     - Ref-pin hold
   * - SS func
     - SIMD in
     - 550.1
     - 550.0
     - 0.0
     - -230.2
     - -230.2
     - 0.0
     - 203.4
     - 53.2
   * - 
     - AXI in
     - 374.6
     - 374.5
     - -0.1
     - -220.3
     - -220.4
     - -0.1
     - 58.4
     - 40.3
   * - 
     - AXI out
     - -198.0
     - -198.5
     - -0.5
     - 382.8
     - 382.6
     - -0.2
     - 100.0
     - 102.5
   * - 
     - APB in
     - 792.7
     - 792.1
     - -0.6
     - -115.8
     - -116.0
     - -0.3
     - 748.0
     - 61.2
   * - 
     - APB out
     - 792.7
     - 792.1
     - -0.6
     - 134.9
     - 135.0
     - +0.1
     - 748.0
     - 90.2
   * - 
     - timestamp
     - 5203.2
     - 5203.2
     - 0.0
     - -130.8
     - -130.8
     - 0.0
     - 4953.9
     - 71.9
   * - SS shift
     - scan in
     - 5728.4
     - 5728.3
     - -0.1
     - -257.2
     - -257.1
     - +0.1
     - 5357.2
     - 47.0
   * - 
     - scan out
     - 4972.8
     - 4972.2
     - -0.5
     - 446.8
     - 446.3
     - -0.6
     - 5304.7
     - 111.2
   * - 
     - data in
     - 792.7
     - 792.1
     - -0.6
     - -278.6
     - -278.6
     - -0.1
     - 725.9
     - 25.8
   * - 
     - data out
     - 792.7
     - 792.1
     - -0.6
     - 134.9
     - 135.0
     - +0.1
     - 725.9
     - 68.1
   * - FF func
     - SIMD in
     - 562.6
     - 562.6
     - 0.0
     - -156.7
     - -156.8
     - -0.1
     - 355.8
     - 16.5
   * - 
     - AXI in
     - 410.2
     - 410.3
     - +0.1
     - -139.2
     - -139.3
     - -0.1
     - 222.7
     - 16.4
   * - 
     - AXI out
     - 53.7
     - 53.4
     - -0.3
     - 215.1
     - 215.1
     - 0.0
     - 238.2
     - 49.1
   * - 
     - APB in
     - 1269.7
     - 1269.4
     - -0.3
     - -86.7
     - -87.0
     - -0.3
     - 1244.2
     - 19.1
   * - 
     - APB out
     - 1269.7
     - 1269.4
     - -0.3
     - 59.6
     - 59.6
     - 0.0
     - 1244.2
     - 34.2
   * - 
     - timestamp
     - 5241.3
     - 5241.3
     - 0.0
     - -109.1
     - -109.1
     - 0.0
     - 5079.5
     - 23.9
   * - FF shift
     - scan in
     - 5757.8
     - 5757.7
     - -0.1
     - -171.1
     - -171.1
     - 0.0
     - 5532.3
     - 16.3
   * - 
     - scan out
     - 5301.5
     - 5301.2
     - -0.3
     - 254.1
     - 253.7
     - -0.3
     - 5509.4
     - 50.1
   * - 
     - data in
     - 1269.7
     - 1269.4
     - -0.3
     - -176.6
     - -176.6
     - 0.0
     - 1231.5
     - 10.8
   * - 
     - data out
     - 1269.7
     - 1269.4
     - -0.3
     - 59.6
     - 59.6
     - 0.0
     - 1231.5
     - 21.5

The worst APB input path is the read mux into ``apb_prdata``, so the APB rows share a figure. In
shift mode the data rows hold the functional ports, timed on the tester's 4 ns budget.

Against release 1.0
-------------------

Release 1.0 ran the same targets at commit 65c9b33, and its check also passed. Between the two
commits only the layout changed. The constraints, the view scripts and the check are the same,
and the abstract is byte for byte the one of release 1.0.

The flat and model columns count the port delays from the clock edge, so they carry the clock
insertion. At SS the mean arrival at the port registers rose by 35 ps on sclk (280 to 315 ps)
and by 29 ps on fclk (258 to 287 ps), and the flat slacks of the AXI outputs and the SIMD and
AXI inputs moved with it. The ref-pin columns count from the mean arrival and follow the paths
alone. There the AXI inputs gained 17.7 ps of setup at SS, because the drain now sits under the
AXI pins, and the SIMD inputs lost 24.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (65c9b33)
     - Release 1.1 (260ae19)
   * - largest model difference, judged ports
     - -2.0 ps, ``scan_out[3]``, SS shift
     - -2.1 ps, ``apb_prdata[11]``, SS shift
   * - AXI out setup at SS, flat and ref-pin (ps)
     - -154.1 and 107.2
     - -198.0 and 100.0
   * - AXI in setup at SS, flat and ref-pin (ps)
     - 324.9 and 40.7
     - 374.6 and 58.4
   * - SIMD in setup at SS, flat and ref-pin (ps)
     - 538.2 and 227.9
     - 550.1 and 203.4
   * - model reset setup of ``sclk_rst_n`` off flat, SS and FF (ps)
     - +233.4 and +141.3
     - +278.6 and +171.2
   * - ``fclk_rst_n`` to the AXI valids, flat at SS and FF (ps)
     - 251.1 and 329.8
     - 196.4 and 302.4
   * - faults
     - 0
     - 0

The models read the reset setup 45 ps further from flat at SS and 30 ps at FF. Their arcs into
the synchronizers count the clock insertion, which rose with the deeper sclk tree. How the 45 ps
divide between the tree and the synchronizer paths was not traced. The gate path from ``fclk_rst_n``
lost 55 ps at SS. On the views the open timer gives it 212.6 ps of delay against 157.9 ps, and
the AND2 of the gate now drives 8.1 fF of wire to the output buffer at the pin, against 0.6 fF in
release 1.0. It keeps 196.4 ps inside the 909 ps bound.

The reset pins are printed and not judged. In func mode their bound of 909 ps ignores clock
latency, and a Liberty arc cannot, so the models read the reset setup up to 278.6 ps at SS and
171.2 ps at FF better than the layout (``sclk_rst_n``). The worst path of ``fclk_rst_n`` is the
gate into ``axi_awvalid`` and ``axi_wvalid``, bounded at 909 ps less the 500 ps output delay.
That arc is combinational, and the models read it within 0.6 ps (196.4 ps flat at SS, 302.4 ps at
FF). In shift mode the pins are constant, so the reset rows of both shift cases are empty.

Pins: the 551 signal pins of the LEF have the layer and rectangle of the final DEF, each lies on
the edge and layer that the floorplan sets (M5 north and south, M4 east and west) and inside the
region of its pin group, and M1 to M7 carry an obstruction over the whole die. VDD and VSS match
the DEF's M9 shapes. ``ts_gray[47]`` is centred at 22.908 um, inside the end of the ``tclk`` and
``ts_gray`` region, which the check takes as 22.91 um like the floorplan.

Bad inputs
----------

Bad inputs are not part of the release run. ``tests/cases/views_pin_moved.lef`` was cut from the
abstract of release 1.0, which is the abstract of this run as well. Its only change is the
rectangle of ``simd1_valid``, moved 1.728 um (18 pin pitches) east from 40.944 to 42.672 um. The
pin stays inside its region, so only the comparison with the layout can find it. The generator's
comment line at the top of the abstract was left out.

``make views-check-bad`` was run from the working checkout on the layout of this run, read in
place, and on copies of its views in a scratch folder, with make told to take both as current:

.. code-block:: text

   F=<release checkout>/build/flow V=<scratch>/views
   make views-check-bad THREADS=1 FLOW_DIR=$F VIEWS_DIR=$V \
     -o $F/final.odb -o $F/final.def -o $F/final.v -o $F/final.gds \
     -o $V/ttu.lef -o $V/ttu.v -o $V/ttu_physical.v -o $V/ttu_ss.spef -o $V/ttu_ff.spef \
     -o $V/ttu_ss_func.lib -o $V/work/ttu_func_model.sdc

Both inputs fail, each for its own fault, so the target passes (exit 0, 8 s):

.. code-block:: text

   fault: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the abstract, M5 (40.944 0.000)
          (40.968 0.084) in the layout
   CHECK views FAIL 1 faults, first: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the
         abstract, M5 (40.944 0.000) (40.968 0.084) in the layout
   fault: ff_func: model setup of apb_paddr[7] is -474.3 ps off flat
   CHECK views FAIL 1 faults, first: ff_func: model setup of apb_paddr[7] is -474.3 ps off flat

The second times the FF func case on the SS func model.

Other findings
--------------

- Two findings of the first views run (``build/h3/views``) concern the model script, which has
  not changed, and were not repeated. A model written from the constraints with
  ``set_driving_cell`` came out byte for byte the same as one written without, so the router's
  model writer does not fold the port drivers into the arcs. A model written for FF in a
  session with both corners loaded took the slow minimum-period values (812 ps against 472 ps
  on the fclk pin), and the model script refuses such a session.
- The ref-pin columns come from the router's timer. On the views' netlist, SPEF and SDC the
  open timer (``sta``) reads ``axi_wdata[123]`` at SS with 119.5 ps of setup, against 100.0 ps
  in the ref-pin session and 125.5 ps in sign-off, and ``axi_awaddr[3]`` with 122.4 ps of hold,
  against 102.5 ps in the ref-pin session and 120.5 ps in sign-off. The router's timer is
  therefore more pessimistic on output budgets, in setup and hold alike, by 11 to 20 ps on the
  AXI outputs and 13 ps on ``apb_pready``. Inputs agreed within 2.8 ps.
- The same open-timer run gives the worst setup path, lane 1's ``u_filter.kept_event[16]`` into
  ``u_tokenizer.t2_step_fits`` (sclk), at 60.6 ps on the views' SPEF, against 68.5 ps for that
  path in sign-off on its own extraction. The worst fclk path ends at
  ``u_drain.write_offset[12]`` with 61.8 ps, where sign-off has its worst path of all at
  66.0 ps. It took 79 s.
- The open timer read the FF func model in the same wrapper and gave the model session's slack
  at five ports (``simd0_valid``, ``axi_wready``, ``axi_wdata[123]``, ``apb_pready``,
  ``ts_gray[3]``) to 0.01 ps.

The open-timer runs were made by hand in a scratch folder on one core, on the views of this run
and, for the gate path of ``fclk_rst_n``, on those of release 1.0. They are not part of a make
target.

Not compared: the TT corner, paths inside the block (no model holds them), the models' clock-tree,
minimum-period and pulse-width arcs, pin capacitances and transition limits, ``scan_out`` in func
mode (its gate holds it at 0, so it has no timed path), the physical netlist against the GDS, and
the GDS itself, which is a copy of the file that the sign-off checked.
