#!/usr/bin/env python3
"""Testbench that shifts a pattern through every scan chain of a netlist.

Every scan flop must be on a chain, except spare cells: flops named ``spare_*`` are placed for later
metal-only changes with their scan pins tied, so they are left out of that demand (by name), and the
number left out is printed for each module. The spare-cell report checks that they are on no scan path.
"""
import argparse
import os
import random
import re
import sys

from cell_models import write_models

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")

# shift clock of 100 MHz
HALF_PERIOD_NS = 5

# bits checked at scan_out beyond the longest chain
EXTRA_CYCLES = 100

# spare cells, which are on no chain
SPARE_PREFIX = "spare_"


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            kind, msb, lsb, name = match.groups()
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                self.ports[name] = kind
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body, re.M | re.S):
            master, instance, connections = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                pins[pin] = self.bits(expression)
            self.instances.append((master, instance.strip(), pins))

    def bits(self, expression):
        """Nets of a connection, least significant bit first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = expression[1:-1].split(",")
            bits = []
            for part in reversed(parts):
                bits += self.bits(part)
            return bits
        part_select = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expression)
        if part_select:
            name, msb, lsb = part_select.group(1), int(part_select.group(2)), int(part_select.group(3))
            step = 1 if msb >= lsb else -1
            return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]
        name = net_name(expression)
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = 1 if msb >= lsb else -1
            return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]
        return [name]

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]

    def width(self, name):
        if name not in self.widths:
            return 1
        msb, lsb = self.widths[name]
        return abs(msb - lsb) + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


class Tracer:
    """Chains of each module, followed from scan_in through flops, buffers and inverters to scan_out."""

    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        self.spare_flops = {}

    def trace(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            raise ChainError(f"{name} has no scan_in and scan_out ports")
        loads = {}
        pins_of = {}
        scan_flops = set()
        block_chains = set()
        spare_flops = 0
        for master, instance, pins in module.instances:
            if SCAN_FLOP.match(master):
                if instance.lstrip("\\").startswith(SPARE_PREFIX):
                    spare_flops += 1
                else:
                    scan_flops.add(instance)
            if master in self.modules:
                block_chains |= {(instance, index) for index in range(self.modules[master].width("scan_in"))}
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((master, instance, pin, index))
            pins_of[instance] = pins
        outputs = {bit: index for index, bit in enumerate(module.port_bits("scan_out"))}

        def next_stops(net, parity):
            stops = []
            queue = [(net, parity)]
            seen = set()
            while queue:
                net, parity = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in outputs:
                    stops.append(("out", outputs[net], parity))
                for master, instance, pin, index in loads.get(net, []):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        stops.append(("flop", instance, parity))
                    elif BUFFER.match(master) and pin == "A":
                        queue += [(bit, parity) for bit in pins_of[instance].get("Y", [])]
                    elif INVERTER.match(master) and pin == "A":
                        queue += [(bit, parity ^ 1) for bit in pins_of[instance].get("Y", [])]
                    elif master in self.modules and pin == "scan_in":
                        stops.append(("block", (master, instance, index), parity))
            return stops

        chains = []
        on_chain = set()
        for chain, start in enumerate(module.port_bits("scan_in")):
            net = start
            parity = 0
            length = 0
            last = start
            while True:
                stops = next_stops(net, parity)
                if len(stops) != 1:
                    what = "reaches no flop or scan_out" if not stops else f"forks to {len(stops)} places"
                    raise ChainError(f"{name} chain {chain}: {last} {what}")
                kind, where, parity = stops[0]
                if kind == "out":
                    if where != chain:
                        raise ChainError(f"{name} chain {chain} ends at scan_out bit {where}")
                    break
                if kind == "flop":
                    if where in on_chain:
                        raise ChainError(f"{name} chain {chain}: {where} is on a chain twice")
                    on_chain.add(where)
                    length += 1
                    parity ^= 1
                    outputs_of_flop = pins_of[where].get("QN", [])
                    if not outputs_of_flop:
                        raise ChainError(f"{name} chain {chain}: {where} drives nothing")
                    net = outputs_of_flop[0]
                    last = where
                else:
                    master, instance, index = where
                    inner_length, inner_parity = self.trace(master)[index]
                    if (instance, index) in on_chain:
                        raise ChainError(f"{name} chain {chain}: {instance} chain {index} is on a chain twice")
                    on_chain.add((instance, index))
                    length += inner_length
                    parity ^= inner_parity
                    out_bits = pins_of[instance].get("scan_out", [])
                    if index >= len(out_bits):
                        raise ChainError(f"{name} chain {chain}: scan_out bit {index} of {instance} drives nothing")
                    net = out_bits[index]
                    last = f"{instance} scan_out bit {index}"
            if length == 0:
                raise ChainError(f"{name} chain {chain} holds no flop")
            chains.append((length, parity))
        missing = sorted(scan_flops - on_chain)
        missing += sorted(f"{instance} chain {index}" for instance, index in block_chains - on_chain)
        if missing:
            raise ChainError(f"{name}: {len(missing)} flops or block chains are on no chain, {missing[:3]}")
        self.chains[name] = chains
        self.spare_flops[name] = spare_flops
        return chains


def write_bench(path, module, chains, clocks, holds, seed):
    count = len(chains)
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    draw = random.Random(seed)
    patterns = [draw.getrandbits(cycles) for _ in chains]
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _ in chains)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(parity) for _, parity in chains)}}};",
        "  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{",
        ",\n".join(f"    {cycles}'h{pattern:x}" for pattern in patterns),
        "  };",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "  int failed_chains = 0;",
        "",
    ]
    connections = []
    for port, kind in module.ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in holds:
            connections.append(f".{port}({module.width(port)}'d{holds[port]})")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  // a bit entered before edge c leaves the chain after edge c + LENGTH - 1",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = PATTERN[chain][cycle];",
        "      end",
        f"      #{HALF_PERIOD_NS} clock = 1'b1;",
        f"      #{HALF_PERIOD_NS} clock = 1'b0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle + 1 >= LENGTH[chain]) begin",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== (PATTERN[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain])) begin",
        "            if (errors[chain] < 4) begin",
        "              $display(\"chain %0d: edge %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       PATTERN[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain]);",
        "            end",
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, inverting %0d, %0d bits checked, %0d wrong\", chain, LENGTH[chain],",
        "               INVERT[chain], checked[chain], errors[chain]);",
        "      if (errors[chain] != 0 || checked[chain] == 0) begin",
        "        failed_chains++;",
        "      end",
        "    end",
        "    if (failed_chains != 0) begin",
        "      $error(\"SCAN FLUSH FAIL: %0d of %0d chains\", failed_chains, CHAINS);",
        "    end else begin",
        "      $display(\"SCAN FLUSH PASS: %0d chains\", CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then those of its blocks")
    parser.add_argument("--models", required=True, help="the kit's folder of cell models")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held during the shift, NAME=VALUE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            print(f"scan flush: FAIL no file {path}")
            return 1
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        print(f"scan flush: FAIL no module {args.top} in {args.netlist[0]}")
        return 1
    try:
        tracer = Tracer(modules)
        chains = tracer.trace(args.top)
    except ChainError as error:
        print(f"scan flush: FAIL {error}")
        return 1
    for index, (length, parity) in enumerate(chains):
        print(f"scan flush: chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}")
    for name, count in tracer.spare_flops.items():
        print(f"scan flush: {name}: {count} spare flops (spare_*) left out of the chain check")

    os.makedirs(args.out, exist_ok=True)
    holds = dict(item.split("=") for item in args.hold)
    holds["scan_en"] = "1"
    write_bench(os.path.join(args.out, "scan_flush_tb.sv"), modules[args.top], chains, args.clock, holds, args.seed)
    write_models(args.netlist, args.models, os.path.join(args.out, "cells.v"))
    sources = [os.path.join(args.out, "cells.v"), *args.model, *args.netlist, os.path.join(args.out, "scan_flush_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for path in sources:
            files.write(os.path.abspath(path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
