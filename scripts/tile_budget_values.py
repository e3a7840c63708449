#!/usr/bin/env python3
"""Tile budgets from the windows of two layouts"""

import argparse
import csv
import math
import re
import sys

# Least guards in ps, from the plan's floors. Both lie over the spread of
# late arrival at SS (4.8 ps) and early arrival at FF (2.3 ps) among the 200
# registers nearest the mean.
LEAST_SETUP_GUARD = 10.0
LEAST_HOLD_GUARD = 5.0


def read_table(path):
    """Read one tile_budgets.tsv, keyed by pin and mode"""
    rows = {}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                rows[(row["pin"], row["mode"])] = row
    except (OSError, KeyError) as error:
        sys.exit(f"FAIL: {path}: {error}")
    if not rows:
        sys.exit(f"FAIL: no pins in {path}")
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def worst_figures(table):
    """Each port's binding figures over its bits, instances and modes"""
    ports = {}
    for (pin, mode), row in table.items():
        late = number(row["late_or_setup_required_ps"])
        early = number(row["early_or_hold_required_ps"])
        if late is None or early is None:
            continue
        name = bus(pin)
        inputs = row["direction"] == "input"
        # an output's setup side counts within its own period
        if not inputs:
            late -= float(row["period_ps"])
        entry = ports.setdefault(name, {"direction": row["direction"], "group": row["group"],
                                        "max": float(row["budget_max_ps"]), "min": float(row["budget_min_ps"]),
                                        "late": late, "early": early})
        if inputs:
            entry["late"] = max(entry["late"], late)
            entry["early"] = min(entry["early"], early)
        else:
            entry["late"] = min(entry["late"], late)
            entry["early"] = max(entry["early"], early)
    return ports


def main():
    parser = argparse.ArgumentParser(description="Propose tile budgets from the windows of two layouts that differ only in the tile")
    parser.add_argument("first", help="tile_budgets.tsv of the first layout")
    parser.add_argument("second", help="tile_budgets.tsv of the second layout")
    parser.add_argument("--period", type=float, default=1000.0, help="functional period, ps")
    parser.add_argument("--setup-uncertainty", type=float, default=30.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    args = parser.parse_args()

    first = worst_figures(read_table(args.first))
    second = worst_figures(read_table(args.second))
    if set(first) != set(second):
        sys.exit(f"FAIL: the two tables hold different ports: {sorted(set(first) ^ set(second))}")

    # Each port's guard is the movement of its binding figure between the
    # layouts, at least the least guard. A -max is only ever tightened, an
    # input's -min follows its earliest arrival, and an output keeps a hold
    # side of 0 ps unless its window needs less.
    print(f"{'port':16s} {'group':13s} {'late A':>8s} {'late B':>8s} {'guard':>6s} {'early A':>8s} {'early B':>8s} {'guard':>6s}"
          f" {'-max':>11s} {'-min':>9s}")
    for name in sorted(first, key=lambda n: (first[n]["group"], n)):
        a, b = first[name], second[name]
        setup_guard = max(LEAST_SETUP_GUARD, abs(a["late"] - b["late"]))
        hold_guard = max(LEAST_HOLD_GUARD, abs(a["early"] - b["early"]))
        if a["direction"] == "input":
            need_max = max(a["late"], b["late"]) + setup_guard
            need_min = min(a["early"], b["early"]) - hold_guard
            new_max = max(a["max"], math.ceil(need_max))
            new_min = math.floor(need_min)
        else:
            required = min(a["late"], b["late"]) + args.period
            need_max = args.period - args.setup_uncertainty - required + setup_guard
            need_min = args.hold_uncertainty - max(a["early"], b["early"]) - hold_guard
            new_max = max(a["max"], math.ceil(need_max))
            new_min = min(0, math.floor(need_min))
        late_a = a["late"] + (0 if a["direction"] == "input" else args.period)
        late_b = b["late"] + (0 if b["direction"] == "input" else args.period)
        print(f"{name:16s} {a['group']:13s} {late_a:8.1f} {late_b:8.1f} {setup_guard:6.1f} {a['early']:8.1f} {b['early']:8.1f}"
              f" {hold_guard:6.1f} {a['max']:4.0f} > {new_max:4.0f} {a['min']:3.0f} > {new_min:4.0f}")


if __name__ == "__main__":
    main()
