Hand-off views against the routed layout
========================================

Run: release 1.2, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout at commit c254f9f,
followed in the same checkout by ``make hold-table``, ``make views`` and ``make views-check`` at
the default 8 threads (run record "Release 1.2"). The views were written into an empty
``build/views`` from the final stage of ``build/flow``, the layout that the sign-off of that run
checked, with the constraints of the same commit. The targets come from ``tools/views.mk``, read
through a make include of the flow's variables. The view scripts, the check and its test cases
are those of release 1.1. Every figure below comes from that run unless it names another.

Each timing model is written in a session of its own, with one corner's libraries and one mode
loaded, from a copy of the constraints with the ``set_driving_cell`` lines removed
(``build/views/work/ttu_func_model.sdc`` and ``ttu_shift_model.sdc``). The chip puts its own
drivers on the ports, so no arc may carry ours.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - abstract, both netlists, extraction and SPEF
     - 8 s
   * - SDC views, func and shift
     - 9 s and 5 s
   * - timing models, SS func, SS shift, FF func, FF shift
     - 15, 10, 19 and 10 s
   * - all views
     - 76 s
   * - ``views-check``, twelve timing sessions and the pin check
     - 27 s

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

   note: ss_func: not judged, model setup of sclk_rst_n is +236.2 ps off flat
   note: ff_func: not judged, model setup of sclk_rst_n is +141.5 ps off flat
   CHECK views PASS models within 5 ps of flat in 4 cases (largest -1.8 ps, setup of
         apb_prdata[28], ss_shift); 551 signal pins of the abstract on their edge, layer and
         region, M1 to M7 obstructed

The largest difference in func mode is the same -1.8 ps at the same port, the setup of
``apb_prdata[28]`` at SS. At FF it is -0.9 ps, the setup of ``apb_paddr[10]``. Slacks in ps,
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
     - 494.1
     - 494.1
     - 0.0
     - -177.1
     - -177.2
     - -0.1
     - 193.5
     - 65.5
   * - 
     - AXI in
     - 379.6
     - 379.6
     - 0.0
     - -184.0
     - -184.1
     - -0.1
     - 62.4
     - 71.3
   * - 
     - AXI out
     - -209.6
     - -209.9
     - -0.3
     - 381.0
     - 380.7
     - -0.3
     - 81.4
     - 99.6
   * - 
     - APB in
     - 732.6
     - 731.9
     - -0.7
     - -92.6
     - -92.7
     - -0.1
     - 692.8
     - 90.0
   * - 
     - APB out
     - 732.6
     - 731.9
     - -0.7
     - 150.3
     - 150.3
     - 0.0
     - 692.8
     - 110.6
   * - 
     - timestamp
     - 5091.0
     - 5090.9
     - -0.1
     - -24.3
     - -24.3
     - 0.0
     - 4943.5
     - 93.3
   * - SS shift
     - scan in
     - 5677.0
     - 5677.0
     - 0.0
     - -248.4
     - -248.5
     - -0.1
     - 5324.1
     - 49.1
   * - 
     - scan out
     - 4938.0
     - 4937.5
     - -0.5
     - 445.3
     - 444.8
     - -0.5
     - 5246.4
     - 103.2
   * - 
     - data in
     - 732.6
     - 731.9
     - -0.7
     - -238.1
     - -238.2
     - -0.1
     - 677.2
     - 59.5
   * - 
     - data out
     - 732.6
     - 731.9
     - -0.7
     - 150.3
     - 150.3
     - 0.0
     - 677.2
     - 89.8
   * - FF func
     - SIMD in
     - 525.6
     - 525.7
     - 0.0
     - -122.1
     - -122.2
     - -0.1
     - 349.9
     - 21.5
   * - 
     - AXI in
     - 413.4
     - 413.4
     - +0.1
     - -123.1
     - -123.2
     - -0.1
     - 226.1
     - 30.3
   * - 
     - AXI out
     - 49.7
     - 49.3
     - -0.4
     - 214.6
     - 214.5
     - 0.0
     - 223.8
     - 48.1
   * - 
     - APB in
     - 1234.0
     - 1233.6
     - -0.4
     - -76.6
     - -76.7
     - -0.1
     - 1211.7
     - 33.1
   * - 
     - APB out
     - 1234.0
     - 1233.6
     - -0.4
     - 67.6
     - 67.6
     - 0.0
     - 1211.7
     - 45.3
   * - 
     - timestamp
     - 5166.6
     - 5166.6
     - 0.0
     - -32.0
     - -32.1
     - -0.1
     - 5077.7
     - 38.9
   * - FF shift
     - scan in
     - 5728.6
     - 5728.7
     - +0.1
     - -166.3
     - -166.4
     - -0.1
     - 5514.2
     - 11.9
   * - 
     - scan out
     - 5289.4
     - 5289.1
     - -0.3
     - 249.3
     - 249.2
     - -0.1
     - 5487.1
     - 67.9
   * - 
     - data in
     - 1234.0
     - 1233.6
     - -0.4
     - -161.8
     - -162.0
     - -0.1
     - 1197.7
     - 16.4
   * - 
     - data out
     - 1234.0
     - 1233.6
     - -0.4
     - 67.6
     - 67.6
     - 0.0
     - 1197.7
     - 31.3

