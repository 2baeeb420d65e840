#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import pathlib
import re
import sys

GROUPS = ("clock network", "clock gates", "registers", "combinational logic", "port and slew buffers",
          "setup repeaters", "hold buffers")

UNITS = ("slab test", "child sort and push", "stacks", "pop select", "intake and ray state", "hit merge",
         "leaf arbiter and leaf queue", "retire tracker", "node port arbiters", "register port", "scheduler",
         "other", "unassigned")

# Instance names keep the RTL hierarchy after synthesis, so the first rule
# that matches a register's or gate's name gives its unit. The tile's own
# input registers count with the unit that reads them: the node input
# register and slot pipeline with the slab test, the bound lanes with the
# hit merge that broadcasts them.
UNIT_RULES = (
    (r"u_slab\.|node_data\[|stage_valid\[|stage_slot\[", "slab test"),
    (r"u_child_sort\.", "child sort and push"),
    (r"u_short_stack\.", "stacks"),
    (r"u_pop_select\.", "pop select"),
    (r"u_ray_table\.|u_ray_intake\.|ray_in_", "intake and ray state"),
    (r"u_hit_merge\.|lane_|g_lane\[", "hit merge"),
    (r"u_leaf_arb\.|u_leaf_queue\.", "leaf arbiter and leaf queue"),
    (r"u_retire\.", "retire tracker"),
    (r"u_node_port\d+\.", "node port arbiters"),
    (r"u_csr\.", "register port"),
    (r"u_sched\.", "scheduler"),
    (r"u_reset\.|reset_n\$|tile_number\[|scan_lockup_", "other"),
)

HOLD_NAME = r"hold\d+"
# Spare flops load nothing, so the activity has no output of theirs.
SPARE_FLOP_NAME = r"(.*[./])?spare_\d+_flop"
SETUP_NAME = r"(rebuffer|split|clone)\d+"
PORT_NAME = r"(input|output|load_slew|eco_port_buffer)\d+|scan_out_buffer_\d+"
BUFFER_MASTER = r"(BUF|INV|HB|CKINV)"
ENABLE_PIN = "ENA"


class SplitError(Exception):
    pass


def need(path, what):
    if not path or not pathlib.Path(path).is_file():
        raise SplitError(f"no {what} at {path}")
    return pathlib.Path(path)


def plain(name):
    return name.replace("\\", "")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        groups = []
        for match in re.finditer(r"([^{};]*)([{};])", text):
            statement, mark = match.group(1).strip(), match.group(2)
            if mark == "{":
                head = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', statement)
                kind, name = head.groups() if head else (statement, "")
                groups.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "clock_pins": set(), "register": False, "gate": False, "macro": False}
                    cells[name] = cell
                elif kind in ("ff", "latch") and groups[0:1] and len(groups) == 3:
                    cell["register"] = True
            elif mark == "}":
                if groups:
                    groups.pop()
            elif len(groups) >= 2 and groups[1][0] == "cell":
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\"]*)\"?", statement)
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                pins = [name for kind, name in groups[2:] if kind in ("pin", "bus")]
                if key == "direction" and pins:
                    for pin in pins:
                        cell["pins"].setdefault(pin, value)
                elif key == "clock" and value == "true" and pins:
                    cell["clock_pins"].add(pins[-1])
                elif key == "clock_gating_integrated_cell" and len(groups) == 2:
                    cell["gate"] = True
                elif key == "is_macro_cell" and value == "true":
                    cell["macro"] = True
    for cell in cells.values():
        if cell["gate"]:
            cell["register"] = False
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|\d+|[(){}.,;]")


