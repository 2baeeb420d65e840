#!/usr/bin/env python3
import argparse
import re
import sys

import netlist
import trace_chains


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    for name in (f"\\{instance} ", f"{instance} "):
        match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    sys.exit(f"spoil: no statement for {instance}")


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"spoil: {instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def net_text(net):
    """A net as it is written in Verilog."""
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|1'b[01]", net) else f"\\{net} "


def scan_enable_fault(modules, top, line_number):
    """The middle flop of the top module's own part of a line loses its scan enable."""
    root = modules[top]
    line = trace_chains.trace_line(modules, root, f"scan_in[{line_number}]")
    own = [name for kind, path, name, _ in line["elements"] if kind == "flop" and path == ""]
    if not own:
        sys.exit(f"spoil: line {line_number} has no flop of {top} itself")
    victim = own[len(own) // 2]
    return victim, "SE", "1'b0", f"scan_out[{line_number}] mismatch", \
        f"{victim} in {top} has SE tied low on line {line_number}"


def reset_fault(modules, top, output):
    """The flop behind a control output holds its own output, so reset never reaches it."""
    root = modules[top]
    net = root.net(output)
    for _ in range(16):
        drivers = [(instance, pin) for instance, pin in root.loads(net)
                   if pin in ("Y", "QN", "Q") and instance.cell not in modules]
        if len(drivers) != 1:
            break
        instance, pin = drivers[0]
        if pin == "QN" and trace_chains.FLOP.match(instance.cell):
            return instance.name, "D", net_text(net), f"{output} unknown", \
                f"{instance.name} in {top} takes its own QN as D, behind {output}"
        if not (trace_chains.BUFFER.match(instance.cell) or trace_chains.INVERTER.match(instance.cell)):
            break
        net = instance.pins["A"]
    sys.exit(f"spoil: {output} is not driven by a flop through buffers and inverters")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one known defect.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist of the top module, which is copied")
    parser.add_argument("--library", action="append", default=[], help="netlists of the modules below it")
    parser.add_argument("--fault", choices=["scan-enable", "reset"], required=True)
    parser.add_argument("--line", type=int, default=0, help="scan line of the scan-enable fault")
    parser.add_argument("--output", help="control output of the reset fault")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True, help="output: the text that the failing run must print")
    args = parser.parse_args()

    try:
        modules = netlist.read([args.netlist] + args.library)
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"spoil: {error}")
    if args.top not in modules:
        sys.exit(f"spoil: no module {args.top}")

    try:
        if args.fault == "scan-enable":
            instance, pin, net, expect, note = scan_enable_fault(modules, args.top, args.line)
        else:
            if not args.output:
                sys.exit("spoil: the reset fault needs --output")
            instance, pin, net, expect, note = reset_fault(modules, args.top, args.output)
    except trace_chains.TraceError as error:
        sys.exit(f"spoil: {error}")

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.out, "w") as handle:
        handle.write(reconnect(text, instance, pin, net))
    with open(args.expect, "w") as handle:
        handle.write(expect + "\n")
    print(f"spoil: {note}")


if __name__ == "__main__":
    main()
