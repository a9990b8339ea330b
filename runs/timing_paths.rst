Timing paths and margins on the routed layout
=============================================

We read the worst setup and hold paths of every clock and mode at SS and FF on
the routed layout of the last whole sign-off, found their causes, and made two
changes to the clock tree and the hold repair. A third change was tried at the
clock tree and dropped.

Runs
----

Every layout run started from the detailed placement of the routed database
(build/flow, copied with its stamps) and ran the stages from the clock tree on
with 4 threads, in a copy of commit d3aa486 with the changed scripts put in:

.. code-block:: text

   make -o build/h5/ttu.v cts route eco FLOW_DIR=build/h5/RUN NETLIST=build/h5/ttu.v THREADS=4

``build/h5/ttu.v`` is a copy of the synthesized netlist that the stamps of the
routed database name.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Folder
     - Scripts changed
     - Judged by
   * - build/h5/base
     - none
     - same DEF and SPEF as build/flow, so the last whole sign-off (build/signoff) stands for it
   * - build/h5/tap
     - flow/cts.tcl (early SRAM write clocks, last variant; the earlier ones ran in the same folder)
     - placement estimate at 11_cts, flow reports and extraction at 16_eco
   * - build/h5/gate
     - flow/cts.tcl (clock gates sized up), clock tree only
     - placement estimate at 11_cts
   * - build/h5/flow
     - flow/cts.tcl, flow/repair_post_cts.tcl, flow/eco.tcl
     - ``signoff run signoff/ttu_h5.toml --only slack,clocks,electrical --out build/h5/so-slack -j 4``

The sign-off ran in the copy of that run (build/h5/src_flow), and
``signoff/ttu_h5.toml`` there is signoff/ttu.toml with its ``[files]`` pointed
at build/h5/flow and build/h5/ttu.v. The SRAM pin figures and clock arrivals come
from one timing session per corner and mode on the same DEF and sign-off SPEF,
with the sign-off's derates and clock reconvergence, and its slacks equal the
sign-off reports to 0.1 ps (build/h5/survey_base and build/h5/survey_flow).

Paths before the changes
------------------------

The excerpts are the worst five paths of each group in the sign-off reports
(timing/MODE/CORNER/setup.rpt and hold.rpt), slack in ps.

Hold, every clock and both modes. All of the worst paths are scan hops, the
output of one flop straight into the scan input of the next, so the data path
is the clock to output alone. The two flops hang on different clock-gate
branches (window entries, drain FIFO entries, register groups), and the
capture branch arrives about 30 ps after the launch branch at FF. The hold
repair closes each hop to its margin, 4 ps on the placement estimate, and
routing left the floor at +5.7 ps. Shift mode shows the same hops, because
both modes use the same trees below the clock muxes.

.. code-block:: text

   func FF  sclk   5.7  lane[0].u_window.g_entry[2].time_q[47] -> lane[0].u_window.g_entry[8].token_q[7]/SI
                   5.9  lane[2].u_window.g_entry[0].time_q[35] -> lane[2].u_window.g_entry[7].time_q[35]/SI
                   6.4 to 6.6, three more window entry hops
                   launch clock 153.4, capture clock 183.4, data 30.7 (clock to QN)
   func FF  fclk   6.7  u_drain.g_fifo[6].entry_data[113] -> u_drain.g_fifo[1].entry_data[10]/SI
                   6.9 to 7.7, four more drain FIFO hops
   func FF  pclk  11.0  u_regs.scfg_time_base_start[6] -> u_regs.scfg_clean/SI, four more to 12.8
   func FF  tclk  16.8  u_timestamp.gray_capture[15] -> u_timestamp.gray_capture[27]/SI, four more to 17.4
   func SS  sclk  18.8  lane[2].u_window.g_entry[1].token_q[63] -> lane[2].u_window.g_entry[5].token_q[63]/SI
   func SS  fclk  18.8  u_drain.axi_wlast -> u_drain.g_fifo[1].entry_data[127]/SI
   shift FF scan_clk  5.7  the same five window entry hops as func FF sclk
   shift SS scan_clk 18.8  the sclk and fclk hops of func SS

Setup, sclk at SS. The stage paths of the merge loop and the timestamp logic,
with 34 to 48 cells. The launch flops sit behind clock gates at the late end of
the band and the capture flops on ungated leaves, so 37 to 65 ps of clock skew
count against each path.

.. code-block:: text

   func SS  sclk  64.5  u_timestamp.gray_bit[47].u_sync.q -> u_timestamp.time_request   (34 points, skew 37.4)
                  66.2  lane[3].u_window.head_time[0] -> lane[1].u_window.head_more      (48 points, skew 58.5)
                  74.1 to 77.2, three more head_time -> head_more paths                  (skew 53.5 to 65.4)

Setup, fclk at SS. AXI ready inputs into the drain's burst and beat control.
The input delay takes 450 ps of the 909 ps period from the mean fclk arrival,
which leaves about 290 ps of logic after the port buffer.

