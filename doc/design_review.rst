=============
Design review
=============

The plan was reviewed against the requirements in two rounds, each finding
with a failing case worked through the design. DR1 to DR10 come from the
review of the architecture, R1 to R6 from the review of the plan, and S1 to S12
were found while the interface specification and the reference model were
written. Every fix below is part of the interface specification or the plan
unless its row calls it open, and the last column names the bench runs
(``+test=`` of the testbench) that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR1
     - Four SIMDs issue every cycle and fill their windows. Each pop frees one
       entry, a LOSS takes it and the arrival is dropped, so the output turns
       into LOSS tokens only.
     - high
     - After a drop the tokenizer keeps dropping and counting until its
       credit reaches WINDOW_DEPTH/2 (7), then writes one LOSS.
     - ``+test=overload``
   * - DR2
     - The window dropped tokens after the tokenizer had formed them, so the
       next token was a difference from a dropped event (wrong wave and type,
       offsets 256 dwords off).
     - high
     - Keep or drop moves to T1 on a credit that counts the tokenizer's own
       pipeline, and the first event after a LOSS is LONG.
     - ``+test=overload``
   * - DR3
     - SIMDs 0 and 1 issue every cycle, 2 and 3 are idle. Each idle ANCHOR
       takes a pop from a busy window for good, and one of them fills after
       about 24,000 cycles.
     - medium
     - Idle heads rank below every other head unless a token that is not idle
       waits behind them.
     - ``+test=idle_anchor``, ``+test=workload``
   * - DR4
     - A ring buffer wraps after about 8,000 cycles, the oldest word starts
       inside a token and the anchors are gone.
     - medium
     - The memory buffer is linear, stops when full, sets MEM_FULL and later
       events are counted as lost.
     - ``+test=memfull``
   * - DR5
     - With write pointer 300 and read pointer 290, ``sclk_rst_n`` alone makes
       the Gray write pointer jump six bits, and fclk can read an occupancy of
       945 words.
     - high
     - A one-sided reset starts a restart handshake, and each side clears its
       pointer only after the other has stopped reading it.
     - ``+test=buffer_reset``
   * - DR6
     - ``fclk_rst_n`` in mid-burst leaves the L2 expecting the rest of the
       burst, and old B responses advance the write offset.
     - high
     - ``fclk_rst_n`` is the AXI interface reset and is asserted with the L2
       port's ARESETn, as the integration notes require.
     - ``+test=axi_reset``
   * - DR7
     - Window 0 holds time 2^48 - 3 and the others 0, 1 and 2. A magnitude
       compare makes window 0 the youngest every cycle, and it fills.
     - medium
     - Heads are ranked by the sign of the 48-bit modular difference, and the
       decoder orders by the same rule. Heads exactly 2^47 apart go higher
       SIMD first.
     - ``+test=wrap,basic``
   * - DR8
     - The outline was sized with DFFHQNx1 flops. Scan replacement adds
       about 580 um2 and the placed design reads 57.9% against 54%.
     - medium
     - The outline is sized from the area with scan flops.
     - floorplan check at first placement
   * - DR9
     - The plan gave 780 ps of logic per sclk stage. A 750 ps path from a leaf
       80 ps late needs about 1,017 ps at SS against 943.
     - medium
     - The budget is 680 ps per stage and 340 ps for the merge loop, and a
       longer path takes a spare latency cycle.
     - placed timing at SS
   * - DR10
     - The windows are about a fifth of the cells, so the depth range moves
       the count by only -6% to +3% and cannot reach a distant estimate.
     - medium
     - The wording was corrected. The depth is still set within its range to
       come nearest the estimate, the workload's loss rate is reported beside
       the count, and nothing is added to reach a size.
     - first synthesis count (run record "First synthesis and the window depth"), ``+test=workload``
   * - R1
     - The stop sequence has no write pointer to read, so the driver cannot
       tell where the trace ends.
     - high
     - TRACE_WORDS, DRAINED and the driver's stop sequence.
     - ``+test=stop``, ``+test=wrap,basic``
   * - R2
     - After a full memory buffer the next trace begins with old words, and
       its first bytes are the middle of a token.
     - high
     - Every trace start runs the buffer restart, which discards windows,
       packer and trace buffer and clears the write offset. A pclk reset stops
       and flushes into the buffer latched at the start.
     - ``+test=memfull``
   * - R3
     - Waiting ANCHOR tokens fill an idle window and then block all its
       events.
     - medium
     - A re-anchor replaces a waiting ANCHOR that is still the newest token,
       and a TIME request is skipped while a TIME token waits.
     - ``+test=idle_anchor``
   * - R4
     - Events lost at the end of a burst never give a LOSS, because the LOSS
       waited for the next arrival.
     - medium
     - The LOSS is written in the first cycle the window has drained to half,
       and at a stop as soon as one entry is free.
     - ``+test=overload``
   * - R5
     - ``sclk_rst_n`` alone leaves a cut token in memory, and the decoder
       misreads everything after it.
     - high
     - After a restart caused by a reset tracing stays stopped with RESTARTED
       set until ENABLE is written 0 and then 1. The new trace starts at
       offset 0 with the configuration sent again.
     - ``+test=buffer_reset``
   * - R6
     - An asynchronous reset edge drives synchronous-reset flops and can
       corrupt the live write pointer.
     - high
     - Both reset edges pass a two-flop synchronizer without asynchronous
       clear, counted in the minimum reset length. Pointer flops are cleared
       only by the restart handshake.
     - ``+test=resets``, ``+test=buffer_reset``
   * - S1
     - Idle SIMD 2 holds a TIME, and a re-anchor is appended behind it. With
       ``head_more`` counting any token, the TIME head ranks as an event head
       and takes a pop from SIMD 0 or 1, once per TIME. In the reference model
       with TIME_SEL = 5, SIMD 1 lost 21 events in 30,000 cycles.
     - high
     - ``head_more`` counts only tokens that are not idle (events and LOSS).
       The idle window then holds at most a TIME and one ANCHOR.
     - ``+test=idle_anchor``
   * - S2
     - With MEM_FULL or AXI_ERROR the merge stalls for good, the windows never
       empty, and the stop waits in STOPPING, so a new trace can never start.
     - high
     - The round with ENABLE = 0 that stops the trace also arms the control,
       so a delivered ENABLE = 1 during STOPPING or FLUSH abandons the stop
       and starts the new trace through RESTART. The driver polls MEM_FULL
       and AXI_ERROR beside DRAINED.
     - ``+test=memfull``, ``+test=axi_errors``
   * - S3
     - After ``sclk_rst_n`` the enable shadow reads its reset value 0, which
       would arm the control, and the next round with the ENABLE = 1 still in
       CTRL starts a trace without software.
     - high
     - Only a configuration round delivered after the reset (or after the
       fclk restart request) with ENABLE = 0 arms the control. The shadow's
       reset value does not.
     - ``+test=buffer_reset``, ``+test=resets``
   * - S4
     - A destination leaves reset while the request of a round is high and
       loads the snapshot while the pclk side, itself just reset or starting
       the next round, changes it. Fields of two snapshots mix.
     - medium
     - The snapshot changes only when a round starts with request and
       acknowledge both low, so it is stable while the request is high. A
       destination that leaves reset with the request high therefore loads
       that round and acknowledges it. A source that leaves reset waits for
       the acknowledge to be low.
     - ``+test=resets``, ``+test=config``
   * - S5
     - A side leaves reset and waits for all partner signals to be low, while
       the partner waits with ``restart`` high for it to join. The restart
       handshake deadlocks.
     - high
     - The handshake runs in a fixed order (fclk stops, sclk clears, fclk
       clears, both reopen), and each phase waits for one level of the
       partner. A reset side restarts at STOP with ``restart`` high and
       ``cleared`` low, and every phase of the partner has an exit from these
       levels.
     - ``+test=buffer_reset``, ``+test=resets``
   * - S6
     - After ``fclk_rst_n`` the restart could complete before the first
       configuration round, and the drain would latch base and size 0.
     - medium
     - Fixed. The drain leaves STOP only after a configuration round has
       loaded since its own reset, and then follows its shadow from CLEAR to
       RELEASE. An fclk reset during a trace-start restart therefore can no
       longer start the trace with base 0 and size 0.
     - ``+test=resets`` (26 fclk resets between the ENABLE write and the end
       of the trace-start restart, each followed by a trace into the new
       buffer)
   * - S7
     - If the time base loads TIMEBASE at the end of the start cycle, the
       start ANCHOR carries the old free-running value and every delta of the
       trace refers to it.
     - medium
     - The time base reads TIMEBASE in the start cycle itself.
     - ``+test=wrap,basic``
   * - S8
     - A restart clears the pipeline that would have produced the words of a
       burst already issued, and the drain waits for them for ever.
     - medium
     - A burst is issued only when all its words are in the trace buffer.
     - ``+test=stop``, ``+test=buffer_reset``
   * - S9
     - A tokenizer that loses an event because ``since`` is above 2047 could
       write a re-anchor in the same cycle, and re-anchors during STOPPING
       would delay the flush.
     - low
     - No TIME in a cycle that loses an event, and no ANCHOR or TIME while
       stopping. A re-anchor can still be written in the cycle an event is
       lost to ``since`` above 2047. Decoding stays exact, because the LOSS
       that follows carries an absolute time and forces a LONG.
     - ``+test=overload``, ``+test=stop``
   * - S10
     - A register that needs a reset and sits behind a clock gate whose
       enable is low misses its synchronous reset.
     - medium
     - No register behind a clock gate takes a reset. Gated registers hold
       data only, qualified by ungated valid flags that take the reset.
     - ``+test=resets``
   * - S11
     - Reset assertion is synchronized, so ``axi_awvalid`` and ``axi_wvalid``
       can stay high for up to three fclk edges after ARESETn falls.
     - low
     - First left as it was. Fixed after the review of the changed
       architecture (F5): both valids are gated by the ``fclk_rst_n`` pin.
     - ``+test=axi_reset``
   * - S12
     - ``sclk_rst_n`` clears the status snapshot while pclk, up to three pclk
       cycles behind the request, is loading it, and STATUS shows a mix of two
       snapshots or a metastable bit.
     - medium
     - Snapshot registers of every handshake have no reset and change only at
       the start of a round.
     - ``+test=resets``

