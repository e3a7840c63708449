#!/usr/bin/env python3
"""Reset of every register, on the RTL or on both levels' netlists."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import netsim

# Registers that may read nonzero in the first cycle out of a minimum reset,
# each with the reason read from the RTL. Every other register must read 0.
# A star stands for an index or for a part of a name between dots.
NONZERO = [
    ("tile_rst_n", "reset register, high once rst_n is high"),
    ("top_rst_n", "reset register, high once rst_n is high"),
    ("u_tile*.link_up_q", "ready level of the link, follows tx_ready"),
    ("u_tile*.out_up_q", "ready level of the output side, follows tx_ready"),
    ("u_tile*.u_input.write_pointer_q[*]", "one-hot FIFO write pointer, reset to entry 0"),
    ("u_tile*.u_input.read_base_q[*]", "one-hot FIFO read pointer, reset to entry 0"),
    ("u_tile*.u_input.ready_low_one_q", "ready state, set while rx_ready is low"),
    ("u_tile*.u_input.ready_low_two_q", "ready state, set while rx_ready is low"),
    ("u_tile*.u_input.out_down_q", "credit pair of a down output, set while its rx_ready is low"),
    ("u_tile*.u_output.credits_q[*]", "credit counter, reset to DEPTH"),
    ("u_tile*.u_output.queue_write_q", "one-hot output queue write pointer, reset to entry 0"),
    ("u_tile*.u_output.queue_read_q", "one-hot output queue read pointer, reset to entry 0"),
    ("u_tile*.u_output.credit_link_q", "ready level of the output side, for the credits"),
    ("u_tile*.u_output.credit_two_link_q", "ready level of the output side for credit_two, high while rx_ready is low"),
    ("u_config_decoder.host_ready_q", "ready level of the host port, follows tx_ready[0]"),
]

# Registers that layout adds to the netlist, which the RTL does not have.
# They must be known, and may read 1.
LAYOUT_REGISTERS = [
    ("scan_end_*", "end of a tile chain, whose data input is the tile's scan_out"),
]

TOP = "router"
TILE = "port_tile"
SCOPE = ("reset_tb", "dut")
SPARE = re.compile(r"spare_g\d{2}_\d{2}")
GENERATE = re.compile(r"g_\w+\[\d+\]")

# RTL: targets of nonblocking assignments, and instances
ASSIGNED = re.compile(r"(?:^|[;:)]|\bbegin\b|\belse\b)\s*(\{[^{}]*\}|[A-Za-z_]\w*(?:\s*\[[^\]]*\])*)\s*<=", re.M)
CHILD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*\(", re.M | re.S)

# Netlists: flop cells and instances
FLOP = re.compile(r"(ASYNC_)?(DFF|SDF)\w*_ASAP7_75t_\w+")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "function", "task"}


def always_blocks(body):
    """The text of each always_ff block, from its event control to its matching end."""
    for start in re.finditer(r"\balways_ff\s*@\s*\([^)]*\)", body):
        rest = body[start.end():]
        if not re.match(r"\s*begin\b", rest):
            yield rest[:rest.index(";") + 1]
            continue
        depth = 0
        for word in re.finditer(r"\b(begin|end)\b", rest):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                yield rest[:word.end()]
                break
        else:
            raise ValueError("an always_ff block has no matching end")


def synthesized(text):
    """The text as synthesis reads it: branches under `ifdef SYNTHESIS kept and those under `ifndef SYNTHESIS
    dropped. Other conditionals are kept whole, as before."""
    kept = []
    stack = []
    for piece in re.split(r"(`(?:ifdef|ifndef|elsif)[ \t]+\w+|`(?:else|endif)\b)", text):
        word = re.fullmatch(r"`(ifdef|ifndef|elsif|else|endif)[ \t]*(\w*)", piece)
        if not word:
            if False not in stack:
                kept.append(piece)
        elif word.group(1) in ("ifdef", "ifndef"):
            stack.append(word.group(1) == "ifdef" if word.group(2) == "SYNTHESIS" else None)
        elif not stack:
            raise ValueError(f"`{word.group(1)} without `ifdef")
        elif word.group(1) == "endif":
            stack.pop()
        elif stack[-1] is not None:
            if word.group(1) == "elsif":
                raise ValueError("`elsif after `ifdef SYNTHESIS")
            stack[-1] = not stack[-1]
    if stack:
        raise ValueError("`ifdef without `endif")
    return "".join(kept)


def rtl_modules(sources):
    """For each module of the RTL, the variables that its always_ff blocks assign, and its instances."""
    texts = {}
    for path in sources:
        with open(path) as stream:
            text = synthesized(re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S))
        for module in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, re.S):
            texts[module.group(1)] = module.group(2)
    registers = {}
    children = {}
    for module, body in texts.items():
        registers[module] = set()
        for block in always_blocks(body):
            for target in ASSIGNED.findall(block):
                for name in target.strip("{}").split(","):
                    registers[module].add(re.sub(r"\[.*$", "", name.strip(), flags=re.S))
        children[module] = {name: master for master, name in CHILD.findall(body) if master in texts}
    return registers, children


def netlist_flops(paths):
    """Every flop of the router's netlists, as (tile instance or '', flop name), and the tile instances."""
    found = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for module in MODULE.finditer(text):
            found[module.group(1)] = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(module.group(2))
                                      if master not in KEYWORDS]
    for module in (TOP, TILE):
        if module not in found:
            raise ValueError(f"no module {module} in {' '.join(paths)}")
    tiles = [name for master, name in found[TOP] if master == TILE]
    if not tiles:
        raise ValueError(f"module {TOP} has no {TILE} instance")
    top = [("", name) for master, name in found[TOP] if FLOP.fullmatch(master)]
    tile = [name for master, name in found[TILE] if FLOP.fullmatch(master)]
    return top + [(instance, name) for instance in tiles for name in tile], tiles


