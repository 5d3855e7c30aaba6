#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys


# RTL copy in which the ingress's waiting flag keeps no reset
def reset(args):
    args.output.mkdir(parents=True, exist_ok=True)
    for path in args.rtl.glob("*.sv"):
        shutil.copy(path, args.output / path.name)
    target = args.output / "mru_ingress.sv"
    text = target.read_text()
    line = "      waiting <= 1'b0;\n"
    if text.count(line) != 1:
        sys.exit(f"bad input: {line.strip()!r} is not found once in {target}")
    target.write_text(text.replace(line, ""))
    print(f"bad input: {target} without the reset of waiting")


# Netlist copy in which one scan flop halfway down the file has its scan input cut (si) or its
# scan enable tied low (se), or in which a plain flop on the core clock sits beside it on no chain
# (off), as a spare flop placed after the scan swap would
def scan(args):
    text = args.netlist.read_text()
    flops = list(re.finditer(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        sys.exit(f"bad input: no scan flops in {args.netlist}")
    flop = flops[len(flops) // 2]
    if args.pin == "off":
        end = text.find("endmodule", flop.end())
        if end < 0:
            sys.exit(f"bad input: no endmodule after {flop.group(1)}")
        extra = " DFFHQNx1_ASAP7_75t_R bad_spare_flop (.CLK(core_clk), .D(1'b0), .QN());\n"
        args.output.write_text(text[:end] + extra + text[end:])
        print(f"bad input: {args.output} with a plain flop on no chain")
        return
    pin = args.pin.upper()
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", flop.group(2))
    if count != 1:
        sys.exit(f"bad input: {flop.group(1)} has no {pin} pin")
    args.output.write_text(text[:flop.start(2)] + body + text[flop.end(2):])
    print(f"bad input: {args.output} with {pin} of {flop.group(1)} tied low")


# DEF copy without the cells of every other spare module
def spares(args):
    text = args.def_file.read_text()
    match = re.search(r"^(\s*COMPONENTS\s+)(\d+)(\s*;)(.*?)(^\s*END COMPONENTS)", text, re.M | re.S)
    if not match:
        sys.exit(f"bad input: no COMPONENTS in {args.def_file}")
    kept = []
    removed = 0
    for entry in match.group(4).split(";")[:-1]:
        module = re.match(r"\s*-\s+spare_(\d+)_", entry)
        if module and int(module.group(1)) % 2 == 0:
            removed += 1
            continue
        kept.append(entry)
    if removed == 0:
        sys.exit(f"bad input: no spare cells in {args.def_file}")
    body = ";".join(kept) + ";" + match.group(4).split(";")[-1]
    count = int(match.group(2)) - removed
    args.output.write_text(text[:match.start(2)] + str(count) + match.group(3) + body + text[match.start(5):])
    print(f"bad input: {args.output} without {removed} cells of the even spare modules")


# DEF copy with every third cell made SLVT and one hold buffer added for every five cells
def cells(args):
    text = args.def_file.read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"bad input: no COMPONENTS in {args.def_file}")
    entries = match.group(2).split(";")
    swapped = 0
    for index, entry in enumerate(entries):
        if index % 3 == 0 and re.search(r"_ASAP7_75t_(R|L)\b", entry) and not re.search(
                r"(TAPCELL|FILLER|DECAP)\w*_ASAP7", entry):
            entries[index] = re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", entry, count=1)
            swapped += 1
    added = int(match.group(1)) // 5
    location = re.search(r"\+ PLACED \( -?\d+ -?\d+ \) \w+", match.group(2)).group(0)
    components = ";".join(entries) + "".join(
        f"    - hold{index} HB4xp67_ASAP7_75t_R {location} ;\n" for index in range(1, added + 1))
    count = int(match.group(1)) + added
    args.output.write_text(text[:match.start()] + f"COMPONENTS {count} ;\n" + components + text[match.end(2):])
    print(f"bad input: {args.output} with {swapped} cells made SLVT and {added} hold buffers added")


# DEF copy with one cell halfway down the list moved 3 um and every fifth RVT cell swapped to LVT
def record(args):
    text = args.def_file.read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"bad input: no COMPONENTS in {args.def_file}")
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    entries = match.group(2).split(";")
    cells = [index for index, entry in enumerate(entries) if re.search(r"_ASAP7_75t_R \+ .*\+ PLACED", entry)
             and not re.search(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7", entry)]
    if not cells:
        sys.exit(f"bad input: no placed RVT cells in {args.def_file}")
    moved = cells[len(cells) // 2]
    entries[moved] = re.sub(r"PLACED \( (-?\d+) ", lambda place: f"PLACED ( {int(place.group(1)) + 3 * scale} ",
                            entries[moved], count=1)
    swapped = 0
    for index in cells[::5]:
        if index != moved:
            entries[index] = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", entries[index], count=1)
            swapped += 1
    name = entries[moved].split()[1]
    args.output.write_text(text[:match.start(2)] + ";".join(entries) + text[match.end(2):])
    print(f"bad input: {args.output} with {name} moved 3 um and {swapped} cells made LVT")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("reset")
    command.add_argument("rtl", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=reset)
    command = commands.add_parser("scan")
    command.add_argument("netlist", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.add_argument("--pin", choices=["si", "se", "off"], required=True)
    command.set_defaults(run=scan)
    command = commands.add_parser("cells")
    command.add_argument("def_file", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=cells)
    command = commands.add_parser("spares")
    command.add_argument("def_file", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=spares)

    command = commands.add_parser("record")
    command.add_argument("def_file", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=record)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