Review of the changed architecture
----------------------------------

The fixes of R1 to R6 and S1 to S12 changed the architecture: a restart at
every trace start, TRACE_WORDS and DRAINED, RESTARTED, and the two-flop reset
synchronizers. A third review read only the requirements, the plan and the
interface specification, worked concrete cases through these parts and
stopped at five serious faults. Each was fixed in the interface specification,
F3 to F5 also in the RTL, and each has a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F1
     - An fclk reset during a trace-start restart. The drain could reopen with
       the reset values (SIZE = 0, so MEM_FULL = 1 and nothing written), and
       a reset late in the handshake cut the new trace, against the
       conflicts table.
     - high
     - The drain's STOP phase waits for an fclk configuration round after
       the reset, as the RTL already did. The conflicts row gives the
       boundary: a reset seen before FINISH keeps the trace start, a later
       one cuts it with RESTARTED = 1.
     - ``+test=start_reset`` (19 reset points from DRAIN through START),
       ``+test=resets``
   * - F2
     - The stop sequence could not end after an sclk or fclk reset during
       the stop, and a reset between DRAINED and the offset read cleared the
       length of a complete image.
     - high
     - The stop poll also ends on RESTARTED, tested first, and STATUS is read
       again 12 pclk cycles after WRITE_OFFSET.
     - ``+test=stop``
   * - F3
     - After a stop held by MEM_FULL or AXI_ERROR, the restart skipped the
       CFG_BUSY wait, so ENABLE = 0 could be lost, and the start poll ended
       at once on the old trace's TRACING = 1.
     - high
     - The restart sequence always waits for CFG_BUSY = 0. The new STATUS bit
       STARTED, judged on a fresh sclk copy, ends the start poll. MEM_FULL
       and AXI_ERROR belong to the new trace 12 pclk cycles after STARTED.
     - ``+test=memfull``, ``+test=axi_errors``
   * - F4
     - RESTARTED was 1 out of reset and cleared only in START, so a start that
       a reset defeated looked like one not yet begun, and the start poll
       hung.
     - high
     - RESTARTED and STARTED are cleared as a trace-start restart begins and
       read 0 until the sclk copy is fresh. The start poll ends on STARTED or
       RESTARTED.
     - every start of the bench, ``+test=start_reset``,
       ``+test=buffer_reset``
   * - F5
     - The AXI valids stayed high for up to three fclk edges into ARESETn,
       and for good with fclk stopped, so the L2 port could take a stale
       burst.
     - high
     - Both valids are gated by the ``fclk_rst_n`` pin. The specification
       states that a reset counts edges of its own running clock.
     - ``+test=axi_reset``

