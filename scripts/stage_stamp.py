#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        total.update(name.encode())
        if path.is_dir():
            for member in sorted(p for p in path.rglob("*") if p.is_file()):
                total.update(member.read_bytes())
        elif path.is_file():
            total.update(path.read_bytes())
        else:
            sys.exit(f"stage_stamp: input {name} is missing")
    total.update(" ".join(settings).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Tell whether a flow stage must run again, by the content of its inputs.")
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    current = digest(args.inputs, args.settings)
    if args.action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(current + "\n")
        return 0
    outputs_present = all(pathlib.Path(name).exists() for name in args.outputs)
    if stamp.is_file() and outputs_present and stamp.read_text().strip() == current:
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
