#!/usr/bin/env python3
"""Split the cores that this process may run on into the flow, check and bench sets, or print all three."""
import argparse
import os


def ranges(cores):
    parts = []
    start = previous = cores[0]
    for core in cores[1:] + [None]:
        if core is not None and core == previous + 1:
            previous = core
            continue
        parts.append(f"{start}-{previous}" if previous > start else f"{start}")
        if core is not None:
            start = previous = core
    return ",".join(parts)


def parse(text):
    """The cores of a list such as 0-3,8."""
    cores = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        cores.update(range(int(first), int(last or first) + 1))
    return cores


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", choices=("flow", "check", "bench", "all", "every", "count"))
    parser.add_argument("--cores", help="a core list (such as 0-3,8) to split or count instead of this process's own")
    args = parser.parse_args()
    if args.cores:
        cores = sorted(parse(args.cores))
    else:
        cores = sorted(os.sched_getaffinity(0))
    if args.set == "count":
        print(len(cores))
        return
    if args.set == "every":
        print(ranges(cores))
        return

    # Half the cores, rounded up, go to the flow. The rest go to the benches,
    # and the checks take the first three of them. A single core serves all.
    flow = cores[:(len(cores) + 1) // 2]
    rest = cores[len(flow):] or cores
    sets = {"flow": ranges(flow), "check": ranges(rest[:3]), "bench": ranges(rest)}
    print(" ".join(sets.values()) if args.set == "all" else sets[args.set])


if __name__ == "__main__":
    main()
