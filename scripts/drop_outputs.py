#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into inner wires."""

import re
import sys


def drop(text, names):
    for name in names:
        text, count = re.subn(rf"^(\s*)output\s+((?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", rf"\1wire \2{name};", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs.py: no output declaration of {name}")
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [port.strip() for port in header[1].split(",")]
        kept = ",\n    ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, copy, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as file:
        text = file.read()
    with open(copy, "w") as file:
        file.write(drop(text, names))


if __name__ == "__main__":
    main()
