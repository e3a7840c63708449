"""Power breakdown of both levels at the workload."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import threading

KIT_MODELS = "platforms/asap7/verilog/stdcell"
FLAVOURS = ("R", "L", "SL")

BENCH_FILES = ["model/router_model.sv", "tb/router_pipeline.sv", "tb/workload_pkg.sv", "tb/random_stream.sv",
               "tb/bench_log.sv", "tb/expected_packet.sv", "tb/scoreboard.sv", "tb/link_source.sv",
               "tb/link_receiver.sv", "tb/traffic_generator.sv", "tb/router_tb.sv"]

# Registers and clock gates, written here because the kit's models of them
# use UDP tables and specify-block delayed inputs, which the simulator drops
SEQUENTIAL_MODELS = """
/* verilator tracing_on */
module SDFHx{size}_ASAP7_75t_{flavour} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  /* verilator tracing_off */
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

"""

GATE_MODEL = """
/* verilator tracing_on */
module ICGx{size}_ASAP7_75t_{flavour} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  /* verilator tracing_off */
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

"""


def fail(message):
    print(f"power: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd=None):
    """Run a command with its output in LOG, and stop on a non-zero exit."""
    print(f"power: {' '.join(command[:3])} ... > {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status:
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} exited {status}, see {log}")


def cell_models(out, cells):
    """Write the kit's combinational models in each threshold flavour, and models of the sequential cells."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    sources = [path for path in sources if "_SEQ_" not in path]
    if len(sources) < 4:
        fail(f"no cell models under {folder}")
    text = ""
    for source in sources:
        with open(source) as stream:
            body = stream.read()
        body = re.sub(r"`ifdef _udp_def_\w+_.*?`endif", "", body, flags=re.S)
        body = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", body, flags=re.S)
        body = re.sub(r"^(module\s.*?;\n(?:\s*(?:input|output)\b.*\n)+)",
                      r"/* verilator tracing_on */\n\1  /* verilator tracing_off */\n", body, flags=re.M)
        for flavour in FLAVOURS:
            text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    for cell in sorted(cells - defined):
        match = re.fullmatch(r"(SDFHx|ICGx)(\d+)_ASAP7_75t_(R|L|SL)", cell)
        if not match:
            fail(f"no simulation model for cell {cell}")
        model = SEQUENTIAL_MODELS if match.group(1) == "SDFHx" else GATE_MODEL
        text += model.format(size=match.group(2), flavour=match.group(3))
    path = os.path.join(out, "cells.v")
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n" + text)
    return path


def netlist_cells(path):
    with open(path) as stream:
        return set(re.findall(r"^\s+(\w+_ASAP7_75t_(?:R|L|SL))\s", stream.read(), flags=re.M))


def simulate(args):
    """Run the workload on both final netlists and dump the router's activity as SAIF."""
    out = os.path.abspath(os.path.join(args.out, "sim"))
    os.makedirs(out, exist_ok=True)
    cells = netlist_cells(args.tile_netlist) | netlist_cells(args.router_netlist)
    models = cell_models(out, cells)
    print(f"power: {len(cells)} cell types in the two netlists", flush=True)

    # Keep the reference model and the package out of the dump. The bench
    # stays in, because the simulator stops tracing every instance below a
    # module that is kept out. The cells' pins are dumped, since the timer
    # takes a SAIF file's activity for the pins of instances alone.
    config = os.path.join(out, "trace.vlt")
    with open(config, "w") as stream:
        stream.write("`verilator_config\n")
        for pattern in ("*/model/*", "*/router_pkg.sv"):
            stream.write(f'tracing_off -file "{pattern}"\n')

    root = os.getcwd()
    sources = [os.path.join(args.rtl, "router_pkg.sv"), models, os.path.abspath(args.tile_netlist),
               os.path.abspath(args.router_netlist)]
    sources += [os.path.join(root, path) for path in BENCH_FILES]
    sources.append(os.path.join(root, "scripts/power_dump.sv"))
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing simulation source {path}")
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
               "--x-assign", "unique", "-O1", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "--Mdir", objects, "--top-module", "router_tb", "-o", "bench", f"-I{root}/tb", config] + sources
    run(command, os.path.join(out, "build.log"))

    saif = os.path.join(out, "workload.saif")
    log = os.path.join(out, "workload.log")
    run([os.path.join(objects, "bench"), "+verilator+seed+1", "+verilator+rand+reset+0", "+test=workload",
         "+period_ns=1", f"+saif={saif}"], log, cwd=root)
    with open(log) as stream:
        lines = stream.read().splitlines()
    if "BENCH PASS" not in lines:
        fail(f"the workload run did not pass on the netlists, see {log}")
    for line in lines:
        if line.startswith("FIGURE"):
            print(f"power: {line}", flush=True)
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        fail(f"the workload run wrote no activity to {saif}")
    return saif