def read_vcd(path, wanted):
    """Variables whose name wanted() accepts, by (scope, name), each with its range and its value at the first dump."""
    variables = {}
    codes = defaultdict(list)
    scope = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[1] != "parameter" and wanted(words[4]):
                width = int(words[2])
                bounds = None
                if len(words) > 6 and words[5].startswith("["):
                    found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if not found:
                        raise ValueError(f"{path}: unparsed range in: {line.strip()}")
                    bounds = (int(found.group(1)), int(found.group(2) or found.group(1)))
                key = (tuple(scope), words[4])
                variables[key] = {"width": width, "bounds": bounds, "value": None}
                codes[words[3]].append(key)
        else:
            raise ValueError(f"{path} has no $enddefinitions")

        # values of the first dump, up to the next time
        times = 0
        for line in stream:
            if line.startswith("#"):
                times += 1
                if times > 1:
                    break
                continue
            if line.startswith("$") or not line.strip() or line[0] in "rR":
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            for key in codes.get(code, ()):
                variables[key]["value"] = value.lower()
    return variables


def bit_of(variable, index=None):
    """One bit of a variable's dumped value, by its index in the declared range."""
    width, bounds, value = variable["width"], variable["bounds"], variable["value"]
    if value is None:
        return None
    offset = 0
    if index is not None:
        msb, lsb = bounds
        if not min(msb, lsb) <= index <= max(msb, lsb):
            return None
        offset = abs(index - lsb)
    value = value.rjust(width, value[0] if value[0] in "xz" else "0")
    return value[width - 1 - offset]


def rtl_values(variables, registers, children):
    """Every register bit of the dumped RTL, by its name under the router, with its value, and the registers that
    the dump lacks in a module that it has."""
    values = {}
    seen = defaultdict(set)
    for (scope, name), variable in variables.items():
        if scope[:len(SCOPE)] != SCOPE:
            continue

        # follow the instances down from the router, passing generate blocks
        module = TOP
        for part in scope[len(SCOPE):]:
            if part in children[module]:
                module = children[module][part]
            elif not GENERATE.fullmatch(part):
                module = None
                break
        if module is None:
            continue
        seen[module].add(None)
        if re.sub(r"\[.*$", "", name) not in registers[module]:
            continue
        seen[module].add(re.sub(r"\[.*$", "", name))

        # a one-bit vector goes by its name alone, as synthesis names it
        path = ".".join(scope[len(SCOPE):] + (name,))
        if variable["bounds"] in (None, (0, 0)):
            values[path] = bit_of(variable, None if variable["bounds"] is None else 0)
        else:
            msb, lsb = variable["bounds"]
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                values[f"{path}[{index}]"] = bit_of(variable, index)
    missing = sorted(f"{module}.{name}" for module in seen for name in registers[module] - seen[module])
    return values, missing


