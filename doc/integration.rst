=================
Integration notes
=================

The chip holds twelve ``ttu`` blocks, one per shader engine, each abutting the
four SIMDs of its workgroup processor on its south edge and reaching the L2
across a channel on its north edge. The block is flat and carries its own
clock trees, power grid and scan chains.

Every figure below comes from release 1.3, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout at commit dc90309, with the
reports of the layout that is handed off in ``build/signoff/ttu-eco``, its
own checks in ``build/checks_eco`` and its layout in ``build/eco`` (run record
"Release 1.3"), unless a line names release 1.2. Release 1.3.1 (commit 062f2af, run record
"Release 1.3.1") rebuilt both layouts byte for byte, so these figures hold for it too.

Release 1.6 changes the handed-off layout again in metal only: while
``scan_mode`` is 1 each reset pin now acts directly on its domain (section
Resets). Its clock arrival, hold and power tables are generated from the
release 1.6 run, the hold margin in section Hand-off views is that run's, and
the README gives its sign-off figures. The other figures below are those of
release 1.3, whose layout differs from 1.6's on the 220 rerouted nets of the
change.

Release 1.3 changes one register bit, and only in metal (interface
specification, section Registers, and plan, section Metal-only change). The ports, their function apart from STATUS bit 8,
the outline, the supply pins and every signal pin position are those of
release 1.2, and the LEF is unchanged (section Hand-off views).

Release 1.2 gated the clocks of the trace buffer and of the register
shadows. Each bank's write clock (sclk) and read clock (fclk) passes a clock
gate of its own (``u_buffer.g_bank[b].u_write_gate`` and ``u_read_gate``,
ICGx2 after layout), enabled by the bank's write and read. The sclk and fclk
configuration shadows and status holds have a gate each
(``u_regs.u_scfg_gate``, ``u_sstat_gate``, ``u_fcfg_gate`` and
``u_fstat_gate``). The constraints of both modes hold every clock path to
a 60 ps transition.

Speed grades and layouts
========================

From release 1.4 the block comes in two speed grades that fit the same place
on the chip, and from release 1.5 also as a compact derivative for a smaller
slot. All three have the same function (STATUS bit 8 included, and from
release 1.6 the reset pins acting in test mode), ports, port budgets and scan
chain count. The two grades share
their outline, supply pins and signal pin positions. The compact derivative
runs at the standard grade's clocks in an outline of its own. Each layout has
views of its own.

.. list-table::
   :header-rows: 1

   * - Layout
     - Level
     - Outline
     - sclk
     - fclk at the port
     - Views
   * - standard
     - ``ttu-eco`` (layout ``build/eco``)
     - 163.62 x 109.08 um
     - 1.06 GHz (0.943 ns)
     - 1.1 GHz (0.909 ns)
     - ``make views``, in ``build/views/``
   * - fast
     - ``ttu-fast`` (layout ``build/fast/eco``)
     - 163.62 x 109.08 um
     - 1.202 GHz (0.832 ns)
     - 1.247 GHz (0.802 ns)
     - ``make views GRADE=fast``, in ``build/fast/views/``
   * - compact
     - ``ttu-compact`` (layout ``build/compact/flow``)
     - 154.71 x 103.14 um
     - 1.06 GHz (0.943 ns)
     - 1.1 GHz (0.909 ns)
     - ``make views GRADE=compact``, in ``build/compact/views/``

- Views of one layout never serve another. The LEF of either grade holds the
  same pins, the compact LEF its own, and the Liberty, SPEF, netlists and SDC
  are each layout's own. The hold tables are ``doc/hold_table.rst``
  (standard), ``doc/hold_table_fast.rst`` (fast) and
  ``doc/hold_table_compact.rst`` (compact), and the clock arrival tables of
  section Clocks come from each layout's own views.
- The port budgets are the same in every layout (SIMD inputs 420 ps, AXI
  inputs 450 ps and outputs 500 ps, APB 4.0 ns, timestamp 4.5 ns), since the
  delays of the SIMDs, the L2 and the channel do not shrink with this block's
  clock or outline. tclk, pclk and ``scan_clk`` stay at 100 MHz in all.