def bench_scope(path, top="router_tb"):
    """Keep the bench's own instance of a SAIF file, since the timer reads one top instance and the simulator also dumps packages."""
    kept = path.replace(".saif", f"_{top}.saif")
    found = 0
    with open(path) as stream, open(kept, "w") as output:
        keep = True
        for line in stream:
            if line.startswith(" (INSTANCE "):
                keep = line.split()[1] == top
                found += keep
            if keep:
                output.write(line)
            if line.rstrip() == " )":
                keep = True
    if found != 1:
        fail(f"{path} holds {found} instances named {top}, not one")
    return kept


def kit_directions():
    """Output pins of every kit cell, from its simulation models."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    outputs = {}
    for source in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))):
        with open(source) as stream:
            text = stream.read()
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, flags=re.M | re.S):
            pins = set()
            for names in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, flags=re.M):
                pins |= {word.strip() for word in names.split(",")}
            outputs[name] = pins
    if not outputs:
        fail(f"no cell models under {folder}")
    return outputs


class Netlist:
    """A flat gate-level netlist as the layout writes it, with its drivers and loads."""

    def __init__(self, path, outputs, macros=None):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", flags=re.S)
        for cell, name, body in statement.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            kind = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
            if macros and cell in macros:
                directions = macros[cell]
            elif kind in outputs:
                directions = None
            else:
                fail(f"{path}: cell {cell} of {name} has no model")
            pins = {}
            for pin, nets in connection.findall(body.strip()):
                nets = nets.strip()
                if nets.startswith("{"):
                    bits = [net.strip() for net in nets[1:-1].split(",")]
                    for position, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = self.net_name(net)
                elif nets:
                    pins[pin] = self.net_name(nets)
            self.cells[name] = (cell, kind, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions is None:
                    output = pin in outputs[kind]
                else:
                    output = directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(text):
        text = text.strip()
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", text):
            return None
        return text.lstrip("\\").strip()


def port_directions(path):
    """Directions of a module's ports by name, from its netlist."""
    with open(path) as stream:
        text = stream.read()
    header = text[:text.find(");") + 2]
    module = re.match(r"\s*module\s+(\w+)", header).group(1)
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            directions[name.strip()] = direction
    return module, directions


# Units of each level, by the RTL name of a register or a named cell, and by
# the port or tile pin that logic ends at
TILE_UNITS = [
    (r"u_input\.g_vc\[(\d)\]\.", "VC FIFO {0}"),
    (r"u_input\.", "input control"),
    (r"u_route\.", "route unit and table"),
    (r"u_output\.", "output queue and column"),
    (r"spine_out\[", "spine register"),
]
TILE_PORTS = [
    (r"spine_out", "spine register"),
    (r"(tx_|credit_one|credit_two|event_tx|event_excess)", "output queue and column"),
    (r"(cfg_rdata|event_drop)", "route unit and table"),
    (r"(rx_credit|rx_ready|va_|sa_|cfg_cmd|event_rx|event_error)", "input control"),
]
ROUTER_UNITS = [
    (r"(input|output)\d+$", "port buffers"),
    (r"u_(vc|switch)_allocator\.", "allocators"),
    (r"u_(config_decoder|port_counters)\.", "configuration decoder and counters"),
    (r"u_tile\d$", "tiles"),
]
ROUTER_PORTS = [
    (r"(rx_|tx_)", "port buffers"),
    (r"u_tile\d+/(spine_in|credit_one_in|credit_two_in)", "spine"),
    (r"u_tile\d+/(va_gnt|sa_gnt|xb_)", "allocators"),
    (r"u_tile\d+/cfg_", "configuration decoder and counters"),
    (r"u_tile\d+/(rx_|tx_)", "port buffers"),
]
CLOCK_UNIT = "clock tree"
OTHER_UNIT = "other"