.. code-block:: text

   func SS  fclk  72.5  axi_wready -> u_drain.bursts_due[2]
                  74.2  axi_wready -> u_drain.drain_ready[31]
                  79.2 to 81.5  axi_wready -> u_drain.drain_beats[28], axi_awready -> u_drain.fifo_level[3], w_count[2]

The other setup groups have hundreds of picoseconds to spare and were left as
they are. At FF the sclk and fclk port inputs lead (simd0_valid and simd events
into the filters, +370, and axi_wready into the drain, +223). pclk and the
shift mode are led by the APB read mux, apb_paddr[9] to apb_prdata[2] (+840 at
SS), within the 4 ns port budgets. tclk is led by the lockup latch
scan_lockup_3_0 into u_timestamp.gray_capture[4] (+4365) and the ts_gray ports
(+4954).

SRAM paths. None of them is among the worst five of its group. At FF the
write clock pins arrived 195 to 204 ps, 7 to 18 ps after the staging register
clocks (186 to 189 ps), so the hold repair put 587 hold cells (49.7 um2) on the
staging-to-SRAM bus, and the worst write-data hold was +8.5 ps. At SS the
latest write clock pin, at 345 ps, was the latest sclk sink and set the
insertion against the 350 ps limit. Setup into the SRAMs kept at least 381 ps
and the read data at least 321 ps.

Changes
-------

Early SRAM write clocks (flow/cts.tcl). Each write clock pin is now fed from
the sclk tree net two levels above the leaf nets whose driver is nearest,
instead of the net that feeds the nearest leaf buffer. The first attempts were
judged at the clock tree on the placement estimate, where the pins had arrived
210 to 233 ps at FF. With the BUFx12f at the pin, five long wires on one BUFx8
tap left them 177 to 215 ps. With the buffer beside the tap, the long wire into
the 25 fF clock pin left them 186 to 209 ps. Halfway between gave 181 to
200 ps, and this was routed. That tap BUFx8
also fed the residue clock gate, the latest sclk branch, which came out 14 ps
later at SS (353 ps, over the limit). The drivers of the taps are now sized up
to the root buffer (BUFx16f), which put the branch back at 337 ps. The read
clocks were tried the same way, but the fclk tree has no net above its leaves
near the SRAM row, and they came out later, so they stay at register depth.

Hold margins (flow/repair_post_cts.tcl, flow/eco.tcl). The repair after the
tree now holds 10 ps and the ECO 8 ps, against 4 and 2. The note that a 10 ps
margin took 8.6% of the cell area dates from before the scan chains were
reordered on the tree. On the routed layout only 91 endpoints had less than
10 ps at FF, and the wider margins cost 69 hold cells. The ECO needed one round
of 16 delay cells after routing.

Clock gates (dropped). All 75 gates were sized from ICGx1 to ICGx2, whose clock
pin loads the tree the same, because an ICGx1 took 44 ps at SS into the root
buffer of its branch. At the clock tree the latest register stayed at 361 ps
on the placement estimate (361 before), the staging clocks came out 14 ps
later, and the SRAM write clocks spread over 41 ps instead of 21, so the
builder's balancing took the gain back.

.. list-table:: Flow figures at 16_eco, flow extraction, ps
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - Figure
     - build/h5/base
     - early write clocks
     - tap drivers sized (build/h5/tap)
     - hold margins (build/h5/flow)
   * - setup WNS, SS
     - +53.5
     - +47.1
     - +29.4
     - +37.4
   * - hold WNS, FF
     - +5.8
     - +3.5
     - +4.6
     - +8.1
   * - hold cells, share of cell area
     - 3,193, 2.92%
     - 2,804, 2.42%
     - 2,758, 2.38%
     - 2,827, 2.44%
   * - SRAM write clocks at FF
     - 194 to 203
     - 165 to 179
     - 162 to 172
     - 163 to 172
   * - latest sclk sink at SS
     - 344 (SRAM)
     - 353 (register)
     - 337 (register)
     - 340 (register)

Result
------