- The fast grade needs a data fabric at 1.247 GHz or faster, so that the
  drain, one 128-bit beat per fclk cycle, keeps pace with the merge, up to
  128 bits per sclk cycle. The drain keeps pace down to fclk at sclk's
  1.202 GHz, and the block's fclk port is timed at 0.802 ns only, so fclk at
  the port must stay at 1.247 GHz or below. A faster fabric crosses into fclk
  at the chip. The compact derivative takes the standard grade's fabric.
- Four outstanding bursts of 16 beats cover 64 fclk cycles of write-response
  latency: 58 ns in the standard grade and the compact derivative and 51 ns
  in the fast one. The L2 must answer a write within 64 fclk cycles, or the
  drain waits on its outstanding limit and the trace buffer backs up under a
  sustained stream.
- The pin, scan and power figures in the rest of these notes are the
  standard grade's, and section Compact outline gives the compact
  derivative's. The fast grade and the compact derivative have trees of
  their own, so a chip that takes one of them balances its SIMD and L2 trees
  to that layout's views (section Clocks). Their scan chains hold 1,600 to
  1,601 flops, their 41 spare flops among them.

Compact outline
---------------

The compact derivative fills a slot of 154.71 x 103.14 um (15,956.8 um2,
89.4% of the standard outline), with the long edges north and south and the
core 3.24 um inside the east and west edges and 2.16 um inside the north and
south edges. Every pin group keeps its edge, order and 0.096 um pitch, and
its centre moves along its edge with the edge (0.9455), snapped to its track,
so the SIMD ports still stand under their lanes and the AXI ports over the
drain. Positions from ``flow/pin_positions_compact.txt``, which the LEF of
``make views GRADE=compact`` repeats, x from the west edge on the north and
south edges and y from the south edge on the east and west edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - south (198)
     - M5
     - ``simd0_valid``, ``simd0_event``
     - 26.796 to 31.404
   * - 
     - M5
     - ``simd1_valid``, ``simd1_event``
     - 38.604 to 43.212
   * - 
     - M5
     - ``sclk``, ``sclk_rst_n``
     - 75.324, 75.420
   * - 
     - M5
     - ``simd2_valid``, ``simd2_event``
     - 84.972 to 89.580
   * - 
     - M5
     - ``simd3_valid``, ``simd3_event``
     - 119.004 to 123.612
   * - north (251)
     - M5
     - ``tclk``, ``ts_gray``
     - 17.196 to 21.804
   * - 
     - M5
     - ``fclk``, ``fclk_rst_n``
     - 27.756, 27.852
   * - 
     - M5
     - AXI in AW, W, B order, ``axi_awvalid`` to ``axi_bresp[1]``
     - 89.772 to 108.876
   * - east (83)
     - M4
     - ``pclk``, ``pclk_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - 31.068 to 38.940
   * - west (19)
     - M4
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 59.196 to 60.924

The supply pins are the M9 straps of the mesh at the standard pitch, 1.6 um
wide and running north to south: VDD on 13 straps from x = 11.84 um and VSS
on 14 from x = 6.44 um, each net every 10.8 um. The eight SRAMs stand in one
row along the north edge, the bank pairs back to back. Figures of the compact
layout's sign-off, power and static drop are in run record "Release 1.5".

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Edge
   * - ``sclk``
     - 1.06 GHz
     - shader clock tree
     - south, centre
   * - ``fclk``
     - 1.1 GHz
     - data fabric clock
     - north
   * - ``tclk``
     - 100 MHz
     - global timestamp reference
     - north, west end
   * - ``pclk``
     - 100 MHz
     - APB clock
     - east
   * - ``scan_clk``
     - 100 MHz
     - test controller
     - west

The four functional clocks are asynchronous to each other. The port budgets
count from the mean clock arrival at the block's port registers, because the
SIMD and L2 trees are balanced to ours. A chip tree must therefore deliver each
clock to the SIMD and L2 registers that face the block later than to the
block's clock pin, by the mean arrival in the table of that layout below.

The mean arrivals are those of the sign-off, counted from the input of the
BUFx2 that the constraints place at every pin. The timing models carry the
earliest and latest sink arrival as clock-tree arcs. The model figures are
read from the rising arcs of the views, for a 20 ps transition at the pin and
with the 5% early and late derates.