def first_match(rules, name):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


class Attribution:
    """Share of each cell in each unit: by name where the rules name it, else
    split over the loads that its output drives, carried forward through the
    logic to the first register, port or tile pin."""

    def __init__(self, netlist, units, ports, clock_cells, macros):
        self.netlist = netlist
        self.units = units
        self.ports = ports
        self.clock_cells = clock_cells
        self.macros = macros
        self.shares = {}

    def endpoint(self, inst, pin):
        if inst == "port":
            return {first_match(self.ports, pin) or OTHER_UNIT: 1.0}
        if self.netlist.cells[inst][1] in self.macros:
            return {first_match(self.ports, f"{inst}/{bus_name(pin)}") or OTHER_UNIT: 1.0}
        return self.share(inst)

    def share(self, inst):
        if inst in self.shares:
            return self.shares[inst] or {}
        named = CLOCK_UNIT if inst in self.clock_cells else first_match(self.units, inst)
        if named:
            self.shares[inst] = {named: 1.0}
            return self.shares[inst]
        self.shares[inst] = None
        total = {}
        count = 0
        for pin, net in self.netlist.cells[inst][2].items():
            if self.netlist.drivers.get(net) != (inst, pin):
                continue
            for load in self.netlist.loads.get(net, []):
                count += 1
                for unit, part in self.endpoint(*load).items():
                    total[unit] = total.get(unit, 0.0) + part
        size = sum(total.values())
        result = {unit: part / size for unit, part in total.items()} if size else {OTHER_UNIT: 1.0}
        self.shares[inst] = result
        return result

    def run(self):
        for inst in self.netlist.cells:
            self.share(inst)
        return self.shares


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def deep(function, *args):
    """Run FUNCTION in a thread with a deep stack, since the walks recurse along long buffer chains."""
    result = []
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    thread = threading.Thread(target=lambda: result.append(function(*args)))
    thread.start()
    thread.join()
    if not result:
        fail(f"{function.__name__} did not finish")
    return result[0]


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream if line.strip()]


def bank_name(register):
    """A register's RTL name without indices, with numbered scan and spare registers as one bank each."""
    name = re.sub(r"\[\d+\]", "", register.split("$")[0])
    return re.sub(r"_g?\d+(_\d+)?$", "_*", name)


