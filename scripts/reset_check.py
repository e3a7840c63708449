#!/usr/bin/env python3
"""Four-state reset of the RTL or of both levels' netlists."""

import argparse
import glob
import os
import re
import sys

import netsim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="?", const="rtl", metavar="FOLDER",
                        help="simulate the RTL in FOLDER (rtl/ if none is given) instead of the netlists")
    parser.add_argument("--top-netlist", default="build/signoff/router/layout/final.v")
    parser.add_argument("--tile-netlist", default="build/signoff/port_tile/layout/final.v")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--out", default="build/checks/reset")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_tb.sv")
    if args.rtl:
        sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")), key=lambda path: not path.endswith("_pkg.sv"))
    else:
        sources = [args.tile_netlist, args.top_netlist]
    try:
        models = netsim.cell_models(args.out)
    except (OSError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing or not sources:
        print(f"FAIL: missing {' '.join(missing) or os.path.join(args.rtl, '*.sv')}")
        return 1

    code, output = netsim.simulate(args.out, "reset_tb", sources + [bench], models, [f"+reset_cycles={args.reset_cycles}"])
    for line in re.findall(r"^UNKNOWN .*$", output, re.M)[:10]:
        print(f"reset: {line}")
    found = re.search(r"^RESET unknown_cycles (\d+) unknown_data_bits (\d+)$", output, re.M)
    if code != 0 or not found or "RESET done" not in output:
        print(output[-3000:])
        print(f"FAIL: the simulation ended with {code} before its summary")
        return 1
    cycles, bits = int(found.group(1)), int(found.group(2))
    print(f"reset: {bits} bits of tx_data unknown after reset")
    print(f"FIGURE reset_unknown_cycles {cycles}")
    if cycles:
        print(f"FAIL: a control output is unknown in {cycles} cycles after a {args.reset_cycles}-cycle reset")
        return 1
    print("PASS: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