def flop_name(tile, name):
    """What a netlist flop is (register, spare or layout, or None), and its name under the router."""
    full = f"{tile}.{name}" if tile else name

    # synthesis appends the cell type to the register's name after a dollar
    # sign, and a used spare adds its own name after that
    if "$" in name:
        return "register", full.split("$", 1)[0]
    if SPARE.fullmatch(name):
        return "spare", full
    if any(pattern_regex(pattern).fullmatch(name) for pattern, _ in LAYOUT_REGISTERS):
        return "layout", full
    return None, full


def netlist_values(variables, found):
    """Register bits, spares, layout registers and unmapped flops of the dumped netlists, by name under the router."""
    values = {}
    spares = {}
    layout = {}
    unmapped = []
    for tile, name in found:
        scope = SCOPE + ((tile,) if tile else ()) + (name,)
        bit = None
        if (scope, "QN") in variables:
            bit = {"0": "1", "1": "0"}.get(bit_of(variables[(scope, "QN")]), "x")
        elif (scope, "Q") in variables:
            bit = bit_of(variables[(scope, "Q")])
        kind, register = flop_name(tile, name)
        if bit is None or kind is None:
            unmapped.append(register)
        elif kind == "spare":
            spares[register] = bit
        elif kind == "layout":
            layout[register] = bit
        elif register in values:
            unmapped.append(f"{register} (a second flop of that name)")
        else:
            values[register] = bit
    return values, spares, layout, unmapped


def split_name(name):
    """Components of a dotted name, keeping dots inside brackets."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(name):
        depth += {"[": 1, "]": -1}.get(char, 0)
        if char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


def vector(name):
    """A register bit's name without its last index."""
    return re.sub(r"\[\d+\]$", "", name)


def unit(name):
    """The unit that holds a register, with a star for the tile."""
    parts = split_name(re.sub(r"^u_tile\d+", "u_tile*", name))
    if parts[0] == "u_tile*":
        return f"u_tile*.{parts[1]}" if len(parts) > 2 and parts[1].startswith("u_") else f"u_tile* ({TILE})"
    return parts[0] if len(parts) > 1 and parts[0].startswith("u_") else f"{TOP} (own)"


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", r"[^.\]]*"))


def report(kind, names, limit=60):
    """Print registers by vector, with a star for the tile."""
    groups = defaultdict(lambda: [0, set()])
    for name in names:
        key = re.sub(r"^u_tile\d+", "u_tile*", vector(name))
        tile = re.match(r"u_tile(\d+)", name)
        groups[key][0] += 1
        groups[key][1].add(tile.group(1) if tile else "")
    for count, key in enumerate(sorted(groups)):
        if count == limit:
            print(f"reset: {kind}: {len(groups) - limit} more registers, in registers.tsv")
            break
        bits, tiles = groups[key]
        where = f" in tiles {','.join(sorted(tiles))}" if key.startswith("u_tile*") else ""
        print(f"reset: {kind} {key}: {bits} bits{where}")