The Diff columns are the check's own, taken before rounding. The worst APB input path is the
read mux from ``apb_paddr`` into ``apb_prdata`` (``apb_paddr[8]`` into ``apb_prdata[3]`` at SS),
so the APB rows share a figure. In shift mode the data rows hold the functional ports, timed on
the tester's 4 ns budget.

Against release 1.1
-------------------

Release 1.1 ran the same targets at commit bf25ed7, and its check passed as well. Release 1.2
gates the register file clocks and the register shadows, adds the 60 ps transition limit on
every clock path to both constraint files, and was laid out again from a new netlist, with every
signal pin at its release 1.1 position. The view scripts and the check did not change. The
earlier comparison of release 1.1 with release 1.0 and the first 1.1 build stands in the version
of this record at commit ef9cdce.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (bf25ed7)
     - Release 1.2 (c254f9f)
   * - largest model difference, judged ports
     - -1.8 ps, ``apb_prdata[19]``, SS shift
     - -1.8 ps, ``apb_prdata[28]``, SS shift
   * - largest model difference at FF
     - -1.1 ps, ``axi_bresp[1]``, FF func
     - -0.9 ps, ``apb_paddr[10]``, FF func
   * - AXI out setup at SS, flat and ref-pin (ps)
     - -165.1 and 99.2
     - -209.6 and 81.4
   * - AXI in setup at SS, flat and ref-pin (ps)
     - 343.3 and 56.8
     - 379.6 and 62.4
   * - SIMD in setup at SS, flat and ref-pin (ps)
     - 527.1 and 227.9
     - 494.1 and 193.5
   * - APB setup at SS, flat and ref-pin (ps)
     - 766.4 and 722.7
     - 732.6 and 692.8
   * - APB input hold at SS, flat and ref-pin (ps)
     - -71.9 and 59.7
     - -92.6 and 90.0
   * - model reset setup of ``sclk_rst_n`` off flat, SS and FF (ps)
     - +234.0 and +140.4
     - +236.2 and +141.5
   * - ``fclk_rst_n`` to the AXI valids, flat at SS and FF (ps)
     - 273.6 and 336.0
     - 255.6 and 332.3
   * - faults
     - 0
     - 0

The flat and model columns count the port delays from the clock edge, so they carry the clock
insertion. The sign-off's mean clock arrival at the port registers at SS (``report.json``,
``clock_arrival_*``) went from 271 to 269 ps on sclk, from 258 to 284 ps on fclk, from 198 to
202 ps on pclk and from 127 to 131 ps on tclk. The ref-pin columns count from the mean arrival
and follow the paths alone. The models stay as close to flat timing as in release 1.1, and the
largest difference at SS is again a setup through the APB read mux.

The largest moves are on the fclk outputs and the SIMD inputs. The AXI outputs lost 44.5 ps of
flat setup at SS and 17.8 ps against the mean arrival, which itself came 25.3 ps later on fclk.
The SIMD inputs lost 34.4 ps against the mean arrival and the APB read mux 29.9 ps, while the
AXI inputs gained 36.3 ps flat and 5.6 ps against the mean arrival. The APB input hold is now
set by ``apb_pwdata[0]`` in both columns (in release 1.1 ``apb_penable`` set the ref-pin
figure), and it fell 20.7 ps flat and rose 30.3 ps against the mean arrival. None of these moves
was traced. Every ref-pin figure of the table above stays positive.

Reset pins
----------

The reset pins are printed and not judged. In func mode their bound of 909 ps ignores clock
latency, and a Liberty arc cannot, so the models read the reset setup up to 236.2 ps at SS and
141.5 ps at FF better than the layout (``sclk_rst_n``). The worst path of ``fclk_rst_n`` is the
gate into ``axi_awvalid`` and ``axi_wvalid``, bounded at 909 ps less the 500 ps output delay.
That arc is combinational, and the models read it within 0.2 ps (255.6 ps flat at SS, 332.3 ps
at FF). In shift mode the pins are constant, so the reset rows of both shift cases are empty.

