#!/usr/bin/env python3
"""SLVT share of the cells at each level."""

import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "reg"}


def modules(text):
    """Instances of each module, as a list of master names."""
    found = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        body = re.sub(r"//.*", "", match.group(2))
        found[match.group(1)] = [master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS]
    return found


def count(found, top, totals, others):
    for master in found.get(top, []):
        if master in others:
            continue
        if master in found:
            count(found, master, totals, others)
        elif CELL.search(master) and not PHYSICAL.match(master):
            totals["cells"] += 1
            totals["slvt"] += master.endswith("_SL")


def main(pairs):
    if not pairs:
        sys.exit("usage: slvt_share.py LEVEL=NETLIST ...")
    failed = False
    levels = {pair.partition("=")[0] for pair in pairs}
    for pair in pairs:
        level, _, path = pair.partition("=")
        print(f"slvt: reading {path} for {level}", flush=True)
        try:
            with open(path) as stream:
                found = modules(stream.read())
        except OSError as error:
            print(f"FAIL: {error}")
            return 1
        if level not in found:
            print(f"FAIL: {path} has no module {level}")
            return 1
        totals = {"cells": 0, "slvt": 0}
        count(found, level, totals, levels - {level})
        if totals["cells"] == 0:
            print(f"FAIL: no kit cells under {level}")
            return 1
        share = 100.0 * totals["slvt"] / totals["cells"]
        print(f"slvt: {level} has {totals['slvt']} SLVT cells of {totals['cells']}")
        print(f"FIGURE slvt_share_{level}_pct {share:.2f}")
        if share > LIMIT_PCT:
            print(f"FAIL: {level} SLVT share {share:.2f}% is over {LIMIT_PCT:g}%")
            failed = True
    if failed:
        return 1
    print("PASS: SLVT share")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