The bench run ``start_reset`` then found the RTL and the specification apart
on one boundary: a restart request seen in the START cycle itself preempts it
and leaves STARTED at 0. The specification now says so.

Cases that the review worked and found to hold:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Section
     - Covering run
   * - trace start with bursts outstanding
     - Restart handshake
     - ``+test=start_reset``, ``+test=stop``
   * - stop right after a start
     - Trace control
     - ``+test=stop``
   * - ENABLE = 0 delivered during RESTART or START
     - Conflicts and ordering
     - ``+test=stop`` (RESTART only, START is one cycle and not aimed at)
   * - ENABLE toggled during a stop held by MEM_FULL or AXI_ERROR
     - Trace control
     - ``+test=memfull``, ``+test=axi_errors``
   * - AXI error during the stop
     - Drain and memory buffer
     - ``+test=axi_errors``
   * - DRAINED after the trace buffer wrapped many times
     - Registers
     - ``+test=workload``
   * - back-to-back traces of equal length
     - Registers (freshness)
     - ``+test=stop``
   * - trace ending exactly at the end of the memory buffer
     - Drain and memory buffer
     - ``+test=memfull``
   * - sclk reset in each phase of a restart
     - Restart handshake
     - ``+test=start_reset``
   * - fclk reset alone in DRAIN, STOP, CLEAR or CLEARED
     - Restart handshake
     - ``+test=start_reset``
   * - overlapping sclk and fclk resets
     - Restart handshake, Resets
     - ``+test=buffer_reset``, ``+test=resets``
   * - pclk reset during a trace
     - Effect of each reset alone
     - ``+test=resets``
   * - re-arming only by ENABLE 0 then 1
     - Trace control
     - ``+test=buffer_reset``, ``+test=axi_reset``, ``+test=resets``
   * - minimum reset lengths with an access in the first cycle after
     - Resets
     - ``+test=resets``
   * - random start state, then the resets
     - Restart handshake
     - ``+test=resets``

