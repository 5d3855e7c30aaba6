#!/usr/bin/env python3
import argparse
import re
import sys

MAPPED = re.compile(r"FLW-0973\] (\S+) \((\S+)\) on (\S+),")
BUFFERED = re.compile(r"FLW-0977\] (\S+) buffered by (\S+) for")


# Places of the components and the connections of the nets of a DEF, in um
def read_def(path):
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = {}
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S).group(1)
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    nets = {}
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+ ROUTED")[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        places, nets = read_def(args.def_file)
        log = open(args.log).read()
    except (OSError, AttributeError) as error:
        print(f"FAIL meco report: {error}")
        return 1

    used = [(cell, master, spare) for cell, master, spare in MAPPED.findall(log)]
    used += [(f"buffer of {net}", "BUF", spare) for net, spare in BUFFERED.findall(log)]
    if not used:
        print(f"FAIL meco report: no mapped cell in {args.log}")
        return 1
    print(f"{'patch cell':36} {'spare':18} {'output net':30} {'loads':>5} {'farthest um':>11}")
    for cell, master, spare in used:
        pin = "QN" if "DFF" in master else "Y"
        net = next((name for name, pins in nets.items() if (spare, pin) in pins), None)
        if net is None:
            print(f"FAIL meco report: {spare}/{pin} is on no net")
            return 1
        x, y = places[spare]
        distances = [abs(places[inst][0] - x) + abs(places[inst][1] - y)
                     for inst, load_pin in nets[net] if inst != spare and inst in places and inst != "PIN"]
        farthest = max(distances) if distances else 0.0
        print(f"{cell:36} {spare:18} {net:30} {len(distances):5d} {farthest:11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
