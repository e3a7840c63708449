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


SPARE = re.compile(r"(?:^|/)spare_g\d{2}_\d{2}$")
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


def tally(path, module):
    """Scan flops on chains, plain flops and spare registers of one module, with the faults of the spares."""
    found, aliases = cells(path, module)
    tie_low = {pins.get("L") for master, _, pins in found if master.startswith("TIELO")}
    scan = plain = 0
    spares = []
    faults = []
    for master, name, pins in found:
        if master.startswith(("DFF", "ASYNC_DFF")):
            plain += 1
        if not master.startswith("SDF"):
            continue
        if not SPARE.search(name):
            scan += 1
            continue
        spares.append(name)
        net = pins.get("SE", "")
        for _ in range(len(aliases)):
            net = aliases.get(net, net)
        if not (constant_zero(net) or (net and net in tie_low)):
            faults.append(f"spare {name} in {module} has SE on {net or 'no net'}, not on a TIELO output or 1'b0")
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
    parser.add_argument("--out", default="build/checks/scan")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        top_scan, top_plain, top_spares, top_faults = tally(args.top_netlist, "router")
        tile_scan, tile_plain, tile_spares, tile_faults = tally(args.tile_netlist, "port_tile")
        models = netsim.cell_models(args.out)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"scan: top has {top_scan} scan and {top_plain} plain flops, each tile {tile_scan} and {tile_plain}")
    print(f"scan: found {len(top_spares)} spare registers in the top and {len(tile_spares)} in each tile, "
          "left out of the expected chain length")

    # check that every spare's scan enable is tied low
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
        print(f"FAIL: {len(spare_faults)} spare registers have their scan enable not tied low")
        return 1
    print(f"PASS: scan shift through {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