def read_netlist(path):
    """Ports, and every instance with its master and the nets on its pins."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path, "netlist").read_text(), flags=re.S)
    ports = {}
    instances = {}
    body = text.split(");", 1)
    if len(body) != 2 or not text.lstrip().startswith("module"):
        raise SplitError(f"{path}: no module header")
    for statement in body[1].split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            bits = [None]
            names = words[1:]
            if words[1].startswith("["):
                high, low = sorted(int(value) for value in re.findall(r"\d+", words[1]))[::-1]
                bits = range(low, high + 1)
                names = words[2:]
            for name in " ".join(names).split(","):
                name = plain(name.strip())
                for bit in bits:
                    ports[name if bit is None else f"{name}[{bit}]"] = words[0]
            continue
        if words[0] == "assign":
            raise SplitError(f"{path}: assign statements are not read ({statement.strip()[:80]})")
        tokens = TOKEN.findall(statement)
        if "".join(tokens).replace("\\", "") != re.sub(r"\s+", "", statement).replace("\\", ""):
            raise SplitError(f"{path}: statement not read: {statement.strip()[:120]}")
        if len(tokens) < 3 or tokens[2] != "(":
            raise SplitError(f"{path}: statement not read: {statement.strip()[:120]}")
        master, name = tokens[0], plain(tokens[1])
        pins = []
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise SplitError(f"{path}: pin {pin} of {name} not read")
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in ("{", "}", ","):
                    nets.append(tokens[position])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                if not re.match(r"\d+'", net):
                    pins.append((pin, bit, plain(net)))
        if position != len(tokens) - 1 or tokens[-1] != ")":
            raise SplitError(f"{path}: connections of {name} not read")
        instances[name] = (master, pins)
    if not instances:
        raise SplitError(f"{path}: no instances")
    return ports, instances


class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        unknown = sorted({master for master, _ in instances.values() if master not in cells})
        if unknown:
            raise SplitError(f"cells without a Liberty view: {' '.join(unknown[:10])}")
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
            else:
                self.sinks[name].append(("PORT", name))
        for name, (master, pins) in instances.items():
            for pin, bit, net in pins:
                direction = cells[master]["pins"].get(pin)
                if direction == "output":
                    self.driver[net] = (name, bit)
                elif direction in ("input", "inout"):
                    self.sinks[net].append((name, bit))
                else:
                    raise SplitError(f"pin {pin} of {name} ({master}) has no direction")

    def master(self, name):
        return self.instances[name][0]

    def kind(self, name):
        cell = self.cells[self.master(name)]
        if cell["macro"]:
            return "macro"
        if cell["gate"]:
            return "gate"
        if cell["register"]:
            return "register"
        if re.match(BUFFER_MASTER, self.master(name)):
            return "buffer"
        return "logic"

    def nets(self, name, direction):
        master, pins = self.instances[name]
        return [(pin, bit, net) for pin, bit, net in pins if self.cells[master]["pins"].get(pin) == direction]


# CLOCK NETWORK
def trace_clocks(design):
    """Clock buffers, and for each register the gate in front of it (or None) and its clock port."""
    clock_cells = set()
    register_gate = {}
    gate_root = {}
    for name, (master, pins) in design.instances.items():
        cell = design.cells[master]
        clock_pins = [net for pin, _, net in pins if pin in cell["clock_pins"]]
        if not clock_pins or not (cell["register"] or cell["gate"] or design.kind(name) == "macro"):
            continue
        gate, root = None, None
        net = clock_pins[0]
        seen = set()
        while net in design.driver and net not in seen:
            seen.add(net)
            source, _ = design.driver[net]
            if source == "PORT":
                root = net
                break
            if design.cells[design.master(source)]["gate"]:
                gate = gate or source
            elif not re.match(BUFFER_MASTER, design.master(source)):
                root = f"{source} ({design.master(source)})"
                break
            else:
                clock_cells.add(source)
            inputs = [net for pin, _, net in design.nets(source, "input")
                      if pin in design.cells[design.master(source)]["clock_pins"] or len(design.nets(source, "input")) == 1]
            if not inputs:
                break
            net = inputs[0]
        if cell["gate"]:
            gate_root[name] = root
        elif cell["register"]:
            register_gate[name] = (gate, root)

    # Leaf buffers that the tree builder left without a load drive no clock pin,
    # so they are found forward from the clock nets.
    clock_nets = {net for name in clock_cells | set(gate_root) for _, _, net in design.nets(name, "output")}
    clock_nets |= {root for root in gate_root.values()} | {root for _, root in register_gate.values()}
    grown = True
    while grown:
        grown = False
        for net in list(clock_nets):
            for sink, _ in design.sinks.get(net, []):
                if sink != "PORT" and sink not in clock_cells and design.kind(sink) == "buffer":
                    clock_cells.add(sink)
                    clock_nets.update(output for _, _, output in design.nets(sink, "output"))
                    grown = True
    return clock_cells, register_gate, gate_root


# ACTIVITY
def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path, "activity annotation")) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                raise SplitError(f"{path}:{number}: activity line not read")
            name = plain(re.sub(r"\\(.)", r"\1", match.group(1)))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise SplitError(f"{path}:{number}: activity line not read") from None
    if not activity:
        raise SplitError(f"{path}: no activity lines")
    return activity


# POWER
def read_power(path):
    power = {}
    with open(need(path, "instance power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SplitError(f"{path}:1: header not read")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except (IndexError, ValueError):
                raise SplitError(f"{path}:{number}: line not read") from None
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-4 * abs(total) + 1e-15:
                raise SplitError(f"{path}:{number}: line not read")
            power[name] = (cell, internal, switching, leakage)
    if not power:
        raise SplitError(f"{path}: no instances")
    return power


# UNITS BY NAME AND BY CONE
def named_unit(name):
    for pattern, unit in UNIT_RULES:
        if re.match(pattern, name):
            return unit
    return None


def cone_shares(design, start, forward, anchor, memo):
    """Share of each unit among the registers and gates that an instance
    drives (forward) or is driven by, through any other cells. Each branch of
    a net counts equally, and ports and blocks count for no unit."""
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in memo and not expanded:
            continue
        neighbours = []
        for _, _, net in design.nets(name, "output" if forward else "input"):
            if forward:
                neighbours.extend(sink for sink, _ in design.sinks.get(net, []))
            elif net in design.driver:
                neighbours.append(design.driver[net][0])
        neighbours = [neighbour for neighbour in neighbours if neighbour != "PORT"]
        if not expanded:
            memo[name] = None
            stack.append((name, True))
            stack.extend((neighbour, False) for neighbour in neighbours
                         if neighbour not in anchor and neighbour not in memo)
            continue
        total = collections.Counter()
        count = 0
        for neighbour in neighbours:
            shares = {anchor[neighbour]: 1.0} if anchor.get(neighbour) else memo.get(neighbour)
            if shares:
                total.update(shares)
                count += 1
        memo[name] = {unit: value / count for unit, value in total.items()} if count else {}


def assign_units(design):
    anchor = {}
    for name in design.instances:
        kind = design.kind(name)
        if kind in ("register", "gate"):
            anchor[name] = named_unit(name) or "other"
        elif kind == "macro":
            anchor[name] = None
    shares, how = {}, {}
    forward, backward = {}, {}
    for name in design.instances:
        unit = anchor.get(name) or named_unit(name)
        if unit:
            shares[name], how[name] = {unit: 1.0}, "name"
            continue
        if name in anchor:
            continue
        if name not in forward:
            cone_shares(design, name, True, anchor, forward)
        if forward[name]:
            shares[name], how[name] = forward[name], "load"
            continue
        if name not in backward:
            cone_shares(design, name, False, anchor, backward)
        if backward[name]:
            shares[name], how[name] = backward[name], "source"
            continue
        shares[name], how[name] = {"unassigned": 1.0}, "none"
    return shares, how


def group_of(design, name, clock_cells):
    kind = design.kind(name)
    if kind == "gate":
        return "clock gates"
    if kind == "register":
        return "registers"
    if name in clock_cells:
        return "clock network"
    if re.fullmatch(HOLD_NAME, name):
        return "hold buffers"
    if re.fullmatch(SETUP_NAME, name):
        return "setup repeaters"
    if re.fullmatch(PORT_NAME, name):
        return "port and slew buffers"
    return "combinational logic"


# TABLES
def describe(shares):
    ranked = sorted(shares.items(), key=lambda item: -item[1])
    if len(ranked) == 1:
        return ranked[0][0]
    return f"{ranked[0][0]} {100 * ranked[0][1]:.0f}%, {len(ranked) - 1} more"


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def split(args):
    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)
    design = Design(ports, instances, cells)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    clock_cells, register_gate, gate_root = trace_clocks(design)

    own = {name: values for name, values in power.items() if name in instances and design.kind(name) != "macro"}
    missing = [name for name, (_, internal, switching, leakage) in power.items()
               if name not in instances and internal + switching + leakage > 0]
    if missing:
        raise SplitError(f"{len(missing)} instances with power are not in the netlist, first {missing[0]}")
    absent = [name for name in instances if name not in power]
    if absent:
        raise SplitError(f"{len(absent)} netlist instances have no power line, first {absent[0]}")
    total = sum(internal + switching + leakage for _, internal, switching, leakage in power.values())

    shares, how = assign_units(design)

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.Counter())
    unit_how = collections.defaultdict(lambda: collections.Counter())
    rows = []
    for name, (master, internal, switching, leakage) in own.items():
        group = group_of(design, name, clock_cells)
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        for unit, share in shares[name].items():
            units[unit]["dynamic"] += share * (internal + switching)
            units[unit]["leakage"] += share * leakage
            units[unit]["cells"] += share
            units[unit][group] += share * (internal + switching)
            unit_how[unit][how[name]] += share * (internal + switching + leakage)
            if group == "registers":
                units[unit]["register count"] += share
                units[unit]["gated count"] += share * (register_gate[name][0] is not None)
        rows.append((internal + switching + leakage, name, master, group, shares[name]))

    dynamic = sum(entry[1] + entry[2] for entry in groups.values())
    leakage = sum(entry[3] for entry in groups.values())
    blocks = sorted(name for name in instances if design.kind(name) == "macro")
    in_blocks = sum(sum(power[name][1:]) for name in blocks)
    if abs(dynamic + leakage + in_blocks - total) > 1e-3 * total:
        raise SplitError(f"groups add up to {(dynamic + leakage + in_blocks) * 1e3:.4f} mW against "
                         f"{total * 1e3:.4f} mW in {args.power}")
    unit_sum = sum(entry["dynamic"] + entry["leakage"] for entry in units.values())
    if abs(unit_sum - dynamic - leakage) > 1e-3 * (dynamic + leakage):
        raise SplitError(f"units add up to {unit_sum * 1e3:.4f} mW against {(dynamic + leakage) * 1e3:.4f} mW")

    # REPORT AND BLOCKS
    figures = {}
    if args.report:
        figures = json.loads(need(args.report, "sign-off report").read_text()).get("figures", {})
        if "power_mw" not in figures:
            raise SplitError(f"{args.report}: no power_mw figure")
        own_mw = figures["power_mw"] - figures.get("macro_power_mw", 0.0)
        if abs(own_mw - (dynamic + leakage) * 1e3) > 1e-3 * own_mw:
            raise SplitError(f"groups add up to {(dynamic + leakage) * 1e3:.4f} mW, and the report leaves "
                             f"{own_mw:.4f} mW for the level's own cells")
    block_mw = None
    if blocks:
        if not figures or not figures.get("macro_power_mw"):
            raise SplitError("the level has blocks, and no report gives their power")
        block_mw = figures["macro_power_mw"] / len(blocks)
        if in_blocks:
            raise SplitError(f"the blocks carry {in_blocks * 1e3:.4f} mW in {args.power} as well as in the report")
        if args.block_report:
            block_figures = json.loads(need(args.block_report, "block report").read_text()).get("figures", {})
            if abs(block_figures.get("power_mw", 0.0) - block_mw) > 1e-3 * block_mw:
                raise SplitError(f"the report counts {block_mw:.4f} mW a block, the block's run gives "
                                 f"{block_figures.get('power_mw')} mW")

    # GATING
    gates = collections.defaultdict(lambda: {"copies": [], "registers": 0, "enable": None})
    for name in instances:
        if design.kind(name) == "gate":
            logical = re.sub(r"_copy\d*$", "", name)
            gates[logical]["copies"].append(name)
    for register, (gate, root) in register_gate.items():
        if gate:
            gates[re.sub(r"_copy\d*$", "", gate)]["registers"] += 1
    for logical, entry in gates.items():
        enables = set()
        for copy in entry["copies"]:
            key = f"{copy}.{ENABLE_PIN}"
            if key not in activity:
                raise SplitError(f"no activity for the enable pin {key}")
            enables.add(activity[key])
        if len(enables) != 1:
            raise SplitError(f"copies of {logical} see different enable activity: {sorted(enables)}")
        entry["enable"] = enables.pop()
    free = collections.Counter(root for gate, root in register_gate.values() if gate is None)
    register_mw = collections.Counter()
    free_units = collections.defaultdict(collections.Counter)
    for register, (gate, root) in register_gate.items():
        register_mw["gated" if gate else "free"] += sum(power[register][1:]) * 1e3
        if gate:
            continue
        outputs = [f"{register}.{pin}" for pin, _, _ in design.nets(register, "output")]
        spare = re.fullmatch(SPARE_FLOP_NAME, register) is not None
        if not spare and (not outputs or any(key not in activity for key in outputs)):
            raise SplitError(f"no activity for the outputs of {register}")
        idle = spare or all(activity[key][0] == 0 for key in outputs)
        entry = free_units[named_unit(register) or "other"]
        entry["registers"] += 1
        entry["mw"] += sum(power[register][1:]) * 1e3
        entry["idle"] += idle
        entry["idle mw"] += idle * sum(power[register][1:]) * 1e3

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    scale = 1.0 / (dynamic + leakage)

    group_rows = []
    for group in GROUPS:
        count, internal, switching, _ = groups.get(group, [0, 0.0, 0.0, 0.0])
        group_rows.append((group, count, milliwatts(internal), milliwatts(switching),
                           milliwatts(internal + switching), f"{100 * (internal + switching) * scale:.1f}"))
    group_rows.append(("leakage", sum(entry[0] for entry in groups.values()), "", "", milliwatts(leakage),
                       f"{100 * leakage * scale:.1f}"))
    group_rows.append(("total", sum(entry[0] for entry in groups.values()), "", "", milliwatts(dynamic + leakage), "100.0"))
    write_table(out / "groups.tsv", ("group", "cells", "internal_mw", "switching_mw", "power_mw", "percent"), group_rows)

    unit_rows = []
    for unit in UNITS:
        entry = units.get(unit)
        if not entry:
            continue
        unit_rows.append((unit, f"{entry['cells']:.0f}", f"{entry['register count']:.0f}", f"{entry['gated count']:.0f}",
                          *(milliwatts(entry[group]) for group in GROUPS),
                          milliwatts(entry["leakage"]), milliwatts(entry["dynamic"] + entry["leakage"]),
                          f"{100 * (entry['dynamic'] + entry['leakage']) * scale:.1f}",
                          milliwatts(unit_how[unit]["load"] + unit_how[unit]["source"])))
    write_table(out / "units.tsv", ("unit", "cells", "registers", "gated", *(group.replace(" ", "_") + "_mw" for group in GROUPS),
                                    "leakage_mw", "power_mw", "percent", "by_cone_mw"), unit_rows)

    gate_rows = []
    for logical in sorted(gates):
        entry = gates[logical]
        density, duty = entry["enable"]
        gate_rows.append((logical, len(entry["copies"]), entry["registers"], f"{duty:.4f}", f"{density:.4g}",
                          named_unit(logical) or "other"))
    write_table(out / "gates.tsv", ("gate", "copies", "registers", "enable_duty", "enable_toggles_per_s", "unit"),
                gate_rows)

    write_table(out / "free.tsv", ("unit", "registers", "power_mw", "idle_registers", "idle_power_mw"),
                [(unit, entry["registers"], f"{entry['mw']:.4f}", entry["idle"], f"{entry['idle mw']:.4f}")
                 for unit, entry in sorted(free_units.items(), key=lambda item: -item[1]["mw"])])

    rows.sort(key=lambda row: -row[0])
    write_table(out / "largest.tsv", ("instance", "cell", "group", "unit", "power_mw"),
                [(name, master, group, describe(share), milliwatts(value))
                 for value, name, master, group, share in rows[:args.largest]])

    gated = sum(entry["registers"] for entry in gates.values())
    weighted = sum(entry["registers"] * entry["enable"][1] for entry in gates.values())
    registers = len(register_gate)
    level_rows = [(name, design.master(name), f"{block_mw:.4f}") for name in blocks]
    level_rows.append(("own cells", len(own), milliwatts(dynamic + leakage)))
    level_rows.append(("total", "", f"{(dynamic + leakage) * 1e3 + (block_mw or 0.0) * len(blocks):.4f}"))
    write_table(out / "levels.tsv", ("instance", "cell", "power_mw"), level_rows)
    summary = {
        "total_mw": total * 1e3,
        "own_mw": (dynamic + leakage) * 1e3,
        "own_dynamic_mw": dynamic * 1e3,
        "own_leakage_mw": leakage * 1e3,
        "report_power_mw": figures.get("power_mw"),
        "report_macro_power_mw": figures.get("macro_power_mw"),
        "blocks": blocks,
        "block_mw": block_mw,
        "registers": registers,
        "gated_registers": gated,
        "free_registers": dict(free),
        "gates": len(gates),
        "gate_cells": sum(len(entry["copies"]) for entry in gates.values()),
        "gated_enable_duty": weighted / gated if gated else None,
        "gated_registers_mw": register_mw["gated"],
        "free_registers_mw": register_mw["free"],
        "clock_roots_of_gates": dict(collections.Counter(gate_root.values())),
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"power split of {args.netlist}: {len(own)} cells, {(dynamic + leakage) * 1e3:.4f} mW own"
          + (f", {figures['power_mw']:.4f} mW in the report" if figures else ""))
    for row in group_rows:
        print(f"  {row[0]:<24} {row[1]:>7} {row[4]:>9} mW {row[5]:>6} %")
    print(f"  registers {registers}, behind {len(gates)} gates {gated}, free-running "
          + ", ".join(f"{root} {count}" for root, count in sorted(free.items(), key=str)))
    print(f"power split: PASS, groups and units add up to {(dynamic + leakage) * 1e3:.4f} mW within 0.1%, tables in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Peak power of one level by group, unit and clock gate.")
    parser.add_argument("--signoff", help="a level's sign-off folder, from which the paths below default")
    parser.add_argument("--power", help="instances.tsv of the power step")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--activity", help="activity annotation of the peak window")
    parser.add_argument("--report", help="report.json of the same run, whose totals are checked")
    parser.add_argument("--block-report", help="report.json of the blocks' own run, checked against the count")
    parser.add_argument("--liberty", nargs="+", help="Liberty files of the cells and blocks")
    parser.add_argument("--largest", type=int, default=5)
    parser.add_argument("--out", required=True, help="folder of the tables")
    args = parser.parse_args()

    if args.signoff:
        base = pathlib.Path(args.signoff)
        args.power = args.power or base / "power" / "instances.tsv"
        args.netlist = args.netlist or base / "layout" / "final.v"
        args.activity = args.activity or base / "activity" / "activity.tcl"
        if args.report is None and (base / "report.json").is_file():
            args.report = base / "report.json"
        if args.liberty is None:
            platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
            args.liberty = sorted(glob.glob(str(platform / "asap7sc7p5t_*_TT_*.lib*")))
            args.liberty += sorted(glob.glob(str(base / "power" / "*.lib")))
    if not args.liberty:
        print("power split: FAIL, no Liberty files", file=sys.stderr)
        return 1
    try:
        for path in args.liberty:
            need(path, "Liberty file")
        return split(args)
    except (SplitError, OSError) as error:
        print(f"power split: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
