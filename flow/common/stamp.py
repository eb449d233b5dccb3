#!/usr/bin/env python3
"""Content stamp of a step's inputs"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE setting")
    args = parser.parse_args()

    lines = []
    for setting in args.value:
        lines.append(f"value {setting}")
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
    text = "\n".join(lines) + "\n"

    # Leave the stamp's date alone unless the content changed
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
