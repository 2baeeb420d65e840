#!/usr/bin/env python3
"""Check that every Python package that requirements.txt lists can be imported.

The project's own checks import these packages, so a build on a machine
without them would stop part-way through. This check stops it before it
starts, and names what is missing and how to install it.
"""
import argparse
import importlib
import re
import sys


def names(text):
    """The package names of a requirements file, without versions, extras or comments."""
    found = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"[A-Za-z0-9][A-Za-z0-9._-]*", line)
        if not match:
            raise ValueError(f"unreadable requirement line: {line!r}")
        found.append(match.group(0))
    return found


def missing(packages):
    """The packages that do not import, each with its error."""
    faults = []
    for name in packages:
        module = name.replace("-", "_").lower()
        try:
            importlib.import_module(module)
        except Exception as error:  # an import can fail in more ways than ImportError
            faults.append(f"{name}: {type(error).__name__}: {error}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("requirements", help="requirements file")
    args = parser.parse_args()
    with open(args.requirements) as handle:
        packages = names(handle.read())
    if not packages:
        print(f"python packages: FAIL, {args.requirements} lists none", file=sys.stderr)
        return 1
    faults = missing(packages)
    for fault in faults:
        print(f"python packages: missing {fault}", file=sys.stderr)
    if faults:
        print(f"python packages: FAIL, {len(faults)} of {len(packages)} do not import in {sys.executable}; "
              f"run: {sys.executable} -m pip install -r {args.requirements}", file=sys.stderr)
        return 1
    print(f"python packages: PASS, {len(packages)} import in {sys.executable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
