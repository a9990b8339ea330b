Power grid rebuilt for DRC and static drop
==========================================

Runs: the flow from the grid stage onward on a copy of the layout (4 threads), judged with
``signoff run ... --only drc,power,ir`` on a configuration whose files point at that copy.

Cause. The grid dropped from M8 to M5 through a via stack at every M5 and M8 crossing. In that
stack the M6 landing shape took the M8 strap's width, 1.536 um tall against the 640 nm maximum of
M6 (M6.W.2, 73 markers on the M5 strap positions, centred on the M8 straps). The M7 shape was only
the cut array's own rectangle, so the end cuts sat 4 nm from its edge against 11 nm (V7.M7.EN.1,
26 markers on the top and bottom edges of the M8 straps). The static drop (VDD 3.12% at an SRAM of
bank 1, VSS 3.86% by the north edge) came from a mesh at 21.6 um pitch fed through 7 and 8 M9 pin
shapes, with each SRAM fed by only one or two core M5 straps.

Fix. Each supply layer now connects only to its neighbours, through new M7 straps (0.544 um at
10.8 um pitch), so no stack passes through M6 or M7. M6 goes to a 5.4 um pitch, M8 and M9 to
10.8 um with M8 offset between the M6 straps, the pins to 14 (VDD) and 15 (VSS), and each SRAM gets
eight M5 straps of each net over its M4 supply pins. Detailed routing stayed at zero violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M6.W.2 markers
     - 73
     - 0
   * - V7.M7.EN.1 markers
     - 26
     - 0
   * - VDD drop
     - 3.12% (21.9 mV)
     - 1.59% (11.1 mV)
   * - VSS drop
     - 3.86% (27.0 mV)
     - 1.73% (12.1 mV)
   * - Power
     - 86.1 mW
     - 86.1 mW

The DRC deck ran on 38 of the 187 windows of the die, as the sign-off draws them; the other
windows were not checked in these runs. Markers of rules that stock blocks also break rose from
18,896 to 28,462 with the new via arrays; the sign-off does not judge those rules.