The review also listed minor points. The stop's wait of 10 sclk cycles was
dropped, because the ENABLE = 0 delivery is longer than the filter stage. The
capture state between shifts is now specified. Six points stayed open in the
specification. Each is now settled there from what the RTL does, in the
section named below. Two are shown by a bench run, one only in part, and three
have no bench case and stay listed as unchecked.

.. list-table::
   :header-rows: 1
   :widths: 18 38 12 32

   * - Point (section)
     - What the RTL does
     - Status
     - Bench run
   * - margin of the reset lengths (Resets)
     - A pin pulse of L edges gives at least L - 1 edges of internal reset.
       One is enough in sclk and pclk, so their floor is 2 cycles. In fclk the
       pin must stay low until the flops behind the gated AXI valids clear, at
       the 3rd or 4th edge, so its floor is 4 cycles. The specified 8, 8 and
       4 cycles leave 6 sclk, 4 fclk and 2 pclk cycles above it.
     - settled, unchecked
     - ``resets`` applies exactly the specified lengths and passes. No case
       gives a shorter pulse, so the floor and the margin are not checked.
   * - reset value of the restart synchronizers (Restart handshake)
     - 0 in both domains, for the level and the pointer synchronizers. A side
       out of reset waits in STOP for a high level, so the value can only
       delay it.
     - settled, unchecked
     - none. A copy of the RTL with all four level synchronizers reset to 1
       passes every reset run.
   * - width and reset of TRACE_WORDS (Packer and trace buffer, Registers)
     - [31:0], counting modulo 2^32. Cleared in START and by an sclk reset,
       not by a restart. The pclk copy resets to 0.
     - settled, unchecked but for the START clear
     - ``stop`` and every run that ends on DRAINED hold WRITE_OFFSET to
       16 x TRACE_WORDS, which fails without the START clear. The width and
       the reset values are not checked.
   * - images cut by a reset (Decoder rules)
     - Only a full memory buffer or an AXI error ends an image inside a token.
       After an sclk or fclk reset the restart leaves WRITE_OFFSET at 0, and
       the cut trace is discarded.
     - settled
     - ``buffer_reset`` and ``resets`` expect WRITE_OFFSET = 0 after every
       restart caused by a reset. ``memfull`` and ``axi_errors`` decode images
       whose last token may be cut.
   * - TIME request pending across a start (TIME requests)
     - Every RESTART cycle and the START cycle clear the pending request and
       the waiting TIME flag, so a trace starts with no request pending.
     - settled
     - ``axi_errors`` follows a trace with TIME_EN = 1 by one with TIME_EN = 0,
       which must hold no TIME token.
   * - memory buffer past the top of the address space (Drain and memory
       buffer)
     - Addresses wrap modulo 2^48 and the buffer continues at address 0. No
       burst crosses the top. Software must keep the end at or below 2^48.
     - settled, unchecked
     - none. Every bench buffer lies below 2^40.

