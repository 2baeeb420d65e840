#!/usr/bin/env python3
import argparse
import re
import sys


def cut_vdd_pins(lines):
    """Drop the shapes of the VDD pin that lie in the southern half of the die."""
    text = "".join(lines)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    middle = (die[1] + die[3]) / 2
    start = next(index for index, line in enumerate(lines) if re.match(r"\s*- VDD \+ NET VDD", line))
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
    origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[end])
    if not origin:
        sys.exit("tile_faulty_def: the VDD pin has no location")
    base_y = int(origin.group(2))
    kept, cut = [], 0
    for line in lines[start:end]:
        shape = re.match(r"\s*\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", line)
        if shape and base_y + (int(shape.group(1)) + int(shape.group(2))) / 2 < middle:
            cut += 1
            continue
        kept.append(line)
    print(f"VDD: {cut} pin shapes south of y = {middle / units:.2f} um cut, {sum(1 for line in kept if '+ LAYER' in line)} kept")
    return lines[:start] + kept + lines[end:]


def swap_to_slvt(lines, share):
    """Give every n-th counted cell its SLVT twin, so that about the given share is SLVT."""
    step = round(1 / share)
    inside, seen, swapped, out = False, 0, 0, []
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = re.match(r"(\s*- \S+ )(\S+)_ASAP7_75t_(?:R|L)(\s.*)", line, re.S) if inside else None
        if match and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            seen += 1
            if seen % step == 0:
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
                swapped += 1
        out.append(line)
    print(f"SLVT: {swapped} of {seen} cells swapped")
    return out


def rename_hold_buffers(lines):
    """Give the hold repair's buffers the setup repair's names, in components and nets alike."""
    pattern = re.compile(r"(?<![\w\\.\[])hold(\d+)(?=[\s)])")
    renamed = set()

    def rename(match):
        renamed.add(match.group(1))
        return f"rebuffer_hold{match.group(1)}"

    out = [pattern.sub(rename, line) for line in lines]
    print(f"hold buffers: {len(renamed)} renamed")
    return out


def spoil_spares(lines):
    """Drop every cell of spare set 1 and take the clock off the flop of set 0."""
    inside, dropped, cut, out = False, 0, 0, []
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside and re.match(r"\s*- spare_1_\w+ ", line):
            dropped += 1
            continue
        if "( spare_0_flop CLK )" in line:
            line = line.replace(" ( spare_0_flop CLK )", "")
            cut += 1
        out.append(line)
    if not dropped or cut != 1:
        sys.exit("tile_faulty_def: no spare set 1 or no clock pin of spare_0_flop")
    print(f"spares: {dropped} cells of set 1 dropped, clock of spare_0_flop cut")
    return out


def main():
    parser = argparse.ArgumentParser(description="Copies of the routed tile with a known fault, for the target checks.")
    parser.add_argument("fault", choices=["vdd-pins", "slvt", "hold-names", "spares"])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--share", type=float, default=0.5, help="SLVT share to reach")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.readlines()
    if args.fault == "vdd-pins":
        lines = cut_vdd_pins(lines)
    elif args.fault == "slvt":
        lines = swap_to_slvt(lines, args.share)
    elif args.fault == "spares":
        lines = spoil_spares(lines)
    else:
        lines = rename_hold_buffers(lines)
    with open(args.def_out, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
