Power recovery
==============

Release 1.1 drew 86.2 mW on the workload at TT, and 46.4 mW of it went into the clock pins of
the eight register files, which draw 1.345 pJ on every edge whatever their enables are. Release
1.2 gates each bank's write and read clock by the bank's own access, gates the register shadows
and status holds by their loads, and limits every clock path to 60 ps of transition. The
function at the ports, the outline, the pins, the port budgets and the unit regions are those of
1.1 (plan, sections Power, Clock transition and SRAM hold budget).

Runs
----

- 1.1: the release 1.1 run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
  bf25ed7 (run record "Release 1.1").
- 1.2: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of c254f9f with an empty
  ``build/`` and ``HOME`` at the default 8 threads (run record "Release 1.2"). It ended SIGNOFF
  PASS, 28 checks passed, and every own check passed. Two earlier clean builds were not
  released: bef8410 moved the pins, and 6fd6363 failed the own clock-slew check (run record
  "Release 1.2").
- The breakdowns are ``make power-table`` and ``make power-groups`` on each run's sign-off folder
  (generated tables: runs/excerpts/power_table_1_1.rst and doc/power_table.rst), the clock
  arrivals ``make sram-clocks`` and the paths ``make worst-paths``.
- Tree-stage trials t1 to t15 ran from copies of the placed database of the development builds,
  judged by the tree stage's clock reports, slews and the hold of the write data pins before
  repair. Two development builds of the whole flow followed, each with a whole sign-off
  (``build/so_p12`` and ``build/so_p12b``).

Cause and fix
-------------

The 1.1 power report puts 5.80 mW on each register file, 2.85 mW on ``wclk`` and 2.96 mW on
``rclk``, at 2.12e9 and 2.20e9 toggles per second, that is on every edge of sclk and fclk. A word
goes into one bank and a beat comes out of one, so at most a quarter of those edges do any work.
Each bank now has a clock gate on ``wclk`` enabled by its write and one on ``rclk`` enabled by its
read, and ``ren`` carries the bank select. The second largest items were registers clocked on
every edge while they hold: the register shadows and status holds, whose outputs toggle at under
0.1% of their clock. Each group got a clock gate enabled by its load.

The bank gates are hung on the tree after it is built, as the ungated pins were. Trials at the
tree stage settled where:

.. list-table::
   :header-rows: 1

   * - Trial
     - Bank gates
     - Outcome
   * - p12 first build
     - beside the tap, three levels above the leaves, driving a BUFx12f half way to each pin
     - dropped: the ICG drove the two long wires itself, 66 ps, and the write pins came 50 ps
       after the staging flops (429 write-data hold misses before repair)
   * - t1
     - beside the bank, driving both pins directly (ICGx4)
     - dropped: 52.7 ps and 88 ps transition at FF into 52 fF
   * - t4 to t7
     - beside the bank, one BUFx12f per pin, taps two to five levels above the leaves
     - the tap level by leaf count moves with the tree's depth: five levels reached the root net
       and 101 ps of transition, three levels left 153 write-data misses
   * - t8, t9
     - t7 without the clock transition limit, or with the builder's target at 60 ps
     - the limit changes the tree (sclk latest 350.4 ps with it, 329.6 ps without); kept with the
       limit, as sign-off reads it
   * - t12
     - taps one level above the staging gate's net (write) and at the FIFO gates' net (read)
     - write kept: no write-data miss before repair; the four read buffers pushed the shared
       fclk net to 65.7 ps at SS
   * - t13, t14
     - a root-size buffer for the four read gates at the tap; read tap at, then one level above
       the FIFO gates' net
     - t13: bank 0 read pin the latest fclk sink (336.9 ps); t14: bank 0 read pin 89 ps ahead
       of the latest register, over the skew limit
   * - t15
     - t14 with the shared buffer at the centre of the banks
     - kept: fclk 225.8 to 306.5 ps at the tree stage, no clock slew over 60 ps

