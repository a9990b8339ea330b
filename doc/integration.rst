=================
Integration notes
=================

The chip holds twelve ``ttu`` blocks, one per shader engine, each abutting the
four SIMDs of its workgroup processor on its south edge and reaching the L2
across a channel on its north edge. The block is flat and carries its own
clock trees, power grid and scan chains.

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

The four functional clocks are asynchronous to each other. Inside the block,
sclk and fclk reach their sinks within 350 ps of the pin with at most 80 ps of
skew, which matches the SIMD and L2 trees. The port budgets (420 ps input
delay on the SIMD ports, 450 ps in and 500 ps out on AXI, 4.0 ns on APB and
4.5 ns on ``ts_gray``) therefore hold against the mean arrival at the port
registers, and neither interface needs extra margin at the chip level.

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
  the reset is low.
- The resets need no order among themselves, and each may be asserted alone.
  The interface specification gives what each does.
- ``fclk_rst_n`` is the reset of the AXI master. It must be asserted together
  with the ARESETn of the L2 port that the block writes to, so that neither
  side is left in the middle of a burst.
- tclk has no reset.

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

- Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. In the RTL and
  the synthesized netlist ``scan_out`` is tied low. The chains exist in the
  netlist written after placement.
- In shift mode a test mux at each functional clock root selects
  ``scan_clk``, and the reset synchronizers are bypassed.
- Clock gates take ``scan_en`` on their test enable and are open in shift.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout with the SRAM macros merged
   * - LEF
     - abstract with pins, obstructions and the M8 and M9 supply mesh
   * - Liberty
     - timing model of the block at SS and FF
   * - netlist
     - routed Verilog netlist with scan chains
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for func mode and for shift mode

The Makefile builds every view from a clean checkout.

Pins and power
==============

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``simd0_*`` to ``simd3_*`` from west to east, ``sclk`` and
       ``sclk_rst_n`` between SIMD 1 and SIMD 2
   * - north
     - ``tclk`` and ``ts_gray`` at the west end, then ``fclk``,
       ``fclk_rst_n`` and the AXI pins
   * - east
     - APB, ``pclk``, ``pclk_rst_n``
   * - west
     - scan ports

The supply pins are the M8 and M9 mesh. The block keeps static IR drop within
3% per rail from its supply pins, taking each SRAM at 3 mW, and this is its
own share. The chip grid above the block adds its own drop, and the chip's
budget must leave room for both. Signals route on M1 to M7.
