import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ttu_decode  # noqa: E402
import ttu_model  # noqa: E402

TIME_MASK = (1 << 48) - 1


# TRAFFIC
def next_event(generator, event):
    offset = event >> 16
    low = event & 0xFFFF
    choice = generator.random()
    if choice < 0.25:
        return event
    if choice < 0.45:
        offset = (offset + generator.randrange(16)) & 0xFFFFFFFF
    elif choice < 0.60:
        low = generator.randrange(1 << 16)
    elif choice < 0.72:
        offset = (offset & ~0xFF) | generator.randrange(256)
        low = generator.randrange(1 << 16)
    elif choice < 0.84:
        offset = (offset & ~0xFFFF) | generator.randrange(1 << 16)
        low = generator.randrange(1 << 16)
    else:
        offset = generator.randrange(1 << 32)
        low = generator.randrange(1 << 16)
    return (offset << 16) | (low & ~3) | generator.choice((0, 0, 1, 2))


def gap(generator, busy):
    if busy:
        return 1
    choice = generator.random()
    if choice < 0.55:
        return generator.randint(1, 3)
    if choice < 0.85:
        return generator.randint(4, 10)
    if choice < 0.985:
        return generator.randint(11, 130)
    if choice < 0.996:
        return generator.randint(131, 1900)
    return generator.randint(2000, 4500)


def traffic(generator, cycles, active, busy=(), reserved=0.02):
    events = []
    for simd in range(ttu_model.NUM_SIMD):
        stream = []
        if simd in active:
            cycle = generator.randint(0, 20)
            event = generator.randrange(1 << 48) & ~3
            while cycle < cycles:
                event = next_event(generator, event)
                if generator.random() < reserved:
                    stream.append((cycle, event | 3))
                else:
                    stream.append((cycle, event))
                cycle += gap(generator, simd in busy)
        events.append(stream)
    return events


# EXPECTED FROM THE SPECIFICATION
def filter_keeps(config, simd, event):
    kind = event & 3
    group = ((event >> 7) & 15) >> 2
    wave = (event >> 2) & 31
    return (kind != 3 and (config.wave_mask[simd] >> wave) & 1 == 1
            and (config.event_mask[simd] >> (kind * 4 + group)) & 1 == 1)


def expected_kept(events, config, stop):
    kept = []
    for simd, stream in enumerate(events):
        kept.append([((config.timebase + cycle + 2) & TIME_MASK, event)
                     for cycle, event in stream
                     if cycle + 1 < stop and filter_keeps(config, simd, event)])
    return kept


# CHECKS
def check_case(name, events, config, image_filter=None, limit=None):
    failures = []
    result = ttu_model.run(events, config)
    image = result.image if limit is None else result.image[:limit]
    if image_filter is not None:
        image = image_filter(image)
    decoded = ttu_decode.decode(image)
    kept = expected_kept(events, config, result.stop)

    for position, message in decoded.errors:
        failures.append(f"decode error at byte {position}: {message}")
    if limit is None and decoded.cut:
        failures.append("image ends inside a token")

    for simd in range(ttu_model.NUM_SIMD):
        source = decoded.sources[simd]
        got = source.events
        if limit is None and got != result.written[simd]:
            failures.append(f"SIMD {simd}: decoded events differ from the model")
        if limit is not None and got != result.written[simd][:len(got)]:
            failures.append(f"SIMD {simd}: cut image is not a prefix")

        # every decoded event is a kept event with its exact time, in order
        position = 0
        for item in got:
            while position < len(kept[simd]) and kept[simd][position] != item:
                position += 1
            if position == len(kept[simd]):
                failures.append(f"SIMD {simd}: event {item[1]:012x} at "
                                f"{item[0]:012x} was never kept at that time")
                break
            position += 1

        if limit is None:
            missing = len(kept[simd]) - len(got)
            counted = sum(count for time, count in source.losses)
            if missing != result.loss_total[simd]:
                failures.append(f"SIMD {simd}: {missing} kept events missing, "
                                f"loss total {result.loss_total[simd]}")
            if counted != missing and all(c < 255 for t, c in source.losses):
                failures.append(f"SIMD {simd}: LOSS counts {counted}, missing {missing}")
            if source.anchors[:1] != [config.timebase]:
                failures.append(f"SIMD {simd}: first ANCHOR is not TIMEBASE")

    ordered = decoded.ordered_events()
    for first, second in zip(ordered, ordered[1:]):
        if ttu_decode.compare_records(first, second) > 0:
            failures.append("ordered events out of order")
            break

    status = "FAIL" if failures else "ok"
    tokens = sum(len(t) for t in result.tokens)
    lost = sum(result.loss_total)
    print(f"{status:4} {name:12} cycles {result.end_cycle:6} tokens {tokens:6} "
          f"lost {lost:5} bytes {len(image):7} forms {sorted(decoded.forms)}")
    for failure in failures[:8]:
        print(f"     {failure}")
    return failures, decoded, result


