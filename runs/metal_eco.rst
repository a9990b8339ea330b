Metal-only ECO
==============

Release 1.3 adds STATUS bit 8, LOST, to a base layout that carries release 1.2's function and
41 groups of spare cells. The change connects 54 of the spares in the register region and
routes 205 nets again on M1 to M4, so it changes the masks M1 to M4 and V1 to V3 and holds V4
to V8 and M5 to M9 (plan, sections Spare cells and Metal-only change). Every figure below comes
from the clean build of commit dc90309 in run record "Release 1.3" unless its row names another
run: ``build/flow`` is the base, ``build/eco`` the layout with the change, and the sign-off
reports are ``build/signoff/ttu-base`` and ``build/signoff/ttu-eco``.

Spare plan against the layout
-----------------------------

The own check ``check-spares`` read the base's ``final.def`` and found every planned spare with
its planned cell, tied and open, inside its region, each flop on its domain's tree. The layout
matches the plan exactly.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Cells
     - Area (um2)
     - Flops
   * - lane[0] to lane[3], each
     - 5
     - 85
     - 9.40
     - 5 sclk
   * - u_merge
     - 1
     - 17
     - 1.88
     - 1 sclk
   * - u_packer
     - 2
     - 34
     - 3.76
     - 2 sclk
   * - u_drain
     - 4
     - 68
     - 7.52
     - 4 fclk
   * - u_regs
     - 12
     - 240
     - 26.24
     - 8 pclk, 2 sclk, 2 fclk
   * - u_timestamp
     - 2
     - 34
     - 3.76
     - 1 tclk, 1 sclk
   * - all
     - 41
     - 733
     - 80.79
     - 41

By kind the base holds 77 AND4x1, 82 INVx1 and 41 each of TIELOx1, BUFx2, NAND2x1, NOR2x1,
AND2x2, OR2x2, XOR2x1, AO22x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, OR4x1 and DFFHQNx1. The
spares stay out of the scan chains (scan_shift: 41 spare flops hold their tie after the shift)
and out of every unit share, hold count and SLVT share of the own checks.

The base against release 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (c254f9f)
     - Base 1.3
     - Cause
   * - Sign-off
     - PASS, 28 checks
     - PASS, 28 checks
     -
   * - Setup at SS
     - +65.3 ps
     - +60.7 ps (``axi_wready`` into ``u_drain.bursts_due[0]``)
     - another repair result on the same kind of input path
   * - Hold at FF
     - +6.6 ps (bank 3 read address)
     - +8.7 ps (a scan hop inside lane 3's window)
     - the shared SRAM trunk no longer adds a stage, and the hold ECO repairs to 9 ps
   * - Staging-bus hold cells
     - 267
     - 195
     - the write clocks lead the staging flops again (plan, section SRAM hold budget)
   * - Hold-fix instances
     - 2,120 (2.00%)
     - 2,076 (1.92%), 745 on scan paths
     -
   * - Workload power at TT
     - 43.47 mW
     - 43.41 mW
     - spares are tied, only the 41 spare flops see a clock
   * - Insertion sclk / fclk (own check, SS)
     - 313 / 323 ps
     - 317 / 304 ps
     -
   * - Skew (own check, worst)
     - 35 ps (sclk)
     - 79 ps (fclk, limit 80)
     - the read gates take the root-level fclk tap beside bank 0, whose read pins come 79 ps
       before the latest drain flop
   * - Skew (sign-off)
     - 30.5 ps
     - 43.7 ps
     -
   * - Clock-pin transition (own check, SS)
     - 55 ps
     - 52 ps
     -
   * - SLVT share
     - 4.9%
     - 4.0%
     -
   * - Gray skew, rd_ptr at SS
     - 222 ps
     - 210 ps
     -
   * - Static drop, worst rail
     - 0.87%, 6.1 mV
     - 0.90%, 6.3 mV (VSS, at the fclk SRAM trunk)
     -
   * - Cell area
     - 7,357.1 um2
     - 7,389.6 um2
     - 80.8 um2 of spares, fewer hold cells
   * - Routed wire
     - 382.7 mm
     - 363.7 mm
     - see below
   * - Unit placement, least lane share
     - 97.3%
     - 96.6%
     - the spares take a few sites in each lane

The 18 mm of wire between 1.2's second build (6fd6363, 364.6 mm) and its release (c254f9f,
382.7 mm) was traced by net class and layer in the two final DEFs. Signal nets carry 13.6 mm
of it and clock nets 4.5 mm, of which only 0.08 mm lie on the nets whose trunk moved. The rest
is spread over every unit, 3 to 5% each, and over M2 to M6. The placements of stage 10 are
identical, and the difference arises in the legalization after the post-tree repair: in
6fd6363 it moved cells 30,539 um in all and cut the placement wire estimate by 3%, in c254f9f
4,423 um with the estimate 1% up. The trunk move tipped that step and did not cause the wire
itself. The base of 1.3 shows the 3% step again and routes 363.7 mm.

