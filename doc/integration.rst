=================
Integration notes
=================

The chip holds twelve ``ttu`` blocks, one per shader engine, each abutting the
four SIMDs of its workgroup processor on its south edge and reaching the L2
across a channel on its north edge. The block is flat and carries its own
clock trees, power grid and scan chains.

Figures below come from three runs, each named where it is used:

- the whole sign-off, run record "Whole sign-off after the grid and hold
  fixes" (``make signoff``, report in ``build/signoff/ttu``),
- the views run, run record "Hand-off views against the routed layout"
  (``make views views-check``, views in ``build/h3/views``), on the same
  routed layout,
- the scan stitching stage of the layout flow (``make place``, log
  ``build/flow/8_scan_stitch.log``).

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
block's clock pin, by the mean arrival in the table below.

The mean arrivals are those of the whole sign-off, counted from the input of
the BUFx2 that the constraints place at every pin. The timing models carry the
earliest and latest sink arrival as clock-tree arcs. The model figures are
from the views run, for a 20 ps transition at the pin and with the 5% early and
late derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean arrival SS (ps)
     - Mean arrival FF (ps)
     - Model range SS (ps)
     - Model range FF (ps)
   * - ``sclk``
     - func
     - 294
     - 170
     - 251 to 301
     - 148 to 181
   * - ``fclk``
     - func
     - 258
     - 154
     - 232 to 276
     - 137 to 170
   * - ``tclk``
     - func
     - 130
     - 78
     - 112 to 131
     - 70 to 81
   * - ``pclk``
     - func
     - 201
     - 119
     - 161 to 192
     - 100 to 119
   * - ``scan_clk``
     - shift
     - 317
     - 189
     - 288 to 340
     - 171 to 209

In the whole sign-off the skew within a domain is 25.6 ps, and the port
registers of each interface lie within 8 ps (sclk) and 12 ps (fclk) of their
mean at SS. The own clock-tree check of that run gives the latest sink, SRAM
pins included, at 345 ps for sclk and 299 ps for fclk at SS, within the 350 ps
insertion limit, and at most 33 ps of skew against the 80 ps limit.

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
  the reset is low. The internal reset starts and ends 2 or 3 edges after the
  pin.
- The resets need no order among themselves, and each may be asserted alone.
  The other domains may run or stop during any reset. The interface
  specification, section Resets, gives what each one clears.
- ``fclk_rst_n`` is the reset of the AXI master. It must be asserted together
  with the ARESETn of the L2 port that the block writes to, so that neither
  side is left in the middle of a burst.
- tclk has no reset. In shift mode the synchronizers are bypassed.
- The constraints bound each reset pin to the first flop of its synchronizer
  at 909 ps, ignoring clock latency, and check no hold. The timing models
  cannot carry a bound that ignores latency. Their reset arcs count the clock
  insertion and read up to 293 ps more slack than the routed layout (views
  run), so the chip must time the reset distribution as asynchronous, or flat
  with the SDC view.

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
     - 909 maximum delay
     - 
   * - Scan outputs in func mode
     - ``scan_out``
     - 
     - 
     - false path

- Setup uncertainty is 30 ps on sclk and fclk and 300 ps on tclk, pclk and
  scan_clk. Hold uncertainty is 8 ps on every clock. Cell and net delays
  carry 5% early and late derates, the register file 10%.
- ``apb_prdata`` follows ``apb_paddr`` and ``apb_psel`` through logic, and
  ``apb_pslverr`` also follows ``apb_penable``. ``apb_pready`` comes from a
  register. The models carry these arcs, and an access spends both 4.0 ns
  budgets and the block's own path within one pclk period.
- In shift mode every data port and every scan port has 4.0 ns in and out
  against scan_clk.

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
written after placement onward. The stitching stage gives these chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domains, in shift order
     - Last flop
   * - 0
     - 1,663
     - sclk
     - ``lane[1].u_window.g_entry[11].time_q[32]``
   * - 1
     - 1,662
     - sclk
     - ``u_regs.s_event_mask[2]``
   * - 2
     - 1,663
     - sclk
     - ``u_timestamp.time_count[37]``
   * - 3
     - 987
     - pclk (939), then tclk (48)
     - ``u_timestamp.gray_capture[3]``
   * - 4
     - 1,663
     - sclk
     - ``lane[3].u_window.g_entry[11].time_q[37]``
   * - 5
     - 1,662
     - sclk
     - ``lane[2].u_window.g_entry[4].token_q[6]``
   * - 6
     - 1,663
     - sclk
     - ``u_buffer.bank_enable[3]``
   * - 7
     - 1,795
     - fclk
     - ``u_drain.g_fifo[5].entry_data[63]``

