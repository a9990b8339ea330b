Hand-off views against the routed layout
========================================

Run: ``make views views-check views-check-bad FLOW_DIR=build/h3/flow VIEWS_DIR=build/h3/views
THREADS=2``, with ``SDC_FUNC`` and ``SDC_SHIFT`` on copies of the constraints of commit e98cc6f,
the files that the whole sign-off read. ``build/h3/flow`` holds copies of the final stage of
``build/flow`` (final.odb, final.def, final.v and final.gds), the layout of run record "Whole
sign-off after the grid and hold fixes". The targets come from ``tools/views.mk``, read through
a make include of the flow's variables. The times are those of a run from an empty views folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - abstract, both netlists, extraction and SPEF
     - 10 s
   * - SDC views, func and shift
     - 9 s and 5 s
   * - timing models, SS func, SS shift, FF func, FF shift
     - 21, 17, 31 and 25 s
   * - all views
     - 1 min 58 s
   * - ``views-check``, twelve timing sessions and the pin check
     - 31 s to 67 s, with the machine busy
   * - ``views-check-bad``
     - 8 s

Every case (corner and mode) is timed three times on one corner's libraries. The flat side is
the routed layout with the views' SPEF. The model side is the timing model of that corner and
mode in a wrapper of one instance, each port taken straight to a port of the same name. Both
read the signed-off constraints, drivers and loads included, with the port delays on the clock
edge, because the wrapper has no registers to take a mean clock arrival from. The third
session is the flat layout again with the port delays on the mean arrival, as sign-off counts
them (the ref-pin columns). The check takes the worst setup and hold slack at every port and
fails where a model port is more than 5 ps off its flat value.

Result: ``CHECK views PASS``. The largest difference at a budgeted port is -1.4 ps, the setup of
``apb_pready`` at FF. Slacks in ps, worst port of each group:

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
     - 557.5
     - 557.9
     - +0.4
     - -219.9
     - -220.5
     - -0.6
     - 232.4
     - 46.1
   * - 
     - AXI in
     - 351.6
     - 351.7
     - +0.1
     - -186.3
     - -186.5
     - -0.2
     - 66.1
     - 46.9
   * - 
     - AXI out
     - -152.4
     - -153.1
     - -0.8
     - 363.3
     - 363.1
     - -0.2
     - 110.0
     - 107.0
   * - 
     - APB in
     - 822.9
     - 822.0
     - -0.8
     - -99.4
     - -100.0
     - -0.6
     - 779.0
     - 80.5
   * - 
     - APB out
     - 822.9
     - 822.0
     - -0.8
     - 137.8
     - 137.8
     - +0.1
     - 779.0
     - 93.8
   * - 
     - timestamp
     - 5099.1
     - 5099.2
     - 0.0
     - -16.2
     - -16.3
     - -0.1
     - 4951.4
     - 98.3
   * - FF func
     - SIMD in
     - 553.9
     - 554.4
     - +0.5
     - -143.8
     - -144.5
     - -0.7
     - 368.3
     - 11.5
   * - 
     - AXI in
     - 389.3
     - 389.4
     - +0.2
     - -120.5
     - -120.8
     - -0.2
     - 220.4
     - 19.5
   * - 
     - AXI out
     - 90.5
     - 90.0
     - -0.5
     - 202.2
     - 202.3
     - +0.1
     - 247.6
     - 50.4
   * - 
     - APB in
     - 1279.5
     - 1279.2
     - -0.3
     - -78.5
     - -79.3
     - -0.7
     - 1254.5
     - 28.2
   * - 
     - APB out
     - 1279.5
     - 1279.2
     - -0.3
     - 61.5
     - 61.5
     - 0.0
     - 1254.5
     - 36.5
   * - 
     - timestamp
     - 5170.5
     - 5170.6
     - +0.1
     - -27.1
     - -27.2
     - -0.1
     - 5082.0
     - 42.0

The worst APB input path is the read mux into ``apb_prdata``, so the APB rows share a figure.
Shift mode matched as closely. At every scan and data port the model lay within 1.0 ps of flat
timing at both corners, the worst being the setup of ``apb_prdata[6]`` at SS (-1.0 ps).

The reset pins are printed and not judged. Their bound of 909 ps ignores clock latency, and a
Liberty arc cannot, so the models read the reset setup up to 246.9 ps (SS func, ``sclk_rst_n``)
and 293.4 ps (SS shift, ``fclk_rst_n``) better than the layout, 146.1 and 179.2 ps at FF.

Pins: the 551 signal pins of the LEF have the layer and rectangle of the final DEF, each lies on
the edge and layer that the floorplan sets (M5 north and south, M4 east and west) and inside the
region of its pin group, and M1 to M7 carry an obstruction over the whole die. VDD and VSS match
the DEF's M9 shapes.

Bad inputs, both failing for their own fault:

.. code-block:: text

   CHECK views FAIL 1 faults, first: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the
         abstract, M5 (40.944 0.000) (40.968 0.084) in the layout
   CHECK views FAIL 1 faults, first: ff_func: model setup of apb_paddr[8] is -454.4 ps off flat

The first reads the LEF of tests/cases with ``simd1_valid`` moved 1.728 um east, still on its
edge, layer and region. The second times the FF func case on the SS func model.

Other findings:

- A model written from the constraints with ``set_driving_cell`` came out byte for byte the same
  as one written without, so the router's model writer does not fold the port drivers into the
  arcs. The views still take the copy without them.
- A model written for FF in a session with both corners loaded differed from the one-corner
  model only in its minimum-period values, which took the slow ones (812 ps against 472 ps on
  the fclk pin at FF). The model script refuses such a session.
- The ref-pin columns come from the router's timer. On the views' netlist, SPEF and SDC the open
  timer (``sta``) reads ``axi_wdata[113]`` at SS with 134.6 ps of setup and 211.6 ps of hold,
  against 111.2 and 188.0 ps in the ref-pin session and 136.6 ps of setup in sign-off. The
  router's timer is therefore more pessimistic on output budgets, in setup and hold alike, by
  23 ps on the AXI outputs and 11 ps on ``apb_pready``. Inputs agreed within 2 ps.
- The same open-timer run gives the worst sclk setup (``u_timestamp.time_request``) at 56.2 ps
  on the views' SPEF, against 64.5 ps in sign-off on its own extraction. It took 76 s.
- The open timer read the FF func model in the same wrapper and gave the model session's slack
  at five ports (``simd0_valid``, ``axi_wready``, ``axi_wdata[113]``, ``apb_pready``,
  ``ts_gray[3]``) to 0.01 ps.

The open-timer runs were made by hand and are not part of a make target.

Not compared: the TT corner, paths inside the block (no model holds them), the models' clock-tree,
minimum-period and pulse-width arcs, pin capacitances and transition limits, ``scan_out`` in func
mode (its false path is an exception with -to, which the model writer leaves out), the physical
netlist against the GDS, and the GDS itself, which is a copy of the signed-off file.
