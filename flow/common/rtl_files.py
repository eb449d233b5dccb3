#!/usr/bin/env python3
"""RTL file list of one module's hierarchy"""

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)\s*;", re.M)
IMPORT = re.compile(r"\b(\w+)::")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.M | re.S)
KEYWORDS = {"module", "if", "for", "case", "assign", "always", "always_ff", "always_comb",
            "always_latch", "function", "task", "return", "begin", "end", "else", "while",
            "foreach", "repeat", "assert", "property", "initial", "generate", "localparam",
            "parameter", "logic", "wire", "reg", "input", "output", "inout", "typedef"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    modules, packages, texts = {}, {}, {}
    for folder in args.folders:
        for path in sorted(pathlib.Path(folder).glob("*.sv")):
            text = strip_comments(path.read_text())
            texts[path] = text
            for name in MODULE.findall(text):
                modules[name] = path
            for name in PACKAGE.findall(text):
                packages[name] = path

    if args.top not in modules:
        sys.exit(f"rtl_files: module {args.top} not found in {' '.join(args.folders)}")

    # Walk the hierarchy from the top
    files, needed_packages, queue = [], [], [modules[args.top]]
    while queue:
        path = queue.pop(0)
        if path in files:
            continue
        files.append(path)
        text = texts[path]
        for name in IMPORT.findall(text):
            if name in packages and packages[name] not in needed_packages:
                needed_packages.append(packages[name])
        for kind, _ in INSTANCE.findall(text):
            if kind not in KEYWORDS and kind in modules and modules[kind] not in files:
                queue.append(modules[kind])

    # Packages come first, in the order that they import each other
    ordered = []
    while needed_packages:
        path = needed_packages.pop(0)
        if path in ordered:
            continue
        ordered.append(path)
        for name in IMPORT.findall(texts[path]):
            if name in packages and packages[name] not in ordered:
                ordered.insert(ordered.index(path), packages[name])
    print(" ".join(str(p) for p in ordered + [f for f in files if f not in ordered]))


if __name__ == "__main__":
    main()
