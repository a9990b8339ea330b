Hand-off views against the routed layout
========================================

Run: release 1.1, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout at commit bf25ed7,
followed in the same checkout by ``make hold-table``, ``make views`` and ``make views-check`` at
the default 8 threads. The views were written into an empty ``build/views`` from the final stage
of ``build/flow``, the layout that the sign-off of that run checked, with the constraints of the
same commit. The targets come from ``tools/views.mk``, read through a make include of the flow's
variables. Every figure below comes from that run unless it names another.

Each timing model is written in a session of its own, with one corner's libraries and one mode
loaded, from a copy of the constraints with the ``set_driving_cell`` lines removed
(``build/views/work/ttu_func_model.sdc`` and ``ttu_shift_model.sdc``). The chip puts its own
drivers on the ports, so no arc may carry ours.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - abstract, both netlists, extraction and SPEF
     - 4 s
   * - SDC views, func and shift
     - 7 s and 4 s
   * - timing models, SS func, SS shift, FF func, FF shift
     - 11, 8, 14 and 8 s
   * - all views
     - 56 s
   * - ``views-check``, twelve timing sessions and the pin check
     - 25 s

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

   note: ss_func: not judged, model setup of sclk_rst_n is +234.0 ps off flat
   note: ff_func: not judged, model setup of sclk_rst_n is +140.4 ps off flat
   CHECK views PASS models within 5 ps of flat in 4 cases (largest -1.8 ps, setup of apb_prdata[19],
         ss_shift); 551 signal pins of the abstract on their edge, layer and region, M1 to M7
         obstructed

The largest difference in func mode is the same -1.8 ps at the same port, the setup of
``apb_prdata[19]`` at SS. At FF it is -1.1 ps, the setup of ``axi_bresp[1]``. Slacks in ps,
worst port of each group (``build/views/check/views_check.log``):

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
     - 527.1
     - 527.1
     - 0.0
     - -189.8
     - -189.8
     - 0.0
     - 227.9
     - 56.6
   * - 
     - AXI in
     - 343.3
     - 343.3
     - 0.0
     - -160.0
     - -160.1
     - -0.1
     - 56.8
     - 74.1
   * - 
     - AXI out
     - -165.1
     - -165.3
     - -0.2
     - 367.3
     - 367.1
     - -0.2
     - 99.2
     - 111.0
   * - 
     - APB in
     - 766.4
     - 765.5
     - -0.9
     - -71.9
     - -72.0
     - -0.1
     - 722.7
     - 59.7
   * - 
     - APB out
     - 766.4
     - 765.5
     - -0.9
     - 103.5
     - 103.6
     - +0.1
     - 722.7
     - 59.7
   * - 
     - timestamp
     - 5097.4
     - 5097.4
     - 0.0
     - -27.8
     - -27.9
     - 0.0
     - 4950.8
     - 84.2
   * - SS shift
     - scan in
     - 5785.3
     - 5785.3
     - -0.1
     - -277.5
     - -277.8
     - -0.3
     - 5406.6
     - 36.2
   * - 
     - scan out
     - 4924.5
     - 4923.7
     - -0.8
     - 468.5
     - 468.1
     - -0.4
     - 5249.6
     - 101.1
   * - 
     - data in
     - 766.4
     - 765.5
     - -0.9
     - -267.1
     - -267.3
     - -0.2
     - 701.4
     - 38.4
   * - 
     - data out
     - 766.4
     - 765.5
     - -0.9
     - 103.5
     - 103.6
     - +0.1
     - 701.4
     - 38.4
   * - FF func
     - SIMD in
     - 538.9
     - 539.0
     - 0.0
     - -125.2
     - -125.3
     - -0.1
     - 365.6
     - 19.2
   * - 
     - AXI in
     - 396.5
     - 396.6
     - 0.0
     - -109.4
     - -109.4
     - 0.0
     - 223.5
     - 34.9
   * - 
     - AXI out
     - 70.6
     - 70.4
     - -0.2
     - 213.0
     - 213.0
     - 0.0
     - 236.7
     - 61.9
   * - 
     - APB in
     - 1256.6
     - 1256.3
     - -0.3
     - -63.6
     - -63.7
     - -0.1
     - 1231.2
     - 20.2
   * - 
     - APB out
     - 1256.6
     - 1256.3
     - -0.3
     - 45.6
     - 45.7
     - +0.1
     - 1231.2
     - 20.2
   * - 
     - timestamp
     - 5169.6
     - 5169.6
     - 0.0
     - -35.4
     - -35.5
     - -0.1
     - 5081.3
     - 32.6
   * - FF shift
     - scan in
     - 5775.5
     - 5775.5
     - 0.0
     - -170.2
     - -170.5
     - -0.3
     - 5553.0
     - 15.6
   * - 
     - scan out
     - 5285.3
     - 5284.7
     - -0.6
     - 256.8
     - 256.8
     - 0.0
     - 5477.3
     - 54.1
   * - 
     - data in
     - 1256.6
     - 1256.3
     - -0.3
     - -171.0
     - -171.3
     - -0.3
     - 1219.8
     - 8.9
   * - 
     - data out
     - 1256.6
     - 1256.3
     - -0.3
     - 45.6
     - 45.7
     - +0.1
     - 1219.8
     - 8.9

