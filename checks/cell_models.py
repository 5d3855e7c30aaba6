#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SUFFIXES = ("L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    files = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"FAIL cell models: no asap7sc7p5t_*_RVT_*.v in {args.model_dir}")

    # Every file carries its own copy of the primitives.
    primitives = {}
    modules = []
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module .*?^endmodule", text, re.M | re.S)

    with args.output.open("w") as out:
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        for primitive in primitives.values():
            out.write(primitive + "\n")
        # The kit has Verilog for its RVT cells only. LVT and SLVT cells do the same, so each module is
        # written again under their suffixes.
        for module in modules:
            out.write(module + "\n")
            for suffix in SUFFIXES:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1) + "\n")
        out.write("`endcelldefine\n")
    print(f"{len(modules)} cells, {len(primitives)} primitives, {len(SUFFIXES) + 1} thresholds")


if __name__ == "__main__":
    main()
