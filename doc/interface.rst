=================================
TTU interface specification
=================================

The thread-trace unit (``ttu``) watches the four SIMDs of one workgroup
processor. Every SIMD presents at most one event per sclk cycle. Each event
passes its own filter and tokenizer, and the tokenizer turns it into a token of
1 to 8 bytes that carries the time since the previous token of the same SIMD.
Tokens wait with their absolute time in a per-SIMD window, a merge pops the two
oldest window heads each cycle, a packer joins the tokens into 128-bit words,
and the words pass through an 8 KB two-clock trace buffer to a drain that
writes them to a linear memory buffer over a 128-bit AXI4 write-only master.
Software controls the unit over a 32-bit APB slave.

A cycle number in this specification counts sclk cycles unless it names
another clock.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``sclk``
     - 1.06 GHz
     - 0.943 ns
     - SIMD ports, filters to trace buffer write side, timestamp conversion
   * - ``fclk``
     - 1.1 GHz
     - 0.909 ns
     - trace buffer read side, drain, AXI
   * - ``tclk``
     - 100 MHz
     - 10 ns
     - capture register of ``ts_gray``
   * - ``pclk``
     - 100 MHz
     - 10 ns
     - APB registers
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - every flop in shift mode

The four functional clocks are asynchronous to each other. The unit has two
modes. In func mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are
1, ``scan_clk`` replaces every functional clock at its root, every reset
synchronizer is bypassed and the eight scan chains shift. ``scan_mode`` is
static in each mode.

``scan_mode`` alone selects ``scan_clk`` at every clock root and bypasses the
reset synchronizers, so that each reset pin acts directly. ``scan_en`` opens
every clock gate and selects the scan input of every flop. With ``scan_mode`` =
1 and ``scan_en`` = 0 (capture between shifts) the block therefore runs its
functional logic on ``scan_clk``, as one synchronous domain. This state is
used by the tester and the testbench but is not a timed mode.

Ports
=====

Every port is a single wire or a vector of the width given. Reset behaviour
refers to the internal reset of the port's domain (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 9 56

   * - Port
     - Width
     - Dir
     - Clock
     - While its domain is in reset
   * - ``simdN_valid`` (N = 0..3)
     - 1
     - in
     - sclk
     - ignored
   * - ``simdN_event`` (N = 0..3)
     - 48
     - in
     - sclk
     - ignored
   * - ``axi_awvalid``
     - 1
     - out
     - fclk
     - 0
   * - ``axi_awready``
     - 1
     - in
     - fclk
     - ignored
   * - ``axi_awaddr``
     - 48
     - out
     - fclk
     - any value
   * - ``axi_awlen``
     - 8
     - out
     - fclk
     - any value
   * - ``axi_awcache``
     - 4
     - out
     - fclk
     - any value
   * - ``axi_awprot``
     - 3
     - out
     - fclk
     - any value
   * - ``axi_wvalid``
     - 1
     - out
     - fclk
     - 0
   * - ``axi_wready``
     - 1
     - in
     - fclk
     - ignored
   * - ``axi_wdata``
     - 128
     - out
     - fclk
     - any value
   * - ``axi_wlast``
     - 1
     - out
     - fclk
     - 0
   * - ``axi_bvalid``
     - 1
     - in
     - fclk
     - ignored
   * - ``axi_bready``
     - 1
     - out
     - fclk
     - 0
   * - ``axi_bresp``
     - 2
     - in
     - fclk
     - ignored
   * - ``ts_gray``
     - 48
     - in
     - tclk
     - captured on every tclk edge (no reset in this domain)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - ignored
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - ignored
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - ignored
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - any value
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - 0
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - follows the address decode, valid only with ``apb_pready``
   * - ``sclk``, ``fclk``, ``tclk``, ``pclk``
     - 1 each
     - in
     - 
     - 
   * - ``sclk_rst_n``, ``fclk_rst_n``, ``pclk_rst_n``
     - 1 each
     - in
     - async
     - active low, asserted asynchronously, both edges synchronized
   * - ``scan_clk``
     - 1
     - in
     - 
     - 
   * - ``scan_mode``, ``scan_en``
     - 1 each
     - in
     - static, scan_clk
     - 
   * - ``scan_in``
     - 8
     - in
     - scan_clk
     - 
   * - ``scan_out``
     - 8
     - out
     - scan_clk
     - tied low in the RTL. After scan insertion each is its chain's output
       gated by ``scan_mode``, so it reads 0 in func mode

AWSIZE is 16 bytes, AWBURST is INCR and WSTRB is all ones. None of them is a
port. Every burst uses AXI ID 0, so B responses return in issue order.

Event port and filter
=====================

A SIMD drives ``simdN_valid`` high for one cycle per event, with the event on
``simdN_event``. There is no back-pressure. The port register captures both in
the cycle they are presented (cycle 1), and the filter decides in cycle 2.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - type (0 issue, 1 wait, 2 export, 3 reserved)
   * - 6:2
     - wave slot
   * - 10:7
     - class
   * - 15:11
     - detail
   * - 47:16
     - instruction offset in dwords

An event is kept when all of the following hold in cycle 2:

- ``run`` is 1 (the trace control is in RUN),
- type is not 3,
- bit ``wave`` of WAVE_MASKn is 1,
- bit ``4*type + class[3:2]`` of EVENT_MASKn is 1 (bits 0 to 3 select the
  class groups of issue events, 4 to 7 those of wait events, 8 to 11 those of
  export events).

Masks take effect in the cycle after their shadow in sclk is loaded
(section Configuration and status crossings). An event that is not kept is not
counted anywhere.

Time
====

The local time base is a 48-bit sclk counter that counts up by one every sclk
cycle and wraps modulo 2^48. In the start cycle of a trace it reads TIMEBASE,
so the start ANCHOR of every SIMD carries exactly TIMEBASE, and it reads
TIMEBASE + k in the k-th cycle after it.

The time of a token is the time base in the cycle in which the tokenizer
decides it (stage T1, cycle 3). A kept event presented at its port in cycle c
therefore has the time of cycle c + 2. A LOSS token carries the time of the
last event that it counts, and that carried time is the reference for the next
delta. In its window a LOSS is ordered by the cycle in which T1 decided it,
like every other token.

