#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "scan"))
import netlist  # noqa: E402

REFERENCE = ('"Design of System-on-a-Chip Test Access Architectures using Integer Linear Programming", '
             "Section 3 (problem P2)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
# Setup repair may put an inverter pair between a lockup latch and its flop.
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"^TIELO\w*_ASAP7_75t_\w+$")


class DescriptionError(Exception):
    pass


# TRACED LINES
def read_trace(path):
    """Lines of the routed top as traced through both netlists."""
    lines = []
    pattern = re.compile(r"^scan_in\[(\d+)\]\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*)$")
    for text in open(path):
        match = pattern.match(text.strip())
        if match:
            number, flops, latches, invert, runs = match.groups()
            parts = []
            for run in runs.split():
                name, length = run.split(":")
                parts.append((name, length))
            lines.append({"line": int(number), "flops": int(flops), "latches": int(latches),
                          "invert": int(invert), "parts": parts})
    if not lines:
        raise DescriptionError(f"{path}: no traced line")
    return sorted(lines, key=lambda line: line["line"])


# LOCKUP LATCHES
def neighbour(module, net, forward):
    """The scan flop on the far side of buffers and inverters from a net: its SI load, or its QN driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        step = None
        for instance, pin in module.loads(net):
            if forward and pin == "SI" and SCAN_FLOP.match(instance.cell):
                return instance.name
            if not forward and pin in ("QN", "Q") and (SCAN_FLOP.match(instance.cell) or LATCH.match(instance.cell)):
                return instance.name
            if (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == ("A" if forward else "Y"):
                step = instance.pins["Y" if forward else "A"]
        if step is None:
            break
        net = step
    raise DescriptionError(f"no scan flop {'after' if forward else 'before'} net {net}")


def lockup_latches(netlist_path, top, chains):
    modules = netlist.read([netlist_path])
    module = modules[top]
    order = {}
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            order[plain(flop)] = (chain["name"], index)
    latches = []
    for chain in chains:
        for name in chain["latches"]:
            cells = [instance for instance in module.instances if instance.name == name]
            if not cells:
                raise DescriptionError(f"lockup latch {name} of {chain['name']} is not in {netlist_path}")
            latch = cells[0]
            before = plain(neighbour(module, latch.pins["D"], False))
            after = plain(neighbour(module, latch.pins["Q"], True))
            clock = clock_port(module, latch.pins["CLK"])
            latches.append({"latch": name, "cell": latch.cell, "chain": chain["name"], "clock": clock,
                            "after": before, "after_index": order.get(before, (None, None))[1],
                            "before": after, "before_index": order.get(after, (None, None))[1]})
    return latches


def clock_port(module, net):
    """Clock port behind a clock net, through the tree's buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        ports = module.ports(net)
        if ports:
            return ports[0]
        driver = None
        for instance, pin in module.loads(net):
            if pin == "Y" and re.match(r"^(BUF|INV|CKINV|HB)\w*", instance.cell):
                driver = instance.pins.get("A")
            elif pin == "GCLK":
                driver = instance.pins.get("CLK")
        if driver is None:
            break
        net = driver
    return "unknown"


def plain(name):
    return name.replace("\\", "")


# FLOPS OFF THE LINES
def tied_low(module, net):
    return any(pin == "L" and TIE_LOW.match(instance.cell) for instance, pin in module.loads(net))


def unscanned_flops(netlist_path, top, chains):
    """Flops of one level that no chain of that level holds, with their cell, clock and role."""
    module = netlist.read([netlist_path])[top]
    stitched = {plain(flop) for chain in chains for flop in chain["flops"]}
    flops = []
    for instance in module.instances:
        if not FLOP.match(instance.cell) or plain(instance.name) in stitched:
            continue
        scan_pins = [pin for pin in ("D", "SI", "SE") if pin in instance.pins]
        if SCAN_FLOP.match(instance.cell) and all(tied_low(module, instance.pins[pin]) for pin in scan_pins):
            role = "spare, D, SI and SE tied low"
        elif SCAN_FLOP.match(instance.cell):
            raise DescriptionError(f"scan flop {instance.name} of {top} is on no chain and not tied as a spare")
        else:
            role = "no scan twin"
        flops.append({"level": top, "name": plain(instance.name), "cell": instance.cell,
                      "clock": clock_port(module, instance.pins.get("CLK")), "role": role})
    return flops


