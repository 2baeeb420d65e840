#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import pathlib
import re
import sys

import numpy

CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
LOGIC_SKIP = re.compile(r"^(TAPCELL|TIE|FILLER|DECAP)")


class SpareError(Exception):
    pass


# INPUTS
def read_contents(path):
    """Kinds, cells and counts of a set, and the tie cell, from the flow's spare script."""
    text = pathlib.Path(path).read_text()
    table = re.search(r"set spare_cells \{(.*?)\}", text, re.S)
    tie = re.search(r"set spare_tie (\S+)", text)
    if not table or not tie:
        raise SpareError(f"{path}: no spare_cells table or spare_tie")
    words = table.group(1).split()
    if not words or len(words) % 3:
        raise SpareError(f"{path}: spare_cells is not a list of kind, cell and count")
    kinds = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    return kinds, tie.group(1)


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "SIZE" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def read_def(path):
    """Components with master and location, port nets, and the pins of every net."""
    units = None
    components, ports, nets = {}, {}, {}
    section = None
    current = None
    collecting = False
    pending = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
                continue
            if re.match(r"^(COMPONENTS|PINS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    pending = [words[1], words[2], stripped]
                elif pending:
                    pending[2] += " " + stripped
                if pending and stripped.endswith(";"):
                    name, master, text = pending
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    components[name] = (master, (int(place.group(1)), int(place.group(2)), place.group(3))
                                        if place else None)
                    pending = None
            elif section == "PINS":
                if stripped.startswith("- "):
                    net = re.search(r"\+ NET (\S+)", stripped)
                    ports[stripped.split()[1]] = net.group(1) if net else None
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    collecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if collecting and current is not None:
                    head = stripped.split("+")[0]
                    nets[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in stripped or stripped.endswith(";"):
                        collecting = False
    if units is None:
        raise SpareError(f"{path}: no UNITS")
    if not components or not nets:
        raise SpareError(f"{path}: no COMPONENTS or NETS section")
    return units, components, ports, nets


def plain(name):
    return name.replace("\\", "")


# DESIGN
class Design:
    def __init__(self, def_path, lef_paths):
        self.units, self.components, self.ports, nets = read_def(def_path)
        self.macros = read_lef(lef_paths)
        self.nets = nets
        self.net_of = {}
        self.driver = {}
        for net, members in nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
        missing = sorted({master for master, _ in self.components.values() if master not in self.macros})
        if missing:
            raise SpareError(f"no LEF for {len(missing)} cells, such as {missing[0]}")

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        if inst not in self.components:
            return None
        return self.macros[self.master(inst)]["pins"].get(pin)

    def centre(self, inst):
        master, place = self.components[inst]
        if place is None:
            raise SpareError(f"{inst} is not placed")
        width, height = self.macros[master]["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]


# RULES
def check(design, kinds, tie_cell, prefix, reach, units, reset_patterns, level):
    faults = []
    out = []
    spare = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    sets = collections.defaultdict(dict)
    for inst in design.components:
        match = spare.match(inst)
        if match:
            sets[int(match.group(1))][match.group(2)] = inst
    if not sets:
        raise SpareError(f"no cell named {prefix}<set>_<kind>")

    # CONTENTS
    expected = {"tie": tie_cell}
    for kind, cell, count in kinds:
        if kind == "flop":
            expected["flop"] = cell
        else:
            for n in range(count):
                expected[f"{kind}_{n}"] = cell
    area = 0.0
    census = collections.Counter()
    for number, members in sorted(sets.items()):
        wrong = {kind: design.master(inst) for kind, inst in members.items() if expected.get(kind) != design.master(inst)}
        absent = sorted(set(expected) - set(members))
        if wrong or absent:
            faults.append(f"contents: set {number} lacks {absent or 'nothing'} and has {wrong or 'nothing else'}")
        for inst in members.values():
            width, height = design.macros[design.master(inst)]["size"]
            area += width * height
            census[design.master(inst)] += 1
    cells = sum(census.values())
    out.append(f"{level}: {len(sets)} sets, {cells} cells, {area:.2f} um2")
    for master, count in sorted(census.items()):
        out.append(f"  {master:24} {count:5}")

    # TIES AND OPEN OUTPUTS
    tied = untied = 0
    for number, members in sorted(sets.items()):
        for kind, inst in sorted(members.items()):
            pins = design.macros[design.master(inst)]["pins"]
            for pin, direction in sorted(pins.items()):
                net = design.net_of.get((inst, pin))
                if direction == "INPUT" and not (kind == "flop" and pin == "CLK"):
                    driver = design.driver.get(net)
                    tie = design.master(driver[0]) if driver else None
                    if tie is None or not TIE_CELL.match(tie):
                        faults.append(f"tie: {inst}/{pin} is on {net or 'no net'}, not on a tie cell")
                        untied += 1
                    elif kind == "flop" and pin == "SE" and not tie.startswith("TIELO"):
                        faults.append(f"tie: {inst}/SE is tied high, so the flop would shift")
                    else:
                        tied += 1
                elif direction == "OUTPUT" and kind != "tie" and net is not None:
                    others = [member for member in design.nets[net] if member != (inst, pin)]
                    if others:
                        faults.append(f"open output: {inst}/{pin} drives {len(others)} pins on {net}")
    out.append(f"ties: {tied} inputs on tie cells, {untied} not")

    # FLOP CLOCKS
    clock_net = design.ports.get("clk")
    if clock_net is None:
        raise SpareError("no port clk with a net")
    flops = {number: members["flop"] for number, members in sets.items() if "flop" in members}
    for number, flop in sorted(flops.items()):
        net = design.net_of.get((flop, "CLK"))
        path = []
        while net is not None and net != clock_net and len(path) < 40:
            driver = design.driver.get(net)
            if driver is None:
                net = None
                break
            master = design.master(driver[0])
            path.append(master.split("_")[0])
            if GATE_CELL.match(master):
                faults.append(f"clock: {flop} is behind the clock gate {driver[0]}")
                net = None
                break
            if not CLOCK_CELL.match(master):
                faults.append(f"clock: {flop} is clocked through {driver[0]} ({master})")
                net = None
                break
            net = design.net_of.get((driver[0], "A"))
        if net != clock_net:
            if not any(fault.startswith(f"clock: {flop} ") for fault in faults):
                faults.append(f"clock: {flop}/CLK does not reach port clk")
            continue
        inverters = sum(1 for cell in path if cell.startswith(("INV", "CKINV")))
        if inverters % 2:
            faults.append(f"clock: {flop} gets clk inverted")
        out.append(f"clock: {flop} reaches clk through {len(path)} tree cells")

    # REACH
    centres = {number: numpy.mean([design.centre(inst) for inst in members.values()], axis=0)
               for number, members in sets.items()}
    numbers = sorted(centres)
    anchors = numpy.array([centres[number] for number in numbers])
    logic = [inst for inst, (master, _) in design.components.items()
             if design.macros[master]["class"] == "CORE" and not LOGIC_SKIP.match(master) and not spare.match(inst)]
    if not logic:
        raise SpareError("no logic cell")
    points = numpy.array([design.centre(inst) for inst in logic])
    distance = numpy.full(len(points), numpy.inf)
    for anchor in anchors:
        distance = numpy.minimum(distance, numpy.hypot(points[:, 0] - anchor[0], points[:, 1] - anchor[1]))
    worst = int(numpy.argmax(distance))
    beyond = int(numpy.sum(distance > reach))
    out.append(f"reach: {len(logic)} logic cells, median {numpy.median(distance):.1f} um, worst {distance[worst]:.1f} um "
               f"({plain(logic[worst])}), {beyond} beyond {reach:g} um")
    if beyond:
        faults.append(f"reach: {beyond} logic cells lie beyond {reach:g} um from every set, worst {plain(logic[worst])} "
                      f"at {distance[worst]:.1f} um")

    # RESET NETS
    reset_points = None
    if reset_patterns:
        registers = [inst for inst in design.components
                     if any(fnmatch.fnmatchcase(plain(inst), pattern) for pattern in reset_patterns)]
        if not registers:
            raise SpareError(f"no register matches {' '.join(reset_patterns)}")
        frontier = [design.net_of[(inst, pin)] for inst in registers for pin in ("QN", "Q")
                    if (inst, pin) in design.net_of]
        seen = set()
        pins = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design.loads(net):
                master = design.master(inst)
                if re.match(r"^(BUF|HB|INV)", master) and (inst, "Y") in design.net_of:
                    frontier.append(design.net_of[(inst, "Y")])
                else:
                    pins.append(inst)
        reset_points = numpy.array([design.centre(inst) for inst in pins])
        out.append(f"reset: {len(registers)} reset registers, {len(seen)} nets, {len(pins)} loads")

    def reset_distance(number):
        x, y = design.centre(flops[number])
        return float(numpy.min(numpy.hypot(reset_points[:, 0] - x, reset_points[:, 1] - y)))

    if reset_points is not None and flops:
        spans = {number: reset_distance(number) for number in flops}
        far = max(spans, key=spans.get)
        out.append(f"reset: every spare flop within {spans[far]:.1f} um of a reset load (set {far} farthest)")

    # NAMED UNITS
    for unit in units:
        members = [inst for inst, (master, _) in design.components.items()
                   if plain(inst).startswith(unit + ".") and design.macros[master]["class"] == "CORE"]
        if not members:
            raise SpareError(f"no cell of {unit}")
        middle = numpy.mean([design.centre(inst) for inst in members], axis=0)
        gaps = numpy.hypot(anchors[:, 0] - middle[0], anchors[:, 1] - middle[1])
        nearest = numbers[int(numpy.argmin(gaps))]
        gap = float(numpy.min(gaps))
        line = f"unit {unit}: {len(members)} cells, centre ({middle[0]:.1f}, {middle[1]:.1f}) um, set {nearest} at {gap:.1f} um"
        if gap > reach:
            faults.append(f"unit: {unit} has no set within {reach:g} um of its centre (set {nearest} at {gap:.1f} um)")
        if reset_points is not None and nearest in flops:
            span = reset_distance(nearest)
            line += f", its flop {span:.1f} um from a reset load"
            if span > reach:
                faults.append(f"reset: the flop of set {nearest} by {unit} has no reset load within {reach:g} um")
        out.append(line)

    # SETS
    out.append(f"{'set':>4} {'x um':>8} {'y um':>8}")
    for number in numbers:
        out.append(f"{number:>4} {centres[number][0]:>8.1f} {centres[number][1]:>8.1f}")
    return out, faults


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level: sets, ties, flop clocks and reach.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--contents", required=True, help="the flow's spare script, with spare_cells and spare_tie")
    parser.add_argument("--level", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=30.0, help="most distance from a logic cell to a set, um")
    parser.add_argument("--unit", action="append", default=[], help="unit prefix that must have a set nearby")
    parser.add_argument("--reset", action="append", default=[], help="pattern of the registers that drive the resets")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        kinds, tie_cell = read_contents(args.contents)
        design = Design(args.def_path, args.lef)
        out, faults = check(design, kinds, tie_cell, args.prefix, args.reach, args.unit, args.reset, args.level)
    except (SpareError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.level}: spares not checked: {error}")
        return 1
    for fault in faults:
        out.append(f"FAIL {fault}")
    out.append(f"spares {args.level}: " + (f"FAIL, {len(faults)} faults" if faults else "PASS"))
    text = "\n".join(out) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