The delta of a token is its time minus the time of the previous token of the
same SIMD, whatever its kind, modulo 2^48. The delta of the first token after a
LOSS is taken from the time carried by the LOSS. Deltas are at least 1 because
a tokenizer decides one token per cycle.

Tokens
======

A token is 1 to 8 bytes and its first byte gives its length. Byte 0 is
``{simd[1:0], form[2:0], low[2:0]}`` (simd in bits 7:6, form in bits 5:3).
Multi-byte fields are little-endian (value bits 7:0 in the lowest byte).

.. list-table::
   :header-rows: 1
   :widths: 6 10 7 14 63

   * - Form
     - Name
     - Bytes
     - low
     - Other bytes
   * - 0
     - SYS
     - 1 or 8
     - kind
     - kind 0 PAD (1 byte, the whole byte is 0x00), kind 1 ANCHOR (8),
       kind 2 LOSS (8), kinds 3 to 7 reserved
   * - 1
     - REPEAT
     - 1
     - delta[2:0]
     - none
   * - 2
     - STEP
     - 2
     - delta[2:0]
     - byte 1 = ``{step[3:0], delta[6:3]}``
   * - 3
     - MED3
     - 3
     - delta[2:0]
     - bytes 1-2 = event[15:0]
   * - 4
     - MED4
     - 4
     - delta[2:0]
     - bytes 1-2 = event[15:0], byte 3 = event[23:16]
   * - 5
     - MED5
     - 5
     - delta[2:0]
     - bytes 1-2 = event[15:0], bytes 3-4 = event[31:16]
   * - 6
     - LONG
     - 8
     - delta[2:0]
     - byte 1 = delta[10:3], bytes 2-7 = event[47:0]
   * - 7
     - TIME
     - 8
     - delta[2:0]
     - byte 1 = delta[10:3], bytes 2-7 = global timestamp (binary)

.. list-table:: System tokens
   :header-rows: 1

   * - Token
     - Byte 0
     - Byte 1
     - Bytes 2-7
   * - PAD
     - 0x00
     - 
     - 
   * - ANCHOR
     - ``{simd, 3'd0, 3'd1}``
     - 0x00
     - absolute 48-bit time of the token
   * - LOSS
     - ``{simd, 3'd0, 3'd2}``
     - lost count, 1 to 255
     - absolute 48-bit time of the last lost event

The offset of an event is event[47:16]. In a STEP token the offset is the
previous offset plus ``step`` modulo 2^32. MED4 carries offset[7:0] and MED5
offset[15:0], and the remaining high offset bits are those of the previous
event.

Form choice
-----------

The previous event of a SIMD is the last event that it wrote as a token since
the trace start. ``long_next`` is set at the trace start and by every LOSS, and
the next event token clears it. A kept event that is written takes the first
form in this table that fits.

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Form
   * - 1
     - ``long_next`` is set
     - LONG
   * - 2
     - delta <= 7 and event equal to the previous event (48 bits)
     - REPEAT
   * - 3
     - delta <= 127, event[15:0] equal and (offset - previous offset) mod 2^32
       in 0..15
     - STEP
   * - 4
     - delta <= 7 and offset equal
     - MED3
   * - 5
     - delta <= 7 and offset[31:8] equal
     - MED4
   * - 6
     - delta <= 7 and offset[31:16] equal
     - MED5
   * - 7
     - delta <= 2047
     - LONG

An event with a delta above 2047 cannot be encoded and is lost (section
Tokenizer). Re-anchoring keeps the delta below that limit except during a long
stall.

Tokenizer
=========

Each SIMD has a tokenizer with two stages. T1 (cycle 3) decides at most one
token per cycle, and T2 (cycle 4) lays it out. The window stores it in cycle 5.
T1 keeps this state per SIMD:

- ``credit``, the free window entries less the tokens in its own pipeline. It
  is WINDOW_DEPTH after a clear, falls by one for each token that T1 sends,
  and rises by one for each ``credit_return`` pulse of its window,
- ``since``, a 12-bit counter of the cycles since the previous token (the
  delta that a token decided now would carry), saturating at 4095,
- the previous event, ``long_next``, and the loss state (lost count and the
  time of the last lost event).

Decisions
---------

T1 decides in this priority order, one token per cycle.

1. LOSS. In loss state, when ``credit >= WINDOW_DEPTH/2`` (rounded down) holds
   for the first time, the LOSS token is written at once, with no arrival
   needed. While stopping, the LOSS is written as soon as ``credit >= 1``. An
   event that reaches T1 in that cycle is counted into this LOSS, so its
   count and time include it.
2. Event. A kept event is written when the tokenizer is not in loss state,
   ``credit >= 1`` and ``since <= 2047``. Otherwise it is lost. A lost event
   enters loss state with count 1 and its own time, or, in loss state, adds
   one to the count (saturating at 255) and becomes the last lost time. Every
   lost event adds one to LOSS_TOTALn (32 bits, saturating).
3. ANCHOR. In the start cycle every tokenizer writes an ANCHOR with time
   TIMEBASE. Later, in RUN, an ANCHOR (a re-anchor) is written when
   ``since >= 1920``, no event is written in the cycle, the tokenizer is not
   in loss state and ``credit >= 1``. An event lost in the same cycle does not
   hold the ANCHOR back (see below).
4. TIME. A tokenizer is time-free in a cycle when the control is in RUN, it is
   not in loss state, it writes, loses or counts nothing else in the cycle,
   ``credit >= 1`` and ``since <= 2047``. When a TIME request is pending, the
   lowest-numbered time-free tokenizer writes a TIME token with the global
   time of that cycle and takes the request.

An event that is lost because ``since`` is above 2047, while credit is left,
starts loss state in a cycle in which a re-anchor is also due. Both happen.
The ANCHOR and the lost event have the same time, and the LOSS written later
carries an absolute time and sets ``long_next``, so decoding stays exact. This
case needs a window that was full for more than 127 cycles after ``since``
reached 1920, so it only follows a long merge stall.