The Diff columns are the check's own, taken before rounding. The worst APB input path is the
read mux from ``apb_paddr`` into ``apb_prdata`` (``apb_prdata[5]`` at SS), so the APB rows share a
figure. In shift mode the data rows hold the functional ports, timed on the tester's 4 ns
budget.

Against release 1.0 and the first 1.1 build
-------------------------------------------

Release 1.0 ran the same targets at commit 65c9b33, and the first 1.1 build at commit 260ae19.
Both checks passed. The three commits differ in the layout only. The constraints, the view
scripts and the check are the same, and the abstract is byte for byte the one of release 1.0 in
all three. Commit bf25ed7 differs from 260ae19 in global placement alone: each clock's test mux is
set in the row segment nearest its clock pin and held there (plan, section Unit regions). In the
first build the four muxes stood in the east strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (65c9b33)
     - First 1.1 build (260ae19)
     - Release 1.1 (bf25ed7)
   * - largest model difference, judged ports
     - -2.0 ps, ``scan_out[3]``, SS shift
     - -2.1 ps, ``apb_prdata[11]``, SS shift
     - -1.8 ps, ``apb_prdata[19]``, SS shift
   * - AXI out setup at SS, flat and ref-pin (ps)
     - -154.1 and 107.2
     - -198.0 and 100.0
     - -165.1 and 99.2
   * - AXI in setup at SS, flat and ref-pin (ps)
     - 324.9 and 40.7
     - 374.6 and 58.4
     - 343.3 and 56.8
   * - SIMD in setup at SS, flat and ref-pin (ps)
     - 538.2 and 227.9
     - 550.1 and 203.4
     - 527.1 and 227.9
   * - model reset setup of ``sclk_rst_n`` off flat, SS and FF (ps)
     - +233.4 and +141.3
     - +278.6 and +171.2
     - +234.0 and +140.4
   * - ``fclk_rst_n`` to the AXI valids, flat at SS and FF (ps)
     - 251.1 and 329.8
     - 196.4 and 302.4
     - 273.6 and 336.0
   * - faults
     - 0
     - 0
     - 0

The flat and model columns count the port delays from the clock edge, so they carry the clock
insertion. The sign-off's mean clock arrival at the port registers at SS (``report.json``,
``clock_arrival_*``) was 280, 315 and 271 ps on sclk and 258, 287 and 258 ps on fclk in the three
runs. With the muxes at their pins, sclk arrives 44 ps and fclk 29 ps earlier than in the first
build, and the flat slacks of the AXI outputs and the SIMD and AXI inputs moved with them. The
timestamp rows moved most. tclk's mean arrival fell from 233 to 127 ps (135 ps in release 1.0)
because tclk no longer runs to a mux in the east strip, so the flat setup of ``ts_gray`` fell by
106 ps at SS while its ref-pin setup moved by 3.1 ps.

The ref-pin columns count from the mean arrival and follow the paths alone. The AXI inputs kept
the gain of the first build over release 1.0 (56.8 against 40.7 ps), because the drain sits under
the AXI pins. The SIMD inputs lost 24.5 ps in the first build and gained it back in release 1.1.
The sign-off shows the same move, 208.8 ps at ``simd3_event[10]`` in the first build against
229.7 ps at ``simd1_event[11]`` in release 1.1. Where on the pin-to-register paths the 24.5 ps
came and went was not traced.

The model reset setup of ``sclk_rst_n`` counts the clock insertion at the first synchronizer
flop, ``u_sclk_reset.stage1``. Against the first build it fell by 52.8 ps at SS and 34.8 ps at
FF, and the sign-off's clock arrival at that flop fell by 49.3 ps (312.3 to 263.0 ps) and
34.5 ps (191.4 to 156.8 ps). The flat slack of the pin fell by 8.2 ps at SS, so the model reads
44.6 ps less off flat than in the first build. The 8.2 ps of the flat path and the 3.5 ps of the
model that the clock does not cover were not traced.

The gate path from ``fclk_rst_n`` gained 77.2 ps at SS. In the sign-off's path report at SS its
worst path, from the pin through the gate and the output buffer to the AXI valid, takes
132.8 ps, against 207.0 ps in the first build and 154.4 ps in release 1.0. The buffer at the pin
now drives 9.5 fF (18.1 fF in the first build), and the AND2 on that path 0.9 fF (7.5 fF in the
first build, 0.5 fF in release 1.0), so the gate's wires are short again. Why placement moved
these cells was not traced. The path keeps 273.6 ps inside the 909 ps bound.

