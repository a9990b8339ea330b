import functools
import sys
from dataclasses import dataclass, field

NUM_SIMD = 4
TIME_MASK = (1 << 48) - 1
LENGTHS = {1: 1, 2: 2, 3: 3, 4: 4, 5: 5, 6: 8, 7: 8}
FORM_NAMES = {1: "REPEAT", 2: "STEP", 3: "MED3", 4: "MED4", 5: "MED5", 6: "LONG",
              7: "TIME"}


@dataclass
class Source:
    time: int = None
    previous: int = None
    events: list = field(default_factory=list)     # (time, event)
    anchors: list = field(default_factory=list)    # time
    losses: list = field(default_factory=list)     # (time, count)
    times: list = field(default_factory=list)      # (local time, global time)


@dataclass
class Decoded:
    sources: list
    errors: list            # (byte offset, message)
    cut: bool
    forms: dict

    def ordered_events(self):
        """All events as (time, simd, event), ordered across the 2^48 wrap."""
        merged = [(time, simd, event) for simd, source in enumerate(self.sources)
                  for time, event in source.events]
        return sorted(merged, key=functools.cmp_to_key(compare_records))


def older(a, b):
    return bool(((a - b) & TIME_MASK) >> 47)


def compare_records(a, b):
    if a[0] != b[0]:
        return -1 if older(a[0], b[0]) else 1
    return (a[1] > b[1]) - (a[1] < b[1])


def field_value(data, first, count):
    return int.from_bytes(data[first:first + count], "little")


def decode(image):
    sources = [Source() for _ in range(NUM_SIMD)]
    errors = []
    forms = {}
    cut = False
    padding = False
    position = 0

    while position < len(image):
        head = image[position]

        # PAD
        if head == 0:
            padding = True
            position += 1
            continue
        if padding:
            errors.append((position, "token after PAD"))
            padding = False

        simd = head >> 6
        form = (head >> 3) & 7
        low = head & 7
        length = 8 if form == 0 else LENGTHS[form]
        if form == 0 and low not in (1, 2):
            # The length of a reserved token is unknown, so decoding ends here.
            errors.append((position, f"reserved system kind {low}"))
            break
        if position + length > len(image):
            cut = True
            break
        data = image[position:position + length]
        source = sources[simd]
        name = {1: "ANCHOR", 2: "LOSS"}[low] if form == 0 else FORM_NAMES[form]
        forms[name] = forms.get(name, 0) + 1

        # ANCHOR AND LOSS
        if form == 0:
            carried = field_value(data, 2, 6)
            if low == 1:
                if data[1] != 0:
                    errors.append((position, "ANCHOR byte 1 not zero"))
                source.anchors.append(carried)
            else:
                if data[1] == 0:
                    errors.append((position, "LOSS count 0"))
                if source.time is None:
                    errors.append((position, "LOSS before ANCHOR"))
                source.losses.append((carried, data[1]))
                source.previous = None
            source.time = carried
            position += length
            continue

        if source.time is None:
            errors.append((position, f"{name} before ANCHOR of SIMD {simd}"))
            position += length
            continue

        # DELTA
        delta = low
        if form == 2:
            delta |= (data[1] & 0xF) << 3
        elif form in (6, 7):
            delta |= data[1] << 3
        source.time = (source.time + delta) & TIME_MASK

        if form == 7:
            source.times.append((source.time, field_value(data, 2, 6)))
            position += length
            continue

        # EVENT
        previous = source.previous
        if form != 6 and previous is None:
            errors.append((position, f"{name} without a previous event"))
            position += length
            continue
        if form == 1:
            event = previous
        elif form == 2:
            offset = ((previous >> 16) + (data[1] >> 4)) & 0xFFFFFFFF
            event = (offset << 16) | (previous & 0xFFFF)
        elif form == 3:
            event = (previous & ~0xFFFF) | field_value(data, 1, 2)
        elif form == 4:
            event = (previous & ~0xFFFFFF) | field_value(data, 1, 3)
        elif form == 5:
            event = (previous & ~0xFFFFFFFF) | field_value(data, 1, 4)
        else:
            event = field_value(data, 2, 6)
        event &= TIME_MASK
        if event & 3 == 3:
            errors.append((position, "event of reserved type 3"))
        source.previous = event
        source.events.append((source.time, event))
        position += length

    return Decoded(sources=sources, errors=errors, cut=cut, forms=forms)


def main(arguments):
    if len(arguments) != 1:
        print("usage: ttu_decode.py IMAGE", file=sys.stderr)
        return 2
    with open(arguments[0], "rb") as handle:
        result = decode(handle.read())
    for time, simd, event in result.ordered_events():
        print(f"{time:012x} simd{simd} {event:012x}")
    for simd, source in enumerate(result.sources):
        for time, count in source.losses:
            print(f"{time:012x} simd{simd} LOSS {count}")
        for time, value in source.times:
            print(f"{time:012x} simd{simd} TIME {value:012x}")
    for position, message in result.errors:
        print(f"error at byte {position}: {message}", file=sys.stderr)
    if result.cut:
        print("last token cut by the end of the image", file=sys.stderr)
    return 1 if result.errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
