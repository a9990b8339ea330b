Hand-off views against the routed layout
========================================

Run: the release run, ``make signoff`` in a clean checkout at commit 65c9b33, followed in the
same checkout by ``make views`` and ``make views-check`` at the default 8 threads. The views were
written into an empty ``build/views`` from the final stage of ``build/flow``, the layout that the
sign-off of that run checked, with the constraints of the same commit. The targets come from
``tools/views.mk``, read through a make include of the flow's variables.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - abstract, both netlists, extraction and SPEF
     - 4 s
   * - SDC views, func and shift
     - 8 s and 4 s
   * - timing models, SS func, SS shift, FF func, FF shift
     - 14, 7, 11 and 7 s
   * - all views
     - 56 s
   * - ``views-check``, twelve timing sessions and the pin check
     - 26 s
   * - ``views-check-bad``, on copies of the views with one thread
     - 8 s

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

   note: ss_func: not judged, model setup of sclk_rst_n is +233.4 ps off flat
   note: ff_func: not judged, model setup of sclk_rst_n is +141.3 ps off flat
   CHECK views PASS models within 5 ps of flat in 4 cases (largest -2.0 ps, setup of scan_out[3],
         ss_shift); 551 signal pins of the abstract on their edge, layer and region, M1 to M7
         obstructed

The largest difference in func mode is also -2.0 ps, the setup of ``apb_prdata[27]`` at SS.
Slacks in ps, worst port of each group:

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
     - 538.2
     - 538.4
     - +0.2
     - -204.2
     - -204.7
     - -0.5
     - 227.9
     - 48.6
   * - 
     - AXI in
     - 324.9
     - 325.1
     - +0.1
     - -177.1
     - -177.3
     - -0.2
     - 40.7
     - 54.5
   * - 
     - AXI out
     - -154.1
     - -154.5
     - -0.4
     - 362.3
     - 362.1
     - -0.2
     - 107.2
     - 107.7
   * - 
     - APB in
     - 791.1
     - 790.6
     - -0.5
     - -106.0
     - -106.8
     - -0.8
     - 747.3
     - 72.7
   * - 
     - APB out
     - 791.1
     - 790.6
     - -0.5
     - 135.3
     - 135.4
     - +0.1
     - 747.3
     - 91.6
   * - 
     - timestamp
     - 5127.7
     - 5127.8
     - +0.1
     - -49.6
     - -49.7
     - -0.1
     - 4973.3
     - 69.5
   * - SS shift
     - scan in
     - 5735.6
     - 5736.3
     - +0.7
     - -254.5
     - -255.5
     - -1.0
     - 5397.8
     - 25.1
   * - 
     - scan out
     - 4966.4
     - 4964.3
     - -2.0
     - 479.4
     - 480.1
     - +0.8
     - 5274.9
     - 170.4
   * - 
     - data in
     - 791.1
     - 790.6
     - -0.5
     - -233.2
     - -234.1
     - -0.9
     - 732.9
     - 46.4
   * - 
     - data out
     - 791.1
     - 790.6
     - -0.5
     - 135.3
     - 135.4
     - +0.1
     - 732.9
     - 77.1
   * - FF func
     - SIMD in
     - 536.6
     - 537.0
     - +0.4
     - -134.3
     - -134.9
     - -0.6
     - 356.2
     - 14.2
   * - 
     - AXI in
     - 381.2
     - 381.4
     - +0.1
     - -117.1
     - -117.4
     - -0.2
     - 213.8
     - 23.9
   * - 
     - AXI out
     - 80.5
     - 80.0
     - -0.6
     - 203.6
     - 203.7
     - 0.0
     - 239.0
     - 53.7
   * - 
     - APB in
     - 1271.9
     - 1271.6
     - -0.3
     - -81.6
     - -82.5
     - -0.9
     - 1246.8
     - 25.1
   * - 
     - APB out
     - 1271.9
     - 1271.6
     - -0.3
     - 59.5
     - 59.5
     - 0.0
     - 1246.8
     - 34.4
   * - 
     - timestamp
     - 5183.3
     - 5183.4
     - +0.1
     - -46.2
     - -46.4
     - -0.2
     - 5091.0
     - 25.3
   * - FF shift
     - scan in
     - 5749.4
     - 5750.2
     - +0.8
     - -157.1
     - -158.3
     - -1.1
     - 5551.7
     - 7.3
   * - 
     - scan out
     - 5314.4
     - 5313.0
     - -1.4
     - 253.5
     - 254.3
     - +0.7
     - 5483.0
     - 60.0
   * - 
     - data in
     - 1271.9
     - 1271.6
     - -0.3
     - -154.0
     - -155.1
     - -1.1
     - 1238.7
     - 10.4
   * - 
     - data out
     - 1271.9
     - 1271.6
     - -0.3
     - 59.5
     - 59.5
     - 0.0
     - 1238.7
     - 26.2