The runs are those of ``signoff run signoff/ttu.toml --only bench --out
build/spec11/so-bench -j 2`` on the released RTL, where all 12 runs pass
(``PASS  bench        19 of 19 items passed, 114 s``). These lines come
from the logs in ``build/spec11/so-bench/bench/``, one file per run::

    run.test=resets,verilator+rand+reset+2,verilator+seed+7.log
      resets: 189 traces checked, 15412 kept events sent, 0 lost, 360485 sclk cycles
      BENCH PASS
    run.test=buffer_reset,verilator+seed+6.log
      [1418000] buffer_reset: sclk reset with a backlog: 303 words written, 282 beats sent
      buffer_reset: 18 traces checked, 4272 kept events sent, 0 lost, 96608 sclk cycles
    run.test=stop,verilator+seed+11.log
      stop: 24 traces checked, 28045 kept events sent, 12990 lost, 100739 sclk cycles
    run.test=memfull,verilator+seed+5.log
      [4468000] memfull: trace at 000040100000: 4096 bytes, 943 tokens, 14116 events kept, 952 lost, 0 re-anchors, 0 TIME
    run.test=axi_errors,verilator+seed+10.log
      [5178000] axi_errors: trace at 000040100000: 24416 bytes, 6435 tokens, 6424 events kept, 0 lost, 0 re-anchors, 7 TIME
      [9668000] axi_errors: trace at 000040200000: 224 bytes, 54 tokens, 7238 events kept, 0 lost, 0 re-anchors, 0 TIME

