#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = re.compile(r"\b(M\d+|V\d+\w*|VIA\w*)\b")


# The routed nets of a DEF, by name, each as its connections and its wiring text
def read_nets(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END NETS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        entry = entry.rsplit(";", 1)[0]
        name = entry.split(None, 1)[0]
        head, _, wiring = entry.partition("+ ROUTED")
        connections = " ".join(sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)))
        nets[name] = (connections, " ".join(wiring.split()))
    return nets


def layers(wiring):
    return set(LAYER.findall(wiring))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", action="store_true", help="every changed net with its layers")
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL route changes: {error}")
        return 1

    rewired = sorted(name for name in after if name in before and after[name][0] != before[name][0])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = sorted(name for name in after if name in before and after[name][1] != before[name][1])
    touched = set()
    for name in rerouted + added + removed:
        touched |= layers(before.get(name, ("", ""))[1]) | layers(after.get(name, ("", ""))[1])
    print(f"nets: {len(before)} before, {len(after)} after; {len(added)} added, {len(removed)} removed, "
          f"{len(rewired)} with other connections, {len(rerouted)} with other wiring")
    print(f"layers and vias of the changed wiring: {' '.join(sorted(touched)) or 'none'}")
    for name in (rerouted + added) if args.list else []:
        state = "added" if name in added else ("rewired" if name in rewired else "rerouted")
        print(f"  {name} {state}: {' '.join(sorted(layers(after[name][1])))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