After a LOSS, the reference for the next delta is the LOSS time and
``long_next`` is set. After an ANCHOR or TIME, the reference is its own time.
ANCHOR and TIME tokens leave the previous event and ``long_next`` unchanged.
Events that reach T1 in the start cycle are discarded and not counted. While
stopping, T1 still decides every event that passed the filter before ``run``
fell, and writes no ANCHOR or TIME.

Re-anchors carry a replace flag. When such an ANCHOR is written, the window
overwrites its newest stored token instead of appending, if that token is an
ANCHOR that is not popped in the same cycle, and then returns the credit.

TIME requests
-------------

The global time is ``ts_gray`` captured on tclk, passed to sclk one
synchronizer per bit, and converted to binary in a register. A request is
raised in a cycle in which CTRL.TIME_EN is 1 and bit TIME_SEL of the global
time differs from its value in the previous cycle. TIME_SEL values 48 to 63
raise no request. A request is skipped, not queued, when a request is already
pending, or when a TIME token written earlier has not yet been popped by the
merge. A request raised in cycle k is pending from cycle k + 1 and clears
in the cycle a tokenizer takes it. A TIME token counts as waiting from the
cycle after it is taken through the cycle after it is popped.

Every RESTART cycle and the START cycle clear a pending request and the
record of a waiting TIME token, and a request raised in those cycles is
skipped. No tokenizer is time-free outside RUN, so a request raised in IDLE,
STOPPING, FLUSH or STOPPED stays pending until the next restart drops it. An
sclk reset clears both as well. A trace therefore starts with no request
pending, and its first TIME token is taken two cycles after the START cycle
at the earliest.

Windows and merge
=================

Each window holds at most WINDOW_DEPTH tokens in write order (14, in the range
8 to 14 set by ``ttu_pkg``). The head register holds the oldest of them and
WINDOW_DEPTH - 1 buffer entries hold the rest. A token is idle when it
is an ANCHOR or TIME. ``head_more`` is 1 when at least one token that is not
idle (an event or a LOSS) is stored behind the head. Idle tokens behind the
head do not count, because a TIME followed by a re-anchor would otherwise
rank as an event head and take a pop from a busy SIMD every time.

In every cycle without stall, the merge ranks the valid heads and pops the
first two, at most one per window. Slot 0 takes the first and slot 1 the
second, and slot 1 is valid only with slot 0. The ranking is:

1. class: a head that is idle with ``head_more`` = 0 ranks after every other
   head,
2. age within a class: head a ranks before head b when bit 47 of
   ``(a.time - b.time) mod 2^48`` is 1,
3. equal times: the lower SIMD number first,
4. times exactly 2^47 apart, where both differences have bit 47 set: the
   higher SIMD number first.

Tokens of one SIMD leave in their own order. Tokens of different SIMDs leave
in head order only, so the stream is not globally sorted by time and a decoder
sorts by rebuilt time.

When the stall input (registered almost-full of the trace buffer) is 1, no
head is popped.

A token decided at T1 in cycle c is written into its window at the end of
cycle c + 2 and can be popped from cycle c + 3. A pop in cycle j raises
``credit_return`` in cycle j + 1, and T1 sees the returned credit from cycle
j + 2. A replacement returns its credit in the same way, counted from the
cycle of the window write. ``credit_return`` is one pulse per cycle, so a pop
and a replacement in the same cycle, which free two entries, return one
credit in the next cycle and hold the other back. A held credit returns in the
cycle after the first later cycle without a pop of that window. The reference
model follows this timing exactly when the merge does not stall.

Packer and trace buffer
=======================

The packer appends slot 0 and then slot 1 to the byte stream. Every 16 stream
bytes form one 128-bit word, word byte k being bits 8k+7 to 8k, and at most one
word per cycle enters the staging register. A flush pads the partial word with
PAD bytes (0x00) and writes it if it holds at least one byte.

The trace buffer holds 512 words (four banks of two 128 x 64 SRAMs). Its
almost-full flag (AF_WORDS = 5) is set when 5 or fewer words are free, and it
stalls the merge in the next cycle. The plan derives the margin. The flag is
also set while a restart is in progress. The buffer counts the words
that it writes since the trace start (TRACE_WORDS, the flushed word included).

TRACE_WORDS is a 32-bit sclk counter that counts modulo 2^32. It is cleared in
the START cycle and by an sclk reset. A restart does not clear it, so after a
restart caused by an fclk reset it keeps the count of the cut trace until the
next START. The register reads a status copy, which a pclk reset sets to 0
until the first sclk status round after the reset.

Drain and memory buffer
=======================

The memory buffer is linear. Its base is BASE_HI:BASE_LO with bits 11:0 zero,
and its size is SIZE pages of 4 KB. Word j of a trace (counted from 0 at the
trace start) is written at base + 16j, with stream byte k of the word at
address base + 16j + k. Base, size and attributes are latched at the end of
each restart, so a trace uses the buffer that was configured when it started.

Addresses are formed modulo 2^48. A memory buffer whose end
(base + 4096 x SIZE) passes 2^48 therefore continues at address 0, while
WRITE_OFFSET, MEM_FULL and the image offsets run on linearly. No burst crosses
the top, because 2^48 is a 4 KB boundary. The base and size are not checked,
so software must keep base + 4096 x SIZE at or below 2^48.

The drain issues INCR bursts of 1 to 16 beats. A burst is issued only when all
its words are in the trace buffer. Its length is the smallest of 16, the words
that are in the trace buffer and not yet covered by an issued burst, the beats
to the next 4 KB boundary and the beats to the end of the memory buffer. Up to
four bursts are outstanding (AW issued, B not yet received). A burst is
counted as outstanding from the cycle its AW is loaded. The drain reads ahead
into a prefetch FIFO of 8 words, counting reads still on their way from the
SRAMs. W beats follow AW order, one beat per fclk cycle while data waits and
``axi_wready`` is 1, with ``axi_wlast`` on the last beat of each burst. The
first W beat of a burst is loaded in the cycle of its AW handshake, so
``axi_wvalid`` for a burst never rises before its AW has been accepted. ``axi_bready`` is 1 whenever
the domain is out of reset. ``axi_awcache`` and ``axi_awprot`` come from
AXI_ATTR.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - B response OKAY (``bresp`` = 0)
     - WRITE_OFFSET advances by 16 times the beats of that burst, unless
       AXI_ERROR is set
   * - B response other than OKAY
     - AXI_ERROR is set, no new AW is issued, the W beats of issued bursts are
       still sent, WRITE_OFFSET stays at the start of the failed burst
   * - issue offset reaches 4096 x SIZE
     - MEM_FULL is set and no new AW is issued. Issued bursts complete. With
       SIZE = 0, MEM_FULL is set at the end of the restart and nothing is
       written.

