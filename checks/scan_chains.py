#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import NetlistError, read_lef_directions, read_netlists

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
# Every flip-flop of the library, scan or not: a plain flop can only be off the chains.
FLOP = re.compile(r"^(ASYNC_)?S?DF\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


def first_bit(pins, pin):
    bits = pins.get(pin)
    return bits[0] if bits else f"unconnected {pin}"


class Design:
    def __init__(self, modules, lef_directions):
        self.modules = modules
        self.lef_directions = lef_directions
        self.chains = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.lef_directions.get(master, {}).get(pin)

    # Every net bit of a module with its driver: an instance pin bit, an input port or an assign.
    def drivers(self, module):
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for master, name, pins in module.instances:
            if master not in self.modules and master not in self.lef_directions:
                raise ChainError(f"{module.name}: no LEF or netlist for {master} ({name})")
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    drivers[bit] = ("instance", (master, name, pins, pin, len(bits) - 1 - position))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
        return drivers

    # Walks from scan_out[index] back to a scan input, through scan flops, buffers, inverters and
    # the chains of lower levels.
    def trace(self, module, drivers, index):
        bit = f"scan_out[{index}]"
        flops = []
        inverted = False
        seen = set()
        while True:
            if bit in seen:
                raise ChainError(f"{module.name} chain {index}: loop at net {bit}")
            seen.add(bit)
            if bit not in drivers:
                after = f" after {flops[-1]}" if flops else ""
                raise ChainError(f"{module.name} chain {index}: cut at net {bit}{after}, {len(flops)} flops "
                                 f"from scan_out[{index}]")
            kind, driver = drivers[bit]
            if kind == "port":
                if bit != f"scan_in[{index}]":
                    raise ChainError(f"{module.name} chain {index}: starts at port {bit}")
                return {"length": len(flops), "inverted": inverted, "flops": flops[::-1]}
            if kind == "assign":
                bit = driver
                continue
            master, name, pins, pin, position = driver
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                inverted = not inverted
                bit = first_bit(pins, "SI")
            elif BUFFER.match(master):
                bit = first_bit(pins, "A")
            elif INVERTER.match(master):
                inverted = not inverted
                bit = first_bit(pins, "A")
            elif master in self.modules and pin == "scan_out":
                inner_chains = self.module_chains(master)
                if position >= len(inner_chains):
                    raise ChainError(f"{module.name} chain {index}: {name} has no chain {position}")
                inner = inner_chains[position]
                flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
                inverted ^= inner["inverted"]
                scan_in = pins.get("scan_in", [])
                if len(scan_in) <= position:
                    raise ChainError(f"{module.name} chain {index}: {name} has no scan_in[{position}]")
                bit = scan_in[len(scan_in) - 1 - position]
            else:
                raise ChainError(f"{module.name} chain {index}: net {bit} is driven by {name} "
                                 f"({master}) pin {pin}")

    def module_chains(self, name):
        if name not in self.chains:
            module = self.modules[name]
            outputs = [bit for bit in module.port_bits("output") if bit.startswith("scan_out[")]
            inputs = [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]
            if not outputs or len(outputs) != len(inputs):
                raise ChainError(f"{name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")
            drivers = self.drivers(module)
            self.chains[name] = [self.trace(module, drivers, index) for index in range(len(outputs))]
        return self.chains[name]

    # Flip-flops of any master in the module and in every lower level that has a netlist.
    def flops(self, name):
        flops = []
        for master, instance, pins in self.modules[name].instances:
            if FLOP.match(master):
                flops.append(instance)
            elif master in self.modules:
                flops += [f"{instance}/{flop}" for flop in self.flops(master)]
        return flops


def write_bench(path, module, chains, clocks):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port}[CHAINS-1:0])")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as file:
        file.write(f"localparam int CHAINS = {len(chains)};\n")
        file.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        file.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        file.write(f"localparam int SHORTEST = {min(chain['length'] for chain in chains)};\n")
        file.write(f"localparam int LONGEST = {max(chain['length'] for chain in chains)};\n\n")
        file.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--bench", help="SystemVerilog include with the chains and the design instance")
    parser.add_argument("--list", help="JSON file of every chain's flops")
    args = parser.parse_args()

    try:
        design = Design(read_netlists(args.netlist), read_lef_directions(args.lef))
        if args.top not in design.modules:
            raise ChainError(f"no module {args.top} in {' '.join(args.netlist)}")
        chains = design.module_chains(args.top)
    except (OSError, NetlistError, ChainError) as error:
        print(f"FAIL scan chains {args.top}: {error}")
        return 1

    # Every flop, of any master, must be on exactly one chain.
    flops = design.flops(args.top)
    chained = [flop for chain in chains for flop in chain["flops"]]
    missing = sorted(set(flops) - set(chained))
    repeated = len(chained) - len(set(chained))
    if args.list:
        with open(args.list, "w") as file:
            json.dump(chains, file, indent=1)
    if missing or repeated or len(chained) != len(set(flops)):
        print(f"FAIL scan chains {args.top}: {len(flops)} flops, {len(set(chained))} on chains, "
              f"{repeated} on more than one; not on a chain: {' '.join(missing[:5])}")
        return 1
    if len(chains) > 64:
        print(f"FAIL scan chains {args.top}: {len(chains)} chains, the bench takes 64")
        return 1
    if args.bench:
        write_bench(args.bench, design.modules[args.top], chains, args.clock)
    print(f"traced {args.top}: {len(chains)} chains, {len(flops)} flops, "
          f"lengths {min(chain['length'] for chain in chains)} to {max(chain['length'] for chain in chains)}, "
          f"{sum(chain['inverted'] for chain in chains)} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
