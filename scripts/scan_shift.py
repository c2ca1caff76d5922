#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced from a netlist, and their shift bench
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout    # noqa: E402
import netlist   # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Shift pattern after the random fill of each chain: a walking one between
# zeros, then random bits.
TAIL_ZEROS = 8
TAIL_RANDOM = 48


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = []      # (name, master, {pin: net})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, two):
        one, two = self.find(one), self.find(two)
        if one != two:
            # constants stay the root of their class
            if two.startswith("1'b"):
                one, two = two, one
            self.parent[two] = one


def flatten(modules, top):
    """Leaf cells of the hierarchy below top, with nets named from the top."""
    flat = Flat()

    def walk(module, prefix, bindings):
        def net_of(local):
            if local.startswith("1'b"):
                return local
            return bindings.get(local, prefix + local)

        for left, right in module.assigns:
            for one, two in zip(left, right):
                flat.join(net_of(one), net_of(two))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for pin, nets in pins.items():
                    width = child.widths.get(pin)
                    bits = [pin] if width is None else [f"{pin}[{bit}]" for bit in netlist.bits_of(width)]
                    if len(bits) != len(nets):
                        raise ChainError(f"{prefix}{name}: pin {pin} has {len(nets)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        child_bindings[bit] = net_of(net)
                walk(child, f"{prefix}{name}/", child_bindings)
            elif not PHYSICAL.match(master):
                flat.cells.append((prefix + name, master, {pin: [net_of(n) for n in nets] for pin, nets in pins.items()}))

    walk(modules[top], "", {})
    return flat


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace(modules, top, cells, scan_in, scan_out):
    """Each chain from its scan input: flops in order, inversions, and its scan output."""
    flat = flatten(modules, top)
    module = modules[top]
    loads = {}
    for name, master, pins in flat.cells:
        if master not in cells:
            raise ChainError(f"no Liberty for {master} ({name})")
        for pin, nets in pins.items():
            if cells[master].pins.get(pin) == "input" and len(nets) == 1:
                loads.setdefault(flat.find(nets[0]), []).append((name, master, pin, pins))
    outputs = {}
    for port, direction in module.directions.items():
        if direction == "output":
            for bit in netlist.bits_of(module.widths.get(port)):
                label = port if bit is None else f"{port}[{bit}]"
                outputs.setdefault(flat.find(label), []).append(label)

    scan_flops = {name for name, master, _ in flat.cells if re.match(r"^SDF", master)}
    scan_outputs = {name: pins["QN"][0] for name, master, pins in flat.cells if name in scan_flops}

    def step(net, seen):
        """Scan flops and ports that a net reaches through buffers and inverters, with inversions."""
        found = []
        root = flat.find(net)
        for port in outputs.get(root, []):
            found.append(("port", port, 0))
        for name, master, pin, pins in loads.get(root, []):
            cell = cells[master]
            if name in scan_flops and pin == "SI":
                found.append(("flop", name, 0))
            elif not cell.sequential and not cell.clock_gate and len(cell.functions) == 1:
                output, function = next(iter(cell.functions.items()))
                inputs = [p for p, d in cell.pins.items() if d == "input"]
                if len(inputs) != 1 or function.replace(" ", "") not in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                    continue
                after = pins[output][0]
                if after in seen:
                    continue
                seen.add(after)
                for kind, target, inversions in step(after, seen):
                    found.append((kind, target, inversions + (1 if "!" in function else 0)))
        return found

    chains = []
    width = module.widths.get(scan_in)
    if module.directions.get(scan_in) != "input" or module.directions.get(scan_out) != "output":
        raise ChainError(f"{top} has no ports {scan_in} and {scan_out}")
    for bit in netlist.bits_of(width):
        start = scan_in if bit is None else f"{scan_in}[{bit}]"
        flops = []
        inversions = 0
        net = start
        seen = {flat.find(net)}
        ending = None
        while True:
            reached = step(net, seen)
            flops_reached = [item for item in reached if item[0] == "flop"]
            ports_reached = [item for item in reached if item[0] == "port" and item[1].startswith(scan_out)]
            if len(flops_reached) > 1:
                raise ChainError(f"chain from {start} forks into {len(flops_reached)} flops after {len(flops)}")
            if not flops_reached:
                if len(ports_reached) != 1:
                    raise ChainError(f"chain from {start} ends after {len(flops)} flops at no scan output")
                ending = ports_reached[0]
                inversions += ending[2]
                break
            _, flop, through = flops_reached[0]
            flops.append(flop)
            # SDFH has only QN: every stage inverts
            inversions += through + 1
            net = scan_outputs[flop]
            seen.add(flat.find(net))
        chains.append({"in": start, "out": ending[1], "flops": flops, "inverting": inversions % 2 == 1})

    on_chain = {flop for chain in chains for flop in chain["flops"]}
    missing = sorted(scan_flops - on_chain)
    return chains, missing


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def patterns(chains, seed):
    generator = random.Random(seed)
    streams = []
    for chain in chains:
        length = len(chain["flops"])
        stream = [generator.randint(0, 1) for _ in range(length)]
        stream += [0] * TAIL_ZEROS + [1] + [0] * TAIL_ZEROS
        stream += [generator.randint(0, 1) for _ in range(TAIL_RANDOM)]
        streams.append(stream)
    return streams


def write_bench(path, data, module, top, chains, streams, clocks, holds, scan_in, scan_out):
    cycles = max(len(chain["flops"]) + len(stream) for chain, stream in zip(chains, streams))
    count = len(chains)
    stimulus, expected, checked = [], [], []
    for cycle in range(cycles + 1):
        drive, want, mask = [], [], []
        for chain, stream in zip(chains, streams):
            length = len(chain["flops"])
            drive.append(stream[cycle] if cycle < len(stream) else 0)
            offset = cycle - length
            if 0 <= offset < len(stream) and cycle >= 1:
                want.append(stream[offset] ^ (1 if chain["inverting"] else 0))
                mask.append(1)
            else:
                want.append(0)
                mask.append(0)
        stimulus.append(drive)
        expected.append(want)
        checked.append(mask)
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        with open(f"{data}/{name}.mem", "w") as handle:
            for row in rows:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    index_in = [int(re.search(r"\[(\d+)\]$", chain["in"]).group(1)) if "[" in chain["in"] else 0 for chain in chains]
    index_out = [int(re.search(r"\[(\d+)\]$", chain["out"]).group(1)) if "[" in chain["out"] else 0 for chain in chains]
    lines = [
        "// " + "=" * 76,
        f"// {os.path.basename(path)} : scan shift through every chain of {top}",
        "// " + "=" * 76,
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] stimulus [0:CYCLES];",
        "  logic [CHAINS-1:0] expected [0:CYCLES];",
        "  logic [CHAINS-1:0] checked  [0:CYCLES];",
        "  logic [CHAINS-1:0] drive = '0;",
        "  int errors = 0;",
        "",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = module.widths.get(port)
        bits = 1 if width is None else abs(width[0] - width[1]) + 1
        if direction == "output":
            lines.append(f"  wire [{bits - 1}:0] {port};")
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port == scan_in:
            lines.append(f"  logic [{bits - 1}:0] {port} = '0;")
            connections.append(f".{port}({port})")
        else:
            value = holds.get(port, 0)
            connections.append(f".{port}({bits}'d{value})")
    lines += ["", f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]
    lines += [
        "  // Shift clocks at 100 MHz, all in phase",
        "  always #5 clock = ~clock;",
        "",
        "  initial begin",
        f'    $readmemb("{data}/stimulus.mem", stimulus);',
        f'    $readmemb("{data}/expected.mem", expected);',
        f'    $readmemb("{data}/checked.mem", checked);',
        "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      // drive before the edge, read after it",
        "      @(negedge clock);",
    ]
    for position, (chain_in, chain_out) in enumerate(zip(index_in, index_out)):
        lines.append(f"      if (cycle > 0 && checked[cycle][{position}] && {scan_out}[{chain_out}] !== expected[cycle][{position}]) begin")
        lines.append("        errors++;")
        lines.append(f'        if (errors <= 20) $display("MISS chain from {scan_in}[{chain_in}] at cycle %0d: {scan_out}[{chain_out}] = %b, expected %b", '
                     f"cycle, {scan_out}[{chain_out}], expected[cycle][{position}]);")
        lines.append("      end")
    for position, chain_in in enumerate(index_in):
        lines.append(f"      {scan_in}[{chain_in}] = stimulus[cycle][{position}];")
    lines += [
        "    end",
        "    if (errors == 0) $display(\"SCAN SHIFT PASS: %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    else $error(\"SCAN SHIFT FAIL: %0d misses\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def simulation_copy(source, target):
    """The netlist with every cell on its RVT model, which the kit's models name."""
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    with open(target, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their shift bench.")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of an input in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder of the bench, its data and file list")
    args = parser.parse_args()

    try:
        for path in args.netlist + args.lib:
            if not os.path.isfile(path):
                raise ChainError(f"no file {path}")
        modules = netlist.read_netlists(args.netlist)
        if args.top not in modules:
            raise ChainError(f"no module {args.top}")
        cells = layout.read_liberty(args.lib)
        chains, missing = trace(modules, args.top, cells, args.scan_in, args.scan_out)
    except (ChainError, netlist.NetlistError, layout.LayoutError, OSError) as error:
        print(f"scan_shift: cannot check: {error}")
        return 1

    misses = []
    if len(chains) != args.chains:
        misses.append(f"{len(chains)} chains, not {args.chains}")
    for chain in chains:
        print(f"chain {chain['in']} -> {chain['out']}: {len(chain['flops'])} flops, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}")
        if chain["in"].replace(args.scan_in, "") != chain["out"].replace(args.scan_out, ""):
            misses.append(f"chain from {chain['in']} ends at {chain['out']}")
        if not chain["flops"]:
            misses.append(f"chain from {chain['in']} has no flops")
    for flop in missing[:5]:
        misses.append(f"scan flop {flop} is on no chain")
    if len(missing) > 5:
        misses.append(f"{len(missing)} scan flops in all are on no chain")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print("scan_shift: FAIL (chains)")
        return 1

    os.makedirs(args.out, exist_ok=True)
    holds = dict((hold.split("=")[0], int(hold.split("=")[1])) for hold in args.hold)
    holds.setdefault("scan_en", 1)
    holds.setdefault("scan_mode", 1)
    streams = patterns(chains, args.seed)
    cycles = write_bench(f"{args.out}/scan_shift_tb.sv", args.out, modules[args.top], args.top, chains, streams,
                         set(args.clock), holds, args.scan_in, args.scan_out)
    copies = []
    for index, path in enumerate(args.netlist):
        copy = f"{args.out}/netlist_{index}.v"
        simulation_copy(path, copy)
        copies.append(copy)
    with open(f"{args.out}/netlists.f", "w") as handle:
        handle.write("\n".join(copies + [f"{args.out}/scan_shift_tb.sv"]) + "\n")
    print(f"scan_shift: {len(chains)} chains traced, bench of {cycles} cycles in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