The worst APB input path is the read mux into ``apb_prdata``, so the APB rows share a figure. In
shift mode the data rows hold the functional ports, timed on the tester's 4 ns budget.

Against the first release run
-----------------------------

The first release run, at commit ebc14b5, ended ``CHECK views FAIL`` with two faults:

.. code-block:: text

   fault: ss_shift: model hold of axi_awready is -10.6 ps off flat
   fault: ts_gray[47]: at 22.908 um, outside its region 0.03 to 0.14 of the edge

Two commits lie between the runs. The shift constraints now hold the three reset pins at 1 by
case analysis instead of bounding their paths into registers, and the views check rounds each pin
region to 0.01 um before it compares, as the floorplan script does before it hands the region to
the pin placer. The layout was rebuilt from scratch with the same stage reports. The post-CTS
hold repair put some of its buffers in other places, so the routed wire is 0.5 um shorter and has
one more via. Apart from the model hold of the SS shift data-in row, which ``axi_awready`` set in
the first run (-239.1 ps), no flat or model slack in the table moved by more than 0.1 ps, and no
ref-pin slack by more than 0.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (ebc14b5)
     - This run (65c9b33)
   * - ``axi_awready`` hold, SS shift, flat and model (ps)
     - -228.6 and -239.1
     - -228.6 and -229.5
   * - ``axi_awready`` hold, FF shift, flat and model (ps)
     - -144.5 and -148.3
     - -144.5 and -145.7
   * - hold arc of ``axi_awready`` in the SS shift model, at the pin (open timer)
     - 209.5 ps
     - 199.9 ps
   * - reset setup, shift mode, flat and model (ps)
     - 798.0 and 1063.1 at SS, 853.7 and 1014.5 at FF
     - not timed
   * - ``ts_gray[47]``
     - fault, 1.2 nm past 0.14 of the edge
     - inside its region
   * - faults
     - 2
     - 0

The flat side of ``axi_awready`` did not move, and the hold arc of the SS shift model fell by
9.6 ps, which brought the port within 1.0 ps of flat at SS and 1.2 ps at FF. Apart from the moved
hold buffers and their wires, the constraints are the only input of the model that changed, so we
take the reset case analysis as the cause. Which of the removed reset commands raised the arc in the first run was
not traced. The open timer gives the same picture on the views. Its flat worst hold path still
ends at ``u_drain.fifo_count[0]`` with -225.9 ps, and the model reads -229.5 ps.

The reset pins are printed and not judged. In func mode their bound of 909 ps ignores clock
latency, and a Liberty arc cannot, so the models read the reset setup up to 233.4 ps at SS and
141.3 ps at FF better than the layout (``sclk_rst_n``). The worst path of ``fclk_rst_n`` is the
gate into ``axi_awvalid`` and ``axi_wvalid``, bounded at 909 ps less the 500 ps output delay.
That arc is combinational, and the models read it within 0.7 ps (251.1 ps flat at SS, 329.8 ps at
FF). In shift mode the pins are constant, so the reset rows of both shift cases are empty.

Pins: the 551 signal pins of the LEF have the layer and rectangle of the final DEF, each lies on
the edge and layer that the floorplan sets (M5 north and south, M4 east and west) and inside the
region of its pin group, and M1 to M7 carry an obstruction over the whole die. VDD and VSS match
the DEF's M9 shapes. ``ts_gray[47]`` is centred at 22.908 um, inside the end of the ``tclk`` and
``ts_gray`` region, which the check now takes as 22.91 um like the floorplan. The abstract is
byte for byte the one of the first run.

