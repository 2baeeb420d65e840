#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
# The kit's clock inverters (CKINVDC) also serve data paths, where repair
# puts them on long wires, the scan lines' ends among them.
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class TraceError(Exception):
    pass


class Level:
    """One module instance in the hierarchy: its module, its path and its parent."""

    def __init__(self, module, path, parent=None, instance=None, entry=None):
        self.module = module
        self.path = path
        self.parent = parent
        self.instance = instance
        self.entry = entry          # the scan_in pin through which the line came in

    def name(self, instance):
        return f"{self.path}/{instance}" if self.path else instance

    def run(self):
        """Name of the line's run through this level: the instance and its chain, or own."""
        return f"{self.path}.{self.entry}" if self.path else "own"


def sinks(modules, level, net):
    """Scan inputs reached from a net through buffers, inverters and hierarchy, with their parity."""
    found = []
    pending = [(level, net, 0)]
    seen = set()
    while pending:
        level, net, parity = pending.pop()
        if (level.path, net) in seen:
            continue
        seen.add((level.path, net))
        for instance, pin in level.module.loads(net):
            cell = instance.cell
            if cell in modules:
                entry = SCAN_IN.match(pin)
                if entry:
                    child = modules[cell]
                    inner = Level(child, level.name(instance.name), level, instance, entry.group(1))
                    pending.append((inner, child.net(pin), parity))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((level, instance.pins.get("Y"), parity))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((level, instance.pins.get("Y"), parity ^ 1))
            elif pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", level, instance, parity))
            elif pin == "D" and LATCH.match(cell):
                found.append(("latch", level, instance, parity))
        for port in level.module.ports(net):
            if not SCAN_OUT.match(port) or level.module.directions.get(port.split("[")[0]) != "output":
                continue
            if level.parent is None:
                found.append(("port", level, port, parity))
            else:
                outer = level.instance.pins.get(port)
                if outer is not None:
                    pending.append((level.parent, outer, parity))
    return found


def trace_line(modules, root, scan_in):
    """Follow one line from a scan_in port to the scan_out port that it reaches."""
    level = Level(root, "")
    net = root.net(scan_in)
    parity = 0
    elements = []
    visited = set()
    while True:
        found = sinks(modules, level, net)
        if not found:
            raise TraceError(f"{scan_in}: the line stops at net {level.name(net)} after {len(elements)} cells")
        if len(found) > 1:
            names = ", ".join(describe(item) for item in found[:4])
            raise TraceError(f"{scan_in}: the line forks at net {level.name(net)} into {names}")
        kind, level, target, step = found[0]
        parity ^= step
        if kind == "port":
            return {"scan_in": scan_in, "scan_out": target, "elements": elements, "invert": parity}
        name = level.name(target.name)
        if name in visited:
            raise TraceError(f"{scan_in}: the line loops at {name}")
        visited.add(name)
        elements.append((kind, level.path, target.name, level.run()))
        if kind == "flop":
            parity ^= 1
            net = target.pins.get("QN")
        else:
            net = target.pins.get("Q")
        if net is None:
            raise TraceError(f"{scan_in}: {name} has an open output")


def describe(item):
    kind, level, target, _ = item
    return target if kind == "port" else f"{kind} {level.name(target.name)}"


def segments(line):
    """The line as a list of [run, flops, latches], one entry for each pass through a level."""
    result = []
    for kind, _, _, run in line["elements"]:
        if not result or result[-1][0] != run:
            result.append([run, 0, 0])
        result[-1][1 if kind == "flop" else 2] += 1
    return result


def flop_census(modules, module, path, counts):
    """Every flop below a module instance, as (path, name, cell)."""
    for instance in module.instances:
        if instance.cell in modules:
            child_path = f"{path}/{instance.name}" if path else instance.name
            flop_census(modules, modules[instance.cell], child_path, counts)
        elif FLOP.match(instance.cell):
            counts.append((path, instance.name, instance.cell))
    return counts


def plain(name):
    """An instance name of the layout database without its escapes (tile_rsp_data\\[3\\])."""
    return name.replace("\\", "")