A check that holds prints nothing, so we ran the named tests in the simulator
on copies of the RTL with one edit each, to see which checks depend on the
behaviour. The copies, their edits and their logs are in
``build/spec11/mut/`` under the names below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 20 24

   * - Copy
     - Edit
     - Tests
     - Result
   * - ``restart_sync_high``
     - the four restart level synchronizers reset to 1
     - ``buffer_reset``, ``resets``, ``start_reset``, ``axi_reset``,
       ``stop``, ``memfull``
     - all pass
   * - ``trace_words_start``
     - TRACE_WORDS not cleared in START
     - ``stop``, ``wrap,basic``, ``memfull``
     - each fails with ``stop poll: no end 60 us after ENABLE = 0 (STATUS
       0x00000082)``
   * - ``trace_words_sclk_reset``
     - TRACE_WORDS not cleared by an sclk reset
     - ``resets``, ``buffer_reset``, ``start_reset``
     - all pass
   * - ``trace_words_copy_reset``
     - the pclk copy of TRACE_WORDS resets to all ones
     - ``resets``, ``buffer_reset``
     - all pass
   * - ``time_pending_start``
     - a pending TIME request kept through RESTART and START
     - ``axi_errors``, ``wrap,basic``, ``config``
     - each fails with ``SIMD 0 TIME token with TIME_EN = 0``

The copy with the synchronizers at 1 passes for two reasons. On the fclk side
STOP also waits for a configuration round after the reset, whose request
passes a synchronizer of its own, so the round cannot complete before the
true level of ``cleared_s`` has arrived. On the sclk side every bench
reset lasts at least 8 cycles, and the reset side raises its own ``restart``
in the first of them, so fclk has left OPEN before the reset ends. Near the
2-cycle floor the value 0 is what keeps the sclk side from walking its pointer
while fclk still reads it, so the floor and this reset value are unchecked
together.

Two checks are weaker than their rows suggest. The ``memfull`` and
``axi_errors`` logs do not show whether the last token of an image was in fact
cut, only that the image decodes with a cut allowed. The ``axi_errors`` case
would also miss a request carried into a trace with TIME_EN = 1, because a
TIME token is legal there.

None of the six points shows the RTL at odds with the requirements, so no new
finding is opened. The wrap at the top of the address space is left to a rule
for software, because the requirements ask for a linear buffer and the offset
stays linear.

Review of the fast speed grade
------------------------------

