#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys
from pathlib import Path

SUMMARY_KEYS = ["unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "registers"]
END_LINE = re.compile(r"^(\S+) \((.+?)\)\s+(\S+) \((.+?)\)\s+(-?[0-9.]+)$")


class Unreadable(Exception):
    pass


# SESSION FILES
def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        try:
            values[key] = float(value)
        except ValueError as error:
            raise Unreadable(f"{path}: cannot read '{line}'") from error
    lost = [key for key in SUMMARY_KEYS if key not in values]
    if lost:
        raise Unreadable(f"{path} lacks {', '.join(lost)}")
    return values


def read_ends(path):
    """Each endpoint's worst path as (startpoint, endpoint, slack in ps)."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    ends = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("Startpoint", "---")):
            continue
        found = END_LINE.match(line)
        if not found:
            raise Unreadable(f"{path}: cannot read '{line}'")
        ends.append((found.group(1), found.group(3), float(found.group(5))))
    return ends


def read_arrivals(path):
    """Clock pins by instance: (pin, clocks, early arrival, late arrival) in ps."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}: cannot read '{line}'")
        pin, clocks, early, late = fields
        try:
            arrivals[pin.rsplit("/", 1)[0]] = (pin, clocks, float(early), float(late))
        except ValueError as error:
            raise Unreadable(f"{path}: cannot read '{line}'") from error
    if not arrivals:
        raise Unreadable(f"{path} lists no register")
    return arrivals


