First whole sign-off
====================

Run: ``signoff run signoff/ttu.toml``, both modes, on the layout that ``make final gds picture
THREADS=8`` built from commit a9dd336 (depth 14, 32,117 synthesized cells). It took 22 minutes.
Verdict: SIGNOFF FAIL, with 21 checks passed.

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_3_0
                      fail unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    fail unlisted/func: 706 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 6 pins over; worst rebuffer2533/A 0.3447 ns (at most 0.32),
                      scan_en_buffer_0_221/A 0.3443 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.011833 ns, u_buffer.bank_enable[0]$_DFF_P_/QN to
                      u_buffer.g_bank[0].g_half[0].u_sram.u_macro/wen_in; 1 of 26221 endpoints miss
                      fail hold/shift/FF: the same path
   FAIL  drc          fail rule/M6.W.2: 73 of 'Max. vertical width of M6 : 640nm'
                      fail rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   FAIL  ir           fail drop/VDD: 3.1243 % (at most 3), 21.9 mV at u_buffer.g_bank[1].g_half[1].u_sram.u_macro
                      fail drop/VSS: 3.8586 % (at most 3), 27 mV at output4600 (99.657, 103.68)
   OPEN  mutants      25 of 30 caught (4 others proved equivalent); control 17 of 20
   ERROR record       runs/signoff.csv has no row for ttu
   figures: synth_cells=32117 die_area_um2=17848 core_area_um2=16462 cell_area_um2=7710.2
            power_mw=86.094 setup_slack_ns=0.046328 hold_slack_ns=-0.011833

Passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, placement, macros, grid,
routing, power, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals.

Diagnosis and the fixes that followed:

- structure: the lockup latch is intended (a chain passes from pclk to tclk) and the APB byte
  address bits are unused because every access is a whole word. Both are now listed under
  ``[[allow]]`` with their reasons.
- crossings: the configuration was missing its ``[[crossing]]`` entries. The Gray pointers, the
  timestamp and the handshake levels are listed as synchronizers, the held configuration and
  status data as qualified, the three reset ports as resets, and the scan outputs (whose
  functional false path the sign-off reads as a crossing to sclk) as "other".
- slack: the one hold miss is the write enable into an SRAM at FF, the first of the three hold
  risks that the plan names (the packer bus and enables at the macro pins, where the macro's 50 ps
  hold plus its 10% derate meet an early write clock). The flow's ECO stage is being made to fix
  extracted misses.
- electrical: six pins over the 320 ps slew limit on a repair buffer chain and the scan-enable
  tree. The repair after the tree is being given a slew margin.
- drc and ir: the power grid's M5 to M8 via stacks under the 1.6 um M8 straps leave wide M6 and
  M7 pads, and the M8/M9 mesh at 21.6 um pitch is too sparse for 3% with the SRAMs at 3 mW. The
  grid is being redesigned.
- mutants: one short of the bar. The survivors are listed in the bench's pending list.