- The chains hold all 12,758 flops. The longest, 1,795 flops, takes 18.0 us to
  load at 100 MHz.
- One lockup latch (``scan_lockup_3_0``, a DLLx2 in the routed netlist) sits
  where chain 3 passes from pclk to tclk.
- In func mode each ``scan_out`` follows the last flop of its chain. The
  functional constraints give it a false path, so the chip must read the scan
  outputs in shift mode only.
- In shift mode a test mux at each functional clock root selects
  ``scan_clk``, and the reset synchronizers are bypassed.
- Clock gates take ``scan_en`` on their test enable and are open in shift.
- The chain stitching is being rebalanced. The lengths and the chain order
  above will be refreshed with the next layout.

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
     - the layout as signed off, the SRAMs as empty cells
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
     - constraints as signed off, with the reference register of every port
       budget resolved for both corners, in ps and fF

- The SDC views name register clock pins inside the block as references, so
  they serve flat timing with the netlist and SPEF, not the timing models.
- In the views run the models read within 1.4 ps of flat timing at every
  budgeted port, at SS and FF in both modes. The exceptions are the reset
  pins (section Resets) and ``scan_out`` in func mode, where the model carries
  arcs that the constraints false-path.

Pins
====

Pin centres from the LEF of the views run, x from the west edge on the north
and south edges and y from the south edge on the east and west edges. Every
pin is 0.024 um wide and 0.084 um deep, and the pins of a group stand 0.096 um
apart with bit 0 first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - south (198)
     - M5
     - ``simd0_valid``, ``simd0_event``
     - 21.948 to 26.556
   * - 
     - M5
     - ``simd1_valid``, ``simd1_event``
     - 40.956 to 45.564
   * - 
     - M5
     - ``sclk``, ``sclk_rst_n``
     - 78.396, 78.492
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
     - 13.884 to 18.492
   * - 
     - M5
     - ``fclk``, ``fclk_rst_n``
     - 29.340, 29.436
   * - 
     - M5
     - AXI in AW, W, B order, ``axi_awvalid`` to ``axi_bresp[1]``
     - 95.196 to 114.300
   * - east (83)
     - M4
     - ``pclk``, ``pclk_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - 31.836 to 39.708
   * - west (19)
     - M4
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 66.492 to 68.220

Signals route on M1 to M7 inside the block.

Power
=====

The supply pins are the M9 straps of the mesh, 1.6 um wide and running north
to south: VDD on 14 straps from x = 11.84 um, VSS on 15 from x = 6.44 um, each
net every 10.8 um. The block draws this workload power in the whole sign-off,
at TT and 0.70 V in func mode on the bench's workload run (17.0 us). Sign-off
computes no power at SS or FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - SRAMs, eight macros
     - 71.69
   * - sequential cells
     - 7.48
   * - clock tree
     - 3.95
   * - combinational cells
     - 2.95
   * - total
     - 86.07

- The SRAM figure holds 47.69 mW from the register file's typical Liberty and
  24.0 mW from the 3 mW per macro that the requirements set. Leakage is
  1.08 mW of the total.
- The static drop of the whole sign-off is 11.1 mV (1.59%) on VDD and 12.1 mV
  (1.73%) on VSS, at that power with ideal supplies on the M9 pin shapes. This
  is the block's own share. The chip grid above the block adds its own drop,
  and the 3% per rail must cover both.

Known limits
============

- The register file has a typical view only. It is used at SS and FF with a
  10% derate, so every SRAM path, the hold at its pins and its power are
  estimates.
- The kit has no layout of the register file. The GDS holds the eight
  ``fakeregfile_128x64`` cells empty, and DRC and LVS took them as their LEF
  pins.
- DRC was judged only on the windows that the whole sign-off drew, 38 of 187.
  Another 28,462 markers lie in 13 rules that stock blocks break too and were
  not judged.
- The design is not signed off. The whole sign-off ends SIGNOFF OPEN with the
  mutant bar open.
- The SPEF views are the router's own extraction. On them the open timer reads
  the worst sclk setup path at 56.2 ps at SS, against 64.5 ps in sign-off on
  its own extraction (views run).
