#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(message):
    raise SystemExit(f"sdc_sources: {message}")


def lines(path):
    held, first = "", 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if not held:
                first = number
            raw = raw.rstrip("\n")
            if raw.endswith("\\"):
                held += raw[:-1] + " "
                continue
            line = (held + raw).strip()
            held = ""
            if line and not line.startswith("#"):
                yield first, line


def closure(path, found, forbidden):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if path in found:
        return
    found.append(path)
    for number, line in lines(path):
        for command in forbidden:
            if re.search(rf"(^|[\s;\[{{]){re.escape(command)}(\s|$)", line):
                fail(f"{path}:{number}: {command} is not allowed here")
        if re.match(r"source(\s|$)", line):
            plain = re.fullmatch(r"source\s+([^\s$\[\]{}\";]+)", line)
            if not plain:
                fail(f"{path}:{number}: source of a path that is not a plain file name: {line}")
            closure(plain.group(1), found, forbidden)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+", help="SDC files, read from the folder that the tools run in")
    parser.add_argument("--forbid", action="append", default=[], help="a command that none of the files may hold")
    args = parser.parse_args()

    found = []
    for path in args.sdc:
        closure(path, found, set(args.forbid))
    for path in found:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