The tables below are generated from each layout's own views by ``make
clock-arrivals`` (with ``GRADE=fast`` and ``GRADE=compact`` for the others):
the model ranges from its Liberty views and the mean arrivals from its own
sign-off. A chip that takes a layout balances its trees to that layout's
table.

Standard grade (``ttu-eco``):

.. include:: clock_arrivals.rst

Fast grade (``ttu-fast``):

.. include:: clock_arrivals_fast.rst

Compact derivative (``ttu-compact``):

.. include:: clock_arrivals_compact.rst

For the standard grade, the sign-off of release 1.3 gave a clock skew of 30.5 ps, and the port registers of each
interface lie within 10.3 ps (sclk) and 11.6 ps (fclk) of their mean at SS.
The own clock-tree check, on the sign-off's extracted parasitics, gives the
latest sink at 313 ps for sclk (``lane[1].u_window.head_token[5]``) and
323 ps for fclk (``u_drain.g_fifo[4].entry_data[60]``) at SS, and at 184 ps
and 192 ps at FF. Both lie inside the 350 ps insertion limit. tclk reaches
its latest sink at 148 ps and pclk at 226 ps at SS.

Each functional clock enters its tree through a test mux
(``ttu_clock_mux``), which is set in the row segment nearest its clock pin
before global placement and held there (plan, section Unit regions). In the
final layout every mux stands within 5 um of its pin, so the pin drives one
cell over a short wire and the tree starts at the pin.

The SRAM clock pins hang behind the bank clock gates. Each write gate is fed
from the sclk tree one buffer level above the net of the packer's staging
gate, so that the write clocks arrive ahead of the staging registers that
drive the write data (plan, section SRAM hold budget). Each read gate is fed
one level above the net of the drain's FIFO gates. In this layout the four
write gates share the root net of sclk, and the four read gates share one
net of fclk. Each group is carried by a root-size buffer placed half way
from its tap to the centre of the banks. At the centre itself, in the second
1.2 build, the input of the write gates' buffer saw a 63 ps transition at SS
over its long wire from the root.

On sclk the SRAM write clock pins remain the earliest sinks in the own check
and set its skew, 35 ps at SS against the 80 ps limit (61 ps in release
1.1). On fclk the read clock pins are no longer the earliest sinks. Its skew
is 23 ps at SS, from ``u_drain.axi_awlen[2]`` to the latest FIFO register
(56 ps in release 1.1). The model ranges at SS are 47 ps wide on both sclk
and fclk, against 57 ps and 71 ps in release 1.1. The skew is at most 7 ps
on pclk and 2 ps on tclk.

The constraints of both modes set ``set_max_transition 60 -clock_path`` on
all clocks, at SS, TT and FF (plan, section Clock transition). The sign-off
and the own clock-slew check drive the clock pins with an ideal edge, and
the check reads the worst clock pin inside the block at 55 ps at SS (sclk
and scan_clk) and 43 ps at FF. The SDC views carry the limit. The
timing models do not, as their clock pins keep the library's limit of about
319 ps, so the chip must itself deliver each clock with a sharp edge, close
to the 20 ps at which the model ranges are read.

Resets
======

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum length
   * - ``sclk_rst_n``
     - sclk
     - 8 sclk cycles
   * - ``fclk_rst_n``
     - fclk and the AXI interface
     - 8 fclk cycles
   * - ``pclk_rst_n``
     - pclk
     - 4 pclk cycles

- Each reset is active low and may be asserted asynchronously. Both edges are
  synchronized inside the block, so the clock of its domain must run while
  the reset is low. The minimum length counts rising edges of that clock
  while the pin is low, and a pulse given while the clock is stopped may have
  no effect. The internal reset starts and ends 2 or 3 edges after the pin.
- The resets need no order among themselves, and each may be asserted alone.
  The other domains may run or stop during any reset. The interface
  specification, section Resets, gives what each one clears.
- ``fclk_rst_n`` is the reset of the AXI master. It must be asserted together
  with the ARESETn of the L2 port that the block writes to, so that neither
  side is left in the middle of a burst.
- ``axi_awvalid`` and ``axi_wvalid`` are gated by the ``fclk_rst_n`` pin
  itself, so they fall with ARESETn without a clock edge. They stay low after
  the pin rises until the restart that follows the reset has completed. The
  other AXI outputs follow the internal reset.
