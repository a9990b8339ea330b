First synthesis and the window depth
====================================

Run: ``make synth`` at commit 3dd5c3d (depth 12), and the same script on scratch copies of the
package at depths 8 and 14. Synthesis keeps every register, maps to the LVT, RVT and SLVT
libraries at SS and reads the func constraints. The netlist was then proved equal to the RTL
(``make synth-equiv``: equivalent, 20 s; a copy with one gate changed was found not equivalent).

.. list-table::
   :header-rows: 1

   * - Depth
     - Standard cells
     - Flops
     - Area (um2, cells and macros)
   * - 8
     - 28,164
     - 9,960
     - 6,930.7
   * - 12
     - 30,815
     - 11,828
     - 7,591.1
   * - 14
     - 32,066
     - 12,756
     - 7,935.9

At depth 12 the cells split as windows 30%, tokenizers 20%, registers 14%, drain 13%, top-level
glue 7.5%, packer 6%, and the rest under 3% each. The Vt mix was LVT 40.9%, RVT 57.4% and SLVT
1.7%.

Every depth in the allowed range is far below the planned 50,000 standard cells, so the depth was
set to 14, the nearest, and the planned size is corrected to about 32,000 synthesized cells.
Nothing was added to reach the estimate. The plan's estimate of about 700 cells a depth step holds
(about 660 measured); the remaining gap comes from the rest of the design being smaller than
planned, mostly because the windows hold one token in the head register and one entry less in the
buffer.

Loss rate of the workload run (four SIMDs in overload) from the bench at commit b6e96d3: 41.0% of
kept events lost at depth 14, against 41.3% at depth 12. The merge rate stays at 2,000 tokens per
1,000 cycles at both depths, so the depth changes only how early a burst starts to lose events.
