#!/usr/bin/env python3
"""Route table study on a 50-router pod"""

import argparse
import collections
import random
import sys

ROUTERS = 50
DEGREE = 7
TABLE_ROWS = 64
CANDIDATES = 4
MAX_HOPS = 4
HOST_PORT = 0
MINIMAL_WEIGHT = 3
DETOUR_WEIGHT = 1
RANDOM_SEEDS = 4
DROPS_FOUND = 3


def hoffman_singleton():
    """Return the neighbour sets of the Hoffman-Singleton graph."""
    # pentagon h vertex j is 5h + j, pentagram i vertex k is 25 + 5i + k
    neighbours = [set() for _ in range(ROUTERS)]

    def join(a, b):
        neighbours[a].add(b)
        neighbours[b].add(a)

    for h in range(5):
        for j in range(5):
            join(5 * h + j, 5 * h + (j + 1) % 5)
    for i in range(5):
        for k in range(5):
            join(25 + 5 * i + k, 25 + 5 * i + (k + 2) % 5)
    for h in range(5):
        for j in range(5):
            for i in range(5):
                join(5 * h + j, 25 + 5 * i + (h * i + j) % 5)
    return neighbours


def distances(neighbours, source, blocked=None):
    """Breadth-first hop counts from source, optionally without one directed link."""
    hops = {source: 0}
    frontier = [source]
    while frontier:
        following = []
        for node in frontier:
            for other in neighbours[node]:
                if (node, other) == blocked or other in hops:
                    continue
                hops[other] = hops[node] + 1
                following.append(other)
        frontier = following
    return hops


def girth(neighbours):
    shortest = None
    for root in range(ROUTERS):
        depth = {root: 0}
        parent = {root: None}
        queue = collections.deque([root])
        while queue:
            node = queue.popleft()
            for other in neighbours[node]:
                if other not in depth:
                    depth[other] = depth[node] + 1
                    parent[other] = node
                    queue.append(other)
                elif parent[node] != other:
                    cycle = depth[node] + depth[other] + 1
                    if shortest is None or cycle < shortest:
                        shortest = cycle
    return shortest


def check_graph(neighbours):
    degrees = {len(n) for n in neighbours}
    diameter = max(max(distances(neighbours, r).values()) for r in range(ROUTERS))
    cycle = girth(neighbours)
    reach = all(len(distances(neighbours, r)) == ROUTERS for r in range(ROUTERS))
    print(f"graph: {ROUTERS} routers, degree {sorted(degrees)}, diameter {diameter}, girth {cycle}")
    if degrees != {DEGREE} or diameter != 2 or cycle != 5 or not reach:
        print("FAIL: not the Hoffman-Singleton graph")
        sys.exit(1)


def encode(candidates):
    entry = 0
    for rank, (port, distance, weight) in enumerate(candidates):
        if not (0 <= port < 8 and 0 <= distance < 4 and 0 <= weight < 4):
            raise ValueError(f"candidate out of range: {port}, {distance}, {weight}")
        entry |= (port | distance << 3 | weight << 5) << (7 * rank)
    return entry


def decode(entry):
    fields = []
    for rank in range(CANDIDATES):
        value = entry >> (7 * rank) & 0x7F
        fields.append((value & 7, value >> 3 & 3, value >> 5 & 3))
    return fields


def weight_rules(kind):
    """Weights the fabric manager might write."""
    if kind == "mixed":
        # detours only on even routers, which breaks the rule that rank 1 is enabled
        return [("minimal 3, detour 1 on even routers only",
                 lambda router, dest, rank, minimal: MINIMAL_WEIGHT if minimal else DETOUR_WEIGHT * (router % 2 == 0))]
    rules = [("minimal 3, detour 1", lambda router, dest, rank, minimal: MINIMAL_WEIGHT if minimal else DETOUR_WEIGHT),
             ("minimal 3, rank 1 detour 1, ranks 2 and 3 off",
              lambda router, dest, rank, minimal: MINIMAL_WEIGHT if minimal else DETOUR_WEIGHT * (rank == 1)),
             ("all 1", lambda router, dest, rank, minimal: 1)]
    for seed in range(1, RANDOM_SEEDS + 1):
        draw = random.Random(seed)
        table = {}

        def rule(router, dest, rank, minimal, draw=draw, table=table):
            key = (router, dest, rank)
            if key not in table:
                table[key] = draw.randint(1, 3)
            return table[key]

        rules.append((f"random 1 to 3, seed {seed}", rule))
    return rules


def build_tables(neighbours, definition, weight):
    """Rank the minimal hop first and the shortest detours after it."""
    ports = [[None] + sorted(neighbours[r]) for r in range(ROUTERS)]
    plain = [distances(neighbours, r) for r in range(ROUTERS)]
    tables = []
    for router in range(ROUTERS):
        table = [0] * TABLE_ROWS
        for dest in range(ROUTERS):
            if dest == router:
                table[dest] = encode([(HOST_PORT, 0, weight(router, dest, 0, True))])
                continue
            options = []
            for port in range(1, DEGREE + 1):
                neighbour = ports[router][port]
                if definition == "plain":
                    remain = plain[neighbour][dest]
                else:
                    remain = distances(neighbours, neighbour, (neighbour, router)).get(dest)
                if remain is None or remain > 3:
                    continue
                # spread ties over the ports so detours don't all share one link
                options.append((remain, (port + dest) % DEGREE, port))
            options.sort()
            best = plain[router][dest] - 1
            chosen = []
            for rank, (remain, _, port) in enumerate(options[:CANDIDATES]):
                minimal = plain[ports[router][port]][dest] == best
                chosen.append((port, remain, weight(router, dest, rank, minimal)))
            table[dest] = encode(chosen)
        tables.append(table)
    return ports, tables