def check_registers(level, values, expected, table, out):
    """Hold every register bit to the reset rules, print the tally by unit and return the failures."""
    names = sorted(values)
    allowed = [pattern_regex(pattern) for pattern, _ in NONZERO]
    unknown = []
    nonzero = []
    different = []
    tally = defaultdict(lambda: [0, 0, 0])
    for name in names:
        value = values[name]
        tally[unit(name)][0] += 1
        if value not in ("0", "1"):
            unknown.append(name)
            tally[unit(name)][1] += 1
        elif value == "1" and not any(pattern.fullmatch(vector(name)) for pattern in allowed):
            nonzero.append(name)
            tally[unit(name)][2] += 1
        if expected is not None and name in expected and value != expected[name]:
            different.append(name)

    with open(os.path.join(out, "registers.tsv"), "w") as stream:
        stream.write("register\tvalue\n")
        for name in names:
            stream.write(f"{name}\t{values[name]}\n")

    tile_bits = sum(1 for name in names if name.startswith("u_tile"))
    print(f"reset: {level}: {len(names)} register bits in {len({vector(name) for name in names})} registers checked, "
          f"{len(names) - tile_bits} in the top and {tile_bits} in the tiles")
    print(f"reset: {'unit':<32} {'bits':>7} {'unknown':>8} {'nonzero':>8}")
    for name in sorted(tally):
        bits, x, one = tally[name]
        print(f"reset: {name:<32} {bits:>7} {x:>8} {one:>8}")
    report("unknown", unknown)
    report("nonzero", nonzero)
    report(f"unlike {table}", different)
    print(f"FIGURE reset_register_bits {len(names)}")
    print(f"FIGURE reset_unknown_bits {len(unknown)}")
    print(f"FIGURE reset_nonzero_bits {len(nonzero)}")

    failures = []
    if not names:
        failures.append(f"no register to check in the {level}")
    if unknown:
        failures.append(f"{len(unknown)} register bits unknown after a minimum reset in the {level}, first {unknown[0]}")
    if nonzero:
        failures.append(f"{len(nonzero)} register bits read 1 where 0 is required after a minimum reset in the {level}, "
                        f"first {nonzero[0]}")
    if different:
        failures.append(f"{len(different)} register bits in the {level} unlike {table}, first {different[0]}")

    # a listed register that the design no longer has is a stale entry
    for pattern, reason in NONZERO:
        if names and not any(pattern_regex(pattern).fullmatch(vector(name)) for name in names):
            failures.append(f"no register matches {pattern} ({reason})")
    return failures