After MEM_FULL or AXI_ERROR the trace buffer fills, the merge stalls and the
tokenizers lose events, which LOSS_TOTALn counts. WRITE_OFFSET, AXI_ERROR and
the drain counters clear at every restart, and MEM_FULL is then set again only
when the latched SIZE is 0. The drain follows the fclk shadow registers while
it clears its pointer and keeps the values present when it reopens.

Registers
=========

The APB slave has a 12-bit byte address, word accesses and no wait states out
of reset. ``apb_paddr[1:0]`` is ignored. An access to an offset not in the
table completes with ``apb_pslverr`` = 1 and read data 0, and a write to it is
ignored. A write to a read-only register is ignored without error. Bits not
listed read 0 and ignore writes. A read-write register reads back the last
value written, whether or not it has reached its domain yet.

.. list-table::
   :header-rows: 1
   :widths: 12 16 7 65

   * - Offset
     - Name
     - Access
     - Bits (reset value)
   * - 0x000
     - CTRL
     - rw
     - [0] ENABLE (0), [1] TIME_EN (0), [13:8] TIME_SEL (0)
   * - 0x004
     - STATUS
     - ro
     - [0] TRACING, [1] STOPPED, [2] DRAINED, [3] MEM_FULL, [4] AXI_ERROR,
       [5] RESTARTED, [6] CFG_BUSY, [7] STARTED, [8] LOST (from release 1.3)
   * - 0x008
     - TRACE_WORDS
     - ro
     - [31:0] words written into the trace buffer since the trace start,
       flushed word included (0)
   * - 0x00C
     - WRITE_OFFSET
     - ro
     - bytes written to memory with OKAY since the trace start (0)
   * - 0x010
     - BASE_LO
     - rw
     - [31:12] base address bits 31:12 (0)
   * - 0x014
     - BASE_HI
     - rw
     - [15:0] base address bits 47:32 (0)
   * - 0x018
     - SIZE
     - rw
     - [19:0] memory buffer size in 4 KB pages (0)
   * - 0x01C
     - AXI_ATTR
     - rw
     - [3:0] AWCACHE (0), [6:4] AWPROT (0)
   * - 0x020
     - TIMEBASE_LO
     - rw
     - [31:0] time base start value bits 31:0 (0)
   * - 0x024
     - TIMEBASE_HI
     - rw
     - [15:0] time base start value bits 47:32 (0)
   * - 0x028
     - MERGE_TOKENS
     - ro
     - tokens popped by the merge since the trace start, wrapping (0)
   * - 0x02C
     - MERGE_BUSY
     - ro
     - sclk cycles since the trace start with a valid head and no stall, wrapping
       (0)
   * - 0x030
     - DRAIN_BEATS
     - ro
     - W beats since the trace start, wrapping (0)
   * - 0x034
     - DRAIN_READY
     - ro
     - fclk cycles since the trace start with ``axi_wready`` = 1, counted
       from the cycle after a burst's AW handshake through the handshake of its
       last W beat, wrapping (0)
   * - 0x040 + 8n
     - WAVE_MASKn
     - rw
     - [31:0] (0xFFFF_FFFF), n = 0..3
   * - 0x044 + 8n
     - EVENT_MASKn
     - rw
     - [11:0] (0xFFF), n = 0..3
   * - 0x060 + 4n
     - LOSS_TOTALn
     - ro
     - events lost by SIMD n since the trace start, saturating (0)

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Meaning
     - Reset
   * - TRACING
     - the trace control is in RUN, STOPPING or FLUSH
     - 0
   * - STOPPED
     - set when a stop has flushed, cleared when the next trace start begins
     - 0
   * - DRAINED
     - STOPPED = 1, TRACING = 0, WRITE_OFFSET = 16 x TRACE_WORDS modulo 2^32
       and no burst outstanding, judged on fresh status copies (below)
     - 0
   * - MEM_FULL
     - the drain reached the end of the memory buffer
     - 0
   * - AXI_ERROR
     - a B response was not OKAY
     - 0
   * - RESTARTED
     - a restart caused by a reset has happened since the last trace-start
       restart began, judged on a fresh sclk copy (below). Reads 0 while the
       sclk copy is not fresh
     - 0
   * - STARTED
     - the trace control has passed START since the last trace-start restart
       began, judged on a fresh sclk copy. Reads 0 while the sclk copy is not
       fresh
     - 0
   * - CFG_BUSY
     - a write to a configuration register has not yet been delivered to its
       domain, or an ENABLE = 1 is held back (section Configuration and status
       crossings)
     - 1
   * - LOST
     - some LOSS_TOTALn of the same sclk status copy is not zero: a SIMD has
       lost an event since the trace start. It clears with the counters when
       the next trace start begins, and like LOSS_TOTALn it shows the last
       sclk copy, fresh or not. Writes are ignored. The bit reads LOST from
       release 1.3 on and 0 in releases 1.0 to 1.2 and in the base layout of
       release 1.3 (section Release history)
     - 0

Status comes from the sclk and fclk domains (section Configuration and status
crossings). DRAINED is formed in pclk from the copies of both, and a copy
counts only from the second status round after the event it must follow,
because the first may carry a snapshot taken before it.

- The sclk copy is fresh when no sclk configuration is pending and two sclk
  status rounds have loaded since the last round that delivered a pending
  sclk change.
- The fclk copy is fresh when two fclk status rounds have loaded since the
  fresh sclk copy first showed STOPPED = 1 and TRACING = 0.

A write to an sclk configuration register after a stop therefore clears
DRAINED until the write has been delivered and both copies are fresh again.
CFG_BUSY is 1 out of a pclk reset until the first rounds that started after
the reset have completed. An sclk or fclk reset sets RESTARTED, and STATUS shows
it once the sclk copy is fresh. A pclk reset alone does not set it.