def legal_candidates(entry, arrival, hops):
    """Return the legal ports with their running weight sums, and the total."""
    legal = []
    running = 0
    for port, distance, weight in decode(entry):
        if weight == 0 or port == arrival:
            continue
        if port != HOST_PORT and hops + 1 + distance > MAX_HOPS:
            continue
        running += weight
        legal.append((port, running))
    return legal, running


def pick(legal, total, x):
    if total == 0:
        return None
    threshold = (x * total) >> 8
    for port, running in legal:
        if running > threshold:
            return port
    raise AssertionError("weighted pick fell through")


def walk(ports, tables, source, dest, x, picks):
    """Follow one flow hop by hop, and return the outcome and the routers visited."""
    router = source
    arrival = HOST_PORT
    hops = 0
    path = [source]
    while True:
        if hops > MAX_HOPS:
            return "drop", path
        key = (router, dest, arrival, hops)
        if key not in picks:
            picks[key] = legal_candidates(tables[router][dest], arrival, hops)
        port = pick(*picks[key], x)
        if port is None:
            return "drop", path
        if port == HOST_PORT:
            return ("delivered" if router == dest else "misrouted"), path
        following = ports[router][port]
        arrival = ports[following].index(router)
        hops += 1
        router = following
        if router in path:
            path.append(router)
            return "loop", path
        path.append(router)


def study(neighbours, definition, rule, weight, report):
    ports, tables = build_tables(neighbours, definition, weight)
    outcome = collections.Counter()
    hop_count = collections.Counter()
    dropped_flows = collections.Counter()
    picks = {}
    example = None
    for source in range(ROUTERS):
        for dest in range(ROUTERS):
            if source == dest:
                continue
            for x in range(256):
                result, path = walk(ports, tables, source, dest, x, picks)
                outcome[result] += 1
                if result == "delivered":
                    hop_count[len(path) - 1] += 1
                else:
                    dropped_flows[(source, dest)] += 1
                    if example is None:
                        example = (source, dest, x, path)
    walks = sum(outcome.values())
    mean_hops = sum(h * n for h, n in hop_count.items()) / max(1, outcome["delivered"])
    report.append(f"distance = {definition}, weights {rule}")
    report.append(f"  walks                 {walks}")
    for name in ("delivered", "drop", "loop", "misrouted"):
        report.append(f"  {name:<21} {outcome[name]}")
    report.append(f"  source-destination pairs with a failing hash value  {len(dropped_flows)}")
    for hops in range(1, MAX_HOPS + 1):
        share = 100.0 * hop_count[hops] / max(1, outcome["delivered"])
        report.append(f"  delivered in {hops} hops    {hop_count[hops]:7d}  {share:5.1f}%")
    report.append(f"  mean hops             {mean_hops:.3f}")
    if example:
        source, dest, x, path = example
        report.append(f"  first failure: source {source}, destination {dest}, x {x}, routers {path}")
        for hop, router in enumerate(path):
            names = [f"{ports[router][p]}" if p else "host" for p, _, _ in decode(tables[router][dest])]
            report.append(f"    router {router}, hops {hop}, entry {dest}: {decode(tables[router][dest])}"
                          f" (port, distance, weight), to {names}")
    report.append("")
    return outcome, ports, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--distance", choices=("spec", "plain"), default="spec",
                        help="spec: hops left on a path that does not return over the link just taken; "
                             "plain: shortest distance from the neighbour")
    parser.add_argument("--weights", choices=("ranked", "mixed"), default="ranked",
                        help="ranked: weight rules that enable the two first ranks everywhere; "
                             "mixed: detours enabled on some routers only")
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--tables", help="write every router's table as hex")
    args = parser.parse_args()

    neighbours = hoffman_singleton()
    check_graph(neighbours)

    report = []
    failures = collections.Counter()
    first_tables = None
    for rule, weight in weight_rules(args.weights):
        print(f"walking every source, destination and hash value: distance = {args.distance}, weights {rule}",
              flush=True)
        lines = []
        outcome, ports, tables = study(neighbours, args.distance, rule, weight, lines)
        print("\n".join(lines), flush=True)
        report.extend(lines)
        failures += outcome - collections.Counter({"delivered": outcome["delivered"]})
        if first_tables is None:
            first_tables = tables
    text = "\n".join(report) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"Generated by model/fabric/route_study.py --distance {args.distance}"
                         f" --weights {args.weights}, do not edit.\n\n")
            handle.write(text)
    if args.tables:
        with open(args.tables, "w") as handle:
            handle.write(f"# Generated by model/fabric/route_study.py, distance = {args.distance}\n")
            handle.write("# router dest entry (port order: neighbours in ascending router number)\n")
            for router in range(ROUTERS):
                for dest in range(TABLE_ROWS):
                    handle.write(f"{router} {dest} {first_tables[router][dest]:07x}\n")

    if failures:
        print(f"FAIL: {failures['drop']} drops, {failures['loop']} loops, {failures['misrouted']} misrouted")
        sys.exit(DROPS_FOUND)
    print("PASS: every flow delivered under every weight rule")


if __name__ == "__main__":
    main()
