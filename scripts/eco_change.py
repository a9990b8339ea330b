import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spef_match import read_def  # noqa: E402

SPARE_PREFIX = "spare_"


def pin_nets(nets):
    owners = {}
    for net, pins in nets.items():
        for pin in pins:
            owners[pin] = net
    return owners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--max-nets", type=int, required=True)
    parser.add_argument("--max-spares", type=int, required=True)
    parser.add_argument("--max-other-cells", type=int, required=True)
    parser.add_argument("--nets-out", required=True)
    args = parser.parse_args()

    base_instances, base_nets = read_def(args.base)
    changed_instances, changed_nets = read_def(args.changed)
    failures = []
    if base_instances != changed_instances:
        failures.append(f"{len(changed_instances ^ base_instances)} instances added or removed")

    # NETS WHOSE CONNECTIONS CHANGED
    touched = sorted(net for net in set(base_nets) | set(changed_nets)
                     if base_nets.get(net) != changed_nets.get(net))
    Path(args.nets_out).write_text("".join(f"{net}\n" for net in touched if net in changed_nets))

    # CELLS WHOSE PINS MOVED TO ANOTHER NET
    base_owners = pin_nets(base_nets)
    changed_owners = pin_nets(changed_nets)
    moved = {pin.rpartition(":")[0] for pin in set(base_owners) | set(changed_owners)
             if not pin.startswith("port ") and base_owners.get(pin) != changed_owners.get(pin)}
    spares = sorted(name for name in moved if name.startswith(SPARE_PREFIX))
    others = sorted(name for name in moved if not name.startswith(SPARE_PREFIX))
    ports = sorted(pin for pin in set(base_owners) | set(changed_owners)
                   if pin.startswith("port ") and base_owners.get(pin) != changed_owners.get(pin))

    for name in others:
        print(f"OTHER {name}")
    if len(touched) > args.max_nets:
        failures.append(f"{len(touched)} nets changed, more than {args.max_nets}")
    if len(spares) > args.max_spares:
        failures.append(f"{len(spares)} spares used, more than {args.max_spares}")
    if len(others) > args.max_other_cells:
        failures.append(f"{len(others)} cells other than spares changed their connections "
                        f"({', '.join(others[:5])}), more than {args.max_other_cells}")
    if ports:
        failures.append(f"ports moved to another net: {', '.join(ports[:5])}")
    if not touched:
        failures.append("no net changed")

    figure = (f"{len(touched)} nets changed (at most {args.max_nets}), {len(spares)} spares used "
              f"(at most {args.max_spares}), {len(others)} other cells reconnected (at most {args.max_other_cells})")
    if failures:
        print(f"CHECK eco_change FAIL {'; '.join(failures)}; {figure}")
        sys.exit(1)
    print(f"CHECK eco_change PASS {figure}")


if __name__ == "__main__":
    main()
