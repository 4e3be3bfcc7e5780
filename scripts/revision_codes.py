#!/usr/bin/env python3
"""Puts the revision codes of one RTL package into a copy of another."""

import argparse
import re
import sys

NAMES = ("ID_VALUE", "IDCODE_VALUE")


def code_pattern(name):
    return re.compile(rf"(localparam logic \[31:0\] {name} = )(32'h[0-9A-Fa-f_]+)(;)")


def codes(text, path):
    """{name: value as written} of both codes, each defined exactly once."""
    found = {}
    for name in NAMES:
        matches = code_pattern(name).findall(text)
        if len(matches) != 1:
            raise ValueError(f"{path} defines {name} {len(matches)} times, not once")
        found[name] = matches[0][1]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="package whose codes are taken")
    parser.add_argument("target", help="package whose codes are replaced, in place")
    arguments = parser.parse_args()

    try:
        with open(arguments.source) as package:
            wanted = codes(package.read(), arguments.source)
        with open(arguments.target) as package:
            text = package.read()
        present = codes(text, arguments.target)
    except (OSError, ValueError) as error:
        print(f"revision codes: {error}", file=sys.stderr)
        return 1

    for name in NAMES:
        text = code_pattern(name).sub(lambda match: match.group(1) + wanted[name] + match.group(3), text)
        print(f"{arguments.target}: {name} {present[name]} becomes {wanted[name]}")
    with open(arguments.target, "w") as package:
        package.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