Pins
----

The 551 signal pins of the LEF have the layer and rectangle of the final DEF, each lies on the
edge and layer that the floorplan sets (M5 north and south, M4 east and west) and inside the
region of its pin group, and M1 to M7 carry an obstruction over the whole die. VDD and VSS match
the DEF's M9 shapes.

The abstract of release 1.2 is identical to that of release 1.1, byte for byte and generator
line included (``cmp`` of the two ``ttu.lef`` files). The pins section of the final DEF differs
from that of release 1.1 only in the placement status, FIXED on every signal pin where release
1.1 had PLACED, because the pin stage now sets each pin from a table of the release 1.1
positions. A first 1.2 build (bef8410) had moved 451 pins and a second (6fd6363) had failed the
own clock-slew check, and neither was released (run record "Release 1.2").

Bad inputs
----------

``make views-check-bad`` ran in the release checkout after ``make views-check``, on the views
and the layout of this run, at 2 threads. Make rebuilt neither the layout nor the views, and the
results went to ``build/views/check_bad``. Both inputs failed, each for its own fault, so the
target passed (exit 0, 6 s):

.. code-block:: text

   fault: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the abstract, M5 (40.944 0.000)
          (40.968 0.084) in the layout
   CHECK views FAIL 1 faults, first: simd1_valid: M5 (42.672 0.000) (42.696 0.084) in the
         abstract, M5 (40.944 0.000) (40.968 0.084) in the layout
   fault: ff_func: model setup of apb_paddr[7] is -499.0 ps off flat
   CHECK views FAIL 1 faults, first: ff_func: model setup of apb_paddr[7] is -499.0 ps off flat

``tests/cases/views_pin_moved.lef`` was cut from the abstract of release 1.0, which is also the
abstract of release 1.1 and now of release 1.2. Its only change is the rectangle of
``simd1_valid``, moved 1.728 um (18 pin pitches) east from 40.944 to 42.672 um. The pin stays
inside its region, so only the comparison with the layout can find it. Since the pins of release
1.2 are those of release 1.1, the case fits this layout and its single fault is the moved pin.
The second input times the FF func case on the SS func model, and its fault names the setup of
``apb_paddr[7]``, -499.0 ps off flat (-474.3 ps on the first 1.1 build).

Other findings
--------------

- Two findings of the first views run (``build/h3/views``) concern the model script, which has
  not changed, and were not repeated. A model written from the constraints with
  ``set_driving_cell`` came out byte for byte the same as one written without, so the router's
  model writer does not fold the port drivers into the arcs. A model written for FF in a
  session with both corners loaded took the slow minimum-period values (812 ps against 472 ps
  on the fclk pin), and the model script refuses such a session.
- The open-timer comparisons were made by hand, on one core in a scratch folder, on the views
  of the first 1.1 build and not on those of release 1.1 or 1.2. On those views the open timer
  (``sta``) read the AXI outputs 11 to 20 ps and ``apb_pready`` 13 ps better than the ref-pin
  session, in setup and hold alike, so the router's timer is the more pessimistic on output
  budgets. Inputs agreed within 2.8 ps. It read the worst setup path, lane 1's
  ``u_filter.kept_event[16]`` into ``u_tokenizer.t2_step_fits`` (sclk), at 60.6 ps on the
  views' SPEF, against 68.5 ps for that path in that build's sign-off on its own extraction. It
  read the FF func model in the same wrapper at five ports to 0.01 ps of the model session. In
  release 1.1 the sign-off gives that sclk path 66.5 ps, and in release 1.2 lane 0's copy of it
  (``lane[0].u_filter.kept_event[16]`` into ``lane[0].u_tokenizer.t2_step_fits``) keeps 75.8 ps.
  The worst setup path of release 1.2 is the input ``axi_wready`` into
  ``u_drain.drain_ready[11]`` at 65.3 ps. The comparison with the views' SPEF was not repeated.

Not compared: the TT corner, paths inside the block (no model holds them), the models' clock-tree,
minimum-period and pulse-width arcs, pin capacitances and transition limits, ``scan_out`` in func
mode (its gate holds it at 0, so it has no timed path), the physical netlist against the GDS, and
the GDS itself, which is a copy of the file that the sign-off checked.