The patch
---------

``make metal-eco`` connects the spares below. It adds no cell and moves none.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
   * - NAND of the 128 QN nets of the LOSS_TOTALn status copy
     - 42 AND4x1 (32, 8, 2) and 1 NAND2x1
   * - two status bits whose QN nets reach above M4, taken behind their inverters
     - 2 INVx1
   * - STATUS select from paddr[11:2] and psel
     - 2 OR4x1, 1 NOR2x1, 1 INVx1, 1 AND4x1, and 2 INVx1 for paddr[2] and paddr[5], whose
       buffered nets reach above M4
   * - LOST into the read data ahead of the prdata[8] port buffer
     - 1 AND2x2, 1 OR2x2
   * - all
     - 54, from 11 of the 12 register groups

- Nets touched: 205, among them the 128 QN nets, the 54 new nets of the spares' outputs, the input nets, the net into the
  prdata[8] port buffer and the tie nets of the groups used.
- Wire of the touched nets: 638.6 um in the base, 4,220.1 um after the change (3.58 mm added).
- Sign-off frozen check against the base: cells added 0, removed 0, moved 0, resized 0, nets
  rerouted 205. base_layers, pins and outline kept, and every held layer unchanged.

``make masks`` compares the routing of the two DEFs layer by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
     - Nets
   * - M1, V1
     - 306
     - 358
     - 205
   * - M2
     - 1,288
     - 3,312
     - 205
   * - V2
     - 373
     - 1,655
     - 200
   * - M3
     - 781
     - 4,861
     - 200
   * - V3
     - 74
     - 1,467
     - 169
   * - M4
     - 122
     - 2,239
     - 169
   * - V4 to V8, M5 to M9
     - 0
     - 0
     - 0

Masks changed: M1, V1, M2, V2, M3, V3, M4 (7). Masks held: V4, M5, V5, M6, V6, M7, V7, M8, V8,
M9 (10), all of them listed under [frozen] layers, which the sign-off judged unchanged.

Timing of the touched paths
---------------------------

The paths into ``apb_prdata[8]``, from the change's own sessions on the flow's extraction
(``build/eco/metal_eco.log`` before, ``metal_eco_final.log`` after):

.. list-table::
   :header-rows: 1

   * - Path
     - Base
     - After
   * - setup, func, SS (from ``apb_paddr[8]``)
     - +1,057.0 ps
     - +1,034.4 ps
   * - setup, shift, SS
     - +1,038.6 ps
     - +1,016.1 ps
   * - hold, func, FF (from ``apb_psel``)
     - +68.5 ps
     - +40.6 ps
   * - hold, shift, FF
     - +40.5 ps
     - +31.7 ps

The decode's path from ``apb_psel`` is shorter than the old read mux, so hold at the port fell
and stays positive. pclk and the APB budgets leave about 1 ns of setup on the new paths. No hold
or slew repair was needed, and none was made.

The worst path of each clock in the sign-off of the changed layout (``python3
scripts/worst_paths.py --signoff build/signoff/ttu-eco``, the command of ``make worst-paths``);
pclk's setup paths lie about 1 ns and more above these and are not listed by the script:

.. list-table::
   :header-rows: 1

   * - Clock and check
     - Slack
     - Path
   * - sclk setup, SS
     - +85.1 ps
     - ``lane[0].u_filter.kept_event[16]`` to ``lane[0].u_tokenizer.t2_step_fits``
   * - fclk setup, SS
     - +60.7 ps
     - ``axi_wready`` to ``u_drain.bursts_due[0]``
   * - sclk hold, FF
     - +8.7 ps
     - ``lane[3].u_window.g_entry[11].token_q[22]`` to ``g_entry[9].token_q[44]`` (scan hop)
   * - fclk hold, FF
     - +11.0 ps
     - ``u_drain.write_offset[2]`` to ``u_drain.g_fifo[0].entry_data[121]``
   * - pclk hold, FF
     - +10.3 ps
     - ``u_regs.fcfg_size_pages[5]`` to ``u_regs.fcfg_size_pages[3]``
   * - tclk hold, FF
     - +15.1 ps
     - ``u_timestamp.gray_capture[27]`` to ``gray_capture[33]``

The sign-off's worst setup (+60.7 ps) and hold (+8.7 ps) are those of the base to 0.001 ps, and
its shift-mode output setup moved from +785 to +726 ps, on the new decode path into
``apb_prdata[8]``.

Power
-----

The sign-off of the changed layout reads 43.41 mW at TT on the workload run, 0.0013 mW above
the base (internal 13.80, switching 4.52, leakage 1.09, clock 3.45, sequential 6.73,
combinational 2.88, SRAM macros 30.35 mW), against 43.47 mW in 1.2 and the 55 mW target. The
new gates switch only with APB accesses in pclk.

DRC windows of the patch
------------------------

The change's 205 nets cross 19 of the die's 187 drc windows, all in the two east columns over
the register region (``$PYTHON_EXE scripts/drc_windows.py --die 163.62 109.08 --grid 17 11
--def build/eco/final.def --nets build/eco/nets_touched.txt FOLDERS``). Each drc run below
judged 38 windows and passed with no judged marker (sign-off draw, seed 2, seed 3, release draw, seed 4; the seeds were run with
``signoff run signoff/ttu.toml --only drc --seed N`` on the same layout, whose ``final.def`` is
identical to the clean build's). Together they judged 97 of the 187 windows and 13 of
the 19 windows of the change:

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Judged by
   * - 15, 1
     - not judged
   * - 15, 2
     - seed 3, seed 4
   * - 15, 3
     - not judged
   * - 15, 4
     - sign-off draw, seed 2, seed 3, release draw
   * - 15, 5
     - sign-off draw, seed 2, release draw, seed 4
   * - 15, 6
     - sign-off draw, seed 2, seed 3, release draw
   * - 15, 7
     - sign-off draw, seed 2, release draw
   * - 15, 8
     - sign-off draw, release draw, seed 4
   * - 15, 9
     - seed 3
   * - 15, 10
     - not judged
   * - 16, 2
     - sign-off draw, seed 2, seed 3, release draw
   * - 16, 3
     - seed 4
   * - 16, 4
     - not judged
   * - 16, 5
     - not judged
   * - 16, 6
     - seed 2
   * - 16, 7
     - sign-off draw, seed 3, release draw
   * - 16, 8
     - seed 2, seed 3
   * - 16, 9
     - seed 3, seed 4
   * - 16, 10
     - not judged

The other 6 windows of the change are unchecked. Seed 1 ran on the first build's change
(commit 309adef, before the inputs moved behind their buffers) and is not counted.


What failed on the way
----------------------

- On a trial base, an incremental route of the routed database with the top layer at M4 routed
  5,760 nets above M4 anew (DRT-9675), and the extraction then found 4,180 shorts. With the
  base's own top layer the touched nets reached M7, and 13 masks changed. The scratch design
  with every other net held as a fixed special net cured both.
- Touched nets whose base wiring reaches above M4 (3 QN nets and 4 input nets on the trial base)
  still changed V4 to M7 when routed again. Keeping their old wires beside the new ones failed,
  because the router leaves a net that is also special unrouted (DRT-9828). Such inputs are now
  taken from a low copy behind their buffers and inverters.
- The first build of 1.3 (commit 309adef) read the nine address ports' own nets for the decode.
  Its base signed off (SIGNOFF PASS, 28 checks), but the change failed the sign-off's
  electrical check: ``port_buffers: 9 ports meet logic with no buffer or pad between``. Commit
  dc90309 takes every input behind its input buffer or delay cell.
- Stale parasitics: the own layout checks read the sign-off's parasitics from a fixed folder,
  and on a first development build they read those of another layout and failed the clock
  checks with wrong figures. Each layout's checks now name its own sign-off's folder, but the
  checks still do not prove that the parasitics belong to the layout they time.