The fast speed grade (plan, section Fast speed grade) was reviewed before its
limits were locked, against a first draft at sclk 0.800 ns and fclk 0.771 ns
with the port budgets scaled to the period, which gave DR11 to DR14. The
plan's section was then reviewed once more, by a reviewer who had no part in
it, against the requirements and the fast limits, with five cases worked
through the design on release 1.3.1's layout timed at the fast periods and on
the first routed trial of the grade. That review gave FG1 to FG10. The runs
named below are in the run records "Fast speed grade" and "Release 1.4".

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR11
     - ``axi_wready`` into the drain uses about 356 ps inside the block. At
       0.771 ns with 450 ps outside, 291 ps remain and the path fails by about
       26 ps with its whole cone in SLVT. Budgets scaled to 382 ps would pass
       it in the block and fail it in the chip.
     - high
     - The grade keeps the port budgets of 420, 450 and 500 ps, and the clocks
       come down to 0.832 and 0.802 ns, where 322 ps remain inside.
     - placed and signed-off timing of the AXI input paths of ``ttu-fast``
   * - DR12
     - The merge busy counter, the TIME request and the time base counter
       fail by 74 to 90 ps when moved unchanged to 800 ps, and none was named.
       Hold repair put a delay cell of about 31 ps on the ``axi_wready`` trunk.
     - medium
     - The plan names six path classes with their means of closure, and hold
       repair keeps delay cells off the port trunks, at the D pins.
     - ``make path-classes`` at placement, the trial at placement
   * - DR13
     - With the fabric at 1.1 GHz the drain moves 1,100 M beats a second
       against up to 1,250 M words from the merge, and the buffer fills in a
       few microseconds of full-size tokens.
     - medium
     - fclk keeps its ratio to sclk, the integration notes ask for a fabric at
       1.247 GHz or faster, and four bursts cover 51 ns of write-response
       latency.
     - bench throughput of ``ttu-fast``, integration notes, section Speed grades
   * - DR14
     - A register file's power is mostly switching, so 3 mW at 1.13 times the
       clock understates the power goal and the static drop.
     - low
     - The fast limits take each SRAM at 3.4 mW. The claim that leakage bounds
       the SLVT share was removed.
     - sign-off power and ir of ``ttu-fast``
   * - FG1
     - The grade is timed at fclk 0.802 ns only, so a faster fclk runs the
       drain past its sign-off, while the drain's pace needs only fclk at or
       above sclk's 1.202 GHz.
     - medium
     - The integration notes give fclk of the fast grade as 1.202 to 1.247 GHz
       on the block's port: a faster fabric crosses into that clock at the chip.
     - integration notes, section Speed grades
   * - FG2
     - The cover of four bursts falls from 58.2 to 51.3 ns, but no bound is
       asked of the chip. An L2 with 53.2 to 58.2 ns of write-response latency
       keeps pace with the standard grade and not with the fast one, and the
       bench counts that latency in cycles, so its throughput goal cannot show
       it.
     - medium
     - The integration notes bound the write-response latency to 64 fclk
       cycles for each grade, 51.3 ns for the fast one, as a chip requirement.
     - integration notes, section Speed grades
   * - FG3
     - The Vt plan counted SLVT flops, which synthesis and the scan swap do
       not build, and left RVT out.
     - medium
     - The flops stay LVT, so the scan swap meets one flavour. The plan gives
       the share that the runs reach, and the gains against RVT where the
       cells are RVT.
     - own check slvt_share on ``ttu-fast``
   * - FG4
     - The AXI class left out the write-response cone (``axi_bresp``,
       ``axi_bvalid`` into ``write_offset`` and ``outstanding``), the worst
       fclk path of the trial.
     - medium
     - The class is all AXI inputs into the drain, the ready and the response
       cones alike.
     - ``make path-classes``, sign-off timing of ``ttu-fast``
   * - FG5
     - The loop's logic after the fan-out takes 709 ps against 570 planned,
       so it closes only with at most about 41 ps of launch-after-capture skew
       among the head flops.
     - low
     - The loop is judged on its placed and routed path, not on the stage
       budget, with the skew among the head flops read beside it.
     - merge loop at placement and sign-off of ``ttu-fast``
   * - FG6
     - Moved one level lower, the read gates' tap might still leave the read
       pins about 60 ps ahead of the latest drain flop.
     - low
     - The own check clock_tree judges the aim on each layout of the grade.
     - own check clock_tree on ``ttu-fast``
   * - FG7
     - The capture clock ahead of the reference register on the AXI paths is
       partly the 5% early and late derate of the whole tree (about 27 ps),
       which no branch can recover.
     - low
     - The plan counts the derate part as a fixed cost.
     - sign-off timing of ``ttu-fast``
   * - FG8
     - The static drop was quoted against 0.70 V while the section Power grid
       takes the limit against 0.63 V.
     - low
     - The plan quotes both bases.
     - sign-off ir of ``ttu-fast``
   * - FG9
     - No run record stood behind the grade, and the first trial ran with the
       standard spare plan.
     - low
     - The run record "Fast speed grade" gives the trial and every later run,
       and the layouts after the trial use the fast spare plan.
     - own checks spares and scan_shift on ``ttu-fast``
   * - FG10
     - The 55 mW of the standard grade had no source in its limits.
     - low
     - The goal is the fast limits'. For the standard grade it is the
       project's own target, which its sign-off does not judge.
     - sign-off goals of ``ttu-fast``

Review of the compact outline
-----------------------------

