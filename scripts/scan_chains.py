#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and judge a simulated shift through them."""

import argparse
import json
import os
import random
import re
import sys

import gate_netlist

CHAINS = 8
SEED = 7
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")

# stitch record, one line a chain: "scan: chain N has M flops, ends on NAME"
RECORD_LINE = re.compile(r"scan: chain (\d+) has (\d+) flops, ends on (\S+)")


def fail(message):
    print(f"scan_chains: FAIL, {message}", file=sys.stderr)
    sys.exit(2)


def read_record(path):
    """The last set of chain lines in the log; an earlier run may share the file."""
    chains = {}
    with open(path) as log:
        for line in log:
            match = RECORD_LINE.search(line)
            if match:
                chain = int(match[1])
                if chain == 0:
                    chains = {}
                chains[chain] = {"length": int(match[2]), "last": match[3].replace("\\", "")}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} records chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


class Connectivity:
    def __init__(self, module):
        self.loads = {}
        self.qn = {}
        self.flops = set()
        for instance in module.instances:
            master = instance.master
            if SCAN_FLOP.match(master):
                self.flops.add(instance.name)
                self.qn[instance.name] = single(instance.pins.get("QN"))
                self.add_load(single(instance.pins.get("SI")), ("flop", instance.name))
            elif BUFFER.match(master) or INVERTER.match(master):
                kind = "inverter" if INVERTER.match(master) else "buffer"
                self.add_load(single(instance.pins.get("A")), (kind, single(instance.pins.get("Y"))))
        for left, right in module.assigns:
            self.add_load(right, ("buffer", left))

    def add_load(self, net, load):
        if net is not None:
            self.loads.setdefault(net, []).append(load)

    def reached(self, net, inverted=False, depth=0):
        """Scan inputs and scan_out bits reached from a net through buffers and inverters."""
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for kind, target in self.loads.get(net, []):
            if kind == "flop":
                found.append(("flop", target, inverted))
            elif target is not None and depth < 32:
                found += self.reached(target, inverted ^ (kind == "inverter"), depth + 1)
        return found


def single(bits):
    return bits[0] if bits and len(bits) == 1 else None


def trace(connectivity, chain):
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        found = connectivity.reached(net)
        if len(found) != 1:
            ends = ", ".join(name for _, name, _ in found) or "nothing"
            return flops, inversions, f"breaks after {len(flops)} flops: net {net} reaches {ends}"
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inversions, f"ends on {name}"
            return flops, inversions, None
        if name in flops or len(flops) > len(connectivity.flops):
            return flops, inversions, f"loops back to {name}"
        flops.append(name)
        inversions += 1
        net = connectivity.qn.get(name)
        if net is None:
            return flops, inversions, f"{name} has no QN net"


def prepare(args):
    record = read_record(args.record)
    try:
        modules = gate_netlist.read(args.netlist)
    except (OSError, gate_netlist.NetlistError) as error:
        fail(f"{args.netlist}: {error}")
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    connectivity = Connectivity(modules[args.top])

    chains = []
    stitched = set()
    for chain in range(CHAINS):
        flops, inversions, fault = trace(connectivity, chain)
        stitched |= set(flops)
        expected = record[chain]
        faults = [fault] if fault else []
        if not fault and len(flops) != expected["length"]:
            faults.append(f"{len(flops)} flops traced, {expected['length']} recorded")
        if not fault and flops[-1] != expected["last"]:
            faults.append(f"ends on {flops[-1]}, recorded {expected['last']}")
        # Without a whole trace, only the flops' own inversions are known.
        if fault:
            inversions = expected["length"]
        chains.append({"chain": chain, "length": expected["length"], "traced": len(flops),
                       "inverted": inversions % 2 == 1, "faults": faults})
    outside = len(connectivity.flops - stitched)

    cycles = 2 * max(chain["length"] for chain in chains) + 16
    generator = random.Random(SEED)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pattern.hex"), "w") as file:
        file.writelines(f"{word:02x}\n" for word in pattern)
    with open(os.path.join(args.out, "chains.json"), "w") as file:
        json.dump({"netlist": args.netlist, "cycles": cycles, "pattern": pattern, "chains": chains,
                   "flops": len(connectivity.flops), "outside": outside}, file)
    print(f"{len(connectivity.flops)} scan flops, {outside} outside the chains, {cycles} shift cycles")
    with open(os.path.join(args.out, "cycles"), "w") as file:
        file.write(f"{cycles}\n")


def observed_delay(bits, pattern, chain, start):
    """Smallest delay and polarity at which scan_out repeats scan_in from start on."""
    for delay in range(start, len(bits) - 64):
        for inverted in (False, True):
            if all(bits[cycle] == str(((pattern[cycle - delay] >> chain) & 1) ^ inverted)
                   for cycle in range(delay, len(bits))):
                return delay, inverted
    return None


def judge(args):
    with open(os.path.join(args.out, "chains.json")) as file:
        plan = json.load(file)
    record_path = os.path.join(args.out, "scan_out.txt")
    with open(record_path) as file:
        lines = [line.strip() for line in file if line.strip()]
    cycles = plan["cycles"]
    pattern = plan["pattern"]
    if len(lines) != cycles or any(not re.fullmatch(r"[01xzXZ]{8}", line) for line in lines):
        fail(f"{record_path} holds {len(lines)} readable lines, expected {cycles}")

    print(f"{plan['netlist']}, {cycles} shift cycles")
    print(f"{'chain':>5} {'flops':>6} {'traced':>6} {'polarity':>9} {'observed':>15}  result")
    failed = 0
    for chain in plan["chains"]:
        index = chain["chain"]
        bits = [line[CHAINS - 1 - index] for line in lines]
        length = chain["length"]
        inverted = chain["inverted"]
        faults = list(chain["faults"])

        # Flop k of the chain holds the bit shifted in k edges before, so the
        # bit driven before edge n is seen after edge n + length - 1.
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if bits[cycle] != str(((pattern[cycle - length + 1] >> index) & 1) ^ inverted)]
        if wrong:
            faults.append(f"{len(wrong)} of {cycles - length + 1} bits wrong, first after edge {wrong[0]}")
        seen = observed_delay(bits, pattern, index, 0)
        observed = f"{seen[0] + 1} {'inverted' if seen[1] else 'true'}" if seen else "no match"

        polarity = "inverted" if inverted else "true"
        result = "pass" if not faults else "FAIL: " + "; ".join(faults)
        failed += bool(faults)
        print(f"{index:5} {length:6} {chain['traced']:6} {polarity:>9} {observed:>15}  {result}")

    if plan["outside"]:
        print(f"{plan['outside']} of {plan['flops']} scan flops are in no chain")
        failed += 1
    if failed:
        print(f"scan_chains: FAIL, {failed} faults", file=sys.stderr)
        return 1
    print(f"scan_chains: pass, {len(plan['chains'])} chains shift {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("netlist")
    first.add_argument("--record", required=True, help="log of the stitch step")
    first.add_argument("--out", required=True)
    first.add_argument("--top", default="doa")
    second = commands.add_parser("judge")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return judge(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