The first development build then failed two sign-off items: electrical, as the ``scan_mode``
net to the sclk test mux reached 326 ps at SS against 320 ps (held by case analysis in both
modes, so repair passed it by), and the record. Its hold slack read +0.1 ps in shift mode at
FF on an APB input, where the ECO had read 10.5 ps, because the flow read the constraints before
any parasitics and took another reference register for the port delays than sign-off. Design
rule repair now lifts ``scan_mode`` too, the ECO reads the constraints again after extraction,
and setup is repaired to a 20 ps margin. The second build passed every check but the record.
The clean builds that followed are described in run record "Release 1.2": the pins are now placed
at their 1.1 positions from a table, and a trunk shared by more than two gates stands half way
from its tap to the banks.

Power
-----

By kind, in mW (sign-off figures; the table kinds from ``make power-table``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - power_mw
     - 86.192
     - 43.474
   * - internal
     - 55.917
     - 13.773
   * - switching
     - 5.179
     - 4.604
   * - leakage
     - 1.095
     - 1.097
   * - clock (sign-off's group)
     - 3.889
     - 3.435
   * - sequential
     - 7.480
     - 6.689
   * - combinational
     - 3.053
     - 2.990
   * - macro (24 mW fixed included)
     - 71.770
     - 30.361
   * - SRAM clock pins (table)
     - 46.443
     - 5.233
   * - outside the register files
     - 14.422
     - 13.113

By unit, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - lanes 0 to 3
     - 1.448, 1.392, 1.195, 1.098
     - 1.445, 1.398, 1.219, 1.057
   * - merge
     - 0.509
     - 0.505
   * - packer
     - 1.387
     - 1.409
   * - buffer (without the macros)
     - 0.355
     - 0.355
   * - drain
     - 1.835
     - 1.789
   * - registers
     - 1.030
     - 0.234
   * - timestamp
     - 0.293
     - 0.301
   * - clock tree
     - 3.831
     - 3.366
   * - top
     - 0.047
     - 0.034
   * - register files
     - 71.770
     - 30.361

SRAM clock pins, bank by bank, in mW (each bank two macros):

.. list-table::
   :header-rows: 1

   * - Bank
     - Write pins 1.1
     - Write pins 1.2
     - Read pins 1.1
     - Read pins 1.2
   * - 0
     - 5.699
     - 0.677
     - 5.912
     - 0.677
   * - 1
     - 5.699
     - 0.665
     - 5.912
     - 0.665
   * - 2
     - 5.699
     - 0.637
     - 5.912
     - 0.637
   * - 3
     - 5.699
     - 0.637
     - 5.912
     - 0.637
   * - all
     - 22.796
     - 2.617
     - 23.647
     - 2.617

The other items, from ``make power-groups`` (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - sclk configuration shadow (233 flops)
     - 0.310
     - 0.007
   * - sclk status holds (228 flops)
     - 0.293
     - 0.006
   * - fclk configuration shadow (64 flops)
     - 0.088
     - 0.003
   * - fclk status holds (99 flops)
     - 0.132
     - 0.003
   * - register clock gates (4)
     - none
     - 0.002
   * - SRAM clock gates (8)
     - none
     - 0.008
   * - SRAM clock buffers (16 in 1.1; 16 at the pins, 8 feeding the gates and 2 shared in 1.2)
     - 0.364
     - 0.149

The clock tree falls by 0.47 mW, of which 0.22 mW is the SRAM clock buffers, most of which now
switch only with their bank. The AXI write data register (0.233 mW in 1.1) is left ungated (plan,
section Power).

Trace stopped, clocks running
-----------------------------

The workload run has one stretch with the trace stopped and both clocks running that is long
enough to judge: after the stop, from 16,716.08 ns to the end of the run at 17,287.9 ns (571.8 ns,
605 sclk and 628 fclk edges). The stretch before the start (0 to 489.7 ns) holds the reset and the
configuration writes. ``make power-stopped`` finds the window with an observer bound into the
locked testbench, checks that signoff/ttu_stopped.toml holds it, and measures it with the
sign-off's own power engine (``signoff run signoff/ttu_stopped.toml --only power``, which only
sets ``[power] from_ns`` and ``to_ns``). The figures are the project's own, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 1.1
     - 1.2
   * - power of the stretch
     - 79.530
     - 31.796
   * - register files (24 mW fixed included)
     - 71.473
     - 25.046
   * - outside the register files
     - 8.057
     - 6.750
   * - clock group
     - 3.065
     - 2.557
   * - sequential
     - 4.854
     - 4.028

In 1.1 the stretch drew 92% of the workload's power, because the register files' clock pins kept
toggling. In 1.2 their clock pins see no write edge and one read edge in the stretch, and the
register files draw 1.05 mW besides the fixed 24 mW. The 1.1 figure comes from ``make power-stopped`` on the
layout and netlist of the clean release 1.1 build, whose observer run on the 1.1 RTL found the
same window; the 1.2 figure comes from the release run.

Timing
------

Worst slack per mode and corner, in ps (sign-off):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func SS
     - +59.5
     - +65.3
     - +17.0
     - +20.6
   * - func TT
     - +172.0
     - +172.9
     - +14.0
     - +14.1
   * - func FF
     - +228.9
     - +228.5
     - +8.6
     - +6.6
   * - shift SS
     - +780.6
     - +752.0
     - +17.0
     - +20.6
   * - shift FF
     - +1,261.9
     - +1,241.5
     - +8.6
     - +6.6

Five worst paths of each clock (``make worst-paths``, 1.2):

.. code-block:: text

   sclk setup SS
        75.8 ps  lane[0].u_filter.kept_event[16]$_DFF_P_ -> lane[0].u_tokenizer.t2_step_fits$_DFFE_PP_
        79.4 ps  lane[1].u_filter.kept_event[16]$_DFF_P_ -> lane[1].u_tokenizer.t2_step_fits$_DFFE_PP_
        97.6 ps  lane[3].u_filter.kept_event[16]$_DFF_P_ -> lane[3].u_tokenizer.t2_step_fits$_DFFE_PP_
       100.2 ps  lane[2].u_window.head_time[4]$_DFF_P_ -> lane[0].u_window.u_head_gate.u_icg
       103.6 ps  lane[2].u_window.head_time[4]$_DFF_P_ -> lane[0].u_window.head_more$_DFF_P_
   fclk setup SS
        65.3 ps  axi_wready -> u_drain.drain_ready[11]$_DFF_P_
        66.6 ps  axi_wready -> u_drain.drain_ready[20]$_DFF_P_
        66.6 ps  axi_wready -> u_drain.drain_ready[19]$_DFF_P_
        68.4 ps  axi_awready -> u_drain.fifo_count[2]$_DFF_P_
        69.4 ps  axi_wready -> u_drain.drain_beats[26]$_DFF_P_
   sclk hold FF
        10.2 ps  lane[2].u_window.g_entry[4].time_q[8]$_DFF_P_ -> lane[2].u_window.g_entry[10].time_q[0]$_DFF_P_
        10.3 ps  lane[2].u_tokenizer.tok_token[36]$_DFFE_PP_ -> lane[2].u_window.g_entry[9].token_q[36]$_DFF_P_
        10.5 ps  lane[3].u_tokenizer.t2_payload[7]$_DFFE_PP_ -> lane[3].u_tokenizer.tok_token[30]$_DFFE_PP_
        10.8 ps  lane[2].u_window.g_entry[11].token_q[16]$_DFF_P_ -> lane[2].u_window.g_entry[11].token_q[19]$_DFF_P_
        10.8 ps  lane[2].u_window.g_entry[5].len_q[0]$_DFF_P_ -> lane[2].u_window.g_entry[6].len_q[0]$_DFF_P_
   fclk hold FF
         6.6 ps  u_drain.rd_addr[3]$_DFF_P_ -> u_buffer.g_bank[3].g_half[1].u_sram.u_macro
         7.1 ps  u_drain.rd_addr[0]$_DFF_P_ -> u_buffer.g_bank[3].g_half[1].u_sram.u_macro
         9.6 ps  u_drain.g_fifo[5].entry_data[117]$_DFF_P_ -> u_drain.g_fifo[2].entry_data[110]$_DFF_P_
         9.6 ps  u_drain.write_offset[1]$_DFFE_PP_ -> u_drain.write_offset[0]$_DFFE_PP_
        10.0 ps  u_regs.f_size_pages[7]$_DFFE_PP_ -> u_regs.fstat_drain_ready_hold[11]$_DFFE_PP_

The fourth sclk setup path ends at a unit gate's enable (a window head gate), none at a bank gate.
The bank gates' enables keep 427 to 534 ps of setup (write) and 215 to 369 ps (read), and 89 to
223 ps of hold, worst over SS and FF (``make sram-clocks``). The worst fclk setup paths are those
of 1.1, from ``axi_wready`` into the drain's beat counters, 5.8 ps better; the worst sclk path is
still a lane's filter into its tokenizer (+66.5 ps in 1.1).

The worst hold fell from +8.6 to +6.6 ps at FF. It now ends at the read address pins of bank 3:
the bank's read clock, through the trunk, the feed buffer, the gate and the pin buffer, arrives
at 187.8 ps at FF, 30 ps after the drain's address flop (157.7 ps), and the macro asks 50 ps of
hold. In 1.1 no read address path was among the five worst. The ECO repairs hold to 8 ps on the
flow's own extraction, and sign-off reads those paths 1.4 ps lower. This is the margin left in
the block for flat timing at the top (integration notes).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - sclk insertion / skew at SS, SRAM pins included (own check)
     - 321 / 61 ps
     - 313 / 35 ps
   * - fclk insertion / skew at SS (own check)
     - 315 / 56 ps
     - 323 / 23 ps
   * - sign-off clock latency / skew
     - 344.4 / 48.8 ps
     - 324.7 / 30.5 ps
   * - worst clock-path transition (own check clock_slew)
     - fclk 85.2 ps at SS, no limit
     - 55 ps at SS (sclk and scan_clk), limit 60 ps
   * - write clocks' lead on the staging flops at FF
     - 7 to 22 ps
     - 2.8 to 11.7 ps
   * - staging-bus hold cells
     - 97
     - 267
   * - hold-fix cells in all
     - 2,007 (1.89%)
     - 2,120 (2.00%)

The write clocks at FF (``make sram-clocks``): bank 0 leads the staging flops by 4.5 to 7.8 ps,
bank 1 by 8.2 to 11.7, bank 2 by 7.5 to 10.7 and bank 3 by 2.8 to 5.7 ps. In this build the net
one level above the staging gate's net is the sclk root net, so all four write gates share it,
through a trunk half way to the banks, and the trunk's stage and long wires take back most of the
level gained. Walked back from the write data pins through hold cells alone, 62 cells stand in
front of bank 0, 34 of bank 1, 34 of bank 2 and 28 of bank 3; the walk stops at the first cell
that is not a hold cell, so it misses the other 109. The staging bus thus took 170 more hold cells
than in 1.1, 11 um2, within the 8% limit, and the worst hold at the write data pins is +15.0 ps.
The read pins come 310 to 317 ps after the pin at SS, inside the fclk registers' spread.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - routed wire
     - 366.5 mm
     - 382.7 mm
   * - vias
     - 438,905
     - 454,322
   * - cell area
     - 7,322.7 um2
     - 7,357.1 um2
   * - SLVT share of instances
     - 4.7%
     - 4.9%
   * - static drop, worst rail
     - 1.62% (11.3 mV)
     - 0.87% (6.1 mV)

The routed wire grew by 16.2 mm (4.4%). The unreleased builds routed 368.3 mm (bef8410, pins
moved by the placer) and 364.6 mm (6fd6363, pins of 1.1, trunks at the centre of the banks), so
the release build's 18 mm over the second one follow from moving the trunks half way to their
taps, which changed the tree and every repair after it. We did not trace them net by net. The SLVT share rose from 4.7% to 4.9%,
far inside the 32% limit. The drop fell with the power. The Gray skew of the read pointer into
sclk grew from 191 to 222 ps at SS (own check gray_skew, limit 943 ps), untraced.

What was not done
-----------------

- No mutant of the new gating logic was drawn among the sign-off's 50 mutants. A gate held open
  would change only the power, which no bench run reads, and the sign-off replaces such a mutant
  by its proof.
- Every SRAM figure rests on the register file's typical-only view, whose clock pin energy has
  no condition on the enables. A real macro that already gates its clock internally would gain
  less from the bank gates.
