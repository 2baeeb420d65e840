#!/usr/bin/env python3
import re
import sys


def strip(text, ports):
    # Each port's declaration becomes a wire, so the logic that drove it stays.
    for port in ports:
        name = re.escape(port)
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{name}\s*;",
                              lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
        names = [n.strip() for n in header.group(1).split(",")]
        kept = [n for n in names if n != port]
        text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    return text


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: strip_ports.py NETLIST [PORT ...]")
    with open(sys.argv[1]) as netlist:
        sys.stdout.write(strip(netlist.read(), sys.argv[2:]))


if __name__ == "__main__":
    main()