def compare_with_stitching(lines, stitched):
    """The stitching step's record of the level's own chains against the traced lines."""
    faults = []
    by_output = {line["scan_out"]: line for line in lines}
    for chain in stitched["chains"]:
        line = by_output.get(chain["scan_out"])
        if line is None:
            faults.append(f"{chain['name']}: no traced line ends at {chain['scan_out']}")
            continue
        own = [element for element in line["elements"] if element[1] == ""]
        flops = [name for kind, _, name, _ in own if kind == "flop"]
        latches = [name for kind, _, name, _ in own if kind == "latch"]
        recorded_flops = [plain(name) for name in chain["flops"]]
        recorded_latches = [plain(name) for name in chain.get("latches", [])]
        if flops != recorded_flops:
            index = next((i for i, (a, b) in enumerate(zip(flops, recorded_flops)) if a != b),
                         min(len(flops), len(recorded_flops)))
            faults.append(f"{chain['name']}: flop {index} differs from the stitching record "
                          f"({len(flops)} traced, {len(recorded_flops)} recorded)")
        if latches != recorded_latches:
            faults.append(f"{chain['name']}: latches {latches} traced, {recorded_latches} recorded")
        source = chain["scan_in"]
        first_own = next((i for i, element in enumerate(line["elements"]) if element[1] == ""), None)
        if SCAN_IN.match(source):
            if line["scan_in"] != source or first_own != 0:
                faults.append(f"{chain['name']}: recorded from {source}, traced from {line['scan_in']}")
        elif "/" in source:
            instance, pin = source.rsplit("/", 1)
            exit_pin = SCAN_OUT.match(pin)
            before = line["elements"][first_own - 1][3] if first_own else "a port"
            if not exit_pin or before != f"{instance}.{exit_pin.group(1)}":
                faults.append(f"{chain['name']}: recorded after {source}, traced after {before}")
        else:
            faults.append(f"{chain['name']}: unknown scan_in {source}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan lines of a gate netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--stitched", help="the stitching step's chains of this level (JSON)")
    parser.add_argument("--arrangement", default="",
                        help="expected runs of each line, such as '0:u_tile0.0,u_tile1.0 1:...' (own for the top's own flops)")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="pattern of flop names that may stay off the lines, such as reset synchronizers or spares")
    parser.add_argument("--lines", required=True, help="output for the bench: one word per line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.lines):
        os.remove(args.lines)
    try:
        modules = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"trace: {error}")
    if args.top not in modules:
        sys.exit(f"trace: no module {args.top}")
    root = modules[args.top]

    scan_inputs = sorted(root.port_bits("input"), key=lambda bit: int(SCAN_IN.match(bit).group(1))
                         if SCAN_IN.match(bit) else -1)
    scan_inputs = [bit for bit in scan_inputs if SCAN_IN.match(bit)]
    if not scan_inputs:
        sys.exit(f"trace: {args.top} has no scan_in port")

    faults = []
    lines = []
    for scan_in in scan_inputs:
        try:
            lines.append(trace_line(modules, root, scan_in))
        except TraceError as error:
            faults.append(str(error))

    # LINE ENDS
    for line in lines:
        number = SCAN_IN.match(line["scan_in"]).group(1)
        if line["scan_out"] != f"scan_out[{number}]":
            faults.append(f"{line['scan_in']} reaches {line['scan_out']}")
        if not any(kind == "flop" for kind, _, _, _ in line["elements"]):
            faults.append(f"{line['scan_in']} holds no flop")

    # COVERAGE
    flops = flop_census(modules, root, "", [])
    on_lines = {}
    for line in lines:
        for kind, path, name, _ in line["elements"]:
            if kind == "flop":
                on_lines[(path, name)] = line["scan_in"]
    scan_flops = [(path, name) for path, name, cell in flops if SCAN_FLOP.match(cell)]
    missing = [f"{path}/{name}" if path else name for path, name in scan_flops if (path, name) not in on_lines]
    # A scan flop that a pattern names, such as a spare flop with its scan pins tied, may stay off the lines.
    kept_off = [name for name in missing if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unscanned)]
    missing = [name for name in missing if name not in kept_off]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no line, first {missing[0]}")
    other = [f"{path}/{name}" if path else name for path, name, cell in flops if not SCAN_FLOP.match(cell)]
    allowed = [name for name in other if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unscanned)]
    unscanned = [name for name in other if name not in allowed]
    if unscanned:
        faults.append(f"{len(unscanned)} flops are not scan flops, first {unscanned[0]}")

    # STITCHING RECORD
    if args.stitched:
        try:
            with open(args.stitched) as handle:
                stitched = json.load(handle)
            faults.extend(compare_with_stitching(lines, stitched))
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"stitching record {args.stitched}: {error}")

    # ARRANGEMENT
    if args.arrangement:
        expected = {}
        for entry in args.arrangement.split():
            number, _, runs = entry.partition(":")
            expected[f"scan_in[{number}]"] = runs.split(",")
        for line in lines:
            runs = [run for run, _, _ in segments(line)]
            if runs != expected.get(line["scan_in"]):
                faults.append(f"{line['scan_in']} passes {','.join(runs)}, expected "
                              f"{','.join(expected.get(line['scan_in'], ['nothing']))}")

    # REPORT
    with open(args.report, "w") as report:
        report.write(f"{'line':<12} {'flops':>6} {'latches':>7} {'invert':>6}  runs\n")
        for line in lines:
            count = sum(1 for kind, _, _, _ in line["elements"] if kind == "flop")
            latches = sum(1 for kind, _, _, _ in line["elements"] if kind == "latch")
            runs = " ".join(f"{run}:{flop_count}" + (f"+{latch_count}L" if latch_count else "")
                            for run, flop_count, latch_count in segments(line))
            report.write(f"{line['scan_in']:<12} {count:>6} {latches:>7} {line['invert']:>6}  {runs}\n")
        report.write(f"scan flops {len(scan_flops)}, on lines {len(on_lines)}\n")
        report.write(f"stitching record: {args.stitched or 'none given'}\n")
        for name in allowed + kept_off:
            report.write(f"left off the lines: {name}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    sys.stdout.write(open(args.report).read())

    if faults:
        sys.exit(1)
    with open(args.lines, "w") as output:
        for line in lines:
            count = sum(1 for kind, _, _, _ in line["elements"] if kind == "flop")
            output.write(f"{(line['invert'] << 31) | count:08x}\n")


if __name__ == "__main__":
    main()
