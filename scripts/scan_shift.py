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


def flops(path, module):
    """Scan and plain flip-flops of one module of a netlist."""
    with open(path) as stream:
        text = stream.read()
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError(f"{path} has no module {module}")
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", body.group(1), re.M)
    return sum(m.startswith("SDF") for m in masters), sum(m.startswith(("DFF", "ASYNC_DFF")) for m in masters)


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
        top_scan, top_plain = flops(args.top_netlist, "router")
        tile_scan, tile_plain = flops(args.tile_netlist, "port_tile")
        models = netsim.cell_models(args.out)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"scan: top has {top_scan} scan and {top_plain} plain flops, each tile {tile_scan} and {tile_plain}")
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
    print(f"PASS: scan shift through {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
