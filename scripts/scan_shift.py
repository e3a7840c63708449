#!/usr/bin/env python3
"""Scan shift through every chain of both levels."""

import argparse
import os
import re
import sys

import netsim

CHAINS = 36
TILES = 8
WINDOW = 64
DEPTH = 16


# A used spare register carries the name of the register that it holds,
# with its spare name at the end of the name
SPARE = re.compile(r"(?:^|/|_)(spare_g\d{2}_\d{2})$")
SPARE_NAME = re.compile(r"spare_g\d{2}_\d{2}")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
TILE = "port_tile"
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_$][\w$]*|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "parameter", "localparam"}


def constant_zero(net):
    """Whether a connection is the constant 0."""
    found = re.fullmatch(r"\d*'[sS]?[bBoOdDhH]([0-9a-fA-F_]+)", net)
    return bool(found) and set(found.group(1)) <= {"0", "_"}


def cells(path, module):
    """Masters, instance names and pin connections of one module of a netlist."""
    with open(path) as stream:
        text = stream.read()
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError(f"{path} has no module {module}")
    words = [word[1:] if word.startswith("\\") else word for word in TOKEN.findall(body.group(1))
             if not word.startswith(("//", "/*"))]
    found = []
    aliases = {}
    start = words.index(";") + 1
    while start < len(words):
        end = words.index(";", start)
        statement = words[start:end]
        start = end + 1
        if not statement or statement[0] in DECLARATIONS:
            continue
        if statement[0] == "assign":
            if "=" in statement:
                split = statement.index("=")
                aliases["".join(statement[1:split])] = "".join(statement[split + 1:])
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise ValueError(f"{path}: unparsed statement in {module}: {' '.join(statement[:8])}")
        pins = {}
        index = 3
        while index < len(statement) and statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            close = index + 2
            while True:
                if close >= len(statement):
                    raise ValueError(f"{path}: unbalanced connection of {statement[1]} in {module}")
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                if depth == 0:
                    break
                close += 1
            pins[pin] = "".join(statement[index + 3:close])
            index = close + 1
            if index < len(statement) and statement[index] == ",":
                index += 1
        found.append((statement[0], statement[1], pins))
    return found, aliases


def used_registers(path):
    """Names of the used spare registers in the metal-only stage's table, or none for an earlier release."""
    if path == "none":
        return set()
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].strip():
        raise ValueError(f"{path} has no header line")
    names = set()
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3 or not SPARE_NAME.fullmatch(fields[0]):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if fields[0].endswith("_00"):
            names.add(fields[0])
    return names


def bits(connection):
    """The nets of a connection, one per bit of a concatenation."""
    return [net for net in re.split(r"[{},]", connection) if net]


class Nets:
    """Drivers and loads of every net of one module, for tracing a chain through buffers and tiles."""

    def __init__(self, found, aliases):
        self.aliases = aliases
        self.pins = {name: pins for _, name, pins in found}
        self.drivers = {}
        self.loads = {}
        for master, name, pins in found:
            for pin, connection in pins.items():
                for net in bits(connection) if master == TILE else [connection]:
                    net = self.resolve(net)
                    output = pin == "scan_out" if master == TILE else pin in OUTPUT_PINS
                    (self.drivers if output else self.loads).setdefault(net, []).append((master, name, pin))

    def resolve(self, net):
        for _ in range(len(self.aliases)):
            net = self.aliases.get(net, net)
        return net

    def from_enable(self, net, depth=0):
        """Whether a net is scan_en or a buffer of it."""
        if net == "scan_en":
            return True
        for master, name, _ in self.drivers.get(net, []):
            if master.startswith(("BUF", "HB")) and depth < DEPTH:
                return self.from_enable(self.resolve(self.pins[name].get("A", "")), depth + 1)
        return False

    def from_chain(self, net, depth=0):
        """Whether a net carries a chain: a scan flop's output, a tile's scan_out or a scan_in port, through buffers."""
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return True
        for master, name, pin in self.drivers.get(net, []):
            if master.startswith("SDF") or master == TILE:
                return True
            if master.startswith(("BUF", "HB", "INV")) and depth < DEPTH:
                return self.from_chain(self.resolve(self.pins[name].get("A", "")), depth + 1)
        return False

    def to_chain(self, net, depth=0):
        """Whether a net reaches a scan input, a tile's scan_in or a scan_out port, through buffers."""
        if re.fullmatch(r"scan_out\[\d+\]", net):
            return True
        for master, name, pin in self.loads.get(net, []):
            if (master.startswith("SDF") and pin == "SI") or (master == TILE and pin == "scan_in"):
                return True
            if master.startswith(("BUF", "HB", "INV")) and depth < DEPTH and \
                    self.to_chain(self.resolve(self.pins[name].get("Y", "")), depth + 1):
                return True
        return False