class Level:
    """One level's power from the timer's tables, by class, unit and register bank."""

    def __init__(self, name, folder, netlist, units, ports, macros):
        self.name = name
        self.netlist = netlist
        self.power = {}
        for row in read_table(os.path.join(folder, "instances.tsv")):
            self.power[row["instance"]] = tuple(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        missing = set(netlist.cells) - set(self.power)
        if missing:
            fail(f"{name}: {len(missing)} cells of the netlist have no power, such as {sorted(missing)[0]}")
        self.clock_cells = {row["instance"] for row in read_table(os.path.join(folder, "clock_cells.tsv"))}
        self.kinds = {inst: cell[1] for inst, cell in netlist.cells.items()}
        self.register_clock = {row["instance"]: float(row["internal_w"])
                               for row in read_table(os.path.join(folder, "register_clock.tsv"))
                               if netlist.cells[row["instance"]][0] not in macros}
        self.gates = {}
        for row in read_table(os.path.join(folder, "gates.tsv")):
            self.gates.setdefault(row["instance"], {})[row["pin"]] = (float(row["density"]), float(row["duty"]))
        self.macros = macros
        self.registers = {inst for inst, kind in self.kinds.items() if kind.startswith("SDFH")}
        if self.registers != set(self.register_clock):
            fail(f"{name}: the timer's registers differ from the netlist's")
        self.icgs = {inst for inst, kind in self.kinds.items() if kind.startswith("ICG")}
        if self.icgs != set(self.gates):
            fail(f"{name}: the timer's clock gates differ from the netlist's")
        self.shares = deep(Attribution(netlist, units, ports, self.clock_cells - self.registers, macros).run)

    def cell_class(self, inst):
        if inst in self.registers:
            return "register"
        if inst in self.icgs:
            return "clock gate"
        if inst in self.clock_cells:
            return "clock tree"
        if self.kinds[inst] in self.macros:
            return "macro"
        return "combinational"

    def classes(self):
        rows = {key: 0.0 for key in CLASS_ROWS}
        groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "internal": 0.0, "switching": 0.0,
                  "leakage": 0.0}
        for inst, (internal, switching, leakage) in self.power.items():
            kind = self.cell_class(inst)
            if kind == "macro":
                continue
            if kind == "register":
                rows["registers' clock pins"] += self.register_clock[inst]
                rows["registers' other internal power"] += internal - self.register_clock[inst]
            elif kind == "clock gate":
                rows["clock gates"] += internal
            elif kind == "clock tree":
                rows["clock tree buffers and inverters"] += internal
            else:
                rows["combinational cells"] += internal
            if kind in ("clock gate", "clock tree"):
                rows["net switching, clock nets"] += switching
            else:
                rows["net switching, data nets"] += switching
            rows["leakage"] += leakage
            group = {"register": "sequential", "clock gate": "clock", "clock tree": "clock"}.get(kind, "combinational")
            groups[group] += internal + switching + leakage
            groups["internal"] += internal
            groups["switching"] += switching
            groups["leakage"] += leakage
        return rows, groups

    def units(self):
        table = {}
        for inst, values in self.power.items():
            if self.kinds[inst] in self.macros:
                continue
            for unit, part in self.shares[inst].items():
                row = table.setdefault(unit, [0.0, 0.0, 0.0])
                for index in range(3):
                    row[index] += part * values[index]
        return table

    def clock_gate_of(self, register):
        """The clock gate whose output clocks a register, through the tree's buffers, or None."""
        net = self.netlist.cells[register][2].get("CLK")
        for _ in range(100):
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            inst = driver[0]
            if inst in self.icgs:
                return inst
            if inst not in self.clock_cells:
                fail(f"{self.name}: the clock of {register} comes from {inst}, outside the clock network")
            pins = self.netlist.cells[inst][2]
            net = pins.get("A")
            if net is None:
                fail(f"{self.name}: clock cell {inst} has no input A")
        fail(f"{self.name}: no clock root found for {register}")

    def gate_rate(self, gate):
        """The fraction of cycles in which a clock gate opens, and its enable's duty."""
        pins = self.gates[gate]
        clock = pins["CLK"][0]
        if clock <= 0:
            fail(f"{self.name}: clock gate {gate} has a stopped clock")
        return pins["GCLK"][0] / clock, pins["ENA"][1]

    def banks(self):
        table = {}
        for register in sorted(self.registers):
            gate = self.clock_gate_of(register)
            bank = table.setdefault(bank_name(register), {"registers": 0, "gates": set(), "power": 0.0, "rate": 0.0,
                                                          "duty": 0.0, "ungated": 0})
            bank["registers"] += 1
            bank["power"] += sum(self.power[register])
            if gate:
                bank["gates"].add(gate)
                rate, duty = self.gate_rate(gate)
                bank["rate"] += rate
                bank["duty"] += duty
            else:
                bank["ungated"] += 1
        return table


CLASS_ROWS = ["clock tree buffers and inverters", "clock gates", "registers' clock pins",
              "registers' other internal power", "combinational cells", "net switching, clock nets",
              "net switching, data nets", "leakage"]


def liberties(corner):
    folder = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib/NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")))
            if len(found) != 1:
                fail(f"{len(found)} {group} {flavour} libraries at corner {corner} in {folder}")
            files += found
    return files


def pins_only(lib, out):
    """Write a copy of a block's Liberty view without its timing groups.

    The timer propagates activity forward from the design's start points and
    never through a block's clock-to-output arcs, so every net behind a tile's
    outputs would keep no activity, whatever the SAIF file gives it. Without
    arcs the tile's outputs are start points and take their own activity."""
    with open(lib) as stream:
        text = stream.read()
    kept = []
    position = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
        kept.append(text[position:match.start()])
        position = index + 1
    kept.append(text[position:])
    path = os.path.join(out, "block_pins.lib")
    with open(path, "w") as stream:
        stream.write("".join(kept))
    return path


