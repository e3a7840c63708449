#!/usr/bin/env python3
"""Port traces of one bench run on two RTLs."""

import argparse
import os
import sys

FIELDS = ("cycle port rx_ready rx_credit rx_valid rx_head rx_tail rx_vc rx_data "
          "tx_ready tx_credit tx_valid tx_head tx_tail tx_vc tx_data").split()


def read_status(stem):
    """Exit status and seconds of a run, as make wrote them."""
    path = stem + ".status"
    if not os.path.isfile(path):
        return None, None
    words = open(path).read().split()
    if len(words) != 2:
        return None, None
    return int(words[0]), float(words[1])


def read_log(stem, side, problems):
    """FIGURE lines of a run's log, with its verdict checked."""
    path = stem + ".log"
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problems.append(f"{side}: no log {path}")
        return []
    lines = open(path, errors="replace").read().splitlines()
    status, _ = read_status(stem)
    if status is None:
        problems.append(f"{side}: no exit status beside {path}")
    elif status != 0:
        problems.append(f"{side}: the simulator exited with {status} ({path})")
    verdicts = [line for line in lines if not line.startswith("- ")]
    last = verdicts[-1] if verdicts else ""
    if last != "BENCH PASS" or "BENCH FAIL" in lines:
        errors = [line for line in lines if line.startswith("ERROR")][:3]
        problems.append(f"{side}: the run did not end in BENCH PASS ({path})")
        problems.extend(f"{side}:   {line}" for line in errors)
    return [line for line in lines if line.startswith("FIGURE")]


def open_trace(path, side, problems):
    if not os.path.isfile(path):
        problems.append(f"{side}: no trace {path}")
        return None
    trace = open(path)
    header = trace.readline().split()
    if header != FIELDS:
        problems.append(f"{side}: {path} does not start with the trace's header")
        return None
    return trace


def split(line, path, number):
    words = line.split()
    if len(words) != len(FIELDS):
        sys.exit(f"FAIL: {path} line {number} has {len(words)} fields, not {len(FIELDS)}: {line.strip()}")
    return words


def compare_traces(reference_path, revised_path, problems):
    """Walk both traces line by line, report the first difference and count them all."""
    reference = open_trace(reference_path, "reference", problems)
    revised = open_trace(revised_path, "revised", problems)
    if reference is None or revised is None:
        return
    lines = 0
    ended = None
    shorter = None
    differing = 0
    first = None
    last_cycle = None
    number = 1
    while True:
        reference_line = reference.readline()
        revised_line = revised.readline()
        number += 1
        if not reference_line and not revised_line:
            break
        if not reference_line or not revised_line:
            longer, shorter = ("revised", "reference") if not reference_line else ("reference", "revised")
            ended = f"trace: the {shorter} trace ends after cycle {last_cycle}, the {longer} one goes on"
            break
        lines += 1
        if reference_line == revised_line:
            last_cycle = reference_line.split(maxsplit=1)[0]
            continue
        reference_words = split(reference_line, reference_path, number)
        revised_words = split(revised_line, revised_path, number)
        last_cycle = reference_words[0]
        differing += 1
        if first is None:
            first = (reference_words, revised_words)
    if lines == 0:
        problems.append(f"trace: the {shorter} trace holds no cycle" if ended else "trace: neither trace holds a cycle")
        return
    if first is None:
        if ended:
            problems.append(ended)
        else:
            print(f"trace: {lines} lines ({lines // 8} cycles of 8 ports) equal")
        return
    reference_words, revised_words = first
    if reference_words[:2] != revised_words[:2]:
        problems.append(f"trace: cycle {revised_words[0]} port {revised_words[1]} stands where the reference has "
                        f"cycle {reference_words[0]} port {reference_words[1]}")
        return
    cycle, port = reference_words[0], reference_words[1]
    details = ", ".join(f"{name} {new} (reference {old})" for name, old, new
                        in zip(FIELDS, reference_words, revised_words) if old != new)
    problems.append(f"trace: first difference in cycle {cycle} port {port}: {details}")
    problems.append(f"trace: {differing} of {lines} port lines differ")
    if ended:
        problems.append(ended)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="", help="the run's entry, for the messages")
    parser.add_argument("reference", help="STEM of the reference run: STEM.log, STEM.trace and STEM.status")
    parser.add_argument("revised", help="STEM of the run on the revised RTL")
    args = parser.parse_args()

    problems = []
    print(f"run {args.run}: comparing {args.revised} with {args.reference}")
    reference_figures = read_log(args.reference, "reference", problems)
    revised_figures = read_log(args.revised, "revised", problems)

    # figures
    if not reference_figures:
        problems.append("reference: no FIGURE line")
    elif reference_figures != revised_figures:
        for index in range(max(len(reference_figures), len(revised_figures))):
            old = reference_figures[index] if index < len(reference_figures) else "(none)"
            new = revised_figures[index] if index < len(revised_figures) else "(none)"
            if old != new:
                problems.append(f"figures: {new} (reference {old})")
    else:
        print(f"figures: equal, {len(reference_figures)} FIGURE lines")

    compare_traces(args.reference + ".trace", args.revised + ".trace", problems)

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"run {args.run}: FAIL")
        return 1
    print(f"run {args.run}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