def tally(path, module, used):
    """Scan flops on chains, plain flops and unused spare registers of one module, with the faults of the spares."""
    found, aliases = cells(path, module)
    nets = Nets(found, aliases)
    tie_low = {nets.resolve(pins.get("L", "")) for master, _, pins in found if master.startswith("TIELO")}
    scan = plain = 0
    spares = []
    faults = []
    stitched = set()
    for master, name, pins in found:
        if master.startswith(("DFF", "ASYNC_DFF")):
            plain += 1
        if not master.startswith("SDF"):
            continue
        match = SPARE.search(name)
        if not match:
            scan += 1
            continue

        # count a used spare as a chain flop and check that it is stitched in
        if match.group(1) in used:
            scan += 1
            stitched.add(match.group(1))
            enable, data, output = (nets.resolve(pins.get(pin, "")) for pin in ("SE", "SI", "QN"))
            if not nets.from_enable(enable):
                faults.append(f"used spare {name} in {module} has SE on {enable or 'no net'}, not on scan_en")
            if not nets.from_chain(data):
                faults.append(f"used spare {name} in {module} has SI on {data or 'no net'}, not on a chain")
            if not nets.to_chain(output):
                faults.append(f"used spare {name} in {module} has QN on {output or 'no net'}, which reaches no scan input")
            continue

        spares.append(name)
        net = nets.resolve(pins.get("SE", ""))
        if not (constant_zero(net) or (net and net in tie_low)):
            faults.append(f"spare {name} in {module} has SE on {net or 'no net'}, not on a TIELO output or 1'b0")
    for name in sorted(used - stitched):
        faults.append(f"used spare {name} is not a scan flop in {module}")
    return scan, plain, spares, faults


def chain_length(bits_in, bits_out, start):
    """Cycles from scan_in to scan_out, and whether the chain inverts, from the bits after start."""
    window = bits_out[start:]
    if any(bit not in "01" for bit in window):
        return None, "unknown values at scan_out"
    inverted = window.translate(str.maketrans("01", "10"))
    for polarity, target in ((False, window), (True, inverted)):
        place = bits_in.find(target, 0, start + len(window))
        while place >= 0:
            delay = start - place
            if 1 <= delay <= start:
                return delay, "inverting" if polarity else "plain"
            place = bits_in.find(target, place + 1, start + len(window))
    return None, "the pattern never comes out"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/signoff/router/layout/final.v")
    parser.add_argument("--tile-netlist", default="build/signoff/port_tile/layout/final.v")
    parser.add_argument("--used-spares", default="flow/router/metal_eco_spares.tsv")
    parser.add_argument("--out", default="build/checks/scan")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # read the used spares, which only the top has
    try:
        used = used_registers(args.used_spares)
        top_scan, top_plain, top_spares, top_faults = tally(args.top_netlist, "router", used)
        tile_scan, tile_plain, tile_spares, tile_faults = tally(args.tile_netlist, "port_tile", set())
        models = netsim.cell_models(args.out)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"scan: top has {top_scan} scan and {top_plain} plain flops, each tile {tile_scan} and {tile_plain}")
    print(f"scan: {len(used)} used spare registers in the top from {args.used_spares}, counted as chain flops")
    print(f"scan: found {len(top_spares)} unused spare registers in the top and {len(tile_spares)} in each tile, "
          "left out of the expected chain length")

    # check each used spare's stitching and each unused one's tied scan enable
    spare_faults = top_faults + tile_faults
    for fault in spare_faults:
        print(f"FAIL: {fault}")
    expected = top_scan + TILES * tile_scan
    if expected == 0:
        print("FAIL: no scan flops")
        return 1

    # shift long enough that the longest chain within one level fills and then shows the window
    longest = max(top_scan, tile_scan)
    cycles = longest + WINDOW
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    code, output = netsim.simulate(args.out, "scan_shift_tb", [args.tile_netlist, args.top_netlist, bench], models,
                                   [f"+cycles={cycles}"])
    lines = re.findall(r"^SHIFT (\d+) ([01xzXZ]{36}) ([01xzXZ]{36})$", output, re.M)
    if code != 0 or "SHIFT done" not in output or len(lines) != cycles:
        print(output[-3000:])
        print(f"FAIL: the simulation ended with {code} after {len(lines)} of {cycles} cycles")
        return 1

    # find each chain's length
    failed = False
    total = 0
    for chain in range(CHAINS):
        column = 35 - chain
        bits_in = "".join(line[1][column] for line in lines).lower()
        bits_out = "".join(line[2][column] for line in lines).lower()
        delay, kind = chain_length(bits_in, bits_out, longest)
        if delay is None:
            print(f"FAIL: chain {chain}: {kind}")
            failed = True
            continue
        print(f"scan: chain {chain} shifts through {delay} flops ({kind})")
        total += delay
    if failed:
        return 1
    print(f"FIGURE scan_chain_flops {total}")
    if total != expected:
        print(f"FAIL: the chains hold {total} flops, the netlists {expected} scan flops")
        return 1
    if spare_faults:
        print(f"FAIL: {len(spare_faults)} faults of spare registers")
        return 1
    print(f"PASS: scan shift through {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