The compact derivative (plan, section Compact outline) was reviewed before
its limits were locked, against a draft in 85% of the standard area with the
standard SRAM row and a cell-area cap of 7,390 um2, which gave DR15 to DR19.
The plan's section was then reviewed once more, by a reviewer who had no part
in it, against the requirements and the compact limits, with five cases
worked on the release 1.4 build and the first two trials of the compact
layout at global route. That review gave CR1 to CR4, and found the staging
bus and the read data from banks 0 and 1 to hold at the new pitch (the
staging bus 7.7% shorter, the read data of banks 0 and 1 3.9 to 8.3 um
shorter). The runs named below are in the run record "Release 1.5".

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR15
     - In a core of 144.18 um the standard row of 119.84 um left 20.3 um
       beside it after its halos, against 32.8 um for the timestamp and
       register columns.
     - high
     - The bank pairs stand back to back at a pitch of 26.784 um with their
       channels kept. The row is 107.07 um long and 37.2 um remain beside it.
     - floorplan check of ``ttu-compact``, congestion picture at global route
   * - DR16
     - In the 85% core the lane columns would run at 84 to 86%, where the
       released layouts already ended global route with overflow.
     - high
     - The slot grows to 89.4% (154.71 x 103.14 um). The trial at placement
       and global route came before any detailed routing.
     - trial of ``ttu-compact``: overflow, congestion picture, region density
   * - DR17
     - The released netlist fills 60.9% of the compact core against the
       requirements' 54%, without saying so.
     - medium
     - The plan says that the slot sizes the derivative. The compact settings,
       the floorplan check and the outline check carry 60.9%, and the README
       lists the rule as the one target that the level is not held to.
     - own checks floorplan and outline of ``ttu-compact``
   * - DR18
     - A cap at 7,390 um2 left 0.4 um2 against the 13.2 um2 that the fast
       spare plan and the LOST logic add.
     - medium
     - The goal is 7,477 um2 (7,402.8 um2 like for like plus 1%), with the
       aim below 7,402.8 um2.
     - sign-off goals of ``ttu-compact``, cell area by class
   * - DR19
     - An area goal alone passes a die of 151.6 x 99.8 um, wider than the
       slot.
     - low
     - The limits hold the width and height as goals besides the area.
     - sign-off goals of ``ttu-compact``
   * - CR1
     - Lane 2 overflowed at global route: 7 edges, 5 of them in lane 2, and 3
       edges, all in lane 2, after a widening that gave lane 2 only 0.12 um.
       Lane 3's window heads, the merge's slot select and the sclk root
       trunks cross lane 2 to reach the merge. Release 1.4 also had one of
       its three edges there, so the plan's gate named the wrong place.
     - high
     - The register column gives 2.05 um, 1.35 um to lane 2 (0.73) and
       0.70 um to lane 3 (0.76), and the placement target is 0.76, above
       every lane. The plan's gate now names the released layouts' edges as
       they were.
     - trial of ``ttu-compact`` at global route, region density
   * - CR2
     - The staging bus took 82 and 85 hold cells in the trials, not the fast
       grade's 47, and the plan gave no bound. The count follows the write
       clocks' lead over the staging flops (1.7 to 22.5 ps at FF against
       21.0 to 43.3 ps in the fast grade), not the wires.
     - medium
     - The bus is held to the 97 cells of release 1.1, as in the fast grade.
       The write gates keep their tap.
     - own check hold_table of ``ttu-compact``
   * - CR3
     - At the 0.28 um gaps the SRAM grid leaves out the M5 straps that fall
       in the neighbour's halo, so six macros keep 12 of 15 straps, while
       the plan said that the straps overlap.
     - low
     - The plan states the strapping as built. The rail ends reach a strap
       about 1 um further, about 0.12 mV on a drop of about 7 mV.
     - sign-off static drop of ``ttu-compact``
   * - CR4
     - The projection of the cell area left out 22.4 um2 of tie cells: 7,398.8
       um2, not 7,376 um2, 4 um2 under the aim.
     - medium
     - The plan gives 7,398.8 um2 and an area recovery after the tree repair
       carries the aim.
     - sign-off goals of ``ttu-compact``, cell area by class
