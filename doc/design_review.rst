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
     - ``+test=wrap``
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
     - ``+test=stop``, ``+test=basic``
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
     - ``+test=basic``, ``+test=wrap``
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
     - None. The L2 port is in reset from the same moment and ignores them,
       and both are low at the first edge after ARESETn rises. A combinational
       gate on the outputs would add an asynchronous path to the AXI
       budgets.
     - ``+test=axi_reset``
   * - S12
     - ``sclk_rst_n`` clears the status snapshot while pclk, up to three pclk
       cycles behind the request, is loading it, and STATUS shows a mix of two
       snapshots or a metastable bit.
     - medium
     - Snapshot registers of every handshake have no reset and change only at
       the start of a round.
     - ``+test=resets``
