#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

# The routed DEF is read rather than a timing report, because the report lists
# only the worst paths, while the DEF holds every buffer and its connections.
# The hold repair names its buffers hold<N> and the setup repair rebuffer<N>,
# split<N> or clone<N>, so the name alone tells them apart.

CLASSES = ("scan", "functional", "port", "other")


def read_lef_pins(paths):
    """Direction of every pin, and the class, of each macro in the LEF files."""
    pins, classes = {}, {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins, classes


def read_lef_areas(paths):
    """Area in square microns of each macro in the LEF files."""
    areas = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return areas


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = pathlib.Path(path).read_text()
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    ports = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if name and direction:
            ports[name.group(1)] = direction.group(1)
    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        if name:
            head = entry.split("+ ROUTED")[0].split("+ USE")[0]
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, ports, nets


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, components, ports, nets, lef_pins, lef_classes):
        self.components = components
        self.ports = ports
        self.lef_pins = lef_pins
        self.lef_classes = lef_classes
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.net_of = {}
        for net, members in nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                direction = lef_pins.get(components.get(inst), {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction in ("INPUT", "INOUT"):
                    self.sinks[net].append((inst, pin))

    def pins_of(self, inst, direction):
        master = self.components[inst]
        return [pin for pin, way in self.lef_pins.get(master, {}).items() if way == direction]


def is_buffer(netlist, inst):
    return re.match(r"(BUF|HB)", netlist.components.get(inst, "")) is not None


def trace(netlist, buffer, is_hold):
    """Where a chain of hold buffers starts, and the pins that it ends on, seen
    through any other buffers on the way."""
    current, seen = buffer, {buffer}
    while True:
        inputs = netlist.pins_of(current, "INPUT")
        net = netlist.net_of.get((current, inputs[0])) if inputs else None
        start = netlist.driver.get(net) if net else None
        if start and start[0] != "PIN" and is_buffer(netlist, start[0]) and start[0] not in seen:
            current = start[0]
            seen.add(current)
            continue
        break
    ends, frontier, visited = [], [buffer], {buffer}
    while frontier:
        inst = frontier.pop()
        for pin in netlist.pins_of(inst, "OUTPUT"):
            net = netlist.net_of.get((inst, pin))
            for sink in netlist.sinks.get(net, []):
                if sink[0] != "PIN" and (is_hold(sink[0]) or is_buffer(netlist, sink[0])):
                    if sink[0] not in visited:
                        visited.add(sink[0])
                        frontier.append(sink[0])
                else:
                    ends.append(sink)
    return start, ends


def classify(netlist, start, ends, scan_pin, scan_macro_pin, lockup):
    if (start and start[0] == "PIN") or any(inst == "PIN" for inst, _ in ends):
        return "port"
    kinds = set()
    for inst, pin in ends:
        master = netlist.components.get(inst, "")
        if pin == scan_pin or lockup.match(unescape(inst)) or (
                netlist.lef_classes.get(master) == "BLOCK" and scan_macro_pin.match(unescape(pin))):
            kinds.add("scan")
        elif pin == "D" or netlist.lef_classes.get(master) == "BLOCK":
            kinds.add("functional")
        elif re.match(r"(S?DFF|DLL|DHL|ASYNC|SDF|ICG)", master) and pin not in ("CLK", "SE"):
            kinds.add("functional")
    if kinds == {"scan"}:
        return "scan"
    if kinds == {"functional"}:
        return "functional"
    return "other"


def count(def_path, lef_pins, lef_classes, args):
    components, ports, nets = read_def(def_path)
    netlist = Netlist(components, ports, nets, lef_pins, lef_classes)
    hold_name = re.compile(args.hold_name)
    setup_name = re.compile(args.setup_name)
    holds = sorted(inst for inst in components if hold_name.fullmatch(unescape(inst)))
    setups = sum(1 for inst in components if setup_name.fullmatch(unescape(inst)))
    unknown = sorted({components[inst] for inst in holds if components[inst] not in lef_pins})
    hold_set = set(holds)
    counts = collections.Counter()
    examples = {}
    for buffer in holds:
        if components[buffer] in unknown:
            continue
        start, ends = trace(netlist, buffer, hold_set.__contains__)
        kind = classify(netlist, start, ends, args.scan_pin, re.compile(args.scan_macro_pin),
                        re.compile(args.lockup_name))
        counts[kind] += 1
        examples.setdefault(kind, (buffer, start, ends[:3]))
    cells = sum(1 for master in components.values() if not master.startswith(("FILLER", "DECAP")))
    return holds, setups, unknown, counts, examples, cells


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed layout, counted by the class of their path.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-name", default=r"hold\d+", help="names that the hold repair gives its buffers")
    parser.add_argument("--setup-name", default=r"(rebuffer|split|clone)\d+", help="names of the setup repair's buffers")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--scan-macro-pin", default=r"scan_in\[\d+\]", help="scan inputs of a hardened block")
    parser.add_argument("--lockup-name", default=r"scan_lockup_\S+")
    parser.add_argument("--examples", action="store_true", help="print one buffer of each class")
    parser.add_argument("--out", help="table of the figures")
    args = parser.parse_args()

    lef_pins, lef_classes = read_lef_pins(args.lef)
    lef_areas = read_lef_areas(args.lef)
    lines = [f"{'level':<10} {'cells':>7} {'setup':>7} {'hold':>7} {'hold um2':>9} "
             + " ".join(f"{kind:>10}" for kind in CLASSES)]
    failures = 0
    for level in args.level:
        name, _, def_path = level.partition("=")
        if not def_path or not pathlib.Path(def_path).is_file():
            print(f"FAIL {name}: no layout {def_path!r}")
            failures += 1
            continue
        try:
            holds, setups, unknown, counts, examples, cells = count(def_path, lef_pins, lef_classes, args)
        except ValueError as error:
            print(f"FAIL {name}: {def_path} is no layout ({error})")
            failures += 1
            continue
        if not holds:
            print(f"FAIL {name}: no hold buffers named {args.hold_name} in {def_path}")
            failures += 1
            continue
        if unknown:
            print(f"FAIL {name}: hold buffers of cells without a LEF view ({', '.join(unknown)})")
            failures += 1
            continue
        components = read_def(def_path)[0]
        area = sum(lef_areas.get(components[buffer], 0.0) for buffer in holds)
        lines.append(f"{name:<10} {cells:>7} {setups:>7} {len(holds):>7} {area:>9.2f} "
                     + " ".join(f"{counts[kind]:>10}" for kind in CLASSES))
        if args.examples:
            for kind, (buffer, start, ends) in sorted(examples.items()):
                print(f"{name} {kind}: {buffer} from {start} to {ends}")
    lines.append(f"hold buffers: {'FAIL' if failures else 'PASS'} (scan ends on {args.scan_pin}, functional on another "
                 "register or block input, port starts or ends at a port)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