- tclk has no reset. While ``scan_mode`` is 1 the synchronizers are bypassed,
  so each reset pin acts directly on its domain and the tester can reset each
  domain between shifts. The base layout does not carry this (interface
  specification, section Release history): there the reset pins do nothing
  while ``scan_mode`` is 1.
- In func mode the constraints bound every path from a reset pin at 909 ps,
  ignoring clock latency, and check no hold. This covers the first flop of
  each synchronizer and the gate from ``fclk_rst_n`` to the two AXI valids,
  which must also meet the 500 ps output delay within the bound. That path
  keeps 256 ps of slack at SS in the views check.
- In shift mode the tester must hold all three reset pins high. The shift
  constraints set them to 1 by case analysis, so no path from a reset pin is
  timed in that mode and the gates of the AXI valids stay open.
- The timing models cannot carry a bound that ignores latency. Their func
  arcs into the synchronizers count the clock insertion and read up to 236 ps
  more slack than the routed layout (``sclk_rst_n`` at SS, 142 ps at FF), so
  the chip must time the reset distribution as asynchronous, or flat with the
  SDC view. The gate to the AXI valids is a combinational arc, and the models
  read it within 1 ps of flat timing. The shift models have no arc from a
  reset pin.

Port budgets
============

The functional constraints give these budgets in ps against the mean arrival
of the clock named. Every input is driven by a BUFx2_ASAP7_75t_L and every
output carries 10 fF, which replace the planning values of the plan, section
Port drivers and loads.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay max, min
     - Output delay max, min
   * - SIMD events
     - ``simdN_valid``, ``simdN_event``
     - sclk
     - 420, 0
     - 
   * - AXI write, inputs
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``
     - fclk
     - 450, 0
     - 
   * - AXI write, outputs
     - ``axi_awvalid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awcache``,
       ``axi_awprot``, ``axi_wvalid``, ``axi_wdata``, ``axi_wlast``,
       ``axi_bready``
     - fclk
     - 
     - 500, 0
   * - Timestamp
     - ``ts_gray``
     - tclk
     - 4500, 0
     - 
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` in, ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - pclk
     - 4000, 0
     - 4000, 0
   * - Resets
     - ``sclk_rst_n``, ``fclk_rst_n``, ``pclk_rst_n``
     - own domain
     - 909 maximum delay, not timed in shift mode
     - 
   * - Scan outputs in func mode
     - ``scan_out``
     - 
     - 
     - gated to 0, no constraint

- Setup uncertainty is 30 ps on sclk and fclk and 300 ps on tclk, pclk and
  scan_clk. Hold uncertainty is 8 ps on every clock. Cell and net delays
  carry 5% early and late derates, the register file 10%.
- ``apb_prdata`` follows ``apb_paddr`` and ``apb_psel`` through logic, and
  ``apb_pslverr`` also follows ``apb_penable``. ``apb_pready`` comes from a
  register. The models carry these arcs, and an access spends both 4.0 ns
  budgets and the block's own path within one pclk period.
- In shift mode every data port and every scan port has 4.0 ns in and out
  against scan_clk. The reset pins are held at 1 (section Resets).

Timestamp input
===============

``ts_gray[47:0]`` is the global timestamp in Gray code, changing on tclk, with
4.5 ns of input delay against tclk. The block captures it in a tclk register
and passes every bit through its own two-flop synchronizer to sclk. Because
one step of a Gray count changes one bit, the value stays correct only if
every bit arrives within one sclk period (0.943 ns) of its siblings. The chip
route from the timestamp source to the north edge must hold that skew.

AXI and APB
===========

- The AXI port is a write-only AXI4 master with one ID. AWSIZE (16 bytes),
  AWBURST (INCR) and WSTRB (all ones) are not ports and are tied at the L2
  side. Read channels do not exist.
- Bursts never cross a 4 KB boundary and never pass the end of the memory
  buffer that software programs.
- The APB slave has a 12-bit address space and no wait states out of reset.
  It has no interrupt, so software polls STATUS.

The driver follows the interface specification, section Software sequences.
The points that touch the chip are these:

- A trace start writes ENABLE = 1 and polls STATUS until STARTED [7] or
  RESTARTED [5] is 1. RESTARTED = 1 means that a reset defeated or cut the
  start, and the driver restarts. Both bits read 0 from the beginning of a
  trace-start restart until the block's status copy is fresh.
- A stop writes ENABLE = 0 and polls until DRAINED, MEM_FULL, AXI_ERROR or
  RESTARTED is 1, testing RESTARTED first. WRITE_OFFSET stands only if a
  STATUS read at least 12 pclk cycles later still shows RESTARTED = 0.
- A restart writes ENABLE = 0 if it is 1, waits for CFG_BUSY = 0 and then
  starts again. Without that wait the 0 may never reach sclk, and the trace
  does not start.
- An sclk or fclk reset cuts the trace being recorded, which is then
  discarded, and the recovery needs sclk and fclk both, because the restart
  handshake runs on both sides. A pclk reset stops the trace cleanly.

Scan
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - functional clocks
   * - shift
     - 1
     - 1
     - ``scan_clk`` at 100 MHz on every domain

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. In the RTL and the
synthesized netlist ``scan_out`` is tied low. The chains are stitched by
location after the first global placement, so they exist from the netlist
written after placement onward. Within each domain the flops are grouped by
unit and, within a unit, by the clock gate branch that they share. The
domains follow one another in the order tclk, sclk, pclk, fclk, and the whole
order is cut into eight equal slices. The slices are numbered from south to
north by their mean position, to match the scan ports on the west edge, so
the chain that holds a given slice can change from one layout to the next.
This gives these chains in the scan stitching stage of release 1.2
(``build/flow/8_scan_stitch.log``, traced again in the final netlist).

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domains, in shift order
     - Last flop
   * - 0
     - 1,595
     - sclk
     - ``lane[0].u_tokenizer.t2_time[31]``
   * - 1
     - 1,595
     - sclk
     - ``lane[0].u_window.g_entry[8].token_q[63]``
   * - 2
     - 1,595
     - sclk
     - ``lane[3].u_window.g_entry[10].time_q[14]``
   * - 3
     - 1,595
     - sclk
     - ``lane[3].u_window.head_time[44]``
   * - 4
     - 1,596
     - sclk
     - ``lane[1].u_window.g_entry[12].token_q[55]``
   * - 5
     - 1,595
     - tclk (48), then sclk (1,547)
     - ``lane[2].u_tokenizer.tok_token[46]``
   * - 6
     - 1,595
     - sclk (455), then pclk (940), then fclk (200)
     - ``u_drain.axi_awaddr[46]``
   * - 7
     - 1,595
     - fclk
     - ``u_fclk_reset.stage2``

- The chains hold all 12,761 flops. The longest, 1,596 flops, takes 16.0 us to
  load at 100 MHz.
- Three lockup latches join the segments of a chain: ``scan_lockup_5_0``
  from tclk to sclk in chain 5, and ``scan_lockup_6_1`` from sclk to pclk and
  ``scan_lockup_6_2`` from pclk to fclk in chain 6. In the final netlist
  ``scan_lockup_5_0`` is a DLLx1 and the other two are DLLx2. The slices lie
  in the same chains as in release 1.1, so the latch names are those of
  release 1.1.
- Each ``scan_out`` is driven by an AND2 of its chain end and ``scan_mode``,
  so it reads 0 in func mode and needs no exception there. The chip may read
  the scan outputs in shift mode only.
- While ``scan_mode`` is 1 a test mux at each functional clock root selects
  ``scan_clk``, and each reset pin acts directly on its domain. In shift mode
  the tester holds the three reset pins at 1.

Clock gates in shift mode
-------------------------

All 87 clock gates of the block take ``scan_en`` on their test enable, the
eight bank gates and the four register gates of release 1.2 among them.
While ``scan_en`` is 1 they are open, so each register file sees the scan
clock of its domain on each shift cycle as in release 1.1, and its pins
keep their shift-mode timing. With ``scan_en`` at
0 between shifts the bank gates follow their enables again, as in function.

- Tester power in shift does not fall with the gates. At the model's energy
  per clock edge (section Power) the 16 register file clock pins draw about
  4.3 mW at 100 MHz. The sign-off computes no power in shift mode, so this
  figure is an estimate.
- The register file contents are not defined after a shift, as before.
- The gates add no port and no test control. ``scan_mode`` and ``scan_en``
  keep the settings of the table above.

Hand-off views
==============

``make views`` writes the views from the final routed database into
``build/views/``, and ``make views-check`` holds them to the routed layout.
The layout flow rebuilds that database from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ttu.gds``
     - the layout that the sign-off checked, the SRAMs as empty cells
   * - LEF
     - ``ttu.lef``
     - abstract with the signal pins on M4 and M5 at the die edge, the supply
       pins on M9, obstructions over the whole die on M1 to M7 and over the
       mesh straps on M8
   * - Liberty
     - ``ttu_ss_func.lib``, ``ttu_ss_shift.lib``, ``ttu_ff_func.lib``,
       ``ttu_ff_shift.lib``
     - timing model of the block, one per corner and mode, each written with
       only its corner loaded and without the port driving cells
   * - netlist
     - ``ttu.v``, ``ttu_physical.v``
     - routed netlist with scan chains and tie cells. The physical netlist
       adds taps, fill and the supply connections.
   * - SPEF
     - ``ttu_ss.spef``, ``ttu_ff.spef``
     - extracted parasitics, the same at both corners because the kit has a
       single extraction model
   * - SDC
     - ``ttu_func.sdc``, ``ttu_shift.sdc``
     - the constraints that the sign-off read, with the reference register of
       every port budget resolved for both corners, in ps and fF

- The SDC views name register clock pins inside the block as references, so
  they serve flat timing with the netlist and SPEF, not the timing models.
- Release 1.3 changes the GDS, the netlists, the SPEF and the timing models,
  which gain the paths from ``apb_psel`` and ``apb_paddr[11:2]`` into
  ``apb_prdata[8]``. The LEF holds the same 553 pins and obstructions, line
  for line, as that of release 1.2, with the supply pins now listed first.
  The SDC views differ only in the reference register that each port budget
  names, because the clock tree of the base is new.
- In release 1.3 the models read within 1.4 ps of flat timing at every
  budgeted port, at SS and FF in both modes, and the views check passes
  (1.8 ps in release 1.2). The
  reset arcs into the synchronizers in func mode are the one exception, and
  the check prints them without judging them (section Resets).
- Every signal pin of the LEF matches the routed layout, lies on the edge,
  layer and region that the floorplan sets, and stands where it stood in
  release 1.1.
- The handed-off layouts keep +8.7 ps (standard grade, with the metal-only change), +7.5 ps
  (fast grade) and +9.0 ps (compact derivative) of hold, the sign-off's least hold slack over
  both modes and both corners (sign-off of the clean release 1.6 run at commit ac39342; +8.7 ps
  in release 1.3, +6.6 ps in release 1.2). No layout has been timed flat inside a chip, so that
  margin is all there is for any hold that chip-level flat timing reads worse than the block
  alone.

Pins
====

Pin centres from the LEF of release 1.3, the same as those of release 1.2, x from the west edge on the north
and south edges and y from the south edge on the east and west edges.
Every pin is 0.024 um wide and 0.084 um deep, and the pins of a group stand
0.096 um apart with bit 0 first. The pin stage of the layout places every
signal pin from a table of the release 1.1 positions, so the pins no longer
follow the netlist from one layout to the next. The LEF of release 1.2 is
identical to that of release 1.1, byte for byte, and that of release 1.3
holds the same pins and obstructions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - south (198)
     - M5
     - ``simd0_valid``, ``simd0_event``
     - 28.476 to 33.084
   * - 
     - M5
     - ``simd1_valid``, ``simd1_event``
     - 40.956 to 45.564
   * - 
     - M5
     - ``sclk``, ``sclk_rst_n``
     - 79.644, 79.740
   * - 
     - M5
     - ``simd2_valid``, ``simd2_event``
     - 90.012 to 94.620
   * - 
     - M5
     - ``simd3_valid``, ``simd3_event``
     - 126.012 to 130.620
   * - north (251)
     - M5
     - ``tclk``, ``ts_gray``
     - 18.300 to 22.908
   * - 
     - M5
     - ``fclk``, ``fclk_rst_n``
     - 29.340, 29.436
   * - 
     - M5
     - AXI in AW, W, B order, ``axi_awvalid`` to ``axi_bresp[1]``
     - 95.484 to 114.588
   * - east (83)
     - M4
     - ``pclk``, ``pclk_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - 33.084 to 40.956
   * - west (19)
     - M4
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 62.652 to 64.380

Signals route on M1 to M7 inside the block.

Power
=====

The supply pins are the M9 straps of the mesh, 1.6 um wide and running north
to south: VDD on 14 straps from x = 11.84 um, VSS on 15 from x = 6.44 um, each
net every 10.8 um. The sign-off computes power at one corner only, TT at
0.70 V, in func mode on the bench's workload run (17.3 us), and gives no power
at SS or FF. The block draws this power in release 1.2, in mW, with release
1.1 beside it.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - SRAMs, eight macros
     - 71.77
     - 30.36
   * - sequential cells
     - 7.48
     - 6.69
   * - clock tree and gates
     - 3.89
     - 3.43
   * - combinational cells
     - 3.05
     - 2.99
   * - total
     - 86.19
     - 43.47

The same totals by kind of power:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.1
     - 1.2
   * - internal
     - 55.92
     - 13.77
   * - switching
     - 5.18
     - 4.60
   * - leakage
     - 1.10
     - 1.10
   * - fixed SRAM power of the requirements
     - 24.00
     - 24.00
   * - total
     - 86.19
     - 43.47

- The SRAM figure holds 6.36 mW from the register file's typical Liberty and
  24.0 mW from the 3 mW per macro that the requirements set. The clock pins
  take 5.23 mW of the 6.36 mW (46.44 mW in release 1.1), at 1.345 pJ per
  edge. Behind their bank gates they toggle at 11% to 12% of their clock's
  rate on the workload, where all of them ran at the full rate in release 1.1.
  Leakage of the macros is 1.03 mW.
- Outside the register files the block draws 13.11 mW, against 14.42 mW in
  release 1.1. The fixed 24 mW is now more than half of the block's power,
  and no design change moves it.
- The static drop of release 1.2 is 5.75 mV (0.82%) on VDD and 6.08 mV
  (0.87%) on VSS, against 11.3 mV and 9.4 mV in release 1.1, at that power
  with ideal supplies on the M9 pin shapes. The worst VDD point lies near the
  north edge at x 94.4 um, y 105.0 um, at the output buffer of
  ``axi_awvalid``, under the west end of the AXI pins. The worst VSS point
  lies at a buffer of the sclk tree at x 63.5 um, y 75.6 um. In release 1.1
  both lay at SRAM clock buffers, which now switch only with their bank. This
  is the block's own share. The chip grid above the block adds its own drop,
  and the 3% per rail must cover both.
- In release 1.3 the drop is 5.72 mV (0.82%) on VDD and 6.33 mV (0.90%) on
  VSS, the worst VSS point at the fclk SRAM trunk buffer, x 33.0 um,
  y 97.2 um.

Known limits
============

- The register file has a typical view only. It is used at SS and FF with a
  10% derate, so every SRAM path, the hold at its pins and its power are
  estimates. The hold repair placed 195 of its 2,076 cells on the staging bus
  to the SRAM write data (Hold-fix instances), against 267 in release 1.2 and
  97 in release 1.1, because the bank gates use up part of the time by which
  the write clocks precede the staging flops (plan, section SRAM hold
  budget).
- The kit has no layout of the register file. The GDS holds the eight
  ``fakeregfile_128x64`` cells empty, and DRC and LVS took them as their LEF
  pins.
- DRC: see run record "Release 1.3". In the windows of the sign-off's own
  draw the deck found no marker. Another 30,310 markers lie in 13 rules that
  stock blocks break too, the same rules as in release 1.1, and were not
  judged.
- The SPEF views are the router's own extraction, not the sign-off's. The
  open timer was run on them only for the views of the first 1.1 build
  (commit 260ae19, not released), where it read the worst sclk setup path (a
  lane's filter into its tokenizer) 7.9 ps below the sign-off on its own
  extraction (run record "Hand-off views against the routed layout"). That
  comparison was not repeated on release 1.1 or 1.2. In release 1.2 such a
  path, lane 0's ``u_filter.kept_event[16]`` into its tokenizer, keeps
  75.8 ps at SS in the sign-off. The worst setup path of all is now an input,
  ``axi_wready`` into ``u_drain.drain_ready[11]`` at 65.3 ps.
