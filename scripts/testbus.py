#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# PLANNED FIGURES
# Used until synthesized netlists exist. The flop counts, the register-clock
# share and the pattern count are estimates, not measurements.
ESTIMATES = {
    "basis": "estimate",
    "width": 16,
    "patterns": 2000,
    "cores": [
        {"name": "tile", "module": "rtu_tile", "instance": "u_tile", "count": 8, "flops": 5500, "chains": 4},
        {"name": "top", "module": "rtu_top", "count": 1, "flops": 4000, "chains": 4,
         "segments": {"reg_clk": 100}},
    ],
}

SOLVER_SECONDS = 300


class InputError(Exception):
    pass


# CORE DATA

def require_int(value, what, low):
    if isinstance(value, bool) or not isinstance(value, int) or value < low:
        raise InputError(f"{what} must be an integer of at least {low}, got {value!r}")
    return value


def split_chains(flops, chains, clock, segments):
    segment_total = sum(segments.values())
    if segment_total > flops:
        raise InputError(f"segments hold {segment_total} flops but the core has {flops}")
    if chains > flops:
        raise InputError(f"{chains} chains for {flops} flops")

    # Each other-clock segment stays whole on one chain, behind a lockup latch.
    loads = [0] * chains
    parts = [[] for _ in range(chains)]
    for name, count in sorted(segments.items(), key=lambda item: (-item[1], item[0])):
        if count:
            k = loads.index(min(loads))
            parts[k].append({"clock": name, "flops": count})
            loads[k] += count

    # Level the main-clock flops over the chains
    main = [0] * chains
    for _ in range(flops - segment_total):
        k = loads.index(min(loads))
        loads[k] += 1
        main[k] += 1

    return [{"length": loads[k], "segments": parts[k] + ([{"clock": clock, "flops": main[k]}] if main[k] else [])}
            for k in range(chains)]


def expand_cores(config):
    patterns = require_int(config.get("patterns"), "patterns", 1)
    cores = []
    entries = config.get("cores")
    if not isinstance(entries, list) or not entries:
        raise InputError("the input lists no cores")

    for entry in entries:
        if not isinstance(entry, dict) or "name" not in entry:
            raise InputError(f"core entry without a name: {entry!r}")
        name = str(entry["name"])
        count = require_int(entry.get("count", 1), f"{name}: count", 1)
        clock = str(entry.get("clock", "clk"))

        if "chain_lengths" in entry:
            lengths = entry["chain_lengths"]
            if not isinstance(lengths, list) or not lengths:
                raise InputError(f"{name}: chain_lengths must be a non-empty list")
            chains = [{"length": require_int(length, f"{name}: chain length", 1),
                       "segments": [{"clock": clock, "flops": length}]} for length in lengths]
        else:
            flops = require_int(entry.get("flops"), f"{name}: flops", 1)
            chain_count = require_int(entry.get("chains"), f"{name}: chains", 1)
            segments = entry.get("segments", {})
            if not isinstance(segments, dict):
                raise InputError(f"{name}: segments must map a clock to a flop count")
            for key, value in segments.items():
                require_int(value, f"{name}: segment {key}", 0)
            chains = split_chains(flops, chain_count, clock, segments)

        longest = max(chain["length"] for chain in chains)
        instance = str(entry.get("instance", ""))
        for k in range(count):
            cores.append({
                "name": f"{name}{k}" if count > 1 else name,
                "module": entry.get("module", name),
                "instance": f"{instance}{k}" if instance and count > 1 else instance,
                "test_width": len(chains),
                "chains": chains,
                "flops": sum(chain["length"] for chain in chains),
                "latches": entry.get("latches", 0),
                # scan test cycles of the core with its own chains
                "cycles": (patterns + 1) * longest + patterns,
            })
    return cores


# NETLIST READING