The APB figures lost 26.3 ps of setup against the first build (792.7 to 766.4 ps flat at SS).
pclk's mean arrival did not move (198 ps), and the sign-off's shift-mode path from
``apb_paddr[9]`` to ``apb_prdata`` lost 26.1 ps as well (806.7 to 780.6 ps). The cells of the
read mux were not compared.

Reset pins
----------

The reset pins are printed and not judged. In func mode their bound of 909 ps ignores clock
latency, and a Liberty arc cannot, so the models read the reset setup up to 234.0 ps at SS and
140.4 ps at FF better than the layout (``sclk_rst_n``). The worst path of ``fclk_rst_n`` is the
gate into ``axi_awvalid`` and ``axi_wvalid``, bounded at 909 ps less the 500 ps output delay.
That arc is combinational, and the models read it within 0.3 ps (273.6 ps flat at SS, 336.0 ps
at FF). In shift mode the pins are constant, so the reset rows of both shift cases are empty.

Pins
----

The 551 signal pins of the LEF have the layer and rectangle of the final DEF, each lies on the
edge and layer that the floorplan sets (M5 north and south, M4 east and west) and inside the
region of its pin group, and M1 to M7 carry an obstruction over the whole die. VDD and VSS match
the DEF's M9 shapes. ``ts_gray[47]`` is centred at 22.908 um, inside the end of the ``tclk`` and
``ts_gray`` region, which the check takes as 22.91 um like the floorplan.

Bad inputs
----------

``make views-check-bad`` was not run on this layout, and ``build/views`` of this run holds no
``check_bad`` folder. It was last run on the layout of the first 1.1 build (260ae19), from the
working checkout, on that layout read in place and on copies of its views in a scratch folder,
with make told to take both as current:

.. code-block:: text

   F=<release checkout>/build/flow V=<scratch>/views
   make views-check-bad THREADS=1 FLOW_DIR=$F VIEWS_DIR=$V \
     -o $F/final.odb -o $F/final.def -o $F/final.v -o $F/final.gds \
     -o $V/ttu.lef -o $V/ttu.v -o $V/ttu_physical.v -o $V/ttu_ss.spef -o $V/ttu_ff.spef \
     -o $V/ttu_ss_func.lib -o $V/work/ttu_func_model.sdc

``tests/cases/views_pin_moved.lef`` was cut from the abstract of release 1.0, which is also the
abstract of both 1.1 builds. Its only change is the rectangle of ``simd1_valid``, moved 1.728 um
(18 pin pitches) east from 40.944 to 42.672 um. The pin stays inside its region, so only the
comparison with the layout can find it. The generator's comment line at the top of the abstract
was left out. On the first build both inputs failed, each for its own fault, so the target
passed (exit 0, 8 s):

.. code-block:: text

   fault: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the abstract, M5 (40.944 0.000)
          (40.968 0.084) in the layout
   CHECK views FAIL 1 faults, first: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the
         abstract, M5 (40.944 0.000) (40.968 0.084) in the layout
   fault: ff_func: model setup of apb_paddr[7] is -474.3 ps off flat
   CHECK views FAIL 1 faults, first: ff_func: model setup of apb_paddr[7] is -474.3 ps off flat

The second times the FF func case on the SS func model. The first input compares the same
abstract with a layout whose pins match it, so its fault is expected to read the same on this
layout. The second depends on the models. Neither was rerun on bf25ed7.

Other findings
--------------

- Two findings of the first views run (``build/h3/views``) concern the model script, which has
  not changed, and were not repeated. A model written from the constraints with
  ``set_driving_cell`` came out byte for byte the same as one written without, so the router's
  model writer does not fold the port drivers into the arcs. A model written for FF in a
  session with both corners loaded took the slow minimum-period values (812 ps against 472 ps
  on the fclk pin), and the model script refuses such a session.
- The open-timer comparisons were made by hand, on one core in a scratch folder, on the views
  of the first 1.1 build and not on those of bf25ed7. On those views the open timer (``sta``)
  read the AXI outputs 11 to 20 ps and ``apb_pready`` 13 ps better than the ref-pin session, in
  setup and hold alike, so the router's timer is the more pessimistic on output budgets. Inputs
  agreed within 2.8 ps. It read the worst setup path, lane 1's ``u_filter.kept_event[16]`` into
  ``u_tokenizer.t2_step_fits`` (sclk), at 60.6 ps on the views' SPEF, against 68.5 ps for that
  path in that build's sign-off on its own extraction. It read the FF func model in the same
  wrapper at five ports to 0.01 ps of the model session. In release 1.1 the sign-off gives that
  sclk path 66.5 ps. The comparison with the views' SPEF was not repeated.

Not compared: the TT corner, paths inside the block (no model holds them), the models' clock-tree,
minimum-period and pulse-width arcs, pin capacitances and transition limits, ``scan_out`` in func
mode (its gate holds it at 0, so it has no timed path), the physical netlist against the GDS, and
the GDS itself, which is a copy of the file that the sign-off checked.
