#!/usr/bin/env python3
"""Scales the RAM's typical-only timing view to the slow and fast corners.

The kit gives fakeregfile_128x64 one view, at the typical corner (0.7 V, 25 C). This script derives one
scale per corner from the kit's own standard-cell libraries and writes a slow and a fast view of the RAM
with its timing tables scaled by it.

Derivation ('derive'): for BUFx4, INVx2 and DFFHQNx1 in the RVT, LVT and SRAM flavours, every timing arc's
cell_rise, cell_fall, rise_transition and fall_transition table, and the flop's setup constraint tables,
are read at the middle point of each table (index 3 of 7 on each axis) at SS, TT and FF. The slow scale is
the largest SS/TT ratio over all of them (late delays, transitions and setup checks); the fast scale is
the smallest FF/TT ratio over the delay and transition tables (early delays). A setup table whose middle
point at TT is under 10 ps is listed but left out of the scale: the flop's setup there is a small
difference of internal delays (0 ps, -5 ps and 6.7 ps in the kit), and its ratio says nothing about a
50 ps check.

Views ('write'): the slow view multiplies every delay, transition, setup and hold table of the RAM by the
slow scale; the fast view multiplies the delay and transition tables by the fast scale and keeps the
setup and hold tables at their typical values, so that no check is scaled below the typical view. Power
tables, capacitances and the header are the typical view's. The views are generated into the build
folder and never committed.
"""
import argparse
import gzip
import os
import re
import sys

FLAVOURS = {"RVT": "R", "LVT": "L", "SRAM": "SRAM"}
CELLS = {"BUFx4": "INVBUF", "INVx2": "INVBUF", "DFFHQNx1": "SEQ"}
FILES = {"INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
         "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"}
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
RAM = "fakeregfile_128x64"
# Setup tables under this at TT (in the libraries' unit, ps) are left out of the scale.
MIN_CHECK_PS = 10.0


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    """The text of one cell group, by brace matching."""
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise SystemExit(f"error: cell {cell} not found")
    depth, start = 1, match.end()
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise SystemExit(f"error: cell {cell} is not closed")


