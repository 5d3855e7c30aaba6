#!/usr/bin/env python3
import argparse
import re
import sys

from cell_mix import CheckError, read_components, read_lef

SAMPLE_UM = 0.5


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    if not rows:
        raise CheckError(f"{path} has no ROW")
    placed = {}
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return rows, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", help="CSV of every spare cell: instance, master, x and y in um")
    parser.add_argument("--regions", default="",
                        help="x1 y1 x2 y2 ... in um: coverage is judged over the rows inside these only")
    parser.add_argument("--max-distance", type=float, default=15.0)
    parser.add_argument("--min-pct", type=float, default=1.5)
    parser.add_argument("--max-pct", type=float, default=3.0)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.def_file)
        rows, placed = read_def(args.def_file)
        values = [float(value) for value in args.regions.split()]
        if len(values) % 4:
            raise CheckError(f"--regions takes four numbers a region, not {len(values)}")
        regions = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL spares {args.level}: {error}")
        return 1

    # SPARES AND CELL AREA
    area = 0.0
    spare_area = 0.0
    modules = {}
    spare_cells = []
    for name, master in components:
        lef = masters.get(master)
        if lef is None or not lef["class"].startswith("CORE") or lef["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        area += lef["area"]
        if not name.startswith("spare_"):
            continue
        if name not in placed:
            print(f"FAIL spares {args.level}: {name} is not placed")
            return 1
        spare_area += lef["area"]
        _, x, y, _ = placed[name]
        width, height = lef["size"]
        module = name.split("_")[1]
        box = modules.get(module, (x, y, x + width, y + height))
        modules[module] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
        spare_cells.append((name, master, x, y))
    if not modules:
        print(f"FAIL spares {args.level}: no spare cells in {args.def_file}")
        return 1

    if args.map:
        with open(args.map, "w") as file:
            source = args.def_file.split("/")[-1]
            file.write(f"# spare cells of {args.level}, written by checks/spares.py from {source}\n")
            file.write("instance,master,x_um,y_um\n")
            for name, master, x, y in sorted(spare_cells):
                file.write(f"{name},{master},{x:.3f},{y:.3f}\n")

    # COVERAGE
    # The farthest point of the rows (inside the regions, if any) from the nearest module's outline.
    worst = 0.0
    worst_point = None
    boxes = list(modules.values())
    for x1, y, x2 in rows:
        x = x1 + SAMPLE_UM / 2
        while x < x2:
            inside = not regions or any(rx1 <= x <= rx2 and ry1 <= y <= ry2 for rx1, ry1, rx2, ry2 in regions)
            if inside:
                distance = min(max(bx1 - x, 0.0, x - bx2) + max(by1 - y, 0.0, y - by2)
                               for bx1, by1, bx2, by2 in boxes)
                if distance > worst:
                    worst = distance
                    worst_point = (x, y)
            x += SAMPLE_UM

    share = 100.0 * spare_area / area
    where = f" at ({worst_point[0]:.1f}, {worst_point[1]:.1f})" if worst_point else ""
    print(f"{args.level}: {len(modules)} spare modules, {len(spare_cells)} cells, {spare_area:.1f} um2 of "
          f"{area:.1f} um2 of cells; farthest point of the rows {worst:.1f} um from a module{where}")
    verdict = "PASS" if worst <= args.max_distance and args.min_pct <= share <= args.max_pct else "FAIL"
    print(f"{verdict} spares {args.level}: {share:.2f}% of cell area (limits {args.min_pct:g} to {args.max_pct:g}%), "
          f"coverage {worst:.1f} um (limit {args.max_distance:g} um)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