Configuration and status crossings
==================================

Configuration moves from pclk to sclk (CTRL, TIMEBASE, WAVE_MASKn,
EVENT_MASKn) and from pclk to fclk (BASE_LO, BASE_HI, SIZE, AXI_ATTR) in
rounds of a 4-phase request and acknowledge. At the start of a round pclk loads
a snapshot register from the registers and raises the request. The
destination loads its shadow from the snapshot when it sees the synchronized
request rise, then raises the acknowledge. pclk lowers the request on seeing
the acknowledge, the destination lowers the acknowledge, and pclk starts the
next round when it sees the acknowledge low. Rounds repeat without pause, so a
destination that was reset is refreshed by the next round.

- A write updates the register at once. A round that is in progress carries
  the snapshot taken at its start, and the write is delivered by the next
  round. All fields of a snapshot arrive together, so the last value written
  always arrives.
- The sclk snapshot carries ENABLE = 1 only once no write to BASE_LO,
  BASE_HI, SIZE or AXI_ATTR is pending, that is after an fclk round that
  started after the last such write has completed. Until then it carries 0.
  ENABLE = 0 is carried at once, and an ENABLE = 1 that a round has already
  carried stays 1 through later buffer writes. A trace start therefore always
  latches the new memory buffer. Out of a pclk reset the buffer settings count
  as pending until the first clean fclk round.
- CFG_BUSY is 1 from a write to a configuration register until a round of its
  destination that started after the write has completed, and while an
  ENABLE = 1 is held back.
- Snapshot registers have no reset and change only when their source starts
  a round, which needs both request and acknowledge low. The snapshot is
  therefore stable while the request is high, even while the source is being
  reset. A source that leaves reset waits for the acknowledge to be low before
  it starts a round, because its acknowledge synchronizer resets to 1.
- A destination that leaves reset while the request is high loads that round
  and acknowledges it. The load comes from the stable snapshot, and it also
  refreshes the shadow that the reset has cleared.
- The sclk trace control sees a pulse (``config_loaded``) in the cycle after
  each load of the sclk shadow, with the new ENABLE value. A reset of the
  shadow is not a load.

Status returns the same way, from sclk to pclk (TRACING, STOPPED, RESTARTED,
TRACE_WORDS, LOSS_TOTALn and with them LOST, MERGE_TOKENS, MERGE_BUSY) and from fclk to pclk
(WRITE_OFFSET, MEM_FULL, AXI_ERROR, drain idle, DRAIN_BEATS, DRAIN_READY),
with the sclk or fclk side as the source. The fields of one status round come
from one cycle of their domain.

Each synchronized step of a round takes at most 3 cycles of the receiving
clock, so a round takes at most 6 pclk plus 6 sclk (or fclk) cycles, which is
less than 7 pclk cycles. The testbench can rely on these bounds.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bound
   * - write to a configuration register until its shadow is loaded
     - 16 pclk cycles
   * - write until CFG_BUSY is 0 (no later write)
     - 24 pclk cycles
   * - write to ENABLE after a write to BASE, SIZE or AXI_ATTR until the sclk
       shadow of ENABLE is loaded
     - 32 pclk cycles
   * - change of a status source until STATUS or a counter shows it
     - 12 pclk cycles
   * - end of a pclk reset until every status register is current
     - 24 pclk cycles, reset values until then

Trace control
=============

The sclk trace control sequences every trace.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Action
     - Leaves to
   * - RESTART
     - ``clear`` to tokenizers, windows, merge and packer, restart handshake
       with the drain, merge stalled
     - START for a trace start, IDLE for a restart caused by a reset, both in
       the cycle the sclk side of the handshake reopens
   * - IDLE
     - nothing is traced
     - RESTART when ``armed`` = 1 and the shadow ENABLE is 1
   * - START
     - one cycle: time base reads TIMEBASE, every SIMD writes its ANCHOR,
       TRACE_WORDS, LOSS_TOTALn and the merge counters clear
     - RUN
   * - RUN
     - ``run`` = 1
     - STOPPING when the shadow ENABLE is 0
   * - STOPPING
     - ``run`` = 0, ``stopping`` = 1, tokens drain
     - FLUSH after three cycles in a row in which every tokenizer is idle,
       every window is empty and the merge slots and packer stage P1 are
       empty. RESTART when ``armed`` = 1 and the shadow ENABLE is 1
   * - FLUSH
     - flush pulse to the packer in the first cycle
     - STOPPED on ``flush_done``. RESTART when ``armed`` = 1 and the shadow
       ENABLE is 1
   * - STOPPED
     - one cycle, STOPPED set
     - IDLE

A tokenizer is idle when it is not in loss state and holds no event or token
in T1, T2 or its window interface register. The three quiet cycles cover the
registered idle and empty flags, which may trail a token by a cycle.

``armed`` is cleared by an sclk reset, by a restart that the fclk side
requests and by every trace start. It is set by ``config_loaded`` with the new
shadow ENABLE at 0, so only a configuration round delivered after the clearing
event counts, even one that arrives while the restart is still running. The
reset value of the shadow does not count. After any reset, tracing therefore
stays stopped until a round delivered after the reset carries ENABLE = 0 and
a later round carries ENABLE = 1. A round in progress at an sclk reset is
delivered after it, so an ENABLE = 1 written shortly before the reset can
still start a trace. The stop
of a trace is itself delivered by a round with ENABLE = 0, so a stop that
cannot finish (MEM_FULL or AXI_ERROR) is armed and is left by the next
ENABLE = 1.

The fclk side requests a restart by raising ``restart_f`` while the sclk side
of the handshake is open. This moves the control to RESTART from any state,
clears ``armed`` and the pending start and sets RESTARTED. A ``restart_f``
that rises while the sclk side is already in a restart joins that restart, so
a trace-start restart stays a trace start. STOPPED is cleared on entry to
RESTART. RESTARTED and STARTED are cleared as a trace-start restart begins,
and STARTED is set in START unless a restart request preempts that cycle.
A start that a reset defeats therefore leaves RESTARTED = 1 and STARTED = 0.
A trace that an fclk reset cuts after START shows both, while an sclk reset
clears STARTED with the rest of the trace control.