def groups(body, name):
    """Each group NAME (...) { ... } directly or deeper in body, as its text."""
    found = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % name, body):
        depth, start = 1, match.end()
        for index in range(start, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append(body[start:index])
                    break
    return found


def values(table):
    match = re.search(r"values\s*\((.*?)\)\s*;?", table, re.S)
    if not match:
        raise SystemExit("error: a table without values")
    rows = re.findall(r"\"([^\"]*)\"", match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def middle(table):
    rows = values(table)
    row = rows[len(rows) // 2]
    return row[len(row) // 2]


def arcs(lib_dir, vt, corner, cell):
    """(pin, related pin, timing type, table kind) -> middle value, for one cell at one corner."""
    name = f"{cell}_ASAP7_75t_{FLAVOURS[vt]}"
    body = cell_body(read(os.path.join(lib_dir, FILES[CELLS[cell]].format(vt=vt, corner=corner))), name)
    found = {}
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = pin_match.group(1)
        depth, start = 1, pin_match.end()
        for index in range(start, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        pin_body = body[start:index]
        for timing in groups(pin_body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing).group(1)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", timing)
            kind = kind.group(1) if kind else "combinational"
            for table in DELAY_TABLES + CHECK_TABLES:
                for group in groups(timing, table):
                    found[(pin, related, kind, table)] = middle(group)
    return found


def derive(lib_dir):
    """The ratios of every arc, and the slow and fast scales."""
    rows = []
    for vt in FLAVOURS:
        for cell in CELLS:
            typical = arcs(lib_dir, vt, "TT", cell)
            slow = arcs(lib_dir, vt, "SS", cell)
            fast = arcs(lib_dir, vt, "FF", cell)
            for key, value in sorted(typical.items()):
                pin, related, kind, table = key
                if table in CHECK_TABLES and kind != "setup_rising":
                    continue
                used = table in DELAY_TABLES or abs(value) >= MIN_CHECK_PS
                slow_ratio = slow[key] / value if value else float("nan")
                fast_ratio = fast[key] / value if value else float("nan")
                rows.append((vt, cell, f"{related}->{pin}", kind, table, value, slow_ratio, fast_ratio,
                             used))
    if not rows:
        raise SystemExit("error: no arc was read")
    slow_scale = max(row[6] for row in rows if row[8])
    fast_scale = min(row[7] for row in rows if row[8] and row[4] in DELAY_TABLES)
    return rows, slow_scale, fast_scale


def scale_tables(text, tables, scale, floor=False):
    """Multiplies the values of each named table group by scale (never below the typical value if
    floor)."""
    pattern = re.compile(r"(\b(?:%s)\s*\([^)]*\)\s*\{)(.*?)(\})" % "|".join(tables), re.S)

    def scale_group(match):
        def scale_values(values_match):
            rows = re.findall(r"\"([^\"]*)\"", values_match.group(1))
            scaled = []
            for row in rows:
                numbers = [float(value) for value in row.split(",")]
                numbers = [max(value, value * scale) if floor else value * scale for value in numbers]
                scaled.append(", ".join(f"{value:.4f}" for value in numbers))
            return "values ( " + ", ".join(f'"{row}"' for row in scaled) + " )"
        body = re.sub(r"values\s*\((.*?)\)(?=\s*;?\s*$|\s*;|\s*\n)", scale_values, match.group(2), flags=re.S)
        return match.group(1) + body + match.group(3)
    return pattern.sub(scale_group, text)


def timing_groups(text, kinds):
    """Applies to the timing groups whose timing_type is in kinds: yields (start, end) spans."""
    spans = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth, start = 1, match.end()
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        kind = re.search(r"timing_type\s*:\s*(\w+)", text[start:index])
        if kind and kind.group(1) in kinds:
            spans.append((start, index))
    return spans


def scaled_view(text, delay_scale, check_scale, floor_checks):
    """The RAM's view with its delay and transition tables scaled by delay_scale and its setup and hold
    tables by check_scale."""
    out, last = [], 0
    for start, end in timing_groups(text, ("rising_edge", "falling_edge", "combinational",
                                           "setup_rising", "hold_rising")):
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
        if kind in ("setup_rising", "hold_rising"):
            body = scale_tables(body, CHECK_TABLES, check_scale, floor=floor_checks)
        else:
            body = scale_tables(body, DELAY_TABLES, delay_scale)
        out.append(text[last:start])
        out.append(body)
        last = end
    out.append(text[last:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("derive", help="prints the ratio of every arc and the two scales")
    write = sub.add_parser("write", help="writes the slow and fast views")
    write.add_argument("outdir")
    args = parser.parse_args()
    rows, slow_scale, fast_scale = derive(args.lib_dir)
    if args.command == "derive":
        print("flavour,cell,arc,type,table,tt_ps,ss_over_tt,ff_over_tt,in_scale")
        for row in rows:
            print(",".join(row[:5]) + f",{row[5]:.3f},{row[6]:.4f},{row[7]:.4f},{'yes' if row[8] else 'no'}")
        print(f"# slow scale {slow_scale:.4f}, fast scale {fast_scale:.4f}")
        return
    source = os.path.join(args.lib_dir, f"{RAM}.lib")
    text = read(source)
    os.makedirs(args.outdir, exist_ok=True)
    for corner, delay_scale, check_scale, floor in (("slow", slow_scale, slow_scale, False),
                                                    ("fast", fast_scale, 1.0, True)):
        view = scaled_view(text, delay_scale, check_scale, floor)
        if view == text:
            raise SystemExit("error: no table was scaled")
        header = (f"/* Generated by scripts/ram_views.py from {source}: the {corner} view, delays and\n"
                  f"   transitions scaled by {delay_scale:.4f}, setup and hold checks by {check_scale:.4f}"
                  f"{' and never below typical' if floor else ''}.\n"
                  f"   The scale is derived from the kit's BUFx4, INVx2 and DFFHQNx1 libraries\n"
                  f"   (RVT, LVT, SRAM) at SS, TT and FF; 'ram_views.py derive' prints each arc. */\n")
        path = os.path.join(args.outdir, f"{RAM}_{corner}.lib")
        with open(path + ".part", "w") as handle:
            handle.write(header + view)
        os.replace(path + ".part", path)
        print(f"wrote {path} (scale {delay_scale:.4f})")


if __name__ == "__main__":
    sys.exit(main())