.. list-table:: Sign-off parasitics, ps unless stated
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before (build/signoff)
     - After (build/h5/so-slack)
   * - setup WNS, func SS: sclk / fclk
     - +64.5 / +72.5
     - +52.9 / +41.6
   * - setup WNS, func SS: tclk / pclk
     - +4365 / +840
     - +4381 / +894
   * - setup WNS, func FF: sclk / fclk / tclk / pclk
     - +370 / +223 / +4531 / +1287
     - +369 / +211 / +4539 / +1310
   * - setup WNS, shift SS / FF (scan_clk)
     - +840 / +1287
     - +894 / +1310
   * - hold WNS, func SS: sclk / fclk / tclk / pclk
     - +18.8 / +18.8 / +44.0 / +32.1
     - +23.0 / +19.2 / +43.2 / +32.2
   * - hold WNS, func FF: sclk / fclk / tclk / pclk
     - +5.7 / +6.7 / +16.8 / +11.0
     - +7.4 / +7.5 / +16.6 / +11.0
   * - hold WNS, shift SS / FF (scan_clk)
     - +18.8 / +5.7
     - +19.2 / +7.4
   * - sclk insertion / skew at SS, own check
     - 345 / 32
     - 340 / 66
   * - sclk insertion / skew at FF, own check
     - 205 / 26
     - 197 / 33
   * - fclk insertion / skew at SS, own check
     - 300 / 26
     - 301 / 27
   * - clock skew / clock-pin slew at TT / port skew, sign-off
     - 25.6 / 25.9 / 16.7
     - 23.4 / 27.5 / 14.6
   * - staging to SRAM: write-data setup at SS / hold at FF
     - +381 / +8.5
     - +469 / +14.4
   * - SRAM write controls: enable hold / address hold at FF
     - +8.1 / +15.4
     - +20.8 / +22.0
   * - SRAM reads: address hold at FF / read data setup at SS / hold at FF
     - +13.3 / +321 / +209
     - +17.8 / +319 / +208
   * - hold cells (own hold table), share of cell area
     - 3,201, 2.91%
     - 2,847, 2.45%
   * - hold cells on the staging-to-SRAM bus
     - 587, 49.7 um2
     - 128, 7.7 um2

The sign-off groups slack, clocks and electrical passed (36, 19 and 13 items).
The own checks on the same layout and parasitics passed (``make
check-clock-tree check-clock-slew check-gray-skew check-hold-table
CHECK_DEF=build/h5/flow/final.def CHECK_DIR=build/h5/checks
CHECK_SPEF_DIR=build/h5/so-slack/parasitics``), and so did ``make
check-scan-shift FLOW_DIR=build/h5/flow CHECK_DIR=build/h5/checks``.

.. code-block:: text

   CHECK clock_tree PASS insertion/skew ps sclk/ss 340/66, sclk/ff 197/33, fclk/ss 301/27,
         fclk/ff 182/24, tclk/ss 148/1, tclk/ff 89/1, pclk/ss 225/3, pclk/ff 134/4
   CHECK hold_table PASS 2.45 % of standard-cell area (2847 instances, 180.8 of 7373.5 um2,
         limit 8 %), staging bus 128, scan 1752
   CHECK scan_shift PASS 8 chains of 987 to 1795 flops shift 256 bits intact

Paths after the changes
-----------------------

The hold floor is still set by scan hops between clock-gate branches, now at
the ECO's 8 ps on the flow extraction and +7.4 ps at sign-off.

.. code-block:: text

   func FF  sclk   7.4  lane[1].u_tokenizer.tok_time[12] -> lane[1].u_window.head_time[15]/SI
                   7.7 to 8.1, window, tokenizer and merge hops
   func FF  fclk   7.5  u_drain.axi_wlast -> u_drain.g_fifo[1].entry_data[127]/SI
   func FF  pclk  11.0  u_regs.scfg_time_base_start[6] -> u_regs.scfg_clean/SI
   func FF  tclk  16.6  u_timestamp.gray_capture[15] -> u_timestamp.gray_capture[27]/SI
   shift FF scan_clk  7.4  the sclk and fclk hops of func FF

Setup at SS moved to other paths of the same kinds.

.. code-block:: text

   func SS  sclk  52.9  u_merge.busy -> u_buffer.merge_busy_cycles[31]   (38 points, skew 53.2)
                  68.8 to 70.0  head_time -> head_more, u_buffer.start -> u_timestamp.time_count[47]
   func SS  fclk  41.6  axi_wready -> u_drain.drain_ready[31]             (34 points)
                  48.7 to 54.7, four more axi_wready -> u_drain.drain_ready paths

The fclk loss is one cell. The input delay of axi_wready has a 0 ps minimum,
so its trunk carries a hold fix. In the routed database that fix (hold8543) is
a BUFx6f. In both runs with the new tree the hold repair put an HB1 delay cell
there (hold5171 in build/h5/tap, hold5265 in build/h5/flow), which takes 30 to
32 ps at SS on every path behind it, and setup repair left it in place. The
choice does not follow from the hold margins, because build/h5/tap, at the old
margins, has it too. Why the repair picks a delay cell there after the new tree
was not isolated.

Open
----

- fclk setup at SS is +41.6 ps against +72.5 before, through the delay cell on
  the axi_wready trunk. A setup margin for the hold repair, or no delay cells
  on port trunks, would be the next thing to try.
- The sclk skew in the own check, SRAM pins included, rose from 32 to 66 ps at
  SS against the 80 ps limit, because the write clocks lead on purpose.
- The write clocks lead the staging clock by 13 to 26 ps at FF, not the 35 ps
  of the plan, so 128 delay cells remain on the bus.
- Every SRAM figure rests on the register file's typical-only view.
- Only the sign-off groups slack, clocks and electrical ran on the new layout.
  DRC, LVS, antenna, equivalence and the whole sign-off were not run. The
  router reported no violations after the ECO.