Software sequences
------------------

Trace start:

1. Write BASE_LO, BASE_HI, SIZE, AXI_ATTR, WAVE_MASKn, EVENT_MASKn,
   TIMEBASE_LO and TIMEBASE_HI as needed.
2. Write CTRL with ENABLE = 1 and the TIME settings.
3. Poll STATUS until STARTED = 1 or RESTARTED = 1. With RESTARTED = 1 a
   reset has defeated or cut the start, and the driver runs the restart
   sequence below. With STARTED = 1 alone it starts the shader workload.

MEM_FULL and AXI_ERROR belong to the new trace from 12 pclk cycles (the status
bound) after STARTED was read as 1, because the fclk copy read before that
may still show the previous trace.

The restart for the trace start discards the trace buffer words, clears the
write offset, MEM_FULL, AXI_ERROR and the drain counters, and latches base,
size and attributes. The drain first finishes every burst that it had issued.
The new trace begins at offset 0 of its memory buffer.

Stop (the driver's stop sequence):

1. Stop the shader workload.
2. Write ENABLE = 0. The shortest delivery (about 3 pclk cycles) is longer
   than the two sclk cycles that an event needs to pass the filter, so every
   event presented before step 1 ended is kept.
3. Poll STATUS until DRAINED, MEM_FULL, AXI_ERROR or RESTARTED is 1, and test
   RESTARTED first. RESTARTED = 1 means that a reset has cut the trace, which
   is discarded.
4. Read WRITE_OFFSET, and read STATUS again no earlier than 12 pclk cycles
   later. The offset stands only if that read shows RESTARTED = 0. After
   DRAINED it equals 16 x TRACE_WORDS and the memory image is the
   WRITE_OFFSET bytes from the base.

With MEM_FULL the image is complete when WRITE_OFFSET reaches 4096 x SIZE,
and with AXI_ERROR it ends at WRITE_OFFSET. In both cases the stop may never
flush, because the stalled merge cannot empty the windows, and the next trace
start ends it.

Restart after a stop or a reset:

1. Write ENABLE = 0 if it is 1, and in either case poll until CFG_BUSY = 0.
2. Follow the trace start from step 2.

Without the wait for CFG_BUSY the 0 may never be delivered, and then the
trace does not start. The wait also holds when ENABLE is already 0 after a
stop that MEM_FULL or AXI_ERROR held, because the round that carries that 0
may still be in progress.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - port register
   * - 2
     - filter
   * - 3
     - tokenizer T1 (keep or drop, time)
   * - 4
     - tokenizer T2 (layout)
   * - 5
     - window or head register
   * - 6
     - merge slot
   * - 7
     - packer P1
   * - 8
     - packer accumulator and staging register

A kept event presented in cycle 1 that finds its window empty and no older
head ahead of it is held in the packer accumulator or the staging register at
the end of cycle 8. The bound is 10 sclk cycles without contention.

Resets
======

Each reset port is active low and asserted asynchronously. Both edges pass a
two-flop synchronizer without asynchronous clear, and every flop that needs a
reset takes the synchronous reset of its domain. The internal reset therefore
starts 2 or 3 rising edges after the pin falls and ends 2 or 3 edges after the
pin rises. tclk has no reset. While ``scan_mode`` is 1 the synchronizers are
bypassed, and each pin acts directly on its domain (section Clocks and modes):
the internal reset follows the pin without a clock edge, and the flops that
take it clear at the next rising edge of ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 42 30 16

   * - Reset
     - Clears
     - Ports that accept nothing
     - Minimum length
   * - ``sclk_rst_n``
     - filters, tokenizers, windows, merge, packer, merge counters,
       LOSS_TOTALn, trace control, timestamp conversion, sclk shadow,
       handshake state. The write
       pointer and the status snapshot are kept.
     - SIMD events are ignored
     - 8 sclk cycles
   * - ``fclk_rst_n``
     - drain, AXI state, fclk shadow, WRITE_OFFSET, MEM_FULL, AXI_ERROR,
       drain counters, handshake state. The read pointer and the status
       snapshot are kept.
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0
     - 8 fclk cycles
   * - ``pclk_rst_n``
     - registers to reset values (ENABLE = 0), status copies, handshake
       state. The configuration snapshots are kept.
     - ``apb_pready`` is 0
     - 4 pclk cycles

No reset needs cycles of another clock. Every crossing is a level handshake
whose partner returns to idle on its own, so the other domains may run or stop
during any reset. A reset does need edges of its own clock. The minimum
length counts rising edges of that clock while the pin is low, and a pulse
that meets fewer edges (for example one given while the clock is stopped) may
have no effect. The recovery after a reset needs the partner's clock as well,
because the restart handshake runs on both sides. With fclk stopped after an
sclk reset the control stays in RESTART, and ENABLE = 1 has no effect until
fclk runs.

The lengths are enough for these reasons.

- A pulse of L cycles at the pin gives an internal reset of at least L - 1
  cycles, because each edge passes the same two flops and metastability can
  move either edge by one cycle.
- Every flop that needs a reset clears at the first edge of the internal
  reset, including the valid flag of every pipeline stage and both stages of
  every synchronizer in the domain. No flop that takes a reset sits behind a
  clock gate. Gated registers hold data only, qualified by ungated flags.
- The only value that needs a second edge is the sclk global time, which
  follows its synchronizers to zero one cycle later and is not used while
  TIME_EN is at its reset value.
- Every crossing is a level handshake, so the partner needs no minimum pulse
  to see a reset. A side that leaves reset starts from fixed levels and waits
  for the partner's levels.

A pin pulse of 2 cycles is therefore enough in sclk and pclk, because it
gives at least one edge of internal reset. In fclk the pin must stay low until
the internal reset has cleared the flops behind the gated AXI valids (below),
which takes up to 4 fclk edges, so the fclk floor is 4 cycles. The specified
8 sclk, 8 fclk and 4 pclk cycles give at least 7, 7 and 3 edges of internal
reset, which leaves 6 sclk, 4 fclk and 2 pclk cycles above the floor.

Effect of each reset alone
--------------------------

- ``sclk_rst_n``: the trace being recorded ends. After the reset the sclk side
  runs the restart handshake, the drain finishes its issued bursts and
  discards the rest of the trace buffer, and the control goes to IDLE with
  RESTARTED = 1 and ``armed`` = 0. The restart clears WRITE_OFFSET, so the cut
  trace in memory is not decodable and must be discarded.
- ``fclk_rst_n``: outstanding bursts are abandoned, which is why it is also the
  AXI interface reset and the L2 port's ARESETn is asserted with it. After the
  reset the drain requests a restart. The sclk side goes to RESTART from any
  state, discards the pipeline and ends in IDLE with RESTARTED = 1 and
  ``armed`` = 0. The cut trace must be discarded. The drain latches whatever
  its shadow holds when it reopens, which can be the reset values if no fclk
  configuration round has arrived yet, so MEM_FULL can read 1 until the next
  trace start latches the settings again.
- ``pclk_rst_n``: the registers return to their reset values, so ENABLE = 0
  reaches sclk and the trace stops and flushes into the memory buffer latched
  at its start. That trace stays decodable. Status registers read their reset
  values until the first status round after the reset.

``axi_awvalid`` and ``axi_wvalid`` are gated by the ``fclk_rst_n`` pin
itself, so they fall with ARESETn without a clock edge, as the AXI reset rules
ask of a manager. The flops behind them are cleared at the first edge of
internal reset, the 3rd or 4th fclk edge after the pin falls, so a pulse of
the minimum length ends after they are cleared, and they stay low after
ARESETn rises until the restart has completed. Other outputs follow the
internal reset. An APB access that meets the internal
pclk reset waits with
``apb_pready`` = 0 and completes once it is 1. The first AXI transfer after an
fclk reset follows the restart. SIMD events in the first cycles after an sclk
reset are ignored because the control is not in RUN.

Restart handshake
-----------------

The trace buffer pointers cross as Gray code, so they must never jump while
the other side reads them. The sclk side drives ``restart_s`` and
``cleared_s``, and the fclk side drives ``restart_f`` and ``cleared_f``. All
four are registered levels that cross through two-flop synchronizers. Each
side reads the partner's pointer only in its OPEN phase, and each side walks
its own Gray pointer to zero one bit per cycle (10 cycles) in its CLEAR
phase. The pointer flops have no reset and hold still through a domain reset.

.. list-table:: sclk side (``ttu_buffer``)
   :header-rows: 1
   :widths: 14 10 10 66

   * - Phase
     - ``restart_s``
     - ``cleared_s``
     - Leaves when
   * - OPEN
     - 0
     - 0
     - to STOP on a trace start or when ``restart_f`` is seen high
   * - STOP
     - 1
     - 0
     - to CLEAR when ``restart_f`` is seen high
   * - CLEAR
     - 1
     - 0
     - to CLEARED after the write pointer is zero
   * - CLEARED
     - 1
     - 1
     - to RELEASE when ``cleared_f`` is seen high
   * - RELEASE
     - 0
     - 1
     - to FINISH when ``restart_f`` is seen low
   * - FINISH
     - 0
     - 0
     - to OPEN when ``cleared_f`` is seen low

.. list-table:: fclk side (``ttu_drain``)
   :header-rows: 1
   :widths: 14 10 10 66

   * - Phase
     - ``restart_f``
     - ``cleared_f``
     - Leaves when
   * - OPEN
     - 0
     - 0
     - to DRAIN when ``restart_s`` is seen high
   * - DRAIN
     - 0
     - 0
     - to STOP when no burst is outstanding (all W beats sent and all B
       responses received). No new AW is issued
   * - STOP
     - 1
     - 0
     - to CLEAR when ``cleared_s`` is seen high and the fclk shadow has been
       loaded by a configuration round since the last fclk reset
   * - CLEAR
     - 1
     - 0
     - to CLEARED after the read pointer is zero
   * - CLEARED
     - 1
     - 1
     - to RELEASE when ``restart_s`` is seen low
   * - RELEASE
     - 0
     - 1
     - to OPEN when ``cleared_s`` is seen low

A restart therefore runs in a fixed order. The fclk side stops reading and
finishes its bursts, the sclk side clears its pointer, the fclk side clears
its pointer, and both reopen, fclk first. Each side clears its pointer only
after the partner has stopped reading it, and reopens only after both
pointers are zero. From CLEAR to RELEASE the fclk side discards the prefetch
FIFO and the burst queue, clears WRITE_OFFSET, AXI_ERROR and the drain
counters, and copies base, size and attributes from its shadow. While the
sclk side is not OPEN it writes no word, and its almost-full flag is set.
Every restart discards the trace buffer words.

A domain reset puts its side into STOP with ``restart`` = 1 and
``cleared`` = 0. Every phase of the partner has an exit from these levels, so
a side that is reset in the middle of a restart joins it or starts the next
one, and the handshake cannot deadlock. A restart counts as caused by a reset
when the sclk side was itself reset or when it saw ``restart_f`` high while
open.

The synchronizers of the partner's two levels and of the partner's Gray
pointer reset to 0 with their own domain. For the first two cycles after its
reset a side therefore reads the partner's ``restart`` and ``cleared`` as 0,
whatever their true levels. It is then in STOP, which it leaves only on a high
level (``restart_f`` on the sclk side, ``cleared_s`` on the fclk side), so the
reset value can hold a side in STOP for these two cycles but never lets it
leave early.

Decoder rules
=============

A memory image is the byte string from the base of the memory buffer, of
length WRITE_OFFSET. A decoder rebuilds each SIMD's records as follows.

- It reads tokens in order. Byte 0 gives the SIMD, the form and the length.
  A byte 0x00 is a PAD of one byte. PAD bytes appear only after the last token
  of a stopped trace, up to the end of its last word.
- Each SIMD has a time and a previous event. Its first token must be an
  ANCHOR.
- ANCHOR: the time becomes the carried time. Byte 1 must be 0.
- LOSS: the count (1 to 255) is recorded at the carried time, the time becomes
  the carried time, and the previous event is no longer valid, so the next
  event must be LONG.
- Event forms: the time becomes time + delta modulo 2^48, the event is rebuilt
  from the previous event and the token as in section Tokens, and it becomes
  the previous event. REPEAT, STEP and MED forms need a valid previous event.
- TIME: the time becomes time + delta, and the global timestamp is recorded
  against that local time.
- SYS kinds 3 to 7 are errors, and so are a token before its SIMD's first
  ANCHOR, a short form without a valid previous event, a rebuilt event of type
  3, a LOSS count of 0 and a non-PAD byte after a PAD.
- A token cut by the end of the image is reported as cut, not as an error.
  The end cuts a token only when the memory buffer is full (the image is
  4096 x SIZE bytes) or after an AXI error (the image ends at the start of the
  failed burst).

A reset never ends an image. A trace that an sclk or fclk reset cuts is
discarded and not decoded (section Effect of each reset alone), and a trace
stopped by a pclk reset flushes like any other stop.

Events of different SIMDs are ordered by their rebuilt times, event a before
event b when bit 47 of ``(a.time - b.time) mod 2^48`` is 1. Equal times are
ordered by SIMD number. The order holds across the wrap of the time base for
any trace shorter than 2^47 cycles (36.9 hours at sclk).

Conflicts and ordering
======================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - equal times at two heads
     - class first, then the lower SIMD number takes slot 0
   * - two heads exactly 2^47 apart
     - class first, then the higher SIMD number takes slot 0
   * - an idle head with ``head_more`` = 0 against an event or LOSS head
     - the event head ranks first whatever the times, and the idle head is
       popped when a slot is free
   * - an event, a TIME request and a due re-anchor in one tokenizer cycle
     - the event is written. The ANCHOR waits for a cycle with no event
       (``since`` keeps counting). The TIME request is taken by the
       lowest-numbered tokenizer that is time-free in that cycle, or stays
       pending
   * - a LOSS due and an event in the same cycle
     - the LOSS is written and the event is counted into it (count and time)
   * - the drop decision and the low mark
     - a tokenizer in loss state drops every kept event until the first cycle
       with ``credit >= WINDOW_DEPTH/2``, then writes the LOSS in that cycle
       without waiting for an arrival. The event after it is LONG
   * - a due re-anchor and an event lost because ``since`` is above 2047
     - both happen in the same cycle. The ANCHOR is written and loss state
       starts with the same time
   * - lost count above 255
     - the LOSS count stays 255, LOSS_TOTALn counts every lost event
   * - a pop and a write in one window in one cycle
     - both happen. The credit returns for the pop only
   * - a pop and a replacement in one window in one cycle
     - two entries are freed. One credit returns in the next cycle and the
       other after the first later cycle without a pop
   * - a write to an empty window, or to a window whose only token is popped
       in the same cycle
     - the token goes straight into the head register and can be popped in the
       next cycle
   * - a re-anchor meeting an ANCHOR still waiting
     - if the newest stored token is an ANCHOR not popped in that cycle, it is
       overwritten and the credit returns. Otherwise the ANCHOR is appended
   * - a TIME request while a TIME token waits, or while one is pending
     - the request is skipped
   * - two time-free tokenizers in one cycle
     - the lower-numbered one takes the TIME
   * - an APB write during a configuration handshake
     - the register changes at once and reads back the new value. The round in
       progress delivers the old snapshot and the next round the new one
   * - an APB write to ENABLE while a BASE, SIZE or AXI_ATTR write is not yet
       delivered
     - ENABLE reaches sclk only after the fclk round
   * - a disable with tokens in flight
     - every event kept while ``run`` was 1 is written or counted. The windows
       drain, a pending LOSS is written once ``credit >= 1``, and then the
       packer flushes
   * - ENABLE = 1 delivered during STOPPING or FLUSH
     - the stop is abandoned and a new trace starts through RESTART
   * - ENABLE = 0 delivered during RESTART or START
     - the start completes and the stop follows from RUN
   * - almost-full with the packer in mid-word
     - pops stop. Slots and P1 still enter the packer, the residue waits for
       more bytes or the flush, and no PAD is inserted. The margin of 5 words
       covers these bytes and the flush word
   * - an AXI error with bursts outstanding
     - no new AW. The W beats of issued bursts are sent and their B responses
       accepted. WRITE_OFFSET stays at the start of the failed burst even when
       later responses are OKAY
   * - a full memory buffer
     - no new AW, issued bursts complete, WRITE_OFFSET reaches 4096 x SIZE.
       The trace buffer fills, the merge stalls and events are lost and
       counted. The next trace start discards what is held
   * - a trace start with bursts outstanding
     - the drain completes them before it acknowledges the restart
   * - a trace start and ``restart_f`` seen in the same cycle
     - one restart results, it counts as caused by a reset, and the start is
       dropped
   * - a reset during a restart
     - the reset side restarts at STOP and joins the restart in progress or
       runs the next one. An fclk reset whose ``restart_f`` the sclk side sees
       before it reaches FINISH leaves a trace-start restart a trace start.
       The drain then waits in STOP for the first fclk round after the reset
       and latches its configuration. An fclk reset seen from FINISH on lets
       the trace start and cuts it by a restart caused by the reset
       (RESTARTED = 1). STARTED is then 1, unless the restart request is seen
       in the START cycle itself, which it preempts (STARTED = 0)
   * - a credit return and a token sent in one cycle
     - both apply, the credit is unchanged

Release history
===============

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Change of function
   * - 1.0 to 1.2
     - the function of this specification without STATUS bit 8, which reads 0,
       and with every internal reset held off while ``scan_mode`` is 1, so that
       the reset pins do nothing in test mode
   * - 1.3
     - STATUS bit 8, LOST (section Registers). The layout carries it as a
       metal-only change on a base of release 1.2's function
   * - 1.3.1
     - the function of release 1.3. The base layout keeps release 1.2's
       function, and LOST comes only with the metal-only change on it
   * - 1.6
     - each reset pin acts directly on its domain while ``scan_mode`` is 1
       (section Clocks and modes). The layout with the metal-only change, the
       fast grade and the compact derivative carry it. The base layout keeps
       release 1.2's function, in which the three reset pins do nothing in
       test mode
