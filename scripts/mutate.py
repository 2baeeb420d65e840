#!/usr/bin/env python3
"""Write a copy of the RTL folder with one mutant of tests/mutants/proofs.toml in it."""
import argparse
import pathlib
import shutil
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", help="name of the proof in the list")
    parser.add_argument("--list", default="tests/mutants/proofs.toml")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True, help="folder for the mutated copy")
    args = parser.parse_args()

    with open(args.list, "rb") as handle:
        proofs = tomllib.load(handle)["proof"]
    matches = [proof for proof in proofs if proof["name"] == args.proof]
    if len(matches) != 1:
        sys.exit(f"mutate: {args.proof} is named {len(matches)} times in {args.list}")
    mutant = matches[0]["mutant"]

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.rtl, out)

    # Each change names its line and the text on it, so that an edit of the
    # frozen source stops the proof rather than mutating something else.
    for change in mutant:
        path = out / change["file"]
        lines = path.read_text().split("\n")
        number = change["line"]
        line = lines[number - 1]
        if line.count(change["old"]) != 1:
            sys.exit(f"mutate: {change['file']}:{number} does not hold '{change['old']}' once: {line.strip()}")
        lines[number - 1] = line.replace(change["old"], change["new"])
        path.write_text("\n".join(lines))
        print(f"{change['file']}:{number}: {lines[number - 1].strip()}")

    # A proof that holds the design beside its mutant needs the mutant under a
    # module name of its own.
    if "rename" in matches[0]:
        file, module, new_name = matches[0]["rename"]
        path = out / file
        text = path.read_text()
        if text.count(f"module {module}\n") != 1:
            sys.exit(f"mutate: {file} does not declare {module} once")
        path.write_text(text.replace(f"module {module}\n", f"module {new_name}\n"))


if __name__ == "__main__":
    main()