def timer(args, saif):
    """Run the timer's power analysis of both levels side by side."""
    libs = " ".join(liberties(args.corner))
    jobs = []
    for level, netlist, spef, sdc, scope, macros, macro in (
            ("port_tile", args.tile_netlist, args.tile_spef, args.tile_sdc, f"router_tb/dut/{args.instance}", "", ""),
            ("router", args.router_netlist, args.router_spef, args.router_sdc, "router_tb/dut",
             pins_only(args.tile_lib, os.path.abspath(args.out)), "port_tile")):
        out = os.path.abspath(os.path.join(args.out, level))
        os.makedirs(out, exist_ok=True)
        environment = dict(os.environ, POWER_LIBS=libs, POWER_MACRO_LIBS=macros, POWER_NETLIST=os.path.abspath(netlist),
                           POWER_TOP=level, POWER_SPEF=os.path.abspath(spef), POWER_SDC=os.path.abspath(sdc),
                           POWER_SCOPE=scope, POWER_SAIF=os.path.abspath(saif), POWER_OUT=out,
                           POWER_MACRO_CELL=macro)
        log = os.path.join(out, "power.log")
        print(f"power: timing {level} with the activity of {scope} > {log}", flush=True)
        stream = open(log, "w")
        command = ["sta", "-no_splash", "-threads", "1", "-exit", os.path.abspath("scripts/power.tcl")]
        jobs.append((level, log, stream, subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                                          env=environment)))
    failed = []
    for level, log, stream, process in jobs:
        status = process.wait()
        stream.close()
        with open(log) as text:
            lines = [line.rstrip() for line in text if line.startswith("power:")]
        for line in lines:
            print(f"power: {level}: {line[7:]}", flush=True)
        if status or "power: done" not in lines:
            failed.append(f"{level} (see {log})")
    if failed:
        fail("the timer's power run failed for " + ", ".join(failed))


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def signoff_figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    with open(path) as stream:
        figures = json.load(stream)["figures"]
    return {key[:-len("_power_mw")]: figures[key] for key in figures if key.endswith("_power_mw")} | \
        {"total": figures["power_mw"]}


def block_nets(path, volts):
    """Switching power of the nets that the tiles' outputs drive, by output bus: half the
    net's load and wire capacitance, times the square of the supply, times its transition rate."""
    with open(path) as stream:
        text = stream.read()
    rates = {}
    for pin, net, density, origin in re.findall(r"^pin (\S+) (\S+) (\S+) (\S+)$", text, flags=re.M):
        if origin != "saif":
            fail(f"{path}: tile pin {pin} has no activity from the workload")
        rates[net] = (pin, float(density))
    buses = {}
    for net, body in re.findall(r"^Net (\S+)\n(.*?)(?=^Net |\Z)", text, flags=re.M | re.S):
        if net not in rates:
            continue
        pin, density = rates.pop(net)
        wire = re.search(r"Wire capacitance: ([\d.]+)(?:-([\d.]+))?", body)
        if not wire:
            fail(f"{path}: no wire capacitance for net {net}")
        wire = float(wire.group(2) or wire.group(1))
        loads = re.search(r"Load pins\n(.*)", body, flags=re.S)
        load = 0.0
        for low, high in re.findall(r"\) ([\d.]+)(?:-([\d.]+))?$", loads.group(1) if loads else "", flags=re.M):
            load += float(high or low)
        bus = bus_name(pin.split("/", 1)[1])
        buses[bus] = buses.get(bus, 0.0) + 0.5 * (wire + load) * 1e-15 * volts ** 2 * density
    if rates:
        fail(f"{path}: no capacitance for {len(rates)} tile output nets, such as {next(iter(rates))}")
    return buses


def nominal_volts(lib):
    with open(lib) as stream:
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", stream.read())
    if not match:
        fail(f"{lib} gives no nominal voltage")
    return float(match.group(1))


