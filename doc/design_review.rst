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
capture state between shifts is now specified. These stay open in the
specification: the margin figures of the reset lengths, the reset value of
the restart synchronizers, the width and reset of TRACE_WORDS, the phrase on
images cut by a reset in the decoder rules, the TIME request pending across a
start, and a memory buffer that passes the top of the address space.