# TEST MODES
def read_mode(path):
    text = open(path).read()
    clocks = {name: float(period) for period, name in
              [(m.group(2), m.group(1)) for m in re.finditer(r"create_clock -name (\S+) -period (\S+)", text)]}
    held = {port: int(value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports (\S+?)\]", text)}
    return {"clocks": clocks, "held": held}


def mhz(period_ps):
    return f"{1e6 / period_ps:g} MHz"


# DESCRIPTION
def describe(args):
    allocation = json.load(open(args.testbus))
    tile_chains = json.load(open(args.tile_chains))["chains"]
    top_chains = json.load(open(args.top_chains))["chains"]
    traced = read_trace(args.trace)
    latches = lockup_latches(args.top_netlist, "rtu_top", top_chains)
    off_lines = unscanned_flops(args.tile_netlist, "rtu_tile", tile_chains) \
        + unscanned_flops(args.top_netlist, "rtu_top", top_chains)
    shift = read_mode(args.shift_sdc)
    capture = read_mode(args.capture_sdc)
    func = read_mode(args.func_sdc)

    widths = sorted((bus["width"] for bus in allocation["buses"]), reverse=True)
    if sum(widths) != len(traced):
        raise DescriptionError(f"the buses are {sum(widths)} bits wide, the top has {len(traced)} traced lines")

    # Lines of a bus are adjacent scan_in pins, so the as-built buses follow from the P2 widths.
    buses, first = [], 0
    for bus, width in enumerate(widths):
        members = traced[first:first + width]
        cores = []
        for line in members:
            for name, _ in line["parts"]:
                core = name.split(".")[0] if name != "own" else "rtu_top"
                if core not in cores:
                    cores.append(core)
        buses.append({"bus": bus, "width": width, "lines": members, "cores": cores})
        first += width

    out = []
    out += ["rtu_top scan description", "========================", ""]
    out += [f"Full scan with mux-D scan flops. The {len(traced)} scan_in and {len(traced)} scan_out ports of rtu_top "
            "form test buses, sized by the width-allocation method of", f"{REFERENCE}.",
            f"P2 for W = {allocation['width']} and {allocation['patterns']:,} patterns ({allocation['basis']} flop counts): "
            f"{len(widths)} buses of widths {', '.join(map(str, widths))}, "
            f"{allocation['test_cycles']:,} test cycles.",
            "Every line shifts at once; line k runs from scan_in[k] to scan_out[k].", ""]

    out += ["Test buses as built", "-------------------", ""]
    for bus in buses:
        numbers = [line["line"] for line in bus["lines"]]
        out.append(f"bus {bus['bus']}: width {bus['width']}, scan_in[{max(numbers)}:{min(numbers)}] and "
                   f"scan_out[{max(numbers)}:{min(numbers)}], cores {' '.join(bus['cores'])}")
    longest = max(line["flops"] for line in traced)
    patterns = allocation["patterns"]
    out += ["", f"Longest line {longest} flops: {patterns:,} patterns take ({patterns:,} + 1) x {longest} + {patterns:,} = "
            f"{(patterns + 1) * longest + patterns:,} shift and capture cycles.", ""]

    out += ["Lines", "-----", "",
            "Each part is a chain of a tile instance (u_tileN.chain) or of the top's own logic (own), in shift order.",
            "Inverting lines deliver scan_in's data at scan_out complemented.", "",
            f"{'line':>4} {'bus':>3} {'flops':>6} {'latches':>7} {'inverts':>7}  parts"]
    for bus in buses:
        for line in bus["lines"]:
            parts = " ".join(f"{name}:{length}" for name, length in line["parts"])
            out.append(f"{line['line']:>4} {bus['bus']:>3} {line['flops']:>6} {line['latches']:>7} "
                       f"{'yes' if line['invert'] else 'no':>7}  {parts}")
    out.append("")

    out += ["Chains", "------", ""]
    for level, chains in (("rtu_tile", tile_chains), ("rtu_top", top_chains)):
        for chain in chains:
            out.append(f"{level:8} {chain['name']:8} {len(chain['flops']):>5} flops  {chain['scan_in']} -> "
                       f"{chain['scan_out']}  first {plain(chain['flops'][0])}, last {plain(chain['flops'][-1])}")
    out += ["", "The order of every chain, first flop first, is in rtu_tile_chains.json and rtu_top_chains.json.",
            "Flops are numbered from 0 in that order.", ""]

    out += ["Lockup latches", "--------------", ""]
    for latch in latches:
        out.append(f"{latch['latch']} ({latch['cell']}, clocked by {latch['clock']}) in {latch['chain']}: after flop "
                   f"{latch['after_index']} ({latch['after']}), before flop {latch['before_index']} ({latch['before']})")
    if not latches:
        out.append("none")
    out.append("")

    out += ["Flops off the lines", "-------------------", "",
            "Spare flops hold D, SI and SE at 0 and capture 0 in every mode. Each tile instance holds the rtu_tile ones.",
            "The reset synchronizer stages are bypassed in test mode.", ""]
    for flop in off_lines:
        out.append(f"{flop['level']:8} {flop['name']} ({flop['cell']}, clocked by {flop['clock']}): {flop['role']}")
    if not off_lines:
        out.append("none")
    out.append("")

    out += ["Protocol", "--------", ""]
    for name, mode in (("functional", func), ("shift", shift), ("capture", capture)):
        clocks = ", ".join(f"{clock} {mode['clocks'][clock]:g} ps ({mhz(mode['clocks'][clock])})"
                           for clock in sorted(mode["clocks"]))
        held = ", ".join(f"{port} = {value}" for port, value in sorted(mode["held"].items()))
        out.append(f"{name:10} clocks {clocks}; held {held}")
    out += ["",
            "1. Hold test_mode at 1 for the whole test, so that both reset synchronizers are bypassed.",
            f"2. Shift: scan_en = 1, rst_n = reg_rst_n = 1, both clocks pulsed together at "
            f"{mhz(shift['clocks']['clk'])} for {longest} cycles to load every line.",
            "3. Capture: scan_en = 0, then one pulse of one capture clock (clk or reg_clk), never both on one pulse.",
            "4. Shift out while the next pattern shifts in.",
            "Every scan flop samples on the rising edge. Where a chain passes from one clock to the other, a lockup latch",
            "on the launching clock holds the bit through the next rising edge, so the two clock pins need no balancing.", ""]
    return out, buses, traced


def main():
    parser = argparse.ArgumentParser(description="Scan description of rtu_top for the tester.")
    parser.add_argument("--testbus", required=True, help="P2 allocation from scripts/testbus.py (JSON)")
    parser.add_argument("--trace", required=True, help="line report of tests/scan/trace_chains.py on the routed top")
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--capture-sdc", required=True)
    parser.add_argument("--out", required=True, help="description (text)")
    parser.add_argument("--lines", required=True, help="table of the lines (CSV)")
    args = parser.parse_args()

    try:
        out, buses, traced = describe(args)
    except (DescriptionError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan description: {error}")
        return 1
    open(args.out, "w").write("\n".join(out))
    with open(args.lines, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["line", "bus", "scan_in", "scan_out", "flops", "lockup_latches", "inverts", "parts"])
        for bus in buses:
            for line in bus["lines"]:
                writer.writerow([line["line"], bus["bus"], f"scan_in[{line['line']}]", f"scan_out[{line['line']}]",
                                 line["flops"], line["latches"], int(line["invert"]),
                                 " ".join(f"{name}:{length}" for name, length in line["parts"])])
    print(f"scan description: {len(buses)} buses, {len(traced)} lines, longest {max(l['flops'] for l in traced)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