def read_expected(path):
    """Register values of an RTL run, by name."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "register\tvalue":
        raise ValueError(f"{path} has no header line")
    expected = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        expected[fields[0]] = fields[1]
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="?", const="rtl", metavar="FOLDER",
                        help="simulate the RTL in FOLDER (rtl/ if none is given) instead of the netlists")
    parser.add_argument("--top-netlist", default="build/signoff/router/layout/final.v")
    parser.add_argument("--tile-netlist", default="build/signoff/port_tile/layout/final.v")
    parser.add_argument("--start", default="x", metavar="x|random:SEED",
                        help="start from every register unknown, or from random register values")
    parser.add_argument("--expect", metavar="TABLE",
                        help="registers.tsv of an earlier run, whose known values this run must match")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--out", default="build/checks/reset")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in ("registers.tsv", "registers.vcd"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    start = re.fullmatch(r"x|random:(\d+)", args.start)
    if not start:
        print(f"FAIL: unparsed start {args.start}")
        return 1

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_tb.sv")
    if args.rtl:
        level = f"RTL in {args.rtl}"
        sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")), key=lambda path: not path.endswith("_pkg.sv"))
    else:
        level = f"netlists {args.tile_netlist} and {args.top_netlist}"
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

    # registers of the design. A netlist that cannot be read still gets its
    # control outputs checked.
    failures = []
    registers, children, found = {}, {}, []
    try:
        if args.rtl:
            registers, children = rtl_modules(sources)
            if TOP not in registers:
                raise ValueError(f"no module {TOP} in {args.rtl}")
            print(f"reset: {sum(len(names) for names in registers.values())} registers assigned "
                  f"in {len(registers)} modules of {args.rtl}")
        else:
            found, tiles = netlist_flops(sources)
            print(f"reset: {len(found)} flops in the top and {len(tiles)} tiles")
    except (OSError, ValueError) as error:
        failures.append(str(error))

    # simulate, dumping every signal in the first cycle out of reset
    dump = os.path.join(os.path.abspath(args.out), "registers.vcd")
    settings = []
    if start.group(1):
        level += f" from random values (seed {start.group(1)})"
        settings = [f"SIM_RANDOM_START={start.group(1)}"] + ([f"SIM_RANDOM_MODULE={TOP}"] if args.rtl else [])
    code, output = netsim.simulate(args.out, "reset_tb", sources + [bench], models,
                                   [f"+reset_cycles={args.reset_cycles}", f"+registers={dump}"], settings)
    for line in re.findall(r"^UNKNOWN .*$", output, re.M)[:10]:
        print(f"reset: {line}")
    summary = re.search(r"^RESET unknown_cycles (\d+) unknown_data_bits (\d+)$", output, re.M)
    if code != 0 or not summary or "RESET done" not in output or not os.path.isfile(dump):
        print(output[-3000:])
        print(f"FAIL: the simulation ended with {code} before its summary and register dump")
        return 1
    cycles, bits = int(summary.group(1)), int(summary.group(2))
    print(f"reset: {bits} bits of tx_data unknown after reset")
    print(f"FIGURE reset_unknown_cycles {cycles}")
    if cycles:
        failures.append(f"a control output is unknown in {cycles} cycles after a {args.reset_cycles}-cycle reset")

    # each register's value in that cycle
    print("reset: reading the register dump", flush=True)
    if args.rtl:
        values, missing = rtl_values(read_vcd(dump, lambda name: True), registers, children) if registers else ({}, [])
        missing += [name for name, bit in values.items() if bit is None]
        if missing:
            failures.append(f"{len(missing)} registers have no value in the dump, first {missing[0]}")
    else:
        values, spares, layout, unmapped = netlist_values(read_vcd(dump, lambda name: name in ("Q", "QN")), found)

        # Spare registers have D, SI and SE tied low and are on no chain, so
        # they are left out of the rules. Their value is shown.
        if spares:
            print(f"reset: {len(spares)} spare registers left out, reading " +
                  ", ".join(f"{value} in {sum(1 for bit in spares.values() if bit == value)}"
                            for value in sorted(set(spares.values()))))
        for pattern, reason in LAYOUT_REGISTERS:
            names = [name for name in layout if pattern_regex(pattern).fullmatch(split_name(name)[-1])]
            unknown = [name for name in names if layout[name] not in ("0", "1")]
            if names:
                print(f"reset: {len(names)} {pattern} registers ({reason}), "
                      f"{sum(1 for name in names if layout[name] == '1')} at 1 and {len(unknown)} unknown")
            if unknown:
                failures.append(f"{len(unknown)} layout registers unknown after a minimum reset, first {unknown[0]}")

    # Hold the netlists to the RTL's registers, and a random start to the
    # values that the start from unknowns left known
    expected = None
    if args.expect:
        try:
            expected = read_expected(args.expect)
        except (OSError, ValueError) as error:
            failures.append(str(error))
    elif not args.rtl:
        failures.append("no RTL register values to compare with (--expect)")
    if expected is not None:
        for name in [name for name in values if name not in expected and name.endswith("[0]")]:
            if name[:-3] in expected and name[:-3] not in values:
                values[name[:-3]] = values.pop(name)
        absent = sorted(name for name in expected if name not in values)
        for name in absent[:10]:
            print(f"reset: no register for {name} of {args.expect}")
        if absent:
            failures.append(f"{len(absent)} register bits of {args.expect} are not in this design, first {absent[0]}")
        if not args.rtl:
            unmapped += [f"{name} (not in {args.expect})" for name in values if name not in expected]
        if start.group(1):
            expected = {name: value for name, value in expected.items() if value in ("0", "1")}
    if not args.rtl:
        for name in unmapped[:10]:
            print(f"reset: no RTL register for flop {name}")
        if unmapped:
            failures.append(f"{len(unmapped)} flops have no RTL register, first {unmapped[0]}")

    failures += check_registers(level, values, expected, args.expect, args.out)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every register known and every data register 0 after a {args.reset_cycles}-cycle reset, "
          "and no control output unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