def read_crossing(path):
    """The reported paths across block pins, with their clock arrivals and CRPR in ps."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        return []
    try:
        checks = json.loads(text[start:]).get("checks", [])
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from error
    paths = []
    for check in checks:
        launch = check.get("source_clock_path") or [{}]
        capture = check.get("target_clock_path") or [{}]
        paths.append({
            "start": check["startpoint"],
            "end": check["endpoint"],
            "slack": check["slack"] * 1e12,
            "launch": launch[-1].get("arrival", math.nan) * 1e12,
            "capture": capture[-1].get("arrival", math.nan) * 1e12,
            "crpr": check.get("crpr", 0.0) * 1e12,
        })
    return sorted(paths, key=lambda path: path["slack"])


def owner(name, blocks):
    head = name.split("/", 1)[0]
    return head if head in blocks and "/" in name else "top"


def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


# SIGN-OFF REPORT
def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from error


def reference_figures(path):
    """Worst and total negative slack in ps by (mode, corner, figure), from a sign-off report."""
    report = read_report(path)
    found = {}
    for key, value in report.get("figures", {}).items():
        matched = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(SS|TT|FF)_ns", key)
        if matched and isinstance(value, (int, float)):
            check, mode, corner = matched.groups()
            found[(mode, corner, f"{check}_wns")] = value * 1000
    # The total is given only in the text of an item that fails.
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        matched = re.fullmatch(r"(setup|hold)/(\w+)/(SS|TT|FF)", item.get("name", ""))
        if matched:
            check, mode, corner = matched.groups()
            missed = re.search(r"by (-?[0-9.eE+-]+) ns in all", item.get("text", ""))
            found[(mode, corner, f"{check}_tns")] = -float(missed.group(1)) * 1000 if missed else 0.0
    if not found:
        raise Unreadable(f"{path} holds no slack by mode and corner")
    return found


# SLACK
def slack(arguments):
    root = Path(arguments.runs)
    blocks = set(arguments.blocks)
    failures = []
    rows = []
    by_place = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            folder = root / mode / corner
            summary = read_summary(folder)
            rows.append((mode, corner, summary))
            if summary["unannotated"] > 0:
                failures.append(f"{mode} {corner}: {summary['unannotated']:.0f} loaded drivers without parasitics")
            if summary["registers"] <= 0:
                failures.append(f"{mode} {corner}: no register was timed")
            for check in ("setup", "hold"):
                ends = read_ends(folder / f"{check}_ends.txt")
                if not ends:
                    failures.append(f"{mode} {corner}: no {check} endpoint was timed")
                worst = {}
                for start, end, value in ends:
                    first, last = owner(start, blocks), owner(end, blocks)
                    where = "across" if first != last else "top" if first == "top" else "blocks"
                    worst[where] = min(value, worst.get(where, math.inf))
                by_place[(mode, corner, check)] = worst
                if arguments.require_met and summary[f"{check}_wns"] < 0:
                    failures.append(f"{mode} {corner}: {check} slack {summary[f'{check}_wns']:.1f} ps")

    lines = ["Flat timing of " + arguments.name, ""]
    lines.append(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold THS':>9}")
    for mode, corner, summary in rows:
        lines.append(f"{mode:8} {corner:6} {summary['setup_wns']:10.1f} {summary['setup_tns']:10.1f}"
                     f" {summary['hold_wns']:9.1f} {summary['hold_tns']:9.1f}")
    lines.append("")
    lines.append("Times in ps.")
    if blocks:
        lines.append("")
        lines.append("Worst slack by where the worst path to each endpoint starts and ends: within the top, within")
        lines.append("one block, or across a block boundary (ports count as the top's):")
        lines.append(f"{'mode':8} {'corner':6} {'check':6} {'top':>9} {'blocks':>9} {'across':>9}")
        for mode, corner, _ in rows:
            for check in ("setup", "hold"):
                worst = by_place[(mode, corner, check)]
                lines.append(f"{mode:8} {corner:6} {check:6}" + "".join(
                    f" {worst[where]:9.1f}" if where in worst else f" {'none':>9}" for where in ("top", "blocks", "across")))
        lines.append("")
        lines.append("Worst paths across block pins:")
        for mode in arguments.modes:
            for corner in arguments.corners:
                for check in ("setup", "hold"):
                    paths = read_crossing(root / mode / corner / f"{check}_crossing.json")
                    for path in paths[:arguments.paths]:
                        clock = ""
                        if not math.isnan(path["launch"] + path["capture"]):
                            clock = (f"  (clock {path['launch']:.0f} to {path['capture']:.0f} ps,"
                                     f" skew {path['capture'] - path['launch']:+.0f}, CRPR {path['crpr']:.0f})")
                        lines.append(f"  {mode} {corner} {check} {path['slack']:8.1f} ps  {path['start']} -> {path['end']}{clock}")

    if arguments.reference:
        reference = reference_figures(Path(arguments.reference))
        lines.append("")
        lines.append(f"Against the sign-off run in {Path(arguments.reference).parent}:")
        lines.append(f"{'mode':8} {'corner':6} {'figure':10} {'flat':>11} {'sign-off':>11} {'change':>9}")
        for mode, corner, summary in rows:
            for figure in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                key = (mode, corner, figure)
                if key not in reference:
                    lines.append(f"{mode:8} {corner:6} {figure:10} {summary[figure]:11.1f} {'none':>11}")
                    if arguments.agree is not None and figure.endswith("wns"):
                        failures.append(f"{mode} {corner}: the sign-off report has no {figure}")
                    continue
                change = summary[figure] - reference[key]
                lines.append(f"{mode:8} {corner:6} {figure:10} {summary[figure]:11.1f} {reference[key]:11.1f} {change:+9.1f}")
                if arguments.agree is not None and abs(change) > arguments.agree:
                    failures.append(f"{mode} {corner}: {figure} {summary[figure]:.1f} ps differs from sign-off's"
                                    f" {reference[key]:.1f} ps by more than {arguments.agree} ps")
    return lines, failures


# CLOCKS
def clocks(arguments):
    root = Path(arguments.runs)
    blocks = set(arguments.blocks)
    failures = []
    lines = [f"Clock arrival at every register of {arguments.name}, clock {arguments.clock}, mode {arguments.mode}", ""]
    lines.append("Arrivals are midway between the early and late (derated) times, in ps. Targets:")
    lines.append(f"  insertion delay at most {arguments.insertion:.1f} at {arguments.insertion_corner}, top against each block at most {arguments.spread:.1f},")
    lines.append(f"  launch against capture on a timed path at most {arguments.skew:.1f}.")
    for corner in arguments.corners:
        folder = root / arguments.mode / corner
        arrivals = read_arrivals(folder / "arrivals.tsv")
        unclocked = [pin for pin, clocks_seen, _, _ in arrivals.values() if not clocks_seen]
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} registers have no clock, for example {unclocked[0]}")
        ours = {name: value for name, value in arrivals.items() if value[1] == arguments.clock}
        if not ours:
            raise Unreadable(f"{folder / 'arrivals.tsv'} lists no register on {arguments.clock}")

        groups = {}
        for pin, _, early, late in ours.values():
            groups.setdefault(owner(pin, blocks) if blocks else arguments.name, []).append((early + late) / 2)
        middle = [(early + late) / 2 for _, _, early, late in ours.values()]
        earliest = min(early for _, _, early, _ in ours.values())
        latest = max(late for _, _, _, late in ours.values())

        lines.append("")
        lines.append(f"{corner}: {len(ours)} registers, early {earliest:.1f}, late {latest:.1f}")
        top_mean = statistics.fmean(groups["top"]) if "top" in groups else math.nan
        lines.append(f"  {'group':8} {'registers':>9} {'min':>8} {'mean':>8} {'max':>8}" + (f" {'mean - top':>11}" if blocks else ""))
        for group in sorted(groups, key=lambda name: (name != "top", name)):
            values = groups[group]
            against = f"{statistics.fmean(values) - top_mean:+11.1f}" if blocks and group != "top" else ""
            lines.append(f"  {group:8} {len(values):9d} {min(values):8.1f} {statistics.fmean(values):8.1f} {max(values):8.1f}{' ' + against if against else ''}")
        if len(groups) > 1:
            lines.append(f"  {'all':8} {len(middle):9d} {min(middle):8.1f} {statistics.fmean(middle):8.1f} {max(middle):8.1f}")

        if arguments.reference:
            own = groups["top"] if blocks else middle
            figures = read_report(Path(arguments.reference)).get("figures", {})
            key = f"clock_arrival_{arguments.clock}_{arguments.mode}_{corner}_ns"
            if isinstance(figures.get(key), (int, float)):
                lines.append(f"  mean at the level's own registers {statistics.fmean(own):.1f}, sign-off {figures[key] * 1000:.1f}")
            else:
                lines.append(f"  the sign-off report gives no {key}")

        verdicts = []
        insertion = max(middle)
        if corner == arguments.insertion_corner:
            verdicts.append(("insertion delay", insertion, arguments.insertion))
        else:
            lines.append(f"  insertion delay {insertion:.1f}, judged at {arguments.insertion_corner} only")

        if blocks and "top" in groups:
            spreads = {group: statistics.fmean(values) - top_mean for group, values in groups.items() if group != "top"}
            if not spreads:
                raise Unreadable(f"{folder / 'arrivals.tsv'} lists no register inside a block")
            widest = max(spreads, key=lambda group: abs(spreads[group]))
            verdicts.append((f"top against {widest}", abs(spreads[widest]), arguments.spread))
        else:
            lines.append("  top against blocks: not judged, since the design has no block instance")

        pairs = {}
        for check in ("setup", "hold"):
            for start, end, _ in read_ends(folder / f"{check}_ends.txt"):
                launch, capture = ours.get(instance(start)), ours.get(instance(end))
                if launch and capture:
                    pairs[(launch[0], capture[0])] = ((capture[2] + capture[3]) - (launch[2] + launch[3])) / 2
        if not pairs:
            raise Unreadable(f"{folder} has no timed path between two registers on {arguments.clock}")
        against_setup = min(pairs, key=pairs.get)
        against_hold = max(pairs, key=pairs.get)
        across = {pair: skew for pair, skew in pairs.items() if owner(pair[0], blocks) != owner(pair[1], blocks)}
        lines.append(f"  {len(pairs)} register pairs on timed paths, {len(across)} of them across a block boundary")
        lines.append(f"  capture earliest against launch: {pairs[against_setup]:+.1f}, {against_setup[0]} -> {against_setup[1]}")
        lines.append(f"  capture latest against launch: {pairs[against_hold]:+.1f}, {against_hold[0]} -> {against_hold[1]}")
        if across:
            widest = max(across, key=lambda pair: abs(across[pair]))
            lines.append(f"  widest across a boundary: {across[widest]:+.1f}, {widest[0]} -> {widest[1]}")
        worst = max(abs(pairs[against_setup]), abs(pairs[against_hold]))
        verdicts.append(("launch against capture", worst, arguments.skew))

        for label, figure, target in verdicts:
            verdict = "PASS" if figure <= target else "FAIL"
            lines.append(f"  {verdict} {label}: {figure:.1f} ps, target {target:.1f} ps")
            if verdict == "FAIL":
                failures.append(f"{corner}: {label} {figure:.1f} ps over its target of {target:.1f} ps")
    return lines, failures


# STAGE LOGIC
def register_group(name, blocks):
    """A register's group: its name without the block instance, bit indices and the flop's suffix."""
    head, _, rest = name.partition("/")
    if head in blocks and rest:
        name = rest
    name = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", name)


def stages(arguments):
    """The logic of the worst setup path into each register, against the stage budget."""
    folder = Path(arguments.session)
    blocks = set(arguments.blocks)
    arrivals = read_arrivals(folder / "arrivals.tsv")
    path = folder / "stages.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    budget = ((arguments.period - arguments.uncertainty - arguments.setup - arguments.clock_ocv) / (1 + arguments.derate)
              - arguments.clock_to_output)
    groups = {}
    counted = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            raise Unreadable(f"{path}: cannot read '{line}'")
        launch_clock, capture_clock, first, first_arrival, last, last_arrival, slack_value = fields
        launch, capture = instance(first), instance(last)
        if launch_clock != arguments.clock or capture_clock != arguments.clock:
            continue
        if launch not in arrivals or capture not in arrivals or last == capture:
            continue
        try:
            end_arrival, slack_value = float(last_arrival), float(slack_value)
            float(first_arrival)
        except ValueError as error:
            raise Unreadable(f"{path}: cannot read '{line}'") from error
        launch_late = arrivals[launch][3]
        capture_early = arrivals[capture][2]
        stage = (end_arrival - launch_late) / (1 + arguments.derate)
        logic = stage - arguments.clock_to_output
        counted += 1
        group = register_group(capture, blocks)
        if group not in groups or logic > groups[group][0]:
            groups[group] = (logic, slack_value, capture_early - launch_late, first, last)
    if not counted:
        raise Unreadable(f"{path} holds no path between two registers on {arguments.clock}")

    over = {group: value for group, value in groups.items() if value[0] > budget}
    lines = [f"Stage logic of {arguments.name}, clock {arguments.clock}, from {folder}", ""]
    lines.append(f"Budget: ({arguments.clock_to_output:.0f} + L) x {1 + arguments.derate:.2f} + {arguments.clock_ocv:.1f} + "
                 f"{arguments.setup:.0f} + {arguments.uncertainty:.0f} <= {arguments.period:.0f}, so L <= {budget:.1f} ps.")
    lines.append("L of a path is its data arrival less the launching register's late clock arrival, without the late")
    lines.append(f"derate, less the budget's clock-to-output. The worst path into each of {counted} registers is read,")
    lines.append(f"and the registers fall in {len(groups)} groups (names without bit indices, blocks merged).")
    lines.append("")
    lines.append(f"{'L':>7} {'slack':>7} {'capture - launch':>16}  group (worst path)")
    for group, (logic, slack_value, skew, first, last) in sorted(groups.items(), key=lambda item: -item[1][0])[:arguments.rows]:
        lines.append(f"{logic:7.1f} {slack_value:7.1f} {skew:16.1f}  {group} ({first} -> {last})")
    lines.append("")
    lines.append(f"stages: {len(over)} of {len(groups)} register groups hold more than {budget:.1f} ps of logic, "
                 f"the most {max(value[0] for value in groups.values()):.1f} ps")
    return lines, []


# NETLIST WITH A CLOCK BUFFER REMOVED
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def unbuffer(arguments):
    """Copy a netlist with the first clock buffer below the first branch of the tree taken out."""
    text = Path(arguments.netlist).read_text()
    module = re.search(rf"^module {re.escape(arguments.top)}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        raise Unreadable(f"{arguments.netlist} has no module {arguments.top}")
    body = module.group(0)
    buffers = []
    for found in INSTANCE.finditer(body):
        cell, name, pins = found.groups()
        if re.match(r"BUFx\d+", cell):
            connected = dict(CONNECTION.findall(pins))
            if "A" in connected and "Y" in connected:
                buffers.append((name, connected["A"].strip(), connected["Y"].strip(), found.group(0)))
    driven = {}
    for name, net_in, net_out, statement in buffers:
        driven.setdefault(net_in, []).append((name, net_in, net_out, statement))
    pins_on = {}
    for found in INSTANCE.finditer(body):
        for _, net in CONNECTION.findall(found.group(3)):
            pins_on[net.strip()] = pins_on.get(net.strip(), 0) + 1

    # A delay buffer that feeds one other buffer alone shifts a whole branch by
    # a step, which a balanced tree can absorb, so a branch driver is taken.
    def delay_only(load):
        return pins_on.get(load[2], 0) == 2 and len(driven.get(load[2], [])) == 1

    net = arguments.clock
    for _ in range(50):
        loads = sorted(driven.get(net, []))
        if len(loads) >= 2:
            break
        if not loads:
            raise Unreadable(f"no clock buffer hangs on {net} in {arguments.top}")
        net = loads[0][2]
    else:
        raise Unreadable(f"the clock of {arguments.top} never branches")
    branch_drivers = [load for load in loads if not delay_only(load)]
    name, net_in, net_out, statement = (branch_drivers or loads)[0]
    if net_out.startswith("\\") or net_in.startswith("\\"):
        raise Unreadable(f"{name}: escaped net names are not handled")

    changed = body.replace(statement, "", 1)
    changed = re.sub(rf"^\s*wire {re.escape(net_out)};\n", "", changed, flags=re.M)
    changed = re.sub(rf"(?<![\w$\\]){re.escape(net_out)}(?![\w$])", net_in, changed)
    Path(arguments.out).write_text(text.replace(body, changed))
    return [f"removed {name} from {arguments.top}: its loads on {net_out} now hang on {net_in}"], []


def main():
    parser = argparse.ArgumentParser(description="Flat timing figures across the hierarchy.")
    commands = parser.add_subparsers(dest="command", required=True)

    report = commands.add_parser("slack", help="slack per mode and corner, paths across blocks, sign-off comparison")
    report.add_argument("runs", help="folder with MODE/CORNER session folders")
    report.add_argument("--name", required=True)
    report.add_argument("--modes", nargs="+", required=True)
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--blocks", nargs="*", default=[])
    report.add_argument("--reference", help="report.json of the level's sign-off run")
    report.add_argument("--agree", type=float, help="largest change from the sign-off slack, in ps")
    report.add_argument("--require-met", action="store_true", help="fail on negative slack")
    report.add_argument("--paths", type=int, default=3, help="paths across block pins to list per check")
    report.add_argument("--out")

    balance = commands.add_parser("clocks", help="clock arrival, spread and skew against their targets")
    balance.add_argument("runs", help="folder with MODE/CORNER session folders")
    balance.add_argument("--name", required=True)
    balance.add_argument("--mode", default="func")
    balance.add_argument("--corners", nargs="+", required=True)
    balance.add_argument("--clock", default="clk")
    balance.add_argument("--blocks", nargs="*", default=[])
    balance.add_argument("--insertion", type=float, required=True, help="ps")
    balance.add_argument("--insertion-corner", default="SS", help="the corner at which the insertion delay is judged")
    balance.add_argument("--spread", type=float, required=True, help="ps")
    balance.add_argument("--skew", type=float, required=True, help="ps")
    balance.add_argument("--reference", help="report.json of the level's sign-off run")
    balance.add_argument("--out")

    stage = commands.add_parser("stages", help="logic of the worst path into each register against the stage budget")
    stage.add_argument("session", help="a functional-mode session folder at the slow corner")
    stage.add_argument("--name", required=True)
    stage.add_argument("--clock", default="clk")
    stage.add_argument("--blocks", nargs="*", default=[])
    stage.add_argument("--period", type=float, required=True, help="ps")
    stage.add_argument("--uncertainty", type=float, required=True, help="ps")
    stage.add_argument("--setup", type=float, required=True, help="the budget's setup time, ps")
    stage.add_argument("--clock-to-output", type=float, required=True, help="the budget's clock-to-output, ps")
    stage.add_argument("--clock-ocv", type=float, required=True, help="the budget's OCV term on the clocks, ps")
    stage.add_argument("--derate", type=float, default=0.05, help="late derate on the data path")
    stage.add_argument("--rows", type=int, default=20)
    stage.add_argument("--out")

    strip = commands.add_parser("unbuffer", help="copy a netlist with one clock buffer taken out")
    strip.add_argument("netlist")
    strip.add_argument("out")
    strip.add_argument("--top", required=True)
    strip.add_argument("--clock", default="clk")

    arguments = parser.parse_args()
    try:
        lines, failures = {"slack": slack, "clocks": clocks, "stages": stages, "unbuffer": unbuffer}[arguments.command](arguments)
    except Unreadable as error:
        sys.exit(f"flat_timing: {error}")
    text = "\n".join(lines + [""] + [f"FAIL {failure}" for failure in failures]) + "\n"
    if getattr(arguments, "out", None) and arguments.command != "unbuffer":
        Path(arguments.out).write_text(text)
    print(text, end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
