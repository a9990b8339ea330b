from dataclasses import dataclass, field

# SIZES AND LIMITS
NUM_SIMD = 4
TIME_MASK = (1 << 48) - 1
OFFSET_MASK = (1 << 32) - 1
DELTA_LONG_MAX = 2047
ANCHOR_AT = 1920
SINCE_MAX = 4095
LOSS_COUNT_MAX = 255
LOSS_TOTAL_MAX = (1 << 32) - 1
WORD_BYTES = 16

# TOKEN FORMS
FORM_SYS = 0
FORM_REPEAT = 1
FORM_STEP = 2
FORM_MED3 = 3
FORM_MED4 = 4
FORM_MED5 = 5
FORM_LONG = 6
FORM_TIME = 7

SYS_PAD = 0
SYS_ANCHOR = 1
SYS_LOSS = 2


def tclk_time(cycle, start=0):
    """Global time for a 100 MHz tclk seen from a 1.06 GHz sclk."""
    return (start + cycle * 100 // 1060) & TIME_MASK


@dataclass
class Config:
    wave_mask: list = field(default_factory=lambda: [0xFFFFFFFF] * NUM_SIMD)
    event_mask: list = field(default_factory=lambda: [0xFFF] * NUM_SIMD)
    depth: int = 14
    time_en: bool = False
    time_sel: int = 0
    timebase: int = 0
    global_time: object = tclk_time
    stop: int = None    # first cycle with run = 0, counted from the start cycle


@dataclass
class Token:
    simd: int
    kind: str           # ANCHOR, LOSS, TIME, REPEAT, STEP, MED3, MED4, MED5, LONG
    time: int
    data: bytes
    event: int = None
    count: int = 0
    replace: bool = False

    @property
    def idle(self):
        return self.kind in ("ANCHOR", "TIME")


def little(value, count):
    return bytes((value >> (8 * k)) & 0xFF for k in range(count))


def byte0(simd, form, low):
    return (simd << 6) | (form << 3) | (low & 7)


def event_kept(config, simd, event):
    kind = event & 3
    wave = (event >> 2) & 31
    group = (event >> 9) & 3
    if kind == 3:
        return False
    if not (config.wave_mask[simd] >> wave) & 1:
        return False
    return bool((config.event_mask[simd] >> (4 * kind + group)) & 1)


def encode_event(simd, delta, event, previous, long_next):
    """Return (form name, bytes) for a kept event, first form that fits."""
    offset = event >> 16
    if previous is not None:
        previous_offset = previous >> 16
        low_equal = (event & 0xFFFF) == (previous & 0xFFFF)
        step = (offset - previous_offset) & OFFSET_MASK
    if not long_next and previous is not None:
        if delta <= 7 and event == previous:
            return "REPEAT", bytes([byte0(simd, FORM_REPEAT, delta)])
        if delta <= 127 and low_equal and step <= 15:
            return "STEP", bytes([byte0(simd, FORM_STEP, delta),
                                  (step << 4) | ((delta >> 3) & 0xF)])
        if delta <= 7 and offset == previous_offset:
            return "MED3", bytes([byte0(simd, FORM_MED3, delta)]) + little(event, 2)
        if delta <= 7 and offset >> 8 == previous_offset >> 8:
            return "MED4", bytes([byte0(simd, FORM_MED4, delta)]) + little(event, 3)
        if delta <= 7 and offset >> 16 == previous_offset >> 16:
            return "MED5", bytes([byte0(simd, FORM_MED5, delta)]) + little(event, 4)
    assert delta <= DELTA_LONG_MAX
    return "LONG", (bytes([byte0(simd, FORM_LONG, delta), (delta >> 3) & 0xFF])
                    + little(event, 6))


def anchor_token(simd, time, replace):
    data = bytes([byte0(simd, FORM_SYS, SYS_ANCHOR), 0]) + little(time, 6)
    return Token(simd, "ANCHOR", time, data, replace=replace)


def loss_token(simd, now, lost_time, count):
    # The window orders a LOSS by its decision cycle, the bytes carry the last lost time.
    data = bytes([byte0(simd, FORM_SYS, SYS_LOSS), count]) + little(lost_time, 6)
    return Token(simd, "LOSS", now, data, count=count)


def time_token(simd, time, delta, value):
    data = (bytes([byte0(simd, FORM_TIME, delta), (delta >> 3) & 0xFF])
            + little(value, 6))
    return Token(simd, "TIME", time, data, event=value)


def ranks_before(a_simd, a_head, a_more, b_simd, b_head, b_more):
    """Merge ranking: class, then modular age, then SIMD number."""
    a_low = a_head.idle and not a_more
    b_low = b_head.idle and not b_more
    if a_low != b_low:
        return b_low
    difference = (a_head.time - b_head.time) & TIME_MASK
    if difference == 0:
        return a_simd < b_simd
    if difference == 1 << 47:
        return a_simd > b_simd
    return bool(difference >> 47)


class Tokenizer:
    def __init__(self, simd, config):
        self.simd = simd
        self.config = config
        self.credit = config.depth
        self.reference = None
        self.previous = None
        self.long_next = True
        self.loss = False
        self.loss_count = 0
        self.loss_time = 0
        self.loss_total = 0
        self.tokens = []
        self.written = []
        self.lost = []

    def since(self, now):
        return min((now - self.reference) & TIME_MASK, SINCE_MAX)

    def count_loss(self, now, event):
        if self.loss:
            self.loss_count = min(self.loss_count + 1, LOSS_COUNT_MAX)
        else:
            self.loss = True
            self.loss_count = 1
        self.loss_time = now
        self.loss_total = min(self.loss_total + 1, LOSS_TOTAL_MAX)
        self.lost.append((now, event))

    def step(self, cycle, now, event, running, stopping):
        """T1 decision. Returns (token or None, time_free)."""
        if cycle == 0:
            self.reference = now
            return anchor_token(self.simd, now, False), False

        since = self.since(now)
        half = self.config.depth // 2

        # LOSS
        if self.loss and (self.credit >= half or (stopping and self.credit >= 1)):
            if event is not None:
                self.count_loss(now, event)
            token = loss_token(self.simd, now, self.loss_time, self.loss_count)
            self.reference = self.loss_time
            self.long_next = True
            self.loss = False
            return token, False
        if self.loss:
            if event is not None:
                self.count_loss(now, event)
            return None, False

        # EVENT
        if event is not None:
            if self.credit >= 1 and since <= DELTA_LONG_MAX:
                kind, data = encode_event(self.simd, since, event, self.previous,
                                          self.long_next)
                self.previous = event
                self.long_next = False
                self.reference = now
                self.written.append((now, event))
                return Token(self.simd, kind, now, data, event=event), False
            self.count_loss(now, event)

            # An event lost to a delta above 2047 does not hold back a due re-anchor.
            if running and since >= ANCHOR_AT and self.credit >= 1:
                self.reference = now
                return anchor_token(self.simd, now, True), False
            return None, False

        # RE-ANCHOR
        if running and since >= ANCHOR_AT and self.credit >= 1:
            self.reference = now
            return anchor_token(self.simd, now, True), False

        time_free = running and self.credit >= 1 and since <= DELTA_LONG_MAX
        return None, time_free

    def take_time(self, now, value):
        token = time_token(self.simd, now, self.since(now), value)
        self.reference = now
        return token


@dataclass
class Result:
    tokens: list            # per SIMD, in decision order
    stream: bytes           # merge output, slot 0 then slot 1 per cycle
    image: bytes            # stream padded to whole words at the flush
    written: list           # per SIMD (time, event) written as tokens
    lost: list              # per SIMD (time, event) lost
    loss_total: list
    pops_per_cycle: list
    stop: int
    end_cycle: int


def run(events, config):
    """Encode per-SIMD event lists [(port cycle, event)] with an unstalled merge.

    Port cycle 0 is the start cycle. An event presented in port cycle p reaches
    T1 in cycle p + 2 and is kept only while the control is in RUN.
    """
    by_cycle = [dict() for _ in range(NUM_SIMD)]
    last = 0
    for simd in range(NUM_SIMD):
        for cycle, event in events[simd]:
            assert cycle >= 0 and cycle not in by_cycle[simd]
            by_cycle[simd][cycle] = event & TIME_MASK
            last = max(last, cycle)
    stop = config.stop if config.stop is not None else last + 3

    tokenizers = [Tokenizer(simd, config) for simd in range(NUM_SIMD)]
    windows = [[] for _ in range(NUM_SIMD)]
    in_flight = [dict() for _ in range(NUM_SIMD)]   # window write cycle -> token
    pulses = [dict() for _ in range(NUM_SIMD)]      # cycle -> credit_return pulses
    owed = [0] * NUM_SIMD                           # credits held back after a double free
    stream = bytearray()
    pops_per_cycle = []
    time_pending = False
    time_outstanding = False
    time_popped_at = None
    previous_global = config.global_time(0)

    cycle = 0
    while True:
        now = (config.timebase + cycle) & TIME_MASK
        running = 1 <= cycle < stop
        stopping = cycle >= stop

        # MERGE
        heads = [(simd, windows[simd][0],
                  any(not token.idle for token in windows[simd][1:]))
                 for simd in range(NUM_SIMD) if windows[simd]]
        order = []
        for simd, head, more in heads:
            rank = sum(1 for other, other_head, other_more in heads
                       if other != simd
                       and ranks_before(other, other_head, other_more, simd, head, more))
            order.append((rank, simd))
        order.sort()
        popped = [simd for rank, simd in order[:2]]
        for simd in popped:
            token = windows[simd].pop(0)
            stream += token.data
            if token.kind == "TIME":
                time_popped_at = cycle + 1
        pops_per_cycle.append(len(popped))

        # WINDOW WRITE AND CREDIT RETURN
        # The window returns at most one credit a cycle. A pop together with a
        # replacement frees two entries, and the second credit waits for the
        # first later cycle without a pop.
        for simd in range(NUM_SIMD):
            token = in_flight[simd].pop(cycle, None)
            window = windows[simd]
            replaced = False
            if token is not None:
                if token.replace and window and window[-1].kind == "ANCHOR":
                    window[-1] = token
                    replaced = True
                else:
                    window.append(token)
                assert len(window) <= config.depth, "window overflow"

            pulse = False
            if simd in popped:
                pulse = True
                if replaced:
                    owed[simd] += 1
            elif owed[simd] or replaced:
                pulse = True
                owed[simd] += int(replaced) - 1
            if pulse:
                pulses[simd][cycle + 1] = pulses[simd].get(cycle + 1, 0) + 1

        # TOKENIZER T1
        global_now = config.global_time(cycle)
        time_taken = False
        for simd, tokenizer in enumerate(tokenizers):
            event = None
            port_cycle = cycle - 2
            if port_cycle in by_cycle[simd] and 1 <= cycle - 1 < stop:
                candidate = by_cycle[simd][port_cycle]
                if event_kept(config, simd, candidate):
                    event = candidate
            token, time_free = tokenizer.step(cycle, now, event, running, stopping)
            if time_free and time_pending and not time_taken:
                token = tokenizer.take_time(now, global_now)
                time_taken = True
            if token is not None:
                tokenizer.tokens.append(token)
                tokenizer.credit -= 1
                in_flight[simd][cycle + 2] = token
            tokenizer.credit += pulses[simd].pop(cycle, 0)

        # TIME REQUEST
        selected = config.time_sel
        request = (config.time_en and selected < 48
                   and ((global_now ^ previous_global) >> selected) & 1)
        popped_seen = time_popped_at == cycle
        if time_taken:
            time_pending = False
            time_outstanding = True
        elif request and not time_pending and not time_outstanding:
            time_pending = True
        if popped_seen:
            time_outstanding = False
        previous_global = global_now

        # STOP
        busy = any(windows) or any(in_flight) or any(t.loss for t in tokenizers) or any(owed)
        if stopping and cycle >= stop + 2 and not busy:
            break
        cycle += 1

    image = bytes(stream) + bytes(-len(stream) % WORD_BYTES)
    return Result(tokens=[t.tokens for t in tokenizers], stream=bytes(stream),
                  image=image, written=[t.written for t in tokenizers],
                  lost=[t.lost for t in tokenizers],
                  loss_total=[t.loss_total for t in tokenizers],
                  pops_per_cycle=pops_per_cycle, stop=stop, end_cycle=cycle)
