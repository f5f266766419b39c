#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inputs.py
# Design file lists and content stamps for make
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import sys
from pathlib import Path


def files(arguments):
    design = json.loads(Path(arguments.design).read_text())
    names = list(design["files"])
    if arguments.bench:
        names = list(design["bench"]["files"])
    print(" ".join(names))


def stamp(arguments):
    # The stamp is rewritten only when the inputs' content changes, so make
    # redoes a stage on a real change and never on a new date alone
    digest = hashlib.sha256()
    for text in arguments.value:
        digest.update(b"value\0" + text.encode() + b"\0")
    for name in arguments.input:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"inputs: {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0" + path.read_bytes())
    line = digest.hexdigest() + "\n"
    target = Path(arguments.stamp)
    if target.is_file() and target.read_text() == line:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line)


def main():
    parser = argparse.ArgumentParser(description="File lists and content stamps")
    commands = parser.add_subparsers(required=True)

    listing = commands.add_parser("files", help="print the RTL or bench files of a design JSON")
    listing.add_argument("design")
    listing.add_argument("--bench", action="store_true")
    listing.set_defaults(run=files)

    stamping = commands.add_parser("stamp", help="rewrite STAMP if the inputs' content changed")
    stamping.add_argument("stamp")
    stamping.add_argument("input", nargs="*")
    stamping.add_argument("--value", action="append", default=[], help="a setting that counts as input")
    stamping.set_defaults(run=stamp)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