def plant_error(image):
    """Flip delta bit 0 of the first REPEAT token."""
    position = 0
    data = bytearray(image)
    while position < len(data):
        head = data[position]
        form = (head >> 3) & 7
        if head == 0:
            position += 1
            continue
        if form == 1:
            data[position] ^= 1
            return bytes(data)
        position += 8 if form in (0, 6, 7) else form
    raise AssertionError("no REPEAT token to plant an error in")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="store_true",
                        help="corrupt one REPEAT delta, the test must then fail")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    failures = []
    forms = set()

    def case(name, events, config, **options):
        found, decoded, result = check_case(name, events, config, **options)
        failures.extend(f"{name}: {text}" for text in found)
        forms.update(decoded.forms)
        return decoded, result

    # CASES
    config = ttu_model.Config(time_en=True, time_sel=3,
                              timebase=generator.randrange(1 << 40),
                              wave_mask=[0xFFFFFFFF, 0xFFFF0FFF, 0xFFFFFFFF, 0x7FFFFFFF],
                              event_mask=[0xFFF, 0xFFF, 0xEFF, 0xFF7])
    events = traffic(generator, 8000, active=(0, 1, 2, 3))
    planted = plant_error if arguments.plant else None
    case("forms", events, config, image_filter=planted)

    config = ttu_model.Config(time_en=True, time_sel=2, timebase=(1 << 48) - 300)
    events = traffic(generator, 3000, active=(0, 1, 2, 3))
    decoded, result = case("wrap", events, config)
    times = [time for time, simd, event in decoded.ordered_events()]
    if not (times and times[0] > (1 << 47) and times[-1] < (1 << 47)):
        failures.append("wrap: ordered events do not run across the wrap")

    config = ttu_model.Config(timebase=generator.randrange(1 << 48))
    events = traffic(generator, 3000, active=(0, 1, 2, 3), busy=(0, 1, 2, 3))
    decoded, result = case("loss", events, config)
    if not all(source.losses for source in decoded.sources):
        failures.append("loss: some SIMD wrote no LOSS token")
    for simd, tokens in enumerate(result.tokens):
        kinds = [token.kind for token in tokens if token.kind != "ANCHOR"]
        if any(a == b == "LOSS" for a, b in zip(kinds, kinds[1:])):
            failures.append(f"loss: SIMD {simd} wrote two LOSS tokens in a row")

    config = ttu_model.Config(time_en=True, time_sel=5, timebase=5)
    events = traffic(generator, 30000, active=(0, 1), busy=(0, 1), reserved=0)
    decoded, result = case("idle_anchor", events, config)
    if sum(result.loss_total):
        failures.append("idle_anchor: events were lost")
    anchors = [sum(1 for token in result.tokens[simd] if token.kind == "ANCHOR")
               for simd in (2, 3)]
    if min(anchors) < 5:
        failures.append("idle_anchor: idle SIMDs re-anchored fewer than 5 times")
    steady = result.pops_per_cycle[100:30000]
    if sum(steady) != 2 * len(steady):
        failures.append("idle_anchor: merge did not pop two tokens every cycle")

    config = ttu_model.Config(depth=8, time_en=True, time_sel=4)
    events = traffic(generator, 4000, active=(0, 1, 2, 3), busy=(1, 2))
    case("depth8", events, config)

    config = ttu_model.Config(timebase=77)
    events = traffic(generator, 2000, active=(0, 1, 2, 3))
    full = ttu_model.run(events, config).image
    case("cut", events, config, limit=len(full) // 2 + 3)

    expected_forms = {"ANCHOR", "LOSS", "TIME", "REPEAT", "STEP", "MED3", "MED4",
                      "MED5", "LONG"}
    if not expected_forms <= forms:
        failures.append(f"forms not covered: {sorted(expected_forms - forms)}")

    if failures:
        for failure in failures:
            print(failure)
        print(f"SELFTEST FAIL ({len(failures)} failures)")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
