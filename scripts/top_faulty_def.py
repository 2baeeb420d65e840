#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a placed rtu_top DEF with four known faults, for the floorplan and channel checks to reject.")
    parser.add_argument("placed_def")
    parser.add_argument("faulty_def")
    args = parser.parse_args()

    text = open(args.placed_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    notch = [int(value) for value in re.search(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    edits = 0

    # NORTHERN TILE AS DRAWN
    text, count = re.subn(r"(- u_tile0 rtu_tile \+ FIXED \( -?\d+ -?\d+ \) )FS", r"\1N", text)
    edits += count

    # WIDE CHANNEL
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 5 * units} {match.group(3)}"
    text, count = re.subn(r"(- u_tile4 rtu_tile \+ FIXED \( )(-?\d+) (-?\d+)", shift, text)
    edits += count

    # NODE PIN OFF THE NOTCH EDGE
    def pull_in(match):
        return f"{match.group(1)}{int(match.group(2)) - 10 * units} {match.group(3)}"
    text, count = re.subn(r"(- node0_req_valid \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", pull_in, text, count=1)
    edits += count

    # CELL IN THE NOTCH
    inside = f"( {(notch[0] + notch[2]) // 2} {(notch[1] + notch[3]) // 2} )"
    text, count = re.subn(r"(- \S+ (?:BUF|INV)\S+ \+ PLACED )\( -?\d+ -?\d+ \)", rf"\1{inside}", text, count=1)
    edits += count

    if edits != 4:
        sys.exit(f"top_faulty_def: {edits} of 4 faults written; the DEF is not laid out as expected")
    open(args.faulty_def, "w").write(text)
    print(f"{args.faulty_def}: u_tile0 not mirrored, u_tile4 5 um east, node0_req_valid 10 um inside the band, "
          f"a buffer in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