TOKEN = re.compile(r"""
    (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\s+)
  | (?P<word>\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)

FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_")
LATCH_CELL = re.compile(r"^(DHL|DLL)\w*_ASAP7_")
CLOCK_PASS = [
    (re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_"), "A", "Y"),
    (re.compile(r"^ICG\w*_ASAP7_"), "CLK", "GCLK"),
]
CELL_OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "SUM", "CO"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "tri", "supply0", "supply1"}


def tokenize(text):
    return [match.group("word") or match.group("symbol")
            for match in TOKEN.finditer(text) if match.lastgroup != "skip"]


def net_key(tokens):
    key = "".join(tokens)
    return key[1:] if key.startswith("\\") else key


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.instances = []
        self.aliases = {}


def parse_statement(module, tokens):
    head = tokens[0]
    if head in ("input", "output", "inout"):
        names = [t for t in strip_ranges(tokens[1:]) if t not in KEYWORDS and t != ","]
        for name in names:
            module.directions[net_key([name])] = head
        return
    if head in KEYWORDS or head in ("parameter", "localparam", "genvar", "timeunit", "timeprecision"):
        return
    if head == "assign":
        equal = tokens.index("=")
        module.aliases[net_key(tokens[1:equal])] = net_key(tokens[equal + 1:])
        return

    # Instance: TYPE [#(...)] NAME (connections)
    position = 1
    if tokens[position] == "#":
        position = skip_group(tokens, position + 1)
    name = net_key([tokens[position]])
    position += 1
    if tokens[position] == "[":
        position = tokens.index("]", position) + 1
    if tokens[position] != "(":
        raise InputError(f"{module.name}: cannot read the statement starting '{' '.join(tokens[:6])}'")
    end = skip_group(tokens, position)
    if end != len(tokens):
        raise InputError(f"{module.name}: only one instance per statement is read ({name})")
    body = tokens[position + 1:end - 1]
    connections = {}
    k = 0
    while k < len(body):
        if body[k] == ".":
            pin = body[k + 1]
            end = skip_group(body, k + 2)
            connections[pin] = net_key(body[k + 3:end - 1])
            k = end
        elif body[k] == ",":
            k += 1
        else:
            connections = None
            break
    module.instances.append((head, name, connections))


def strip_ranges(tokens):
    result = []
    depth = 0
    for token in tokens:
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth == 0:
            result.append(token)
    return result


def skip_group(tokens, position):
    # Return the index just past the bracket group opening at position.
    depth = 0
    for k in range(position, len(tokens)):
        if tokens[k] == "(":
            depth += 1
        elif tokens[k] == ")":
            depth -= 1
            if depth == 0:
                return k + 1
    raise InputError("unbalanced parentheses in the netlist")


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error}")
        try:
            read_modules(tokenize(text), path, modules)
        except IndexError:
            raise InputError(f"{path}: the netlist ends inside a statement")
    return modules


def read_modules(tokens, path, modules):
    module = None
    statement = []
    k = 0
    while k < len(tokens):
        token = tokens[k]
        if module is None:
            if token == "module":
                module = Module(net_key([tokens[k + 1]]))
                k += 2
                if tokens[k] == "#":
                    k = skip_group(tokens, k + 1)
                if tokens[k] == "(":
                    end = skip_group(tokens, k)
                    header = strip_ranges(tokens[k + 1:end - 1])
                    direction = None
                    for item in header:
                        if item in ("input", "output", "inout"):
                            direction = item
                        elif item not in KEYWORDS and item != "," and direction:
                            module.directions[net_key([item])] = direction
                    k = end
                k += 1
                continue
            k += 1
            continue
        if token == "endmodule":
            if module.name in modules:
                raise InputError(f"module {module.name} is defined twice")
            modules[module.name] = module
            module = None
        elif token == ";":
            if statement:
                try:
                    parse_statement(module, statement)
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot read '{' '.join(statement[:8])}' in {module.name}")
            statement = []
        else:
            statement.append(token)
        k += 1
    if module is not None:
        raise InputError(f"{path}: module {module.name} has no endmodule")


class Context:
    # Maps the ports of one module instance to the core's clock ports.
    def __init__(self, resolve=None):
        self.resolve = resolve
        self.memo = {}

    def port(self, name):
        return self.resolve(name) if self.resolve else name


class ClockTracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances:
                cell, _, connections = instance
                if connections is None:
                    continue
                sub = self.modules.get(cell)
                for pin, net in connections.items():
                    is_output = sub.directions.get(pin) == "output" if sub else pin in CELL_OUTPUTS
                    if is_output:
                        drivers[net] = (instance, pin)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def resolve(self, module, net, context, depth=0):
        # Follow a clock net back through buffers, inverters, clock gates and
        # hierarchy to a port of the core. None when it comes from logic.
        key = (module.name, net)
        if key in context.memo:
            return context.memo[key]
        if depth > 100:
            return None
        for _ in range(50):
            if net not in module.aliases:
                break
            net = module.aliases[net]
        if module.directions.get(net) in ("input", "inout"):
            root = context.port(net)
        else:
            root = None
            driver = self.driver_map(module).get(net)
            if driver:
                (cell, _, connections), pin = driver
                sub = self.modules.get(cell)
                if sub:
                    inner = Context(lambda port: self.resolve(module, connections.get(port), context, depth + 1))
                    root = self.resolve(sub, pin, inner, depth + 1)
                else:
                    for pattern, source, output in CLOCK_PASS:
                        if pattern.match(cell) and pin == output and source in connections:
                            root = self.resolve(module, connections[source], context, depth + 1)
        context.memo[key] = root
        return root


def count_flops(modules, top, excluded):
    if top not in modules:
        raise InputError(f"module {top} is not in the netlists given")
    tracer = ClockTracer(modules)
    counts = Counter()
    latches = Counter()
    untraced = []

    def walk(module, context, path):
        for cell, name, connections in module.instances:
            if cell in excluded:
                continue
            if cell in modules:
                if connections is None:
                    raise InputError(f"{path}{name}: positional connections are not read")
                inner = Context(lambda port, module=module, connections=connections:
                                tracer.resolve(module, connections.get(port), context))
                walk(modules[cell], inner, f"{path}{name}/")
                continue
            is_flop = FLOP_CELL.match(cell)
            if not is_flop and not LATCH_CELL.match(cell):
                if "_ASAP7_" not in cell:
                    raise InputError(f"{path}{name}: {cell} is neither an ASAP7 cell nor a module of the netlists")
                continue
            if connections is None or "CLK" not in connections:
                raise InputError(f"{path}{name}: no CLK connection on {cell}")
            root = tracer.resolve(module, connections["CLK"], context)
            if root is None:
                untraced.append(f"{path}{name}")
            elif is_flop:
                counts[root] += 1
            else:
                latches[root] += 1

    walk(modules[top], Context(), "")
    if untraced:
        listed = ", ".join(untraced[:5])
        raise InputError(f"{top}: {len(untraced)} storage cells with a clock not traced to a port ({listed})")
    if not counts:
        raise InputError(f"{top}: no flops found")
    return counts, latches


def apply_netlists(config, paths):
    modules = read_netlists(paths)
    core_modules = {entry.get("module", entry["name"]) for entry in config["cores"]}
    for entry in config["cores"]:
        module = entry.get("module", entry["name"])
        clock = entry.get("clock", "clk")
        counts, latches = count_flops(modules, module, core_modules - {module})
        if clock not in counts:
            raise InputError(f"{module}: no flops on {clock}; clocks found: {sorted(counts)}")
        entry.pop("chain_lengths", None)
        entry["flops"] = sum(counts.values())
        entry["segments"] = {name: value for name, value in counts.items() if name != clock}
        entry["latches"] = sum(latches.values())
    config["basis"] = "netlist"
    return config


# P2 MODEL

def same_core(first, second):
    return first["chains"] == second["chains"] and first["cycles"] == second["cycles"]


def solve_p2(cores, total_width, buses):
    from ortools.linear_solver import pywraplp

    solver = pywraplp.Solver.CreateSolver("SCIP")
    if solver is None:
        raise RuntimeError("the SCIP backend of OR-Tools is not available")
    solver.SetNumThreads(1)
    solver.SetTimeLimit(SOLVER_SECONDS * 1000)

    widest = total_width
    narrowest = min(core["test_width"] for core in cores)
    indices = range(len(cores))
    bus_range = range(buses)

    # A bus of width zero has no meaning in the model, so every bus gets a line.
    width = [solver.IntVar(1, widest, f"w{j}") for j in bus_range]
    assign = [[solver.BoolVar(f"x{i}_{j}") for j in bus_range] for i in indices]
    product = [[solver.IntVar(0, widest, f"y{i}_{j}") for j in bus_range] for i in indices]
    cycles = solver.NumVar(0, solver.infinity(), "C")

    for j in bus_range:
        solver.Add(cycles >= sum((cores[i]["test_width"] + 1) * cores[i]["cycles"] * assign[i][j]
                                 - cores[i]["cycles"] * product[i][j] for i in indices))
        for i in indices:
            solver.Add(product[i][j] - widest * assign[i][j] <= 0)
            solver.Add(product[i][j] - width[j] <= 0)
            solver.Add(width[j] - product[i][j] + widest * assign[i][j] <= widest)
        solver.Add(width[j] <= narrowest)
    for i in indices:
        solver.Add(sum(assign[i][j] for j in bus_range) == 1)
    solver.Add(sum(width) == total_width)

    # Symmetry breaking
    # Buses are listed widest first, and identical cores take buses in their
    # listed order. Neither changes the optimum, but without them the solver
    # spends minutes on relabelled copies of one solution.
    for j in range(buses - 1):
        solver.Add(width[j] >= width[j + 1])
    for i in range(len(cores) - 1):
        if same_core(cores[i], cores[i + 1]):
            solver.Add(sum(j * assign[i][j] for j in bus_range) <= sum(j * assign[i + 1][j] for j in bus_range))

    solver.Minimize(cycles)
    status = solver.Solve()
    if status == pywraplp.Solver.INFEASIBLE:
        return None
    if status != pywraplp.Solver.OPTIMAL:
        raise RuntimeError(f"no proven optimum for {buses} buses within {SOLVER_SECONDS} s (status {status})")

    widths = [round(width[j].solution_value()) for j in bus_range]
    members = [[i for i in indices if assign[i][j].solution_value() > 0.5] for j in bus_range]

    # Recompute the objective outside the linearization as a cross-check
    loads = [sum((cores[i]["test_width"] - widths[j] + 1) * cores[i]["cycles"] for i in members[j])
             for j in bus_range]
    if abs(max(loads) - solver.Objective().Value()) > 0.5:
        raise RuntimeError(f"solver objective {solver.Objective().Value()} differs from the bus loads {loads}")
    return widths, members, max(loads)


# SCAN LINES

def build_lines(cores, width, members, offset):
    totals = [0] * width
    parts = [[] for _ in range(width)]
    for i in members:
        core = cores[i]
        order = sorted(range(core["test_width"]), key=lambda k: (-core["chains"][k]["length"], k))

        # The width-1 longest chains get a line each, the rest share the last.
        groups = [[k] for k in order[:width - 1]] + [order[width - 1:]]
        groups.sort(key=lambda group: -sum(core["chains"][k]["length"] for k in group))
        lines = sorted(range(width), key=lambda k: (totals[k], k))
        for group, line in zip(groups, lines):
            length = sum(core["chains"][k]["length"] for k in group)
            parts[line].append({"core": core["name"], "chains": sorted(group), "length": length})
            totals[line] += length
    return [{"scan_in": offset + k, "scan_out": offset + k, "length": totals[k], "parts": parts[k]}
            for k in range(width)]


def allocate(config, buses=None):
    total_width = require_int(config.get("width"), "width", 1)
    patterns = require_int(config.get("patterns"), "patterns", 1)
    cores = expand_cores(config)
    narrowest = min(core["test_width"] for core in cores)

    if buses is None:
        fewest = math.ceil(total_width / narrowest)
        choices = range(fewest, max(fewest, min(len(cores), total_width)) + 1)
    else:
        choices = [require_int(buses, "buses", 1)]

    candidates = []
    best = None
    for count in choices:
        solution = solve_p2(cores, total_width, count)
        if solution is None:
            candidates.append({"buses": count, "feasible": False})
            continue
        widths, members, cycles = solution
        candidates.append({"buses": count, "feasible": True, "widths": sorted(widths, reverse=True),
                           "test_cycles": cycles})
        if best is None or cycles < best[2]:
            best = solution
    if best is None:
        raise InputError(f"P2 has no solution for width {total_width} with {', '.join(map(str, choices))} "
                         f"buses (every bus must be at most {narrowest} wide, the narrowest core)")

    widths, members, cycles = best
    order = sorted(range(len(widths)), key=lambda j: (-widths[j], min(members[j], default=len(cores))))
    result_buses = []
    offset = 0
    for number, j in enumerate(order):
        lines = build_lines(cores, widths[j], members[j], offset)
        result_buses.append({
            "bus": number,
            "width": widths[j],
            "scan_in": list(range(offset, offset + widths[j])),
            "scan_out": list(range(offset, offset + widths[j])),
            "cores": [cores[i]["name"] for i in members[j]],
            "test_cycles": sum((cores[i]["test_width"] - widths[j] + 1) * cores[i]["cycles"] for i in members[j]),
            "lines": lines,
        })
        for i in members[j]:
            cores[i]["bus"] = number
            cores[i]["bus_cycles"] = (cores[i]["test_width"] - widths[j] + 1) * cores[i]["cycles"]
        offset += widths[j]

    longest = max(line["length"] for bus in result_buses for line in bus["lines"])
    return {
        "basis": config.get("basis", "input"),
        "model": "P2",
        "width": total_width,
        "patterns": patterns,
        "test_cycles": cycles,
        "longest_line": longest,
        "concurrent_cycles": (patterns + 1) * longest + patterns,
        "buses": result_buses,
        "cores": [{
            "name": core["name"],
            "module": core["module"],
            "instance": core["instance"],
            "bus": core["bus"],
            "flops": core["flops"],
            "latches": core["latches"],
            "test_width": core["test_width"],
            "chains": core["chains"],
            "cycles": core["cycles"],
            "bus_cycles": core["bus_cycles"],
        } for core in cores],
        "candidates": candidates,
    }


# OUTPUT

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def port_range(ports):
    return f"{ports[-1]}:{ports[0]}" if len(ports) > 1 else str(ports[0])


def write_rst(result):
    bus_rows = []
    for bus in result["buses"]:
        lengths = sorted({line["length"] for line in bus["lines"]}, reverse=True)
        bus_rows.append([
            str(bus["bus"]),
            str(bus["width"]),
            f"``scan_in[{port_range(bus['scan_in'])}]``, ``scan_out[{port_range(bus['scan_out'])}]``",
            ", ".join(bus["cores"]),
            ", ".join(f"{length:,}" for length in lengths),
            f"{bus['test_cycles']:,}",
        ])
    core_rows = []
    for core in result["cores"]:
        lengths = [chain["length"] for chain in core["chains"]]
        core_rows.append([
            core["name"],
            f"{core['flops']:,}",
            str(core["test_width"]),
            ", ".join(f"{length:,}" for length in lengths),
            str(core["bus"]),
            f"{core['cycles']:,}",
            f"{core['bus_cycles']:,}",
        ])
    basis = {"estimate": "estimated", "netlist": "synthesized"}.get(result["basis"], "given")
    text = list_table(
        f"Test buses, P2 optimum for W = {result['width']} ({basis} flop counts, {result['patterns']:,} patterns)",
        ["Bus", "Width", "Pins", "Cores", "Line lengths (flops)", "Test cycles"],
        bus_rows)
    text += "\n" + list_table(
        "Cores",
        ["Core", "Flops", "Chains", "Chain lengths", "Bus", "Cycles alone", "Cycles on bus"],
        core_rows)
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description="Size the scan test buses with the P2 model.")
    parser.add_argument("input", nargs="?", help="JSON core data (planned figures when omitted)")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist to count flops in")
    parser.add_argument("--buses", type=int, help="solve for this number of buses only")
    parser.add_argument("--json", help="write the allocation as JSON")
    parser.add_argument("--rst", help="write the allocation as RST tables")
    args = parser.parse_args(argv)

    try:
        if args.input:
            try:
                config = json.loads(Path(args.input).read_text())
            except (OSError, ValueError) as error:
                raise InputError(f"cannot read {args.input}: {error}")
            if not isinstance(config, dict):
                raise InputError(f"{args.input}: expected a JSON object")
        else:
            config = json.loads(json.dumps(ESTIMATES))
        if args.netlist:
            config = apply_netlists(config, args.netlist)
        result = allocate(config, args.buses)
    except (InputError, RuntimeError, ImportError) as error:
        print(f"testbus: {error}", file=sys.stderr)
        return 1

    for bus in result["buses"]:
        print(f"bus {bus['bus']}: width {bus['width']}, scan_in[{port_range(bus['scan_in'])}], "
              f"{' '.join(bus['cores'])}, {bus['test_cycles']} cycles")
    print(f"P2 test time {result['test_cycles']} cycles ({result['patterns']} patterns, basis {result['basis']})")
    print(f"longest line {result['longest_line']} flops, {result['concurrent_cycles']} cycles with every bus shifting at once")

    for path, text in ((args.json, json.dumps(result, indent=2) + "\n"), (args.rst, write_rst(result))):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