def report(args):
    outputs = kit_directions()
    tile_netlist = Netlist(args.tile_netlist, outputs)
    module, directions = port_directions(args.tile_netlist)
    macros = {module: directions}
    router_netlist = Netlist(args.router_netlist, outputs, macros)
    instances = [name for name, cell in router_netlist.cells.items() if cell[0] == module]
    levels = [Level("port_tile", os.path.join(args.out, "port_tile"), tile_netlist, TILE_UNITS, TILE_PORTS, {}),
              Level("router", os.path.join(args.out, "router"), router_netlist, ROUTER_UNITS, ROUTER_PORTS, macros)]
    result = {}
    text = ""
    for level in levels:
        rows, groups = level.classes()
        total = sum(rows.values())
        units = level.units()
        banks = level.banks()
        result[level.name] = {"total_mw": total * 1e3, "classes_mw": {key: value * 1e3 for key, value in rows.items()},
                              "groups_mw": {key: value * 1e3 for key, value in groups.items()},
                              "units_mw": {key: [value * 1e3 for value in values] for key, values in units.items()},
                              "banks": {}}
        print(f"power: {level.name} {milliwatts(total)} mW in its own cells", flush=True)

        text += f"{level.name}: by class\n\n"
        table = [[key, milliwatts(value), f"{100 * value / total:.1f}"] for key, value in rows.items()]
        table.append(["total", milliwatts(total), "100.0"])
        text += rst_table(["class", "mW", "%"], table) + "\n"

        text += f"{level.name}: by unit\n\n"
        order = sorted(units, key=lambda unit: -sum(units[unit]))
        table = [[unit] + [milliwatts(value) for value in units[unit]] + [milliwatts(sum(units[unit])),
                 f"{100 * sum(units[unit]) / total:.1f}"] for unit in order]
        text += rst_table(["unit", "internal", "switching", "leakage", "total mW", "%"], table) + "\n"

        text += f"{level.name}: register banks\n\n"
        table = []
        for bank, row in sorted(banks.items(), key=lambda item: -item[1]["power"]):
            gated = row["registers"] - row["ungated"]
            gates = len(row["gates"])
            patterns = sorted({re.sub(r"\[\d+\]", "[*]", gate) for gate in row["gates"]})
            gate_text = "none" if not gates else ", ".join(patterns) + (f" ({gates})" if gates > 1 else "")
            rate = f"{row['rate'] / gated:.4f}" if gated else "every cycle"
            table.append([bank, row["registers"], gate_text, rate, f"{row['power'] / row['registers'] * 1e6:.2f}",
                          f"{row['power'] * 1e3:.4f}"])
            result[level.name]["banks"][bank] = {"registers": row["registers"], "gates": sorted(row["gates"]),
                                                 "ungated": row["ungated"],
                                                 "open_fraction": row["rate"] / gated if gated else None,
                                                 "enable_duty": row["duty"] / gated if gated else None,
                                                 "power_mw": row["power"] * 1e3}
        text += rst_table(["bank", "registers", "clock gate", "gate open", "uW a register", "bank mW"], table) + "\n"
        ungated = {bank: row for bank, row in banks.items() if row["ungated"] == row["registers"]}
        power = sum(row["power"] for row in ungated.values())
        text += (f"{level.name}: {len(ungated)} banks, {sum(row['registers'] for row in ungated.values())} registers, "
                 f"clocked in every cycle without a gate: {milliwatts(power)} mW\n\n")
        result[level.name]["ungated_mw"] = power * 1e3

    buses = block_nets(os.path.join(args.out, "router", "macro_nets.txt"), nominal_volts(args.tile_lib))
    uncounted = sum(buses.values())
    result["router"]["tile_output_nets_mw"] = {bus: value * 1e3 for bus, value in buses.items()}
    text += "router: switching of the nets that the tiles' outputs drive, counted in neither level's figure\n\n"
    table = [[bus, milliwatts(value)] for bus, value in sorted(buses.items(), key=lambda item: -item[1])[:8]]
    table.append(["all outputs", milliwatts(uncounted)])
    text += rst_table(["tile output", "mW"], table) + "\n"

    tile_mw = result["port_tile"]["total_mw"]
    router_mw = result["router"]["total_mw"] + len(instances) * tile_mw
    result["router"]["tiles"] = len(instances)
    result["router"]["with_tiles_mw"] = router_mw
    text += (f"router: {result['router']['total_mw']:.3f} mW of its own and {len(instances)} x {tile_mw:.3f} mW "
             f"of the tile's own run, {router_mw:.3f} mW in all\n\n")
    print(f"power: router {router_mw:.3f} mW with {len(instances)} tiles at {tile_mw:.3f} mW", flush=True)

    if args.signoff:
        table = []
        for level in levels:
            ours = result[level.name]["groups_mw"]
            theirs = signoff_figures(args.signoff, level.name)
            own = theirs["total"] - theirs.get("macro", 0.0)
            for key, value in [("total", result[level.name]["total_mw"])] + list(ours.items()):
                reference = own if key == "total" else theirs[key]
                difference = 100 * (value - reference) / reference if reference else 0.0
                table.append([level.name, key, f"{value:.3f}", f"{reference:.3f}", f"{difference:+.1f}"])
                result[level.name].setdefault("signoff_mw", {})[key] = reference
        text += "comparison with sign-off's power check\n\n"
        text += rst_table(["level", "figure", "this run mW", "sign-off mW", "difference %"], table) + "\n"

    with open(os.path.join(args.out, "breakdown.json"), "w") as stream:
        json.dump(result, stream, indent=1, sort_keys=True)
    with open(os.path.join(args.out, "breakdown.txt"), "w") as stream:
        stream.write(text)
    print(text, flush=True)


