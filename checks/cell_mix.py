#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

HOLD_MASTER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


# Size and class of every LEF macro
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "area": None, "size": None}
                elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                    masters[macro]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


def read_components(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unreadable component {entry.strip()[:60]!r}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {match.group(1)} declared")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-names", default="hold*", help="instance names of hold repair's buffers")
    parser.add_argument("--spare-names", default="spare_*", help="instance names of spare cells")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--max-hold-pct", type=float, default=8.0)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.def_file)
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            raise CheckError(f"no LEF for {' '.join(unknown[:5])}")
        unsized = sorted({master for _, master in components if masters[master]["area"] is None})
        if unsized:
            raise CheckError(f"no SIZE in the LEF of {' '.join(unsized[:5])}")
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL cells {args.level}: {error}")
        return 1

    # Macros, partitions, taps, fill and decap are not cells here. Spare cells are counted apart, so
    # that the shares are those of the working logic.
    spares = 0
    spare_area = 0.0
    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    for name, master in components:
        lef = masters[master]
        if not lef["class"].startswith("CORE") or lef["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if fnmatch.fnmatchcase(name, args.spare_names):
            spares += 1
            spare_area += lef["area"]
            continue
        cells += 1
        area += lef["area"]
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if fnmatch.fnmatchcase(name, args.hold_names) and HOLD_MASTER.match(master):
            hold_cells += 1
            hold_area += lef["area"]
    if cells == 0:
        print(f"FAIL cells {args.level}: no standard cells in {args.def_file}")
        return 1

    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / area
    print(f"{args.level}: {cells} cells, {slvt} SLVT; cell area {area:.1f} um2, "
          f"{hold_cells} hold buffers of {hold_area:.1f} um2; besides these {spares} spare cells of {spare_area:.1f} um2")
    verdict = "PASS" if slvt_pct <= args.max_slvt_pct and hold_pct <= args.max_hold_pct else "FAIL"
    print(f"{verdict} cells {args.level}: SLVT {slvt_pct:.1f}% of cells (limit {args.max_slvt_pct:g}%), "
          f"hold buffers {hold_pct:.2f}% of cell area (limit {args.max_hold_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
