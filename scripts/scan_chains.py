#!/usr/bin/env python3
"""Trace the scan chains of a valencia_pfa netlist, for the scan shift testbench."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\].,;:={}#])
""", re.X | re.S)

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CKINVDC|INV)\w*_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


def tokens(text):
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise TraceError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = found.end()
        if found.lastgroup != "space":
            yield found.group()
    if position != len(text):
        raise TraceError(f"unreadable text at character {position}")


class Netlist:
    """Instances, ports and assigns of the one module of a flat netlist."""

    def __init__(self, text):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse(list(tokens(text)))

    def canonical(self, net):
        start = net
        for _ in range(len(self.alias) + 1):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise TraceError(f"assigns form a loop at {start}")

    def parse(self, words):
        index = 0

        def expect(word):
            nonlocal index
            if words[index] != word:
                raise TraceError(f"expected {word!r} at {' '.join(words[index:index + 6])!r}")
            index += 1

        def net_reference():
            nonlocal index
            name = words[index]
            index += 1
            if index < len(words) and words[index] == "[":
                name += "[" + words[index + 1] + "]"
                index += 2
                expect("]")
            return name

        modules = 0
        ends = 0
        while index < len(words):
            word = words[index]
            if word == "module":
                modules += 1
                index = words.index(";", index) + 1
            elif word == "endmodule":
                ends += 1
                index += 1
            elif word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                while True:
                    name = words[index]
                    index += 1
                    if word != "wire":
                        self.ports[name] = (word, width)
                    if words[index] == ";":
                        index += 1
                        break
                    expect(",")
            elif word == "assign":
                index += 1
                left = net_reference()
                expect("=")
                right = net_reference()
                expect(";")
                self.alias[left] = right
            else:
                master, name = word, words[index + 1]
                index += 2
                expect("(")
                pins = {}
                while words[index] != ")":
                    expect(".")
                    pin = words[index]
                    index += 1
                    expect("(")
                    if words[index] == "{":
                        index += 1
                        bits = [net_reference()]
                        while words[index] == ",":
                            index += 1
                            bits.append(net_reference())
                        expect("}")
                        pins[pin] = tuple(bits)
                    elif words[index] != ")":
                        pins[pin] = net_reference()
                    expect(")")
                    if words[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise TraceError(f"instance {name} appears twice")
                self.instances[name] = (master, pins)
        if modules != 1 or ends != 1:
            raise TraceError(f"{modules} modules and {ends} ends, where a flat netlist has one of each")

    def bus(self, name):
        if name not in self.ports or self.ports[name][1] is None:
            raise TraceError(f"no bus port {name}")
        high, low = self.ports[name][1]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def trace(netlist):
    loads = defaultdict(list)
    drivers = {}
    scan_flops = {}
    for name, (master, pins) in netlist.instances.items():
        kind = SCAN_FLOP.match(master)
        if kind:
            scan_flops[name] = kind.group(1)
            if "SI" in pins:
                loads[netlist.canonical(pins["SI"])].append((name, "SI"))
        elif BUFFER.match(master) or INVERTER.match(master):
            if "A" in pins:
                loads[netlist.canonical(pins["A"])].append((name, "A"))
            if "Y" in pins:
                drivers[netlist.canonical(pins["Y"])] = name

    inputs = netlist.bus("scan_in")
    outputs = netlist.bus("scan_out")
    if len(inputs) != len(outputs):
        raise TraceError(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")
    output_of = {netlist.canonical(port): number for number, port in enumerate(outputs)}

    # Ends of the scan path from a net, through buffers and inverters: scan inputs and scan outputs
    def ends(net):
        found = []
        queue = [(net, 0, [])]
        seen = set()
        while queue:
            net, parity, cells = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_of:
                found.append(("port", output_of[net], parity, cells))
            for name, pin in loads[net]:
                master, pins = netlist.instances[name]
                if pin == "SI":
                    found.append(("flop", name, parity, cells))
                elif "Y" in pins:
                    step = 1 if INVERTER.match(master) else 0
                    queue.append((netlist.canonical(pins["Y"]), parity ^ step, cells + [name]))
        return found

    chains = []
    failures = []
    placed = set()
    for number, port in enumerate(inputs):
        net = netlist.canonical(port)
        flops = []
        parity = 0
        where = f"scan_in[{number}]"
        while True:
            found = ends(net)
            if not found:
                failures.append(f"chain {number} stops after {where}: no scan input or scan_out follows")
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                failures.append(f"chain {number} forks after {where} into {names}")
                break
            kind, name, step, cells = found[0]
            parity ^= step
            if kind == "port":
                if name != number:
                    failures.append(f"chain {number} from scan_in[{number}] ends at scan_out[{name}]")
                elif not flops:
                    failures.append(f"chain {number} holds no flop")
                else:
                    chains.append({"number": number, "flops": flops, "inverts": parity})
                break
            if name in placed:
                failures.append(f"chain {number} reaches {name} a second time")
                break
            if scan_flops[name] != "H":
                failures.append(f"chain {number} holds the falling-edge flop {name}, whose shift timing the bench does not model")
                break
            placed.add(name)
            flops.append((name, cells))
            master, pins = netlist.instances[name]
            if "QN" not in pins:
                failures.append(f"chain {number} stops at {name}, whose QN is open")
                break
            parity ^= 1
            net = netlist.canonical(pins["QN"])
            where = name

    # Flops that no chain reached
    unplaced = sorted(set(scan_flops) - placed)
    if unplaced:
        failures.append(f"{len(unplaced)} scan flops are in no chain, such as {', '.join(unplaced[:3])}")

    # Each SE pin must come from scan_en through buffers alone, uninverted
    enable = netlist.canonical("scan_en")
    verdict = {enable: 0}

    def enable_parity(net):
        path = []
        while net not in verdict:
            if net in path or net not in drivers:
                for item in path:
                    verdict[item] = None
                return None
            path.append(net)
            name = drivers[net]
            net = netlist.canonical(netlist.instances[name][1].get("A", ""))
        parity = verdict[net]
        for item in reversed(path):
            if parity is not None and INVERTER.match(netlist.instances[drivers[item]][0]):
                parity ^= 1
            verdict[item] = parity
        return parity

    stray = [name for name in scan_flops
             if enable_parity(netlist.canonical(netlist.instances[name][1].get("SE", ""))) != 0]
    if stray:
        failures.append(f"{len(stray)} scan flops take SE from elsewhere than scan_en, such as {', '.join(sorted(stray)[:3])}")

    return chains, len(inputs), len(scan_flops), failures


def write_include(path, chains, count):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    path.write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def write_listing(path, chains):
    with path.open("w") as listing:
        for chain in chains:
            listing.write(f"chain {chain['number']} length {len(chain['flops'])} inverts {chain['inverts']}\n")
            for position, (name, cells) in enumerate(chain["flops"]):
                listing.write(f"  {position} {name} {' '.join(cells)}\n".rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out_dir", type=Path, help="gets scan_chains.svh and chains.txt")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist.read_text())
        chains, count, flops, failures = trace(netlist)
    except (OSError, TraceError) as error:
        print(f"scan_chains: FAIL {args.netlist}: {error}")
        return 1
    except IndexError:
        print(f"scan_chains: FAIL {args.netlist}: the netlist ends inside a statement")
        return 1

    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    if failures:
        return 1

    args.out_dir.mkdir(parents=True, exist_ok=True)
    write_include(args.out_dir / "scan_chains.svh", chains, count)
    write_listing(args.out_dir / "chains.txt", chains)
    lengths = [len(chain["flops"]) for chain in chains]
    inverting = sum(chain["inverts"] for chain in chains)
    print(f"scan_chains: {count} chains of {min(lengths)} to {max(lengths)} flops hold all {flops} scan flops, "
          f"{inverting} of them inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