def cut(path, scope, out):
    """Write a copy of a SAIF file without the instance at SCOPE, as a bad input."""
    os.makedirs(out, exist_ok=True)
    kept = os.path.join(out, "cut.saif")
    names = []
    skip = None
    removed = 0
    with open(path) as stream, open(kept, "w") as output:
        for line in stream:
            depth = len(line) - len(line.lstrip(" "))
            words = line.split()
            if skip is None and words and words[0] == "(INSTANCE":
                names = names[:depth - 1] + [words[1]]
                if "/".join(names) == scope:
                    skip = depth
                    removed += 1
                    continue
            if skip is not None:
                if line.strip() == ")" and depth == skip:
                    skip = None
                continue
            output.write(line)
    if removed != 1:
        fail(f"{path} has no instance {scope} to cut")
    print(f"power: wrote {kept} without {scope}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--router-netlist")
    parser.add_argument("--tile-spef")
    parser.add_argument("--router-spef")
    parser.add_argument("--tile-lib", help="the tile's Liberty view at the corner")
    parser.add_argument("--tile-sdc", default="constraints/port_tile.sdc")
    parser.add_argument("--router-sdc", default="constraints/router.sdc")
    parser.add_argument("--rtl", help="folder of the RTL, for the bench's package")
    parser.add_argument("--design", default="designs/port_tile.json", help="the tile's design description")
    parser.add_argument("--instance", help="the tile instance whose activity the tile's power takes")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--signoff", help="folder of sign-off's reports, to compare with")
    parser.add_argument("--saif", help="activity of an earlier run, in place of a new simulation")
    parser.add_argument("--cut", help="write a copy of --saif without this instance, and stop")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--step", choices=["simulate", "power", "report", "all"], default="all")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if args.cut:
        cut(args.saif, args.cut, args.out)
        return
    for name in ("tile_netlist", "router_netlist", "tile_spef", "router_spef", "tile_lib", "rtl"):
        value = getattr(args, name)
        if not value or not os.path.exists(value):
            fail(f"--{name.replace('_', '-')} {value} does not exist")
    args.rtl = os.path.abspath(args.rtl)
    if not args.instance:
        with open(args.design) as stream:
            instance = json.load(stream)["bench"]["instance"]
        if not instance.startswith("dut."):
            fail(f"{args.design} names the tile instance {instance}, outside the router")
        args.instance = instance[len("dut."):]
    print(f"power: the tile's power takes the activity of {args.instance}", flush=True)

    saif = args.saif
    if args.step in ("simulate", "all"):
        saif = bench_scope(simulate(args))
    if args.step in ("power", "all"):
        if not saif:
            fail("no activity: give --saif or run the simulation")
        timer(args, saif)
    if args.step in ("report", "all"):
        report(args)


if __name__ == "__main__":
    main()