Bad inputs
----------

Bad inputs are not part of the release run. ``tests/cases/views_pin_moved.lef`` had been cut from
an earlier abstract, and on the first release run 402 other pins differed from the layout as
well, so ``simd1_valid`` was not the first fault and the target failed. The case was cut again
from this run's ``build/views/ttu.lef``. Its only change is the rectangle of ``simd1_valid``,
moved 1.728 um (18 pin pitches) east from 40.944 to 42.672 um. The pin stays inside its region,
so only the comparison with the layout can find it. The generator's comment line at the top of
the abstract was left out.

``make views-check-bad`` was run from the working checkout on the release run's layout, read in
place, and on copies of its views in ``build/h10/views``, with make told to take both as current:

.. code-block:: text

   F=<release checkout>/build/flow V=build/h10/views
   make views-check-bad THREADS=1 FLOW_DIR=$F VIEWS_DIR=$V \
     -o $F/final.odb -o $F/final.def -o $F/final.v -o $F/final.gds \
     -o $V/ttu.lef -o $V/ttu.v -o $V/ttu_physical.v -o $V/ttu_ss.spef -o $V/ttu_ff.spef \
     -o $V/ttu_ss_func.lib -o $V/work/ttu_func_model.sdc

Both inputs fail, each for its own fault, so the target passes (exit 0):

.. code-block:: text

   fault: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the abstract, M5 (40.944 0.000)
          (40.968 0.084) in the layout
   CHECK views FAIL 1 faults, first: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the
         abstract, M5 (40.944 0.000) (40.968 0.084) in the layout
   fault: ff_func: model setup of apb_paddr[8] is -478.4 ps off flat
   CHECK views FAIL 1 faults, first: ff_func: model setup of apb_paddr[8] is -478.4 ps off flat

The second times the FF func case on the SS func model. With the old case file in place of the
new one, the same pin check ends with 403 faults, the first at ``apb_paddr[0]``, and the target's
test for ``simd1_valid`` fails.

Other findings
--------------

- Two findings of the first views run (``build/h3/views``) concern the model script, which has
  not changed, and were not repeated. A model written from the constraints with
  ``set_driving_cell`` came out byte for byte the same as one written without, so the router's
  model writer does not fold the port drivers into the arcs. A model written for FF in a
  session with both corners loaded took the slow minimum-period values (812 ps against 472 ps
  on the fclk pin), and the model script refuses such a session.
- The ref-pin columns come from the router's timer. On the views' netlist, SPEF and SDC the
  open timer (``sta``) reads ``axi_wdata[89]`` at SS with 130.2 ps of setup, against 107.2 ps
  in the ref-pin session and 135.2 ps in sign-off, and ``axi_wdata[30]`` with 130.9 ps of hold,
  against 108.1 ps in the ref-pin session and 129.4 ps in sign-off. The router's timer is
  therefore more pessimistic on output budgets, in setup and hold alike, by 23 ps on the AXI
  outputs and 6 to 7 ps on ``apb_pready``. Inputs agreed within 2.6 ps.
- The same open-timer run gives the worst setup path, ``axi_wready`` into
  ``u_drain.drain_ready[31]`` (fclk), at 43.4 ps on the views' SPEF, against 44.8 ps in
  sign-off on its own extraction. The worst sclk path ends at the enable of a window head's
  clock gate with 73.4 ps. It took 61 s.
- The open timer read the FF func model in the same wrapper and gave the model session's slack
  at five ports (``simd0_valid``, ``axi_wready``, ``axi_wdata[113]``, ``apb_pready``,
  ``ts_gray[3]``) to 0.01 ps.

The open-timer runs were made by hand in ``build/h10`` on one core, on the views of this run, and
are not part of a make target.

Not compared: the TT corner, paths inside the block (no model holds them), the models' clock-tree,
minimum-period and pulse-width arcs, pin capacitances and transition limits, ``scan_out`` in func
mode (its gate holds it at 0, so it has no timed path), the physical netlist against the GDS, and
the GDS itself, which is a copy of the file that the sign-off checked.
