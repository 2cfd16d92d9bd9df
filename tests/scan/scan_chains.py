#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace a level's scan chains through its netlist
# ============================================================================

import argparse
import json
import os
import re
import sys

from scan_netlist import Netlist, NetlistError, flow_settings, read_lefs, spare_prefix

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF)")
STITCH_LINE = re.compile(r"^Scan chain scan_in\[(\d+)\] to scan_out\[(\d+)\]: (\d+) flops of (\S+)")

CONTROL_VALUES = {"rst_n": "1'b1", "reg_rst_n": "1'b1", "test_mode": "1'b1", "scan_en": "scan_en"}
CLOCKS = ("clk", "reg_clk")


class Chain:
    def __init__(self, in_bit, out_bit, clock):
        self.in_bit = in_bit
        self.out_bit = out_bit
        self.clock = clock
        self.flops = []         # scan flops, in shift order
        self.stages = []        # plain pipeline flops
        self.blocks = []        # (instance, partition chain) passed through
        self.expected_block = None
        self.length = 0
        self.inverters = 0
        self.inverted = 0
        self.errors = []

    @property
    def name(self):
        return f"scan_in[{self.in_bit}] to scan_out[{self.out_bit}]"


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, macros, partitions):
        self.netlist = netlist
        self.macros = macros
        self.partitions = partitions
        self.clock_roots = {}

    def master(self, instance):
        return self.netlist.instances[instance].master

    def next_stops(self, net):
        """Scan inputs and scan outputs behind a net, through buffers and inverters.

        A plain flop is taken as a pipeline stage of the chain only where the
        net reaches nothing else, since functional paths into synchronizers
        also end on plain flops.
        """
        stops = []
        stages = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.netlist.port_of_net.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inverters))
            for instance, pin in self.netlist.loads.get(net, []):
                master = self.master(instance)
                if master in self.partitions:
                    if pin.startswith("scan_in["):
                        stops.append(("block", (instance, pin), inverters))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((self.netlist.net_of[(instance, "Y")], inverters))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((self.netlist.net_of[(instance, "Y")], inverters + 1))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    stops.append(("flop", instance, inverters))
                elif pin == "D" and FLOP.match(master) and not SCAN_FLOP.match(master):
                    stages.append(("stage", instance, inverters))
        return stops or stages

    def clock_root(self, net):
        """Port and edge inversion behind a clock net, through buffers and gates."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        start = net
        inverted = 0
        root = None
        for _ in range(256):
            inputs = [port for port in self.netlist.port_of_net.get(net, [])
                      if self.netlist.ports[port.split("[")[0]][0] == "input"]
            if inputs:
                root = (inputs[0], inverted)
                break
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            master = self.master(instance)
            if BUFFER.match(master):
                net = self.netlist.net_of.get((instance, "A"))
            elif INVERTER.match(master):
                inverted ^= 1
                net = self.netlist.net_of.get((instance, "A"))
            elif CLOCK_GATE.match(master):
                net = self.netlist.net_of.get((instance, "CLK"))
            else:
                break
            if net is None:
                break
        self.clock_roots[start] = root
        return root

    def trace(self, chain, on_chain):
        netlist = self.netlist
        start = f"scan_in[{chain.in_bit}]"
        end = f"scan_out[{chain.out_bit}]"
        for port in (start, end):
            if netlist.find(port) not in netlist.port_of_net:
                chain.errors.append(f"no port {port}")
        if chain.errors:
            return

        net = netlist.find(start)
        while True:
            stops = self.next_stops(net)
            if not stops:
                where = "scan_in" if not chain.flops and not chain.blocks else "the last stage"
                chain.errors.append(f"broken after {chain.length} flops: {where} reaches no scan input or output")
                return
            if len(stops) > 1:
                chain.errors.append(f"forks after {chain.length} flops into {len(stops)} branches")
                return
            kind, target, inverters = stops[0]
            chain.inverters += inverters
            chain.inverted ^= inverters % 2

            if kind == "port":
                if target != end:
                    chain.errors.append(f"ends at {target} after {chain.length} flops")
                return

            if kind == "block":
                instance, pin = target
                partition = self.partitions[self.master(instance)]
                bit = int(pin[len("scan_in["):-1])
                inner = partition["chains"].get(bit)
                if inner is None:
                    chain.errors.append(f"enters {instance}.{pin}, which starts no chain")
                    return
                if inner["errors"]:
                    chain.errors.append(f"passes {instance} chain {bit}, which fails")
                chain.blocks.append((instance, bit))
                chain.length += inner["flops"]
                chain.inverters += inner["inverters"]
                chain.inverted ^= inner["inverted"]
                net = netlist.net_of.get((instance, f"scan_out[{inner['out']}]"))
                if net is None:
                    chain.errors.append(f"{instance}.scan_out[{inner['out']}] is open")
                    return
                continue

            flop = target
            if flop in on_chain:
                chain.errors.append(f"loops back to {flop} after {chain.length} flops")
                return
            on_chain[flop] = chain
            (chain.flops if kind == "flop" else chain.stages).append(flop)
            chain.length += 1

            clock = netlist.net_of.get((flop, "CLK"))
            root = self.clock_root(clock) if clock else None
            falling = bool(re.match(r"^(SDFL|DFFL)", self.master(flop)))
            if root is None:
                chain.errors.append(f"{flop} has a clock from no port")
            elif root[0] != chain.clock or root[1] != falling:
                edge = "falling" if root[1] != falling else "rising"
                chain.errors.append(f"{flop} is clocked by the {edge} edge of {root[0]}")

            for output, inversion in (("QN", 1), ("Q", 0)):
                net = netlist.net_of.get((flop, output))
                if net is not None:
                    chain.inverted ^= inversion
                    break
            else:
                chain.errors.append(f"{flop} has its output open")
                return


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def stitched_lengths(path):
    if not path or not os.path.isfile(path):
        raise NetlistError(f"stitch log {path} does not exist")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if not lengths:
        raise NetlistError(f"stitch log {path} reports no chain")
    return lengths


def partition_map(path):
    """Top chains that pass straight through a partition, by top scan bit."""
    routes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or not re.fullmatch(r"\d+:\d+", words[2]):
                raise NetlistError(f"{path}:{number}: expected instance, partition and bits")
            instance, partition, bits = words
            high, low = (int(value) for value in bits.split(":"))
            for bit in range(low, high + 1):
                routes[bit] = (instance, partition, bit - low)
    return routes


def load_partition(path):
    if not os.path.isfile(path):
        raise NetlistError(f"partition result {path} does not exist; trace the partition first")
    with open(path) as handle:
        result = json.load(handle)
    if "error" in result:
        raise NetlistError(f"partition {result['level']} could not be traced: {result['error']}")
    result["chains"] = {chain["in"]: chain for chain in result["chains"]}
    result["pins"] = {}
    for name, (direction, msb, lsb) in result["ports"].items():
        if msb is None:
            result["pins"][name] = direction
        else:
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                result["pins"][f"{name}[{index}]"] = direction
    return result


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', "'") + '"'


def write_testbench_files(out, level, netlist, chains):
    scan_bits = max(netlist.ports["scan_in"][1], netlist.ports["scan_in"][2]) + 1
    lines = [
        f"localparam string LEVEL     = {sv_string(level)};",
        f"localparam int    CHAINS    = {len(chains)};",
        f"localparam int    SCAN_BITS = {scan_bits};",
        f"localparam int    LONGEST   = {max([chain.length for chain in chains] + [1])};",
    ]
    columns = {
        "CHAIN_IN": ("int", [str(chain.in_bit) for chain in chains]),
        "CHAIN_OUT": ("int", [str(chain.out_bit) for chain in chains]),
        "CHAIN_LENGTH": ("int", [str(chain.length) for chain in chains]),
        "CHAIN_INVERTED": ("bit", [f"1'b{chain.inverted}" for chain in chains]),
        "CHAIN_TRACED": ("bit", [f"1'b{0 if chain.errors else 1}" for chain in chains]),
        "CHAIN_CLOCK": ("string", [sv_string(chain.clock) for chain in chains]),
        "CHAIN_NOTE": ("string", [sv_string(note(chain)) for chain in chains]),
    }
    for name, (kind, values) in columns.items():
        lines.append(f"localparam {kind} {name} [CHAINS] = '{{{', '.join(values)}}};")
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The level under test, with every other input held at 0
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        if name in ("scan_in", "scan_out") or name in CLOCKS:
            value = name
        elif name in CONTROL_VALUES:
            value = CONTROL_VALUES[name]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    wrapper = [
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic reg_clk,",
        "  input  logic scan_en,",
        f"  input  logic [{scan_bits - 1}:0] scan_in,",
        f"  output logic [{scan_bits - 1}:0] scan_out",
        ");",
        f"  {level} u_level (",
        ",\n".join(connections),
        "  );",
        "endmodule",
    ]
    with open(os.path.join(out, "scan_dut.sv"), "w") as handle:
        handle.write("\n".join(wrapper) + "\n")


def note(chain):
    if chain.errors:
        return chain.errors[0]
    if chain.blocks:
        return ", ".join(f"{instance} chain {bit}" for instance, bit in chain.blocks)
    return ""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def fail_early(args, failures):
    for failure in failures:
        print(f"scan chains {args.level}: FAIL: {failure}")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"level": args.level, "error": "; ".join(failures)}, handle)
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--partition-map")
    parser.add_argument("--partition", action="append", default=[], metavar="JSON")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    try:
        lefs, expected = flow_settings(args.settings, args.level)
        macros = read_lefs(lefs)
        partitions = {}
        for path in args.partition:
            result = load_partition(path)
            partitions[result["level"]] = result
        netlist = Netlist(args.netlist, args.level)
        netlist.connect(macros, {name: result["pins"] for name, result in partitions.items()})
        stitched = stitched_lengths(args.stitch_log)
        routes = partition_map(args.partition_map) if args.partition_map else {}
    except (NetlistError, OSError, ValueError, KeyError) as error:
        return fail_early(args, [str(error)])

    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            failures.append(f"{args.level} has no port {port}")
    for bit, (instance, partition, inner) in sorted(routes.items()):
        if partition not in partitions or inner not in partitions[partition]["chains"]:
            failures.append(f"scan_in[{bit}]: no traced chain {inner} of {partition}")
    if failures:
        return fail_early(args, failures)

    # Chains of the level itself, then those that pass through a partition
    chains = [Chain(in_bit, out_bit, clock) for in_bit, out_bit, clock in expected]
    for bit, (instance, partition, inner) in sorted(routes.items()):
        chain = Chain(bit, bit, partitions[partition]["chains"][inner]["clock"])
        chain.expected_block = (instance, inner)
        chains.append(chain)
    chains.sort(key=lambda chain: chain.in_bit)

    tracer = Tracer(netlist, macros, partitions)
    on_chain = {}
    for chain in chains:
        tracer.trace(chain, on_chain)
        if chain.errors:
            continue
        if chain.expected_block:
            if chain.blocks != [chain.expected_block]:
                chain.errors.append(f"passes {note(chain) or 'no partition'}, expected "
                                    f"{chain.expected_block[0]} chain {chain.expected_block[1]}")
        elif chain.in_bit not in stitched:
            chain.errors.append("not reported by the stitch log")
        elif stitched[chain.in_bit][0] != chain.out_bit:
            chain.errors.append(f"the layout stitched it to scan_out[{stitched[chain.in_bit][0]}]")
        elif stitched[chain.in_bit][1] != len(chain.flops):
            chain.errors.append(f"{len(chain.flops)} flops, the layout stitched {stitched[chain.in_bit][1]}")

    spares = spare_prefix(args.settings)
    spare_flops = [name for name, instance in netlist.instances.items()
                   if name.startswith(spares) and FLOP.match(instance.master)]
    scan_flops = [name for name, instance in netlist.instances.items()
                  if SCAN_FLOP.match(instance.master) and not name.startswith(spares)]
    plain_flops = [name for name, instance in netlist.instances.items()
                   if FLOP.match(instance.master) and not SCAN_FLOP.match(instance.master)
                   and not name.startswith(spares)]
    spares_on_chain = [name for name in spare_flops if name in on_chain]
    if spares_on_chain:
        failures.append(f"{len(spares_on_chain)} spare flops on a chain, first {spares_on_chain[0]}")
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    for chain in chains:
        status = "FAIL: " + "; ".join(chain.errors[:3]) if chain.errors else "traced"
        print(f"{args.level:<13} {chain.name:<30} {chain.clock:<8} "
              f"{chain.length:>6} flops {chain.inverters:>3} inverters  {status}")
    staged = sum(len(chain.stages) for chain in chains)
    print(f"{args.level}: {len(scan_flops)} scan flops, {staged} plain pipeline stages on the chains, "
          f"{len(plain_flops) - staged} plain flops and {len(spare_flops)} spare flops off them")

    result = {
        "level": args.level,
        "netlist": os.path.abspath(args.netlist),
        "ports": {name: list(value) for name, value in netlist.ports.items()},
        "chains": [{
            "in": chain.in_bit, "out": chain.out_bit, "clock": chain.clock,
            "flops": chain.length, "inverters": chain.inverters, "inverted": chain.inverted,
            "blocks": chain.blocks, "errors": chain.errors, "members": chain.flops, "stages": chain.stages,
        } for chain in chains],
        "scan_flops": len(scan_flops),
        "plain_flops": len(plain_flops),
        "failures": failures,
    }
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    write_testbench_files(args.out, args.level, netlist, chains)
    with open(os.path.join(args.out, "design.f"), "w") as handle:
        handle.write(os.path.abspath(args.netlist) + "\n")
        for name in sorted(partitions):
            handle.write(partitions[name]["netlist"] + "\n")
        handle.write(os.path.abspath(os.path.join(args.out, "scan_dut.sv")) + "\n")

    for failure in failures:
        print(f"scan chains {args.level}: FAIL: {failure}")
    broken = [chain for chain in chains if chain.errors]
    if failures or broken:
        print(f"scan chains {args.level}: FAIL ({len(broken)} of {len(chains)} chains)")
        return 1
    print(f"scan chains {args.level}: {len(chains)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
